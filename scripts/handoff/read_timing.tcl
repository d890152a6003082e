# Usage: see scripts/handoff/read_back.py, which sets the HANDOFF_* variables and judges the log.
set design tomelloso_mc
set view "$::env(HANDOFF_CORNER) $::env(HANDOFF_MODE)"

set passed 0
set failed 0
proc result {what ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::view $what: $detail"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc finish {} {
  puts "READ-BACK timing $::view: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Runs a command with its report output captured, and returns {error output}.
proc captured {command} {
  sta::redirect_string_begin
  set error [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  if {$error} {
    append output "\nError: $message"
  }
  return [list $error $output]
}

proc message_lines {output} {
  return [lsearch -all -inline -regexp [split $output "\n"] {^\s*(\[?(WARNING|ERROR)|Warning|Error)}]
}

# DESIGN
foreach path [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $path]} {
    result [file tail $path] 0 "missing or unreadable"
    finish
  }
}
# OpenROAD's STA links against LEF masters, the sta binary against Liberty alone.
if {[info commands ord::get_db] ne ""} {
  foreach path $::env(HANDOFF_LEFS) {
    read_lef $path
  }
}
foreach path $::env(HANDOFF_LIBERTY) {
  read_liberty $path
}
lassign [captured [list read_verilog $::env(HANDOFF_NETLIST)]] error output
if {!$error} {
  lassign [captured [list link_design $design]] error output
}
set messages [message_lines $output]
result "netlist [file tail $::env(HANDOFF_NETLIST)]" [expr {!$error && ![llength $messages]}] \
  [expr {$error || [llength $messages] ? [join [lrange $messages 0 4] "; "] : "[llength [get_ports *]] ports, [llength [get_cells *]] instances"}]
if {$error} {
  finish
}

# PARASITICS
set spef [file tail $::env(HANDOFF_SPEF)]
lassign [captured [list read_spef $::env(HANDOFF_SPEF)]] error output
set messages [message_lines $output]
result "SPEF $spef" [expr {!$error && ![llength $messages]}] \
  [expr {[llength $messages] ? "[llength $messages] messages: [join [lrange $messages 0 2] {; }]" : "read without a message"}]

# A driver without parasitics is allowed only where its net has no load: unused inputs,
# dummy clock loads and unused SRAM outputs.
lassign [captured {report_parasitic_annotation -report_unannotated}] error output
set section ""
set unannotated {}
set partial {}
set counts {}
foreach line [split $output "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly ne "" ? "partial" : "unannotated"}]
    lappend counts $count
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
    lappend $section [string trim $name]
  }
}
set loaded {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend loaded "$name (not found)"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [sta::find_net $name]
  }
  if {$net eq "NULL"} {
    continue
  }
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      lappend loaded $name
      break
    }
  }
  $pins finish
}
set parsed [expr {!$error && [llength $counts] == 2 && [lindex $counts 0] == [llength $unannotated] && [lindex $counts 1] == [llength $partial]}]
result "SPEF $spef" [expr {$parsed && ![llength $loaded] && ![llength $partial]}] \
  [expr {$parsed ? "[llength $unannotated] drivers without parasitics, [llength $loaded] of them with loads[expr {[llength $loaded] ? " ([join [lrange $loaded 0 4] {, }])" : ""}], [llength $partial] partly annotated[expr {[llength $partial] ? " ([join [lrange $partial 0 4] {, }])" : ""}]" : "report_parasitic_annotation not understood"}]

# CONSTRAINTS
# The SDC is read as a chip's tools read it, without the flow's variables. A source fails here
# even where the file that it names exists on this machine, because the chip's tools lack it.
set sdc [file tail $::env(HANDOFF_SDC)]
rename source ::handoff_source
proc ::source {args} {
  error "source [join $args]: a file outside the hand-off"
}
lassign [captured [list read_sdc $::env(HANDOFF_SDC)]] error output
rename ::source {}
rename ::handoff_source ::source
set messages [message_lines $output]
result "SDC $sdc" [expr {!$error && ![llength $messages]}] \
  [expr {[llength $messages] ? "[llength $messages] messages: [join [lrange $messages 0 2] {; }]" : "[llength [all_clocks]] clocks, read without a message"}]

# The resets have no clock (constraints, section RESETS), so check_setup lists them as inputs
# without an input delay. Anything else it lists fails.
lassign [captured {check_setup -verbose}] error output
set issues {}
set issue ""
foreach line [split $output "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> issue]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name] && $issue ne ""} {
    if {$issue eq "input ports missing set_input_delay" && $name in {rst_n ring_rst_n}} {
      continue
    }
    lappend issues "$issue: $name"
  } elseif {[string trim $line] ne ""} {
    lappend issues $line
  }
}
result "check_setup" [expr {!$error && ![llength $issues]}] \
  [expr {[llength $issues] ? "[llength $issues] issues: [join [lrange $issues 0 4] {; }]" : "clean apart from the unclocked resets"}]

# Slack is printed and not judged.
lassign [captured {report_worst_slack -max -digits 3}] error setup
lassign [captured {report_worst_slack -min -digits 3}] error hold
puts "INFO $view slack: setup [string trim $setup], hold [string trim $hold]"

# SLACK TABLE
# For the comparison with the repository's SDC, which read_back.py makes.
source [file join [file dirname [info script]] slack_table.tcl]
set handle [open $::env(HANDOFF_SLACK) w]
puts $handle [join [slack_table $::env(HANDOFF_CORNER) {}] "\n"]
close $handle

finish
