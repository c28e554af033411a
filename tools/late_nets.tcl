# late long nets on the upper layers
# Sourced by flow/global_route_pre.tcl before global routing. set_net_routing
# is the router's own command, which the routers and repairs after it keep to.
# The write buffers south of the band reach the banks' registers in the pin
# channels between the SRAM rows, and the SRAMs block Metal1 to Metal4. On run
# AJ's routed layout, before the ECO, the failing paths ran 2.9 times their
# distance (median) at 940 ps of wire a millimetre, where the best layers give
# about 200. Before global routing, the nets longer than 300 um on paths that
# miss setup at the placement estimate are given Metal5 and TopMetal1, which
# cross the SRAMs. Nets behind buffers that repair adds keep the layers.
# In run AN this took 685 nets and the stage's estimate from -0.879 to
# -0.647 ns. Wider choices were worse (runs AK, AL and AM in runs/closure.rst):
# Metal4 to TopMetal1 read -1.023 ns, 1,999 nets under 0.2 ns of slack left 34
# router violations on Metal5 and TopMetal1 along the band's top edge, and
# 3,777 nets under 0.5 ns read -0.894 ns with 2,052 tracks over the reserve.
set late_slack 0.0
set late_length 300.0
set late_layers Metal5-TopMetal1

set block [ord::get_db_block]
estimate_parasitics -placement
set late_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $late_slack] {
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {[dict exists $late_nets $name]} continue
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    dict set late_nets $name [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  }
}
set promoted {}
dict for {name length} $late_nets {
  if {$length > $late_length} { lappend promoted $name }
}
if {[llength $promoted] > 0} {
  set_net_routing -layers $late_layers [get_nets $promoted]
}
puts "late nets: [llength $promoted] of [dict size $late_nets] nets on paths under $late_slack ns given $late_layers"
