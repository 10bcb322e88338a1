source flow/bank/kit.tcl

read_db $build/eco.odb

# Every gap in the rows gets a filler of its neighbours' threshold, so that the wells and implants run on;
# decaps stay out, since cells added after routing can break spacing to the wires.
filler_placement [concat {*}[lmap flavor {L R SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
supply_connections
check_placement -verbose
check_wiring

save_stage final
write_verilog $build/final.v
