# Usage: CHECK_ODB=6_final.odb [CHECK_RULES="clock tracks padding"] [CHECK_CLOCKS="clk ring_clk"] openroad -no_init -no_splash -exit scripts/layout/rules.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

set access_reach 2.0     ;# um around a pin of the same net
set access_layers {met1 met2}
set reserved_offset 0.46 ;# um from the die origin
set reserved_pitch 3.68
set reserved_tolerance 5 ;# dbu
set listed_limit 200     ;# violations printed per class

set checks [expr {[info exists ::env(CHECK_RULES)] ? $::env(CHECK_RULES) : "clock tracks padding"}]
set clock_ports [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "clk ring_clk"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : [file join $root build flow platform sky130hd]}]

set passed 0
set failed 0
proc ::result {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

set listed [dict create]
proc ::violation {class text x y} {
  dict incr ::listed $class
  if {[dict get $::listed $class] <= $::listed_limit} {
    puts [format "VIOLATION %s: %s at (%.3f, %.3f) um" $class $text [um $x] [um $y]]
  }
}

proc ::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

foreach check $checks {
  if {$check ni {clock tracks padding}} {
    puts "FAIL settings: unknown check '$check' in CHECK_RULES"
    exit 1
  }
}
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL database: set CHECK_ODB to a routed database"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

# WIRE SHAPES
# Each shape as {layer via x0 y0 x1 y1}. A via's layer is its layers joined by '+', and its box
# is the via's whole box. The iterator objects are made once because Tcl never frees them.
set ::paths [odb::dbWirePathItr]
set ::path [odb::dbWirePath]
set ::path_shape [odb::dbWirePathShape]
proc ::wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths $::paths
  set path $::path
  set path_shape $::path_shape
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer "[[$via getBottomLayer] getName]+[[$via getTopLayer] getName]"
        lappend shapes [list $layer 1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] 0 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Pin boxes of a net grown by the access reach.
proc ::access_boxes {net} {
  set reach [expr {round($::access_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc ::inside_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

set has_wires 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set has_wires 1
    break
  }
}

# CLOCK TRUNK LAYERS
# The tree is followed from each clock port through buffers, inverters and clock gates (CLK to
# GCLK). A tree net is a leaf when every sink is a clock pin of a register, latch, clock gate or
# macro, or a buffer or inverter with nothing on its output (the dummy loads that clock tree
# synthesis adds for balance). Every other tree net is trunk, including a net that drives buffers
# and registers both.
proc ::is_tree_cell {master} {
  return [regexp {__(clk)?(buf|inv|bufbuf|bufinv|clkinvlp)_\d+$|__clkdlybuf4s\d+_\d+$|__dlygate4sd\d_\d+$|__dlymetal6s\d+s_\d+$} [$master getName]]
}

proc ::is_clock_gate {master} {
  return [regexp {__s?dlclkp_\d+$} [$master getName]]
}

proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

if {"clock" in $checks} {
  set trunk {}
  set leaves 0
  set mixed 0
  set logic_sinks 0
  set tree_nets 0
  set dummy_loads 0
  set missing {}
  set seen [dict create]
  set queue {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend missing $port
      continue
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    incr tree_nets
    set drives_tree 0
    set drives_clock_pin 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_tree_cell $master] && [output_net $inst] eq "NULL"} {
        set drives_clock_pin 1
        incr dummy_loads
      } elseif {[is_tree_cell $master]} {
        set drives_tree 1
        lappend queue [output_net $inst]
      } elseif {[is_clock_gate $master] && $pin eq "CLK"} {
        set drives_clock_pin 1
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set drives_clock_pin 1
      } else {
        set drives_tree 1
        incr logic_sinks
      }
    }
    if {$drives_tree} {
      lappend trunk $net
      incr mixed $drives_clock_pin
    } else {
      incr leaves
    }
  }

  set segments 0
  set upper 0
  set vias 0
  set access 0
  set low 0
  set longest_low 0
  set clock_typed 0
  foreach net $trunk {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_typed
    }
    set boxes {}
    foreach shape [wire_shapes $net] {
      lassign $shape layer is_via x0 y0 x1 y1
      if {$is_via} {
        incr vias
        continue
      }
      incr segments
      if {$layer in {met3 met4}} {
        incr upper
        continue
      }
      if {![llength $boxes]} {
        set boxes [access_boxes $net]
      }
      if {$layer in $access_layers && [inside_any $x0 $y0 $x1 $y1 $boxes]} {
        incr access
      } else {
        incr low
        set longest_low [expr {max($longest_low, max($x1 - $x0, $y1 - $y0))}]
        violation "clock trunk on $layer" "[$net getName] [format %.2f [um [expr {max($x1 - $x0, $y1 - $y0)}]]] um" \
          [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      }
    }
  }
  puts [format "clock trees of %s: %d nets, %d trunk (%d also clock registers directly, %d sinks that are logic), %d leaf, %d dummy loads; %d trunk nets typed CLOCK" \
    $clock_ports $tree_nets [llength $trunk] $mixed $logic_sinks $leaves $dummy_loads $clock_typed]
  puts "clock trunk wires: $segments segments, $upper on met3-met4, $access pin access on [join $access_layers /] within $access_reach um of a pin, $vias vias, $low below met3"
  set ok [expr {$has_wires && ![llength $missing] && [llength $trunk] > 0 && $segments > 0 && $low == 0}]
  set detail [format "%d trunk segments on %d nets, %d below met3 outside pin access (longest %.2f um)" \
    $segments [llength $trunk] $low [um $longest_low]]
  if {!$has_wires} {
    set detail "no routed wires in the database"
  } elseif {[llength $missing]} {
    set detail "clock ports not found: $missing"
  } elseif {![llength $trunk] || !$segments} {
    set detail "no routed clock trunk net found (trunk nets [llength $trunk], segments $segments)"
  }
  result "clock trunk layers" $ok $detail
}

# RESERVED MET4 TRACKS
# Reserved tracks are at x = die x + 0.46 + 3.68 k um. A vertical met4 segment whose centre line
# is on one is a track violation. Any other met4 shape or met4 via that covers a reserved centre
# line blocks the track as well.
proc ::on_reserved {x} {
  set phase [expr {($x - $::reserved_origin) % $::reserved_step}]
  return [expr {$phase <= $::reserved_tolerance || $phase >= $::reserved_step - $::reserved_tolerance}]
}

proc ::covers_reserved {x0 x1} {
  set first [expr {int(ceil(double($x0 - $::reserved_origin) / $::reserved_step))}]
  set last [expr {int(floor(double($x1 - $::reserved_origin) / $::reserved_step))}]
  return [expr {$last >= $first}]
}

if {"tracks" in $checks} {
  set reserved_origin [expr {[[$block getDieArea] xMin] + round($reserved_offset * $unit)}]
  set reserved_step [expr {round($reserved_pitch * $unit)}]
  set signal_nets 0
  set met4_shapes 0
  set vertical 0
  set track_hits 0
  set other_hits 0
  set access 0
  set met5_signal 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
      continue
    }
    incr signal_nets
    set boxes {}
    foreach shape $shapes {
      lassign $shape layer is_via x0 y0 x1 y1
      if {$layer eq "met5" || [string match *met5* $layer]} {
        incr met5_signal
        violation "signal on met5" [$net getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        continue
      }
      if {!($layer eq "met4" || ($is_via && [string match *met4* $layer]))} {
        continue
      }
      incr met4_shapes
      set is_vertical [expr {!$is_via && ($y1 - $y0) > ($x1 - $x0)}]
      incr vertical $is_vertical
      if {$is_vertical} {
        set hit [on_reserved [expr {($x0 + $x1) / 2}]]
        set class "met4 segment on a reserved track"
      }
      if {!$is_vertical || !$hit} {
        set hit [covers_reserved $x0 $x1]
        set class [expr {$is_via ? "met4 via over a reserved track" : "met4 shape over a reserved track"}]
      }
      if {!$hit} {
        continue
      }
      if {![llength $boxes]} {
        set boxes [access_boxes $net]
      }
      if {[inside_any $x0 $y0 $x1 $y1 $boxes]} {
        incr access
        continue
      }
      if {$class eq "met4 segment on a reserved track"} {
        incr track_hits
      } else {
        incr other_hits
      }
      violation $class "[$net getName] $layer x [format %.3f-%.3f [um $x0] [um $x1]]" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
  }
  puts "signal wires: $signal_nets routed nets, $met4_shapes met4 shapes and vias ($vertical vertical segments), $access on reserved tracks within $access_reach um of a pin (pin access)"
  set ok [expr {$has_wires && $met4_shapes > 0 && $track_hits == 0 && $other_hits == 0}]
  result "reserved met4 tracks (signal)" $ok [expr {$has_wires ? \
    "$track_hits vertical segments on a reserved track, $other_hits other met4 shapes over one, outside pin access" : \
    "no routed wires in the database"}]
  result "met5 power only (signal)" [expr {$has_wires && $met5_signal == 0}] \
    [expr {$has_wires ? "$met5_signal signal shapes on met5" : "no routed wires in the database"}]

  # Special wires have no pin access exemption. Vias onto an SRAM's own met4 ring lie inside the
  # macro, whose met4 already takes those tracks, so they are counted apart.
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set supply_boxes 0
  set supply_hits 0
  set over_macro 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer "[[$via getBottomLayer] getName]+[[$via getTopLayer] getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {![string match *met4* $layer]} {
          continue
        }
        incr supply_boxes
        if {![covers_reserved [$box xMin] [$box xMax]]} {
          continue
        }
        if {[inside_any [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_boxes]} {
          incr over_macro
        } else {
          incr supply_hits
          violation "special met4 over a reserved track" \
            "[$net getName] $layer x [format %.3f-%.3f [um [$box xMin]] [um [$box xMax]]]" \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  result "reserved met4 tracks (special)" [expr {$supply_boxes > 0 && $supply_hits == 0}] \
    "$supply_boxes special met4 shapes and vias, $supply_hits over a reserved track ($over_macro more inside a macro)"
}

# PADDING
# One site left and right of every padded cell must hold no other instance. Fillers (class CORE
# SPACER) and decaps have no pins and are inserted into the gaps after placement, so they are
# exempt. Taps are not: the placer keeps them out of the padding as well.
proc ::is_exempt {master} {
  return [expr {[$master isFiller] || [regexp {__(lpflow_)?decap(kapwr)?_\d+$} [$master getName]]}]
}

if {"padding" in $checks} {
  set listing [file join $platform padded_masters.tcl]
  if {![file exists $listing]} {
    puts "FAIL padding: $listing not found"
    exit 1
  }
  source $listing
  set padded [dict create]
  foreach name $::padded_masters {
    dict set padded $name 1
  }

  # Instances by row, each row's list sorted by x.
  set row_sites [dict create]
  foreach row [$block getRows] {
    dict set row_sites [[$row getBBox] yMin] [[$row getSite] getWidth]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_row [dict create]
  set macros {}
  set widest 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
      continue
    }
    set widest [expr {max($widest, [$box getDX])}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $row_sites $y]} {
        dict lappend by_row $y [list [$box xMin] [$box xMax] $inst]
      }
    }
  }

  set checked 0
  set exempt 0
  set crowded 0
  set masters_seen [dict create]
  dict for {y members} $by_row {
    set site [dict get $row_sites $y]
    set members [lsort -integer -index 0 $members]
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $members $i] x0 x1 inst
      set name [[$inst getMaster] getName]
      if {![dict exists $padded $name]} {
        continue
      }
      incr checked
      dict set masters_seen $name 1
      set band_x0 [expr {$x0 - $site}]
      set band_x1 [expr {$x1 + $site}]
      set neighbours {}
      for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
        lassign [lindex $members $j] a0 a1 other
        if {$a0 < $band_x0 - $widest} {
          break
        }
        if {$a1 > $band_x0 && $a0 < $x1} {
          lappend neighbours $other
        }
      }
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $members $j] a0 a1 other
        if {$a0 >= $band_x1} {
          break
        }
        if {$a1 > $x0} {
          lappend neighbours $other
        }
      }
      foreach macro $macros {
        lassign $macro m0 n0 m1 n1 other
        if {$m1 > $band_x0 && $m0 < $band_x1 && $n1 > $y && $n0 < $y + [[$inst getMaster] getHeight]} {
          lappend neighbours $other
        }
      }
      foreach other $neighbours {
        if {[is_exempt [$other getMaster]]} {
          incr exempt
          continue
        }
        incr crowded
        violation "padding" "[$inst getName] ($name) touched by [$other getName] ([[$other getMaster] getName])" $x0 $y
      }
    }
  }
  puts "padding: [llength $::padded_masters] padded masters listed, [dict size $masters_seen] used, $checked instances checked, $exempt filler or decap neighbours in the bands"
  result "padding" [expr {$checked > 0 && $crowded == 0}] "$crowded instances inside the one-site band of a padded cell"
}

dict for {class count} $listed {
  if {$count > $listed_limit} {
    puts "$class: [expr {$count - $listed_limit}] more violations not listed"
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed || !$passed ? 1 : 0}]
