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
# drivers that the parasitics leave out, wholly or in part
set unannotated {}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "CLOCKTREE parasitics $::env(SPEF)"
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} { dict set unannotated $pin 1 }
  }
} else {
  estimate_parasitics -placement
  puts "CLOCKTREE parasitics placement"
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
    incr ::tree_nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $::unannotated "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
        incr ::tree_unannotated
      }
    }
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

# The trees below the four roots are walked in every mode, so that their
# nets' parasitics are checked in shift mode too.
set tree_nets 0
set tree_unannotated 0
set groups {}
dict for {group root} $roots {
  set net [root_net {*}$root]
  if {$net eq ""} {
    puts "CLOCKTREE group $group no root [lindex $root 0]"
    continue
  }
  dict set groups $group [clock_sinks $net]
}
puts "CLOCKTREE annotation nets $tree_nets unannotated $tree_unannotated"

if {$mode eq "shift"} {
  set scan_sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend scan_sinks "[$inst getName]/CLK"
    }
  }
  set groups [dict create scan_clk $scan_sinks]
}

# latency and skew by group
# Skew is the latest late arrival less the earliest early one, so the 5%
# derates count against it. SRAM clock pins and registers are also given
# apart, because the SRAMs are clocked early on purpose.
dict for {group sinks} $groups {
  foreach part {all sram registers} {
    set latest($part) -1.0
    set earliest($part) 1.0e9
    set latest_pin($part) ""
    set earliest_pin($part) ""
    set count($part) 0
  }
  set unclocked 0
  foreach name $sinks {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { incr unclocked; continue }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1.0e6 || abs($early) > 1.0e6} { incr unclocked; continue }
    set kind [expr {[string match */A_CLK $name] ? "sram" : "registers"}]
    foreach part [list all $kind] {
      incr count($part)
      if {$late > $latest($part)} { set latest($part) $late; set latest_pin($part) $name }
      if {$early < $earliest($part)} { set earliest($part) $early; set earliest_pin($part) $name }
    }
  }
  puts [format "CLOCKTREE group %s sinks %d unclocked %d latest %.3f %s earliest %.3f %s" \
    $group [llength $sinks] $unclocked $latest(all) $latest_pin(all) $earliest(all) $earliest_pin(all)]
  foreach part {sram registers} {
    if {$count($part) > 0} {
      puts [format "CLOCKTREE part %s %s sinks %d latest %.3f earliest %.3f" \
        $group $part $count($part) $latest($part) $earliest($part)]
    }
  }
}
puts "CLOCKTREE done"
