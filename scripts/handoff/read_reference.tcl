# Usage: see scripts/handoff/read_back.py, which sets the HANDOFF_* variables and judges the log.
set design tomelloso_mc
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set view "reference [join $corners +] $mode"

set passed 0
set failed 0
proc result {what ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::view $what: $detail"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc finish {} {
  puts "READ-BACK $::view: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# DESIGN
# The SRAMs are LEF blocks, which at_mean_arrival leaves out of the mean, as where the hand-off
# SDC was written and at sign-off. With every corner loaded, at_mean_arrival takes the pins that
# the hand-off SDC names, and with one corner the pins that sign-off takes at that corner.
define_corners {*}$corners
# Each corner reads the SRAMs' one typical Liberty again, which STA reports as a library that
# already exists (STA-1140).
suppress_message STA 1140
foreach corner $corners {
  foreach liberty $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $liberty
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# THE REPOSITORY'S SDC AS SIGN-OFF READS IT
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
set sdc $::env(HANDOFF_SDC)
if {[catch {read_sdc $sdc} message]} {
  result "SDC [file tail $sdc]" 0 "not read: $message"
  finish
}

# The reference pins that at_mean_arrival chose, from the SDC's variables that hold its words.
foreach name [lsort [info globals]] {
  if {[array exists ::$name]} {
    continue
  }
  set value [set ::$name]
  if {[string is list $value] && [llength $value] == 4 && [lindex $value 0] eq "-clock"
      && [lindex $value 2] eq "-reference_pin"} {
    puts "INFO $view: [lindex $value 1] at the reference pin [get_full_name [lindex $value 3]]"
  }
}
result "SDC [file tail $sdc]" 1 "read as sign-off reads it, [llength [all_clocks]] clocks"

# SLACK TABLE
source [file join [file dirname [info script]] slack_table.tcl]
set handle [open $::env(HANDOFF_SLACK) w]
foreach corner $corners {
  puts $handle [join [slack_table $corner [list -corner $corner]] "\n"]
}
close $handle

finish
