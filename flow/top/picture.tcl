set platform $::env(FLOW_HOME)/platforms/asap7
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/pvb_bank/views"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $bank_views/pvb_bank.lef
read_def [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/pvb"}]/5_3_placed.def

# partitions, cells and pins, without the supply grid
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$hidden doc/images/pvb_placed.png
