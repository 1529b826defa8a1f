source [file join [file dirname [info script]] .. .. .. flow lib common.tcl]
set cases [file dirname [info script]]
set failed 0

set count [flow_router_violations $cases/two_markers.rpt]
if {$count != 2} {
  puts "router report: two markers read as $count"
  set failed 1
}

set empty [file join $::env(BUILD) empty_drc.rpt]
close [open $empty w]
set count [flow_router_violations $empty]
if {$count != 0} {
  puts "router report: an empty report read as $count"
  set failed 1
}

if {![catch {flow_router_violations [file join $::env(BUILD) missing_drc.rpt]} message]} {
  puts "router report: a missing report read as $message markers"
  set failed 1
} elseif {![string match "router report * is missing" $message]} {
  puts "router report: a missing report stopped with '$message'"
  set failed 1
} else {
  puts "router report: a missing report stops the stage ($message)"
}
exit $failed
