source flow/bank/kit.tcl

read_db $build/placed.odb

# The view leaves out the drivers at the inputs, which write_timing_model would count into every arc.
set timing_view 1
read_sdc constraints/pvb_bank.sdc
wire_estimates
estimate_parasitics -placement

# one corner a session, or every view gets the slow clock-to-output
set name pvb_bank_[string tolower $corner]
write_timing_model -library_name $name -cell_name pvb_bank $build/$name.lib
puts "views: $build/$name.lib from the placed layout, clock ideal"
