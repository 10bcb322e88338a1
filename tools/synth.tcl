array set option {
  -blackboxes {}
  -macro_libs {}
  -macro_lefs {}
  -vt {LVT RVT SLVT}
  -threads 8
  -reports {}
  -leak_price 0.2
}
array set option $argv
foreach name {-top -files -sdc -out} {
  if {![info exists option($name)]} {
    error "synth.tcl: $name is missing"
  }
}
set platform $env(FLOW_HOME)/platforms/asap7
set reports $option(-reports)
if {$reports eq ""} {
  set reports [file dirname $option(-out)]
}
file mkdir $reports

set_thread_count $option(-threads)

# slow corner, the first threshold first, as it gives the units and the flops
foreach vt $option(-vt) {
  set tag [string map {VT {}} $vt]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# macros last
foreach file $option(-macro_libs) {
  read_liberty $file
}
foreach file $option(-macro_lefs) {
  read_lef $file
}

# cells
# The scan flop has only QN, so every flop is mapped to a QN flop that has a scan twin; DFFHQx4 has none.
# Scan flops come in by the layout's swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_design_rules -same_polarity -keep_cells

# registers as written, for the rtl check of sign-off
set_register_policy keep
set_keep_registers

# sources, and the modules that stay instances
set boxes {}
foreach module $option(-blackboxes) {
  lappend boxes -blackbox $module
}
read_rtl -top $option(-top) {*}$boxes $option(-files)

# constraints
read_sdc -read_dir /opt/signoff $option(-sdc)

# The clock gates that the RTL instantiates stay, also where an enable looks constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The leakiest threshold counts as larger by this share, which holds down the share of SLVT cells.
set_layout_estimate -figures [list leak_price $option(-leak_price)]

synthesize

write_netlist $option(-out)
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 -format end > $reports/synth_ends.txt
report_checks -path_count 5 > $reports/synth_paths.txt
