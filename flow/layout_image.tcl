set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)

# cells and SRAMs without the grid and fill; wires too, unless IMAGE_ROUTES is 1
set hidden {Nets/Power Nets/Ground "Shape Types/Pins" "Instances/Physical/Fill cell"}
if {![info exists ::env(IMAGE_ROUTES)] || $::env(IMAGE_ROUTES) ne "1"} {
  lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1000 {*}$options $::env(IMAGE)
