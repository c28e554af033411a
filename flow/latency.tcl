set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_root.tcl]

# insertion and skew by root, SRAMs apart
set block [ord::get_db_block]
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram} {
    set group "sram [clock_group $inst A_CLK]"
    set pin A_CLK
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    set group [clock_group $inst]
    set pin CLK
  } else {
    continue
  }
  set arrival [clock_arrival [get_pins "[$inst getName]/$pin"]]
  if {$arrival ne ""} {
    dict lappend arrivals $group $arrival
  }
}
dict for {group times} $arrivals {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  puts [format "latency %s %-48s sinks %6d  min %.3f  max %.3f  mean %.3f  skew %.3f" $::env(MODE) $group \
    [llength $times] $least $most [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$most - $least}]]
}
