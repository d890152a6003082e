# Usage: see scripts/handoff/read_back.py, which sets the HANDOFF_* variables and judges the log.
set path $::env(HANDOFF_SDC)
set view "SDC [file tail $path]"

set passed 0
set failed 0
proc result {ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::view: $detail"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc finish {} {
  puts "READ-BACK $::view: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc sample {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}

if {![file readable $path]} {
  result 0 "missing or unreadable"
  finish
}
set handle [open $path]
set text [read $handle]
close $handle

# FILES AND VARIABLES BY LINE
set outside {}
set variables {}
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(?:^|[;\[\{])\s*source\s+(\S+)} $line -> file]} {
    lappend outside "sources $file (line $number)"
  } elseif {[regexp {(?:^|[\s\{\"])(/[\w.-]+/[^\s\]\}\"]*)} $line -> file]} {
    lappend outside "names $file (line $number)"
  }
  if {[regexp {::env\(|\$env\(|clock_tree_built} $line]} {
    lappend variables $number
  }
}

# COMMANDS
# The SDC runs in an interpreter of its own, with Tcl's commands less those that reach files
# or load code, and the SDC commands as stubs. Any other command that it calls is recorded,
# and the run goes on without it.
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
  create_voltage_area current_design current_instance get_cells get_clocks get_lib_cells
  get_lib_pins get_libs get_nets get_pins get_ports group_path sdc_version set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_input_transition set_level_shifter_strategy
  set_level_shifter_threshold set_load set_logic_dc set_logic_one set_logic_zero set_max_area
  set_max_capacitance set_max_delay set_max_dynamic_power set_max_fanout set_max_leakage_power
  set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_porosity
  set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
  set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate
  set_units set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group
}
set refused_commands {cd exec file glob load open package socket source}

set used [dict create]
set refusals {}
set lacking [dict create]
set objects 0
proc stub {command args} {
  dict incr ::used $command
  return "$command:[incr ::objects]"
}
proc refused {command args} {
  lappend ::refusals "$command [join $args]"
  return ""
}
# An unbraced bus subscript, as in scan_out[*], runs '*' as a command. SDC readers give the
# brackets back for it, and so does this.
proc lacking {command args} {
  if {[regexp {^(\*|\d+)$} $command] && ![llength $args]} {
    return "\[$command\]"
  }
  dict incr ::lacking $command
  return ""
}

set checker [interp create]
foreach command $refused_commands {
  $checker eval [list rename $command {}]
  interp alias $checker $command {} refused $command
}
foreach command $sdc_commands {
  interp alias $checker $command {} stub $command
}
$checker eval {rename exit {}}
interp alias $checker exit {} error "it calls exit"
$checker eval {catch {rename unknown {}}}
interp alias $checker unknown {} lacking
if {[catch {$checker eval $text} message]} {
  result 0 "it stops with the SDC commands as stubs: $message"
}
interp delete $checker

# RESULTS
foreach call $refusals {
  if {![regexp {^source (\S+)$} $call -> file] || [lsearch -glob $outside "sources $file *"] < 0} {
    lappend outside "runs $call"
  }
}
result [expr {![llength $outside]}] [expr {[llength $outside] ? "[sample $outside], outside the hand-off" : "reads no file outside the hand-off"}]
result [expr {![dict size $lacking]}] [expr {[dict size $lacking]
  ? "[sample [dict keys $lacking]], which standard SDC and Tcl lack"
  : "[dict size $used] SDC commands in [tcl::mathop::+ 0 {*}[dict values $used]] calls, and Tcl's own commands only"}]
result [expr {![llength $variables]}] [expr {[llength $variables]
  ? "the flow's variables (::env, clock_tree_built) on lines [sample $variables]"
  : "no variable of the flow or the environment"}]

finish
