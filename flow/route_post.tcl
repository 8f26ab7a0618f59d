# antenna repair after detailed routing: the flow takes one pass, and further
# passes follow only while each removes a violation. A pin whose Metal2 island
# the router ran far from its diodes kept its violation through every one of the
# flow's five passes, each of which routed the design again for 15 minutes
# (runs/route-07.rst).
set violations [check_antennas]
set passes 1
while { $violations > 0 && $passes < 5 } {
  repair_antennas
  detailed_route {*}$::all_args
  incr passes
  set left [check_antennas]
  puts "route: antenna pass $passes, $violations violating nets before, $left after"
  if { $left >= $violations } {
    break
  }
  set violations $left
}
