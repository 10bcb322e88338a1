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

# Once the tree stands, setup and hold are mended together at the slow and the fast corner, each
# with the partition's own view of that corner.
# The ECO's check adds the typical corner, at which sign-off reads the clock-pin slew.
if {![info exists corners]} {
  set corners {SS FF}
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt $thresholds {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
  }
  read_liberty -corner $corner $bank_timing/pvb_bank_[string tolower $corner].lib
}

# cells that the repairs leave alone, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# the clock gates' DC variants, whose enable setup is about 50 ps longer (see cts.tcl)
set_dont_use {ICGx*DC_ASAP7*}

# and the gates in SLVT alone, for the shorter enable setup (see cts.tcl)
set_dont_use {ICGx*_ASAP7_75t_L ICGx*_ASAP7_75t_R}

# Port budgets count from the mean clock arrival at the registers once the tree stands, so the
# constraints are read with the tree marked as built.
proc load_stage {name} {
  read_db $::build/$name.odb
  set ::clock_tree_built 1
  read_sdc constraints/pvb_func.sdc
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
  use_extraction_rules $::platform/rcx_patterns.rules
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
