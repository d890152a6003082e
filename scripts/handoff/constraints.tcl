# Usage: HANDOFF_PLATFORM=... HANDOFF_CORNERS="ss_100C_1v60 ..." HANDOFF_LIBERTY_<corner>="cells.lib sram.lib ..."
#   HANDOFF_SPEF_<corner>=... HANDOFF_NETLIST=... HANDOFF_LAYOUT=6_final.odb HANDOFF_SDC=func.sdc
#   HANDOFF_OUTPUT_SDC=handoff/func.sdc openroad -no_init -no_splash -exit constraints.tcl
set platform $::env(HANDOFF_PLATFORM)
set corners $::env(HANDOFF_CORNERS)
set design tomelloso_mc
set root [file normalize [file join [file dirname [info script]] .. ..]]
file delete $::env(HANDOFF_OUTPUT_SDC)

proc ::fail {text} {
  puts "FAIL constraints: $text"
  exit 1
}

# Path within the repository
proc ::shown {path} {
  set path [file normalize $path]
  if {[string first $::root/ $path] == 0} {
    return [string range $path [string length $::root/] end]
  }
  return $path
}

# DESIGN
# All corners are loaded together, so that at_mean_arrival takes the one register that is
# nearest the mean at every corner, where sign-off, one corner to a session, may take another at each.
define_corners {*}$corners
# Each corner reads the SRAMs' one typical Liberty again, which STA reports as a library that
# already exists (STA-1140).
suppress_message STA 1140
foreach corner $corners {
  foreach liberty $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $liberty
  }
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob -nocomplain $platform/sram/*.lef] {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# CONSTRAINTS AS SIGN-OFF READS THEM
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
set sdc $::env(HANDOFF_SDC)
if {[catch {read_sdc $sdc} message]} {
  fail "[shown $sdc] does not read: $message"
}

# COMMANDS OF THE SDC
# Entries {first text}, one per command, comment or blank line, from line 0
set handle [open $sdc]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set entries {}
set text ""
set first 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$text eq ""} {
    set first $index
    set text $line
  } else {
    append text "\n" $line
  }
  if {[regexp {^\s*(#|$)} $text] || [info complete "$text\n"]} {
    lappend entries [list $first $text]
    set text ""
  }
}
if {$text ne ""} {
  fail "[shown $sdc] ends inside a command that starts on line [expr {$first + 1}]"
}

# Body lines without their shared indent
proc ::body_lines {body} {
  set body_lines [split [string trim $body "\n"] "\n"]
  set indent ""
  foreach line $body_lines {
    if {[string trim $line] eq ""} {
      continue
    }
    regexp {^\s*} $line lead
    if {$indent eq "" || [string length $lead] < [string length $indent]} {
      set indent $lead
    }
  }
  return [lmap line $body_lines {string range $line [string length $indent] end}]
}

# The words of an 'if' that tests the flow's variables, as {condition body ...}, with a final
# {1 body} for its else; empty for any other command.
proc ::flow_branches {text line_number} {
  if {![regexp {^\s*if\M} $text] || ![regexp {::env\(|clock_tree_built} $text]} {
    return {}
  }
  if {[catch {set words [lrange $text 1 end]}]} {
    fail "[shown $::sdc] line $line_number: a branch on the flow's variables that is not a plain list of words"
  }
  set branches {}
  while {[llength $words]} {
    set words [lassign $words condition]
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    set words [lassign $words body]
    lappend branches $condition $body
    set next [lindex $words 0]
    if {$next eq "elseif"} {
      set words [lrange $words 1 end]
    } elseif {$next eq "else"} {
      lappend branches 1 [lindex $words 1]
      set words [lrange $words 2 end]
    } elseif {[llength $words]} {
      fail "[shown $::sdc] line $line_number: a branch on the flow's variables with '$next' where elseif or else belongs"
    }
  }
  return $branches
}

# RESOLUTION
# Each written line as {number text}, with its line number in the repository's SDC.
set written {}
set pins [dict create]
set resolved 0
set dropped_comments 0
foreach entry $entries {
  lassign $entry first text
  set line_number [expr {$first + 1}]

  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $text]} {
    incr resolved
    continue
  }

  if {[regexp {^(\s*)set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\w+)\s*\]\s*$} $text -> indent variable clock]} {
    set setters [lsearch -all -regexp [lmap entry $entries {lindex $entry 1}] "^\\s*set\\s+$variable\\M"]
    if {[llength $setters] != 1} {
      fail "[shown $::sdc] line $line_number: $variable is set [llength $setters] times, so its value after the read is not at_mean_arrival's"
    }
    set value [set ::$variable]
    if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 1] ne $clock
        || [lindex $value 2] ne "-reference_pin"} {
      fail "[shown $::sdc] line $line_number: at_mean_arrival $clock gave '$value', not a clock and a reference pin (is the clock tree built?)"
    }
    set pin [lindex $value 3]
    set name [get_full_name $pin]
    set found [get_pins -quiet $name]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name || [regexp {[\{\}\\\s]} $name]} {
      fail "[shown $::sdc] line $line_number: the reference pin $name of $clock is not found again by its name"
    }
    dict set pins $clock $name
    lappend written [list $line_number "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {$name}\]\]"]
    incr resolved
    continue
  }

  set branches [flow_branches $text $line_number]
  if {[llength $branches]} {
    set taken {}
    foreach {condition body} $branches {
      if {[catch {uplevel #0 [list expr $condition]} value]} {
        fail "[shown $::sdc] line $line_number: the condition '$condition' does not evaluate: $value"
      }
      if {$value} {
        set taken $body
        break
      }
    }
    # A branch that is dropped takes the comment right above it along.
    if {$taken eq ""} {
      while {[llength $written] && [regexp {^\s*#} [lindex $written end 1]]} {
        set written [lrange $written 0 end-1]
        incr dropped_comments
      }
    } else {
      set offset 0
      foreach line [body_lines $taken] {
        lappend written [list [expr {$line_number + [incr offset]}] $line]
      }
    }
    incr resolved
    continue
  }

  if {$text eq ""} {
    lappend written [list $line_number ""]
  }
  foreach line [split $text "\n"] {
    lappend written [list $line_number $line]
    incr line_number
  }
}

# WHAT MUST NOT REMAIN
# Comments too, except for the word source, which a comment may use in its plain sense.
set left {}
foreach item $written {
  lassign $item number line
  set patterns {
    {(at_mean_arrival|mean_clock_arrival)}
    {(::env\(|\$env\()}
    {(clock_tree_built)}
    {(/opt/\S*)}
  }
  if {![regexp {^\s*#} $line]} {
    lappend patterns {(?:^|[;\[\{])\s*(source)\s}
  }
  foreach pattern $patterns {
    if {[regexp $pattern $line -> word]} {
      lappend left "$word on line $number ([string trim $line])"
    }
  }
}
if {[llength $left]} {
  fail "[shown $sdc] not resolved: [join $left {; }]"
}
if {![dict size $pins]} {
  fail "[shown $sdc] has no 'set VARIABLE \[at_mean_arrival CLOCK\]' to resolve"
}

# Blank lines collapsed
set tidy {}
foreach item $written {
  set line [lindex $item 1]
  if {[string trim $line] eq "" && ([llength $tidy] == 0 || [string trim [lindex $tidy end]] eq "")} {
    continue
  }
  lappend tidy $line
}
while {[llength $tidy] && [string trim [lindex $tidy end]] eq ""} {
  set tidy [lrange $tidy 0 end-1]
}

# OUTPUT
set layout $::env(HANDOFF_LAYOUT)
set stamp [clock format [file mtime $layout] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set header [list \
  "# Generated by [shown [info script]] from [shown $sdc] for the layout" \
  "# [file normalize $layout] of $stamp." \
  "# The reference pins are its registers nearest the mean clock arrival at" \
  "# [join [lrange $corners 0 end-1] {, }] and [lindex $corners end] at once." \
  ""]
set handle [open $::env(HANDOFF_OUTPUT_SDC) w]
puts $handle [join [concat $header $tidy] "\n"]
close $handle
dict for {clock name} $pins {
  puts "constraints: $clock at the reference pin $name"
}
puts "constraints: $::env(HANDOFF_OUTPUT_SDC) from [shown $sdc], $resolved commands resolved and $dropped_comments comment lines dropped with their branches"
