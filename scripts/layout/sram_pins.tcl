# Usage: CHECK_ODB=placed.odb [SRAM_BUSES="dout0 dout1 din0"] openroad -no_init -no_splash -exit scripts/layout/sram_pins.tcl
set reach 120.0 ;# um, dout drive limit (27.6 fF less one flop input, over met3)
set buses [expr {[info exists ::env(SRAM_BUSES)] ? $::env(SRAM_BUSES) : "dout0 dout1 din0"}]
set listed_limit 200

foreach bus $buses {
  if {$bus ni {dout0 dout1 din0}} {
    puts "FAIL settings: unknown bus '$bus' in SRAM_BUSES"
    exit 1
  }
}
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL database: set CHECK_ODB to a placed database"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set listed 0
proc ::violation {text} {
  incr ::listed
  if {$::listed <= $::listed_limit} {
    puts "VIOLATION $text"
  }
}

proc ::is_buffer {inst} {
  return [regexp {__(clk)?buf_\d+$|__clkdlybuf4s\d+_\d+$|__dlygate4sd\d_\d+$|__dlymetal6s\d+s_\d+$} [[$inst getMaster] getName]]
}

# A flop is any cell with a clock pin (USE CLOCK in the cell view).
proc ::is_flop {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc ::centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::unit}]
}

proc ::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Read data: every load reached from the pin through buffers. Each entry is {kind iterm buffers}.
proc ::read_loads {pin} {
  set found {}
  set nets [list [list [$pin getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net buffers
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm $buffers]
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $pin || [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [driver_output $inst]
        if {$next ne "NULL"} {
          lappend nets [list $next [expr {$buffers + 1}]]
        }
      } elseif {[is_flop $inst]} {
        lappend found [list flop $iterm $buffers]
      } else {
        lappend found [list logic $iterm $buffers]
      }
    }
  }
  return $found
}

proc ::driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Write data: the driver, followed back through buffers. Returns {kind iterm buffers}.
proc ::write_source {pin} {
  set net [$pin getNet]
  for {set buffers 0} {$buffers < 64} {incr buffers} {
    if {[llength [$net getBTerms]]} {
      return [list port [lindex [$net getBTerms] 0] $buffers]
    }
    set source [driver $net]
    if {$source eq ""} {
      return [list none "" $buffers]
    }
    set inst [$source getInst]
    if {[is_flop $inst]} {
      return [list flop $source $buffers]
    }
    if {![is_buffer $inst]} {
      return [list logic $source $buffers]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list none "" $buffers]
    }
  }
  return [list none "" $buffers]
}

set worst_all 0.0
set measured 0
set failed 0
set macros 0
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  incr macros
  set worst 0.0
  set worst_pin ""
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {![regexp {^(dout0|dout1|din0)\[\d+\]$} $name -> bus] || $bus ni $buses} {
      continue
    }
    set label "[$inst getName]/$name"
    if {[$pin getNet] eq "NULL" || [llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] < 2} {
      dict incr counts unused
      continue
    }
    if {$bus eq "din0"} {
      set ends [list [write_source $pin]]
    } else {
      set ends [read_loads $pin]
    }
    if {![llength $ends]} {
      dict incr counts unused
      continue
    }
    foreach end $ends {
      lassign $end kind other buffers
      if {$buffers} {
        dict incr counts "$bus through buffers"
      }
      if {$kind ne "flop"} {
        incr failed
        dict incr counts "$bus $kind"
        set what [expr {$kind eq "logic" ? "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])" : \
          ($kind eq "port" ? "port [$other getName]" : "nothing")}]
        violation "$label: no [expr {$bus eq "din0" ? "launch" : "capture"}] flop, [expr {$bus eq "din0" ? "driven by" : "loaded by"}] $what after $buffers buffers"
        continue
      }
      set length [distance $pin $other]
      incr measured
      dict incr counts "$bus to a flop"
      if {$length > $worst} {
        set worst $length
        set worst_pin "$name to [[$other getInst] getName]"
      }
      if {$length > $reach} {
        incr failed
        dict incr counts "$bus over $reach um"
        violation [format "%s: flop %s %.1f um away" $label [[$other getInst] getName] $length]
      }
      if {$buffers && $bus ne "din0"} {
        incr failed
        violation "$label: $buffers buffers before the capture flop [[$other getInst] getName]"
      }
    }
  }
  set worst_all [expr {max($worst_all, $worst)}]
  puts [format "%s (%s): worst %.1f um, %s" [$inst getName] [[$inst getMaster] getName] $worst \
    [expr {$worst_pin eq "" ? "no pin measured" : $worst_pin}]]
}

if {$listed > $listed_limit} {
  puts "[expr {$listed - $listed_limit}] more violations not listed"
}
dict for {class count} $counts {
  puts "pins: $class $count"
}
puts [format "FIGURE sram_pin_flop_max_um %.1f" $worst_all]
set ok [expr {$macros > 0 && $measured > 0 && $failed == 0}]
puts [format "%s SRAM pins: %d macros, %d pin-to-flop distances on %s, longest %.1f um, limit %.0f um, %d violations" \
  [expr {$ok ? "PASS" : "FAIL"}] $macros $measured $buses $worst_all $reach $failed]
exit [expr {$ok ? 0 : 1}]
