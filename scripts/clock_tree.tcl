set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set mode $::env(MODE)
set libraries [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
foreach library $libraries {
  read_liberty $platform/lib/$library
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# sinks below a root
# Buffers, inverters, delay cells and clock gates pass the clock on; a
# register's clock pin or an SRAM's A_CLK ends it.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[string match *lgcp* $master] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {$pin eq "CLK" || $pin eq "A_CLK"} {
        lappend sinks "[$inst getName]/$pin"
      }
    }
  }
  return $sinks
}

proc root_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return "" }
  set net [[$inst findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

set roots [dict create \
  lclk_port [list $::env(PORT_ROOT) X] \
  lclk_core [list $::env(CORE_ROOT) X] \
  emu_clk   [list $::env(EMU_ROOT) X] \
  hclk      [list $::env(HOST_ROOT) X]]

set groups {}
if {$mode eq "shift"} {
  set scan_sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend scan_sinks "[$inst getName]/CLK"
    }
  }
  dict set groups scan_clk $scan_sinks
} else {
  dict for {group root} $roots {
    set net [root_net {*}$root]
    if {$net eq ""} {
      puts "CLOCKTREE group $group no root [lindex $root 0]"
      continue
    }
    dict set groups $group [clock_sinks $net]
  }
}

# latency and skew by group
dict for {group sinks} $groups {
  set latest -1.0
  set earliest 1.0e9
  set latest_pin ""
  set earliest_pin ""
  set unclocked 0
  foreach name $sinks {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { incr unclocked; continue }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1.0e6 || abs($early) > 1.0e6} { incr unclocked; continue }
    if {$late > $latest} { set latest $late; set latest_pin $name }
    if {$early < $earliest} { set earliest $early; set earliest_pin $name }
  }
  puts [format "CLOCKTREE group %s sinks %d unclocked %d latest %.3f %s earliest %.3f %s" \
    $group [llength $sinks] $unclocked $latest $latest_pin $earliest $earliest_pin]
}
puts "CLOCKTREE done"
