set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BANK_BUILD)] ? $::env(BANK_BUILD) : "build/pvb_bank"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $build/final.def

# macros, cells and the signal wires on M2 to M5, without the supply nets and the fillers
set hidden {}
foreach option {Layers/M1 Layers/V1 Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend hidden -display_option [list $option false]
}
save_image -width 1000 {*}$hidden doc/images/pvb_bank_routed.png
