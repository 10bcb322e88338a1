set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BANK_BUILD)] ? $::env(BANK_BUILD) : "build/pvb_bank"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $build/placed.def

# cells, macros, pins and the M5 straps, without the rails
set hidden {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$hidden doc/images/pvb_bank_placed.png
