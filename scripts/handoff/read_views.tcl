# Usage: see scripts/handoff/read_back.py, which sets the HANDOFF_* variables and judges the log.
source [file join [file dirname [info script]] outline.tcl]

set design tomelloso_mc
set phy tomelloso_phy
set reserved_offset 0.46
set reserved_pitch 3.68

set passed 0
set failed 0
proc result {view ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $view: $detail"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc files {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : {}}]
}

# Each read is announced, so that the log's warnings can be laid at the file's door.
proc read_view {command path} {
  puts "READING $path"
  if {![file readable $path]} {
    result [file tail $path] 0 "missing or unreadable"
    return 0
  }
  if {[catch {$command $path} message]} {
    result [file tail $path] 0 "not read: $message"
    return 0
  }
  return 1
}

proc sample {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}

# {name direction} of a module's ports, from the declarations ahead of its first instance.
proc verilog_ports {path module} {
  set handle [open $path]
  set ports {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp "^\\s*module\\s+$module\\M" $line]
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^\s,;]+)} $line -> kind high low name]} {
      if {[regexp {^\s*[\w$\\]\S*\s+\S+\s*\(} $line]} {
        break
      }
      continue
    }
    set direction [string toupper $kind]
    if {$high eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  close $handle
  return [lsort -unique $ports]
}

proc master_ports {master {kinds {SIGNAL CLOCK ANALOG RESET SCAN TIEOFF}}} {
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in $kinds} {
      lappend ports [list [$mterm getName] [$mterm getIoType]]
    }
  }
  return [lsort -unique $ports]
}

proc liberty_ports {library cell} {
  set ports {}
  foreach pin [get_lib_pins -quiet $library/$cell/*] {
    if {[$pin is_bus] || [$pin is_bundle]} {
      continue
    }
    lappend ports [list [get_property $pin name] [string toupper [get_property $pin direction]]]
  }
  return [lsort -unique $ports]
}

# Compares two {name direction} lists and reports the difference.
proc compare_ports {view what expected found} {
  set expected_names [lsort -unique [lmap port $expected {lindex $port 0}]]
  set found_names [lsort -unique [lmap port $found {lindex $port 0}]]
  set missing [lmap name $expected_names {expr {$name in $found_names ? [continue] : $name}}]
  set extra [lmap name $found_names {expr {$name in $expected_names ? [continue] : $name}}]
  set turned {}
  set directions [dict create {*}[concat {*}$expected]]
  foreach port $found {
    lassign $port name direction
    if {[dict exists $directions $name] && [dict get $directions $name] ne $direction} {
      lappend turned "$name ($direction, not [dict get $directions $name])"
    }
  }
  set ok [expr {[llength $expected] > 0 && ![llength $missing] && ![llength $extra] && ![llength $turned]}]
  set detail "[llength $found_names] ports against [llength $expected_names] of $what"
  if {[llength $missing]} {
    append detail ", missing [sample $missing]"
  }
  if {[llength $extra]} {
    append detail ", not in $what: [sample $extra]"
  }
  if {[llength $turned]} {
    append detail ", direction: [sample $turned]"
  }
  result $view $ok $detail
}

# Polygon of the OVERLAP layer in a LEF macro, in microns.
proc lef_outline {path macro} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "MACRO $macro" $text]
  set stop [string first "END $macro" $text $start]
  set overlap [string first "LAYER OVERLAP" $text $start]
  if {$start < 0 || $overlap < 0 || ($stop >= 0 && $overlap > $stop)} {
    return {}
  }
  if {![regexp {^LAYER OVERLAP\s*;\s*POLYGON\s+([^;]*);} [string range $text $overlap [expr {$overlap + 4000}]] -> numbers]} {
    return {}
  }
  set points {}
  foreach {x y} $numbers {
    lappend points [list $x $y]
  }
  return $points
}

proc liberty_name {path} {
  set handle [open $path]
  set head [read $handle 4096]
  close $handle
  if {[regexp {library\s*\(\s*"?([^")\s]+)} $head -> name]} {
    return $name
  }
  return [file rootname [file tail $path]]
}

proc arc_signature {library cell} {
  set arcs {}
  foreach arc_set [[get_lib_cells $library/$cell] timing_arc_sets] {
    set from [$arc_set from]
    set to [$arc_set to]
    lappend arcs "[expr {$from eq "NULL" ? "-" : [$from name]}]>[expr {$to eq "NULL" ? "-" : [$to name]}]:[$arc_set role]"
  }
  return [lsort $arcs]
}

# TECHNOLOGY, CELLS AND MACROS
foreach path [concat [files HANDOFF_TECH_LEF] [files HANDOFF_CELL_LEF] [files HANDOFF_MACRO_LEFS]] {
  read_view read_lef $path
}
foreach path [files HANDOFF_CELL_LIBERTY] {
  read_view read_liberty $path
}

# VIEWS
set block_lef [files HANDOFF_BLOCK_LEF]
set phy_lef [files HANDOFF_PHY_LEF]
set phy_liberty [files HANDOFF_PHY_LIBERTY]
set phy_verilog [files HANDOFF_PHY_VERILOG]
set block_liberty [files HANDOFF_BLOCK_LIBERTY]
set netlist [files HANDOFF_NETLIST]
set supply_netlist [files HANDOFF_SUPPLY_NETLIST]

set block_read [expr {$block_lef ne "" && [read_view read_lef $block_lef]}]
set phy_read [expr {$phy_lef ne "" && [read_view read_lef $phy_lef]}]
set libraries {}
foreach path $block_liberty {
  if {[read_view read_liberty $path]} {
    lappend libraries [liberty_name $path] $path
  }
}
set phy_liberty_read [expr {$phy_liberty ne "" && [read_view read_liberty $phy_liberty]}]
set netlist_read 0
if {$netlist ne "" && [read_view read_verilog $netlist]} {
  if {[catch {link_design $design} message]} {
    result [file tail $netlist] 0 "not linked: $message"
  } else {
    set netlist_read 1
  }
}
puts "READING done"

set db [ord::get_db]
set tech [$db getTech]
set unit [$tech getDbUnitsPerMicron]

# BLOCK ABSTRACT
if {$block_lef ne ""} {
  set view [file tail $block_lef]
  set master [$db findMaster $design]
  set outline_points {}
  if {!$block_read || $master eq "NULL"} {
    result $view 0 "no macro $design"
  } else {
    result $view [expr {[$master getType] eq "BLOCK"}] "macro $design, class [$master getType],\
      [format %.3f [expr {double([$master getWidth]) / $unit}]] x [format %.3f [expr {double([$master getHeight]) / $unit}]] um"

    # Outline and obstructions
    set outline_points [lmap point [lef_outline $block_lef $design] {
      list [expr {round([lindex $point 0] * $unit)}] [expr {round([lindex $point 1] * $unit)}]
    }]
    set outline {}
    if {[llength $outline_points] < 4 || [catch {set outline [outline_rects $outline_points]}]} {
      result $view 0 "no rectilinear OVERLAP outline"
    } else {
      set edges [outline_edges $outline_points]
      set area [rects_area $outline]
      set box_area [expr {double([$master getWidth]) * [$master getHeight]}]
      result $view [expr {$area > 0 && $area <= $box_area}] "outline of [llength $outline_points] vertices,\
        [format %.0f [expr {$area / $unit / $unit}]] of [format %.0f [expr {$box_area / $unit / $unit}]] um2 of the box"

      set layers [dict create]
      set outside 0
      foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        dict lappend layers $layer $box
        if {![inside_rects $outline {*}$box]} {
          incr outside
        }
      }
      result $view [expr {$outside == 0}] "$outside obstructions outside the outline"
      foreach layer {li1 met1 met2 met3} {
        set covered [expr {[dict exists $layers $layer] ? [rects_area [dict get $layers $layer]] : 0.0}]
        result $view [expr {$covered == $area}] "$layer obstructed over [format %.1f [expr {100.0 * $covered / $area}]]% of the outline"
      }

      # Reserved met4 tracks, open where no obstruction comes within a minimum wire and its
      # spacing of the track.
      set met4 [$tech findLayer met4]
      set band [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
      set pitch [expr {round($reserved_pitch * $unit)}]
      set origin [expr {round($reserved_offset * $unit)}]
      set met4_boxes [expr {[dict exists $layers met4] ? [dict get $layers met4] : {}}]
      set by_track [dict create]
      foreach box $met4_boxes {
        lassign $box x0 y0 x1 y1
        set low [expr {int(floor(double($x0 - $band - $origin) / $pitch)) + 1}]
        set high [expr {int(ceil(double($x1 + $band - $origin) / $pitch)) - 1}]
        for {set track $low} {$track <= $high} {incr track} {
          dict lappend by_track $track [list $y0 $y1]
        }
      }
      set tracks 0
      set open_tracks 0
      set open_length 0
      for {set track 0} {$origin + $track * $pitch + $band <= [$master getWidth]} {incr track} {
        set x [expr {$origin + $track * $pitch}]
        set spans {}
        foreach rect $outline {
          lassign $rect x0 y0 x1 y1
          if {$x - $band >= $x0 && $x + $band <= $x1} {
            lappend spans [list $y0 $y1]
          }
        }
        if {![llength $spans]} {
          continue
        }
        incr tracks
        set closed [lsort -integer -index 0 [expr {[dict exists $by_track $track] ? [dict get $by_track $track] : {}}]]
        set free 0
        foreach span $spans {
          lassign $span y y1
          foreach interval $closed {
            lassign $interval c0 c1
            if {$c1 <= $y || $c0 >= $y1} {
              continue
            }
            incr free [expr {max(0, $c0 - $y)}]
            set y [expr {max($y, $c1)}]
          }
          incr free [expr {max(0, $y1 - $y)}]
        }
        if {$free > 0} {
          incr open_tracks
          incr open_length $free
        }
      }
      result $view [expr {$open_tracks > 0}] "$open_tracks of $tracks reserved met4 tracks open over\
        [format %.0f [expr {double($open_length) / $unit}]] um"
    }

    # Pins
    set off_edge {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
        result $view [expr {$layers eq "met5"}] "supply pin [$mterm getName] ([$mterm getSigType]):\
          [llength $boxes] shapes on [expr {[llength $layers] ? [join $layers ,] : "no layer"}]"
        continue
      }
      if {![llength $boxes]} {
        lappend off_edge "[$mterm getName] (no shape)"
        continue
      }
      foreach box $boxes {
        if {[llength $outline_points] && ![on_edge $edges {*}[lrange $box 1 4]]} {
          lappend off_edge [$mterm getName]
          break
        }
      }
    }
    result $view [expr {[llength $outline_points] && ![llength $off_edge]}] \
      "[llength [master_ports $master]] signal pins, [llength $off_edge] not on the outline's edge[expr {[llength $off_edge] ? ": [sample $off_edge]" : ""}]"

    # Pins against the netlists
    if {$netlist_read} {
      set netlist_ports {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        lappend netlist_ports [list [$bterm getName] [$bterm getIoType]]
      }
      compare_ports $view "the netlist [file tail $netlist]" [lsort -unique $netlist_ports] [master_ports $master]
    } else {
      result $view 0 "no linked netlist to compare the pins with"
    }
    if {$supply_netlist ne ""} {
      if {![file readable $supply_netlist]} {
        result [file tail $supply_netlist] 0 "missing or unreadable"
      } else {
        set all_ports [verilog_ports $supply_netlist $design]
        set supply_names [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : [continue]}}]
        set expected [lmap port $all_ports {expr {[lindex $port 0] in $supply_names ? $port : [continue]}}]
        set signal_count [expr {[llength $all_ports] - [llength $expected]}]
        compare_ports $view "the supply pins of [file tail $supply_netlist]" $expected \
          [master_ports $master {POWER GROUND}]
        result [file tail $supply_netlist] [expr {$netlist_read && $signal_count == [llength [[ord::get_db_block] getBTerms]]}] \
          "$signal_count signal ports and [llength $expected] supply ports"
      }
    }
  }
}

# BLOCK LIBERTY
set signatures [dict create]
dict for {library path} $libraries {
  set view [file tail $path]
  if {![llength [get_lib_cells -quiet $library/$design]]} {
    result $view 0 "no cell $design in library $library"
    continue
  }
  if {$netlist_read} {
    set netlist_ports [lmap bterm [[ord::get_db_block] getBTerms] {list [$bterm getName] [$bterm getIoType]}]
    compare_ports $view "the netlist [file tail $netlist]" [lsort -unique $netlist_ports] [liberty_ports $library $design]
  } else {
    result $view 0 "no linked netlist to compare the ports with"
  }
  set arcs [arc_signature $library $design]
  dict set signatures $view $arcs
  set roles [dict create]
  foreach arc $arcs {
    dict incr roles [lindex [split $arc :] end]
  }
  result $view [expr {[llength $arcs] > 0}] "[llength $arcs] timing arc sets ([join [lmap {role count} $roles {format "%d %s" $count $role}] {, }])"
}
if {[dict size $signatures] > 1} {
  set first [lindex [dict keys $signatures] 0]
  set differ [lmap view [dict keys $signatures] {expr {[dict get $signatures $view] eq [dict get $signatures $first] ? [continue] : $view}}]
  result "block Liberty" [expr {![llength $differ]}] "the same arcs at [dict size $signatures] corners[expr {[llength $differ] ? ", except [join $differ {, }]" : ""}]"
}
if {[llength $block_liberty] && [dict size $libraries] != [llength $block_liberty]} {
  result "block Liberty" 0 "[dict size $libraries] of [llength $block_liberty] files read"
}

# PHY BLACK BOX
if {$phy_lef ne ""} {
  set view [file tail $phy_lef]
  set master [$db findMaster $phy]
  if {!$phy_read || $master eq "NULL"} {
    result $view 0 "no macro $phy"
  } else {
    set phy_ports [master_ports $master]
    result $view [expr {[llength $phy_ports] > 0}] "macro $phy, [llength $phy_ports] pins,\
      [format %.3f [expr {double([$master getWidth]) / $unit}]] x [format %.3f [expr {double([$master getHeight]) / $unit}]] um"
    if {$phy_verilog ne ""} {
      if {[file readable $phy_verilog]} {
        compare_ports [file tail $phy_verilog] "the LEF $view" $phy_ports [verilog_ports $phy_verilog $phy]
      } else {
        result [file tail $phy_verilog] 0 "missing or unreadable"
      }
    }
    if {$phy_liberty ne ""} {
      set view_liberty [file tail $phy_liberty]
      if {$phy_liberty_read && [llength [get_lib_cells -quiet */$phy]]} {
        set library [[[lindex [get_lib_cells */$phy] 0] liberty_library] name]
        compare_ports $view_liberty "the LEF $view" $phy_ports [liberty_ports $library $phy]
        set arcs [arc_signature $library $phy]
        result $view_liberty [expr {[llength $arcs] > 0}] "[llength $arcs] timing arc sets as read"
      } else {
        result $view_liberty 0 "no cell $phy"
      }
    }

    # The PHY fills the notch, and each of its pins faces the block's pin of the same name.
    if {$block_read && [$db findMaster $design] ne "NULL" && [llength $outline_points]} {
      set block [$db findMaster $design]
      set notch_x [expr {[$block getWidth] - [$master getWidth]}]
      set notch [list $notch_x 0 [$block getWidth] [$master getHeight]]
      set gap [expr {double([$block getWidth]) * [$block getHeight] - [rects_area $outline]}]
      result $view [expr {[covered_area $outline {*}$notch] == 0 && $gap == double([$master getWidth]) * [$master getHeight]}] \
        "fills the block's notch at x = [format %.3f [expr {double($notch_x) / $unit}]] um"
      set facing 0
      set astray {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set partner [$block findMTerm [$mterm getName]]
        set phy_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set ok 0
        if {$partner ne "NULL" && $phy_box ne "" && [$partner getIoType] ne [$mterm getIoType]} {
          foreach mpin [$partner getMPins] {
            foreach box [$mpin getGeometry] {
              if {[$box xMax] == $notch_x && [$box yMin] == [$phy_box yMin] && [$box yMax] == [$phy_box yMax]
                  && [[$box getTechLayer] getName] eq [[$phy_box getTechLayer] getName]} {
                set ok 1
              }
            }
          }
        }
        if {$ok} {
          incr facing
        } else {
          lappend astray [$mterm getName]
        }
      }
      result $view [expr {$facing > 0 && ![llength $astray]}] "$facing pins face the block's pin of the same\
        name with the other direction[expr {[llength $astray] ? ", not: [sample $astray]" : ""}]"
    }
  }
}

puts "READ-BACK views: $passed passed, $failed failed"
