# Usage: HANDOFF_ODB=6_final.odb HANDOFF_LEF=tomelloso_mc.lef [HANDOFF_TRACK_GATE=0] openroad -no_init -no_splash -exit abstract.tcl
source [file join [file dirname [info script]] outline.tcl]
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set design [$block getName]
set gate [expr {[info exists ::env(HANDOFF_TRACK_GATE)] ? $::env(HANDOFF_TRACK_GATE) : 1}]
set listed_limit 50

# Reserved met4 tracks and the SRAM keep-out, as in the flow's detailed-route hook.
set reserved_offset 0.46
set reserved_pitch 3.68
set macro_margin 3.0

proc ::um {dbu} {
  return [format %.3f [expr {double($dbu) / $::unit}]]
}

proc ::fail {text} {
  puts "FAIL abstract: $text"
  exit 1
}

proc ::length {intervals} {
  set total 0
  foreach interval $intervals {
    incr total [expr {[lindex $interval 1] - [lindex $interval 0]}]
  }
  return $total
}

proc ::rect_text {x0 y0 x1 y1} {
  return "RECT [um [expr {$x0 - $::x_origin}]] [um [expr {$y0 - $::y_origin}]] [um [expr {$x1 - $::x_origin}]] [um [expr {$y1 - $::y_origin}]] ;"
}

# Intervals {{a b} ...} less the intervals in cut, in any order.
proc ::subtract {intervals cut} {
  set result {}
  foreach interval $intervals {
    set pieces [list $interval]
    foreach piece_cut $cut {
      lassign $piece_cut c0 c1
      set next {}
      foreach piece $pieces {
        lassign $piece a b
        if {$c1 <= $a || $c0 >= $b} {
          lappend next $piece
          continue
        }
        if {$c0 > $a} {
          lappend next [list $a $c0]
        }
        if {$c1 < $b} {
          lappend next [list $c1 $b]
        }
      }
      set pieces $next
    }
    lappend result {*}$pieces
  }
  return [lsort -integer -index 0 $result]
}

# OUTLINE
set die [$block getDieArea]
set x_origin [$die xMin]
set y_origin [$die yMin]
set points {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vector size]} {incr i} {
  set point [$vector get $i]
  lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}

if {[catch {set edges [outline_edges $points]} message]} {
  fail $message
}
set outline [outline_rects $points]
puts "outline: [llength $points] vertices, [llength $outline] rectangles,\
  [format %.0f [expr {[rects_area $outline] / $unit / $unit}]] um2 of [um [$die dx]] x [um [$die dy]] um"

# PINS
set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
set signal_pins {}
set supply_pins {}
set pin_shapes 0
foreach entry [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
  lassign $entry name bterm
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
  }
  set kind [$bterm getSigType]
  if {$kind in {POWER GROUND}} {
    foreach box $boxes {
      if {[lindex $box 0] ne "met5"} {
        fail "supply pin $name has a shape on [lindex $box 0], not met5"
      }
    }
    lappend supply_pins [list $name [$bterm getIoType] $kind $boxes]
    continue
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {![inside_rects $outline $x0 $y0 $x1 $y1] || ![on_edge $edges $x0 $y0 $x1 $y1]} {
      fail "pin $name: its $layer shape at ([um $x0], [um $y0]) is not on the outline's edge"
    }
  }
  incr pin_shapes [llength $boxes]
  lappend signal_pins [list $name [$bterm getIoType] $kind $boxes]
}
if {![llength $supply_pins]} {
  fail "no supply pins in the database"
}
puts "pins: [llength $signal_pins] signal pins with $pin_shapes shapes on the outline's edge,\
  [join [lmap pin $supply_pins {format "%s %d met5 shapes" [lindex $pin 0] [llength [lindex $pin 3]]}] {, }]"

# MET4 AND MET5 SHAPES
# Each as {x0 y0 x1 y1 source}. A via counts with its whole box.
set met4_shapes {}
set met5_shapes {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set item [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "[$net getName] (wire)"]
      if {"met4" in $layers} {
        lappend met4_shapes $item
      }
      if {"met5" in $layers} {
        lappend met5_shapes $item
      }
    }
  }
}
set signal_count [llength $met4_shapes]

set supply_boxes {}
foreach pin $supply_pins {
  foreach box [lindex $pin 3] {
    lappend supply_boxes [lrange $box 1 4]
  }
}
proc ::in_supply_pin {x0 y0 x1 y1} {
  foreach box $::supply_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      set item [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] "[$net getName] (special wire)"]
      if {"met4" in $layers} {
        lappend met4_shapes $item
      }
      if {"met5" in $layers && ![in_supply_pin {*}[lrange $item 0 3]]} {
        lappend met5_shapes $item
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        lappend met4_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$bterm getName] (pin)"]
      }
    }
  }
}
puts "met4: $signal_count signal wire shapes and vias, [expr {[llength $met4_shapes] - $signal_count}] special wire shapes, vias and pins"
puts "met5: [llength $met5_shapes] shapes outside the supply pins"

# RESERVED MET4 TRACKS
# A track is open where no shape of the block comes within a minimum met4 wire and its
# spacing of the track's centre, so that the chip can route a minimum wire there.
set met4 [$tech findLayer met4]
set band [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set origin [expr {$x_origin + round($reserved_offset * $unit)}]
set pitch [expr {round($reserved_pitch * $unit)}]
set first [expr {int(ceil(double([$die xMin] + $band - $origin) / $pitch))}]
set last [expr {int(floor(double([$die xMax] - $band - $origin) / $pitch))}]

# SRAMs and other hard macros close the tracks over them and within the margin.
set margin [expr {round($macro_margin * $unit)}]
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]]
  }
}

set hits [dict create]
foreach shape $met4_shapes {
  lassign $shape x0 y0 x1 y1
  set low [expr {int(floor(double($x0 - $band - $origin) / $pitch)) + 1}]
  set high [expr {int(ceil(double($x1 + $band - $origin) / $pitch)) - 1}]
  for {set track [expr {max($low, $first)}]} {$track <= min($high, $last)} {incr track} {
    dict lappend hits $track $shape
  }
}

set tracks 0
set open_tracks 0
set open_length 0
set macro_length 0
set violations 0
set open [dict create]
for {set track $first} {$track <= $last} {incr track} {
  set x [expr {$origin + $track * $pitch}]
  set span {}
  foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    if {$x - $band >= $x0 && $x + $band <= $x1} {
      lappend span [list $y0 $y1]
    }
  }
  if {![llength $span]} {
    continue
  }
  incr tracks

  set macro_cut {}
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {$x + $band > $x0 && $x - $band < $x1} {
      lappend macro_cut [list $y0 $y1]
    }
  }
  set shape_cut {}
  foreach shape [expr {[dict exists $hits $track] ? [dict get $hits $track] : {}}] {
    lassign $shape x0 y0 x1 y1 source
    lappend shape_cut [list $y0 $y1]
    if {[llength [subtract [list [list $y0 $y1]] $macro_cut]]} {
      incr violations
      if {$violations <= $listed_limit} {
        puts "VIOLATION reserved track x = [um [expr {$x - $x_origin}]] um: $source met4 x [um $x0]-[um $x1], y [um $y0]-[um $y1] um"
      }
    }
  }

  set free [subtract [subtract $span $macro_cut] $shape_cut]
  incr macro_length [expr {[length $span] - [length [subtract $span $macro_cut]]}]
  if {[llength $free]} {
    incr open_tracks
    dict set open $track $free
    incr open_length [length $free]
  }
}
puts "reserved met4 tracks: $tracks in the outline (x = $reserved_offset + $reserved_pitch k um), $open_tracks open over\
  [format %.0f [expr {$open_length / double($unit)}]] um, [format %.0f [expr {$macro_length / double($unit)}]] um closed\
  by [llength $zones] macros and their $macro_margin um margin, $violations block shapes on a reserved track outside them"
if {$violations > $listed_limit} {
  puts "([expr {$violations - $listed_limit}] more not listed)"
}
if {$violations && $gate} {
  fail "$violations block shapes on reserved met4 tracks (HANDOFF_TRACK_GATE=0 writes the abstract with them obstructed)"
}
if {!$open_tracks} {
  fail "no reserved met4 track is open"
}

# MET4 OBSTRUCTIONS
# Each outline rectangle is cut into columns at the open tracks. A column between two tracks
# is obstructed whole, and a track's own column where it is not open.
set met4_obstructions {}
foreach rect $outline {
  lassign $rect rx0 ry0 rx1 ry1
  set x $rx0
  dict for {track free} $open {
    set centre [expr {$origin + $track * $pitch}]
    set slot0 [expr {$centre - $band}]
    set slot1 [expr {$centre + $band}]
    if {$slot0 < $rx0 || $slot1 > $rx1} {
      continue
    }
    set inside [subtract [list [list $ry0 $ry1]] [subtract [list [list $ry0 $ry1]] $free]]
    if {![llength $inside]} {
      continue
    }
    if {$slot0 > $x} {
      lappend met4_obstructions [list $x $ry0 $slot0 $ry1]
    }
    foreach closed [subtract [list [list $ry0 $ry1]] $inside] {
      lappend met4_obstructions [list $slot0 [lindex $closed 0] $slot1 [lindex $closed 1]]
    }
    set x $slot1
  }
  if {$x < $rx1} {
    lappend met4_obstructions [list $x $ry0 $rx1 $ry1]
  }
}

# LEF
set lines {}
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "" "UNITS" \
  "  DATABASE MICRONS $unit ;" "END UNITS" ""
lappend lines "MACRO $design" "  CLASS BLOCK ;" "  FOREIGN $design 0 0 ;" "  ORIGIN 0 0 ;" \
  "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach pin [concat $signal_pins $supply_pins] {
  lassign $pin name io kind boxes
  lappend lines "  PIN $name" "    DIRECTION [dict get $directions $io] ;" "    USE $kind ;" "    PORT"
  set layer ""
  foreach box [lsort -index 0 $boxes] {
    if {[lindex $box 0] ne $layer} {
      set layer [lindex $box 0]
      lappend lines "      LAYER $layer ;"
    }
    lappend lines "        [rect_text {*}[lrange $box 1 4]]"
  }
  lappend lines "    END" "  END $name"
}

lappend lines "  OBS"
foreach layer {li1 met1 met2 met3} {
  lappend lines "    LAYER $layer ;"
  foreach rect $outline {
    lappend lines "      [rect_text {*}$rect]"
  }
}
lappend lines "    LAYER met4 ;"
foreach rect $met4_obstructions {
  lappend lines "      [rect_text {*}$rect]"
}
if {[llength $met5_shapes]} {
  lappend lines "    LAYER met5 ;"
  foreach shape $met5_shapes {
    lappend lines "      [rect_text {*}[lrange $shape 0 3]]"
  }
}
# The outline goes last: a reader whose technology has no OVERLAP layer drops the rest of
# the OBS section after it.
set polygon {}
foreach point $points {
  lappend polygon [um [expr {[lindex $point 0] - $x_origin}]] [um [expr {[lindex $point 1] - $y_origin}]]
}
lappend lines "    LAYER OVERLAP ;" "      POLYGON [join $polygon] ;"
lappend lines "  END" "END $design" "" "END LIBRARY"

set handle [open $::env(HANDOFF_LEF) w]
puts $handle [join $lines "\n"]
close $handle
puts "abstract: $::env(HANDOFF_LEF), [llength $met4_obstructions] met4 obstructions"
