# further router calls
# A router call stops once its violation count no longer falls, and a further
# call goes on from the wires that it left. In run Y the calls after antenna
# repair closed the route. With the scan inputs' antenna fixed (run Z) no such
# call followed, and 93 violations stayed. Up to six calls are made here while
# violations remain.
proc route_violations {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $file
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set call 1} {$call <= 6} {incr call} {
  set violations [route_violations $report]
  puts "route calls: $violations violations before call $call"
  if {$violations == 0} break
  detailed_route {*}$::all_args
}
puts "route calls: [route_violations $report] violations left"

# antenna repair after those calls
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$::all_args
  puts "route calls: [route_violations $report] violations left after antenna repair"
}
