# Lines of "corner item setup hold", in ns: the worst and the total negative slack, then the
# worst slack of the paths from each input port and to each output port, clock ports aside.
# '-' where no path is timed. scope is {} in a session of one corner, or {-corner NAME}.
proc slack_table {corner scope} {
  set lines {}
  lappend lines [format "%s worst %.6f %.6f" $corner [sta::worst_slack -max {*}$scope] [sta::worst_slack -min {*}$scope]]
  lappend lines [format "%s total %.6f %.6f" $corner [sta::total_negative_slack -max {*}$scope] \
    [sta::total_negative_slack -min {*}$scope]]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    if {$name in $clock_ports} {
      continue
    }
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    set where [dict get {input -from output -to} $direction]
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths $where $port -path_delay $side {*}$scope]
      lappend slacks [expr {[llength $ends] ? [format %.6f [expr {[[lindex $ends 0] slack] * 1e9}]] : "-"}]
    }
    lappend lines "$corner $name [join $slacks]"
  }
  return $lines
}
