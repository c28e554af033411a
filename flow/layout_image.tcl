set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)

# cells and SRAMs without the grid and wires
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock "Shape Types/Pins" "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $control false]
}
save_image -width 1000 {*}$options $::env(IMAGE)
