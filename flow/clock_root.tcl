# clock group of a register
# The root of a clock pin is the first cell above it that is neither a buffer,
# an inverter nor a clock gate; inverters count, so that both edges never share
# a chain.
proc clock_group {inst {pin CLK}} {
  set iterm [$inst findITerm $pin]
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "unclocked" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      return "[expr {$port eq "" ? [$net getName] : [$port getName]}]/$inverted"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set iterm [$cell findITerm A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set iterm [$cell findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {[string match *lgcp* $master]} {
      set iterm [$cell findITerm CLK]
    } else {
      return "[$cell getName]/$inverted"
    }
  }
}

# late arrival of the rising edge at a clock pin, from its clock's port
proc clock_arrival {pin {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$options -digits 4 $pin}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
      lappend found $late
    }
  }
  if {$found eq ""} { return "" }
  tcl::mathfunc::max {*}$found
}
