set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/pvb"}]
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/pvb_bank/views"}]
# The flow times the partition pins against the budget views, whose port arcs are the complement of the
# partition's budgets, so that the top is held to its own share of each boundary path; sign-off and flat
# timing read the real views (partition budgets document, Holding each side to its share).
set bank_timing [expr {[info exists ::env(BANK_TIMING_VIEWS)] ? $::env(BANK_TIMING_VIEWS) : "build/pvb_bank/budget_views"}]
set thresholds {LVT RVT SLVT}
set_thread_count 4
source tools/layout_hooks.tcl

# slow corner
foreach vt $thresholds {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $bank_timing/pvb_bank_ss.lib

# cells that the repairs leave alone, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Flops that carry the partitions' scan chains to and from the scan pins belong to those chains and
# stay plain flops outside the top's own chains. Names at the top keep the netlist's escapes.
set partition_chain_flops {^gen_scan_pipe\\?\[[0-9]+\\?\]\.}

# The cells fill about a fifth of the rows; a target well above that keeps each group of
# logic close to the partition pins and ports that it serves.
set placement_density 0.6

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc constraints/pvb_func.sdc
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
