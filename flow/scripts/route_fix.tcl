# ROUTE FIX
# The last electrical violations on the routed database, after the route ECO (route_eco.tcl),
# mended at their cause, one net at a time, in a scripted stage of its own:
# - a net over the slew or capacitance limit at ss or ff whose routed wire is longer than its
#   pins' half perimeter by more than four gcells gets one box of guides around its pins and is
#   routed again. Run 33's ECO left seven slew pins and one capacitance pin at ss on three such
#   nets, all made by the ECO's own repair: _07126_ (a mux2_8 to a buf_6 397 um away, 3,034.6 um
#   of wire, 605 fF), net35430 (a clkbuf_16 to three loads within 362 um, 2,681.7 um) and
#   _25824_ (a nor4_4 to a delay cell 48 um away, 131.4 um). The ECO's detour guard compares a
#   rerouted net with its old guides, and a net that a round makes has none, so the incremental
#   global route could send it round the congested band unchecked; its closing cycles then found
#   these nets over the limit and added no cell to them;
# - a register clock pin over the clock slew limit at tt (the requirements, 150 ps) gets its
#   leaf driver, where that is a clkbuf below clkbuf_16, upsized to clkbuf_16. Run 33 had two
#   such pins (154.97 ps), both on mixed_leaf_16, a clkbuf_8 whose input slew was 0.29 ns at tt
#   on its parent net; with a clkbuf_16 the two pins read 0.106 ns on the same parasitics;
# - a buffer between an SRAM read pin (dout0, dout1) and its capture register is removed, since
#   the floorplan rule captures every read pin directly (run 33: wire35140, a buf_4 that an ECO
#   round put on u_read_buffer.g_sram[0] dout1[1], with 5.3 ns of setup slack at ss).
# The stage then repairs antennas, fills, extracts its output at ss, tt and ff and keeps it
# only when setup, hold and the count of violations are no worse than its input's; otherwise it
# passes its input on. What it leaves unmended is in its report.

foreach name {PDK_ROOT ROUTE_FIX_INPUT ROUTE_FIX_OUTPUT ROUTE_FIX_REPORT TMC_SDC PLATFORM_DIR FLOW_SCRIPTS
  SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LIBS FILL_CELLS OR_SEED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "Route fix: $name is not set."
  }
}
foreach path [list $::env(ROUTE_FIX_INPUT) $::env(TMC_SDC)] {
  if {![file exists $path]} {
    utl::error FLW 961 "Route fix: $path not found."
  }
}
set work [file dirname $::env(ROUTE_FIX_REPORT)]
file mkdir $work [file dirname $::env(ROUTE_FIX_OUTPUT)]
set step [expr {[info exists ::env(FIX_STEP)] ? $::env(FIX_STEP) : "drive"}]
set fix_script [file normalize [info script]]

if {$step eq "drive"} {
  close [open $::env(ROUTE_FIX_REPORT) w]
}
proc report_line {line} {
  set file [open $::env(ROUTE_FIX_REPORT) a]
  puts $file $line
  close $file
}
proc note {line} {
  report_line $line
  utl::info FLW 962 "Route fix: $line"
}
proc result {values} {
  set file [open $::env(FIX_RESULT) w]
  puts $file $values
  close $file
}

# The requirements' limit on clock slew at every register clock pin, at the typical corner.
set clock_slew_limit 0.150
# A detour: routed wire over the pins' half perimeter (of their cells' boxes) by more than four
# gcells. Run 33's _25824_ had 131.4 um of wire for a half perimeter of 58.8 um, 0.84 ns of slew
# at ss on 33 fF from a nor4_4, under the ECO guard's bound (twice the length plus four gcells).
set detour_gcells 4

# CORNERS
# Each corner with the kit's extraction rules for its process corner, as the sign-off command
# extracts. The SRAMs have a typical view only (ADDITIONAL_LIBS), which every corner reads.
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [concat $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib $::env(ADDITIONAL_LIBS)]]
set corner_rules [dict create slow max fast min typical nom]

# The sign-off view of func: scan_en at 0, that is the SDC without FLOW_SCAN_FREE.
proc load_timing {database corners spef} {
  unset -nocomplain ::env(FLOW_SCAN_FREE)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  # The SDC's port budgets count from the clocks' mean arrival once the tree is built.
  set ::clock_tree_built 1
  read_sdc $::env(TMC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner [dict get $spef $corner]
  }
}

# EXTRACTION
# Each corner in a session of its own, side by side (RCX rewrites the wires that it extracts;
# see route_eco.tcl). A failed session or a missing SPEF stops the stage.
proc extract {database name} {
  set spef [dict create]
  set threads [expr {max(1, [ord::thread_count] / 3)}]
  set shell {status=0}
  set logs {}
  foreach corner {slow fast typical} {
    set file $::work/${name}_$corner.spef
    file delete -force $file
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::corner_rules $corner].calibre
    if {![file exists $rules]} {
      utl::error FLW 963 "Route fix: extraction rules $rules not found."
    }
    set script [open $::work/${name}_$corner.tcl w]
    puts $script "read_db $database"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $rules"
    puts $script "write_spef $file"
    close $script
    append shell "; openroad -no_init -no_splash -exit -threads $threads $::work/${name}_$corner.tcl > $::work/${name}_$corner.log 2>&1 & pid_$corner=\$!"
    lappend logs $::work/${name}_$corner.log
    dict set spef $corner $file
  }
  foreach corner {slow fast typical} {
    append shell "; wait \$pid_$corner || status=1"
  }
  append shell "; exit \$status"
  set failed [catch {exec sh -c $shell} message]
  dict for {corner file} $spef {
    if {![file exists $file]} {
      set failed 1
    }
  }
  if {$failed} {
    utl::error FLW 964 "Route fix: extraction of $database failed (see [join $logs {, }])."
  }
  return $spef
}

# MEASURES
# Pins over the slew or capacitance limit at ss or ff, from the checker's own list.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      utl::error FLW 965 "Route fix: unparsed violator line: $line"
    }
    lappend pins $name
  }
  return $pins
}

# The net of a violating pin or port.
proc violator_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  # The checker prints hierarchical names without the escapes that the database keeps.
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [regsub -all {\\?([][])} $name {\\\1}]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 966 "Route fix: no net found for violator $name."
  }
  return [$iterm getNet]
}

# Register clock pins (USE CLOCK in the cell view) over the limit, with their slews, on the
# one corner that is loaded.
proc clock_pins_over {limit} {
  set block [ord::get_db_block]
  set over {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew ne "" && [string is double $slew] && $slew > $limit} {
        lappend over [list $name $slew]
      }
    }
  }
  return $over
}

# Routed wire length of a net, in database units (vias not counted).
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set length 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        incr length [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return $length
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc gcell_size {} {
  set grid [[ord::get_db_block] getGCellGrid]
  return [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
}

# The state that the output is judged by: setup and hold at ss and ff, slew and capacitance
# pins at ss and ff, clock pins over the limit at tt.
proc state_of {database spef} {
  return [dict merge \
    [session state [list FIX_IN $database FIX_SPEF $spef]] \
    [session clocks [list FIX_IN $database FIX_SPEF $spef]]]
}

# GUIDES (as in route_eco.tcl)
# One box around a net's pins, grown by a gcell and put on the gcell grid, on each of met1 to
# met4 in the global router's own form, with vias between them; li1 guides and the guides that
# join a pin stay.
proc bound_guides {net gcell} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set grid [$block getGCellGrid]
  set gx [lindex [$grid getGridX] 0]
  set gy [lindex [$grid getGridY] 0]
  set x0 [expr {max($gx + (($x0 - $gx) / $gcell - 1) * $gcell, [$die xMin])}]
  set y0 [expr {max($gy + (($y0 - $gy) / $gcell - 1) * $gcell, [$die yMin])}]
  set x1 [expr {min($gx + (($x1 - $gx) / $gcell + 2) * $gcell, [$die xMax])}]
  set y1 [expr {min($gy + (($y1 - $gy) / $gcell + 2) * $gcell, [$die yMax])}]
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "li1" && ![$guide isConnectedToTerm]} {
      odb::dbGuide_destroy $guide
    }
  }
  set layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
  foreach layer $layers upper [lrange $layers 1 end] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set y $y0} {$y < $y1} {incr y $gcell} {
        set rect [odb::Rect]
        $rect init $x0 $y $x1 [expr {min($y + $gcell, $y1)}]
        odb::dbGuide_create $net $layer $layer $rect 0
      }
    } else {
      for {set x $x0} {$x < $x1} {incr x $gcell} {
        set rect [odb::Rect]
        $rect init $x $y0 [expr {min($x + $gcell, $x1)}] $y1
        odb::dbGuide_create $net $layer $layer $rect 0
      }
    }
    if {$upper eq ""} {
      continue
    }
    for {set x $x0} {$x < $x1} {incr x $gcell} {
      for {set y $y0} {$y < $y1} {incr y $gcell} {
        set rect [odb::Rect]
        $rect init $x $y [expr {min($x + $gcell, $x1)}] [expr {min($y + $gcell, $y1)}]
        odb::dbGuide_create $net $layer $upper $rect 0
      }
    }
  }
  return [expr {max($x1 - $x0, $y1 - $y0)}]
}

proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc guide_length {guides} {
  set length 0
  foreach guide $guides {
    lassign [lindex $guide 2] x0 y0 x1 y1
    incr length [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}

# Whether every pin of a net lies in one of the guides given.
proc pins_inside {net guides} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set inside 0
    foreach guide $guides {
      lassign [lindex $guide 2] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc restore_guides {net guides} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via box congested jumper term
    set rect [odb::Rect]
    $rect init {*}$box
    set new [odb::dbGuide_create $net $layer $via $rect $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $term
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The same test as the layout's own SRAM pin check.
proc is_buffer {inst} {
  return [regexp {__(clk)?buf_\d+$|__clkdlybuf4s\d+_\d+$|__dlygate4sd\d_\d+$|__dlymetal6s\d+s_\d+$} [[$inst getMaster] getName]]
}

set route_args [list -output_drc $work/route_fix_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]

switch -- $step {
  state {
    load_timing $::env(FIX_IN) {slow fast} $::env(FIX_SPEF)
    set setup 1e9
    set hold 1e9
    foreach corner {slow fast} {
      set setup [expr {min($setup, [sta::worst_slack -max -corner $corner])}]
      set hold [expr {min($hold, [sta::worst_slack -min -corner $corner])}]
    }
    set pins [electrical_violators]
    set nets [lsort -unique [lmap pin $pins {[violator_net $pin] getName}]]
    result [list setup $setup hold $hold electrical [llength $pins] pins $pins nets $nets \
      antennas [check_antennas]]
    exit
  }
  clocks {
    load_timing $::env(FIX_IN) {typical} [dict create typical [dict get $::env(FIX_SPEF) typical]]
    set over [clock_pins_over $::clock_slew_limit]
    set drivers {}
    foreach entry $over {
      set iterm [[ord::get_db_block] findITerm [lindex $entry 0]]
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[$other getInst] getName]
        }
      }
    }
    result [list clock_pins [llength $over] clock_over $over clock_drivers [lsort -unique $drivers]]
    exit
  }
  fix {
    # The slow corner's views and parasitics, for the resizer's commands.
    load_timing $::env(FIX_IN) {slow} [dict create slow [dict get $::env(FIX_SPEF) slow]]
    source $::env(FLOW_SCRIPTS)/detail_route_pre.tcl
    set block [ord::get_db_block]
    set gcell [gcell_size]
    remove_fillers
    set placed [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    }
    set connected [dict create]
    set old_guides [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set connected [$net getName] [net_pins $net]
      }
    }

    # Cell changes inside an incremental global route, which gives the nets of moved cells
    # guides that reach their new pins.
    global_route -start_incremental
    foreach name $::env(FIX_CLOCK_DRIVERS) {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $master -> size] || $size >= 16} {
        note "clock leaf driver $name ($master): not a clkbuf below clkbuf_16, left"
        continue
      }
      replace_cell $name sky130_fd_sc_hd__clkbuf_16
      note "clock leaf driver $name: $master to sky130_fd_sc_hd__clkbuf_16"
    }
    set removed {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![regexp {^dout[01]} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {$other ne $inst && [$load isInputSignal] && [is_buffer $other]} {
            lappend removed [$other getName]
            note "buffer [$other getName] ([[$other getMaster] getName]) on [$inst getName]/[[$iterm getMTerm] getName]: removed"
          }
        }
      }
    }
    if {[llength $removed]} {
      remove_buffers [get_cells $removed]
    }
    # Placement of the resized cells, every other cell locked.
    set status [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName] && \
          ![$inst isFixed]} {
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    dict for {name value} $status {
      [$block findInst $name] setPlacementStatus $value
    }
    check_placement
    set changed [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set name [$inst getName]
      if {![dict exists $placed $name] || [dict get $placed $name] ne \
          [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]} {
        dict set changed $name 1
      }
    }
    # Wires of the changed nets: new or changed pins, or a new, resized or moved cell.
    set touched {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set name [$net getName]
      set hit [expr {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]}]
      foreach iterm [$net getITerms] {
        if {$hit} {
          break
        }
        set hit [dict exists $changed [[$iterm getInst] getName]]
      }
      if {$hit} {
        lappend touched $name
        dict set old_guides $name [guide_list $net]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    note "cells resized or moved: [dict size $changed]; nets rerouted for them: [llength $touched] ([join $touched {, }])"
    global_route -end_incremental -allow_congestion
    # A changed net whose pins lie in its old guides keeps them when the new ones are longer.
    foreach name $touched {
      set net [$block findNet $name]
      set old [dict get $old_guides $name]
      if {[llength $old] && [guide_length [guide_list $net]] > [guide_length $old] && [pins_inside $net $old]} {
        restore_guides $net $old
        note "net $name: its old guides back"
      }
    }

    # Detoured nets over the electrical limits: a box of guides around their pins.
    set bounded 0
    foreach name $::env(FIX_NETS) {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        note "net $name: no longer in the database (a removed buffer's), left"
        continue
      }
      set length [wire_length $net]
      set span [half_perimeter $net]
      if {$length > $span + $::detour_gcells * $gcell} {
        set box [bound_guides $net $gcell]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr bounded
        note [format "net %s: %.1f um of wire for a half perimeter of %.1f um, routed again in a box of %.1f um" \
          $name [expr {$length / 1000.0}] [expr {$span / 1000.0}] [expr {$box / 1000.0}]]
      } else {
        note [format "net %s: %.1f um of wire for a half perimeter of %.1f um, not a detour, left" \
          $name [expr {$length / 1000.0}] [expr {$span / 1000.0}]]
      }
    }

    detailed_route {*}$::route_args
    set violations [detailed_route_num_drvs]
    note "detailed route: $violations violations"
    # Antennas: diodes and a further route, up to three rounds.
    set antennas [check_antennas]
    set rounds 0
    while {$antennas > 0 && $rounds < 3} {
      incr rounds
      repair_antennas -allow_congestion
      detailed_route {*}$::route_args
      set violations [detailed_route_num_drvs]
      set antennas [check_antennas]
      note "antenna round $rounds: route violations $violations, antenna nets $antennas"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $::env(FIX_OUT)
    result [list violations $violations antennas $antennas routed [design_is_routed] \
      changed [dict size $changed] bounded $bounded removed [llength $removed]]
    exit
  }
  drive {}
  default {
    utl::error FLW 967 "Route fix: unknown step $step."
  }
}

# DRIVER
proc session {step values} {
  set ::env(FIX_STEP) $step
  set ::env(FIX_RESULT) $::work/session.result
  file delete -force $::env(FIX_RESULT)
  dict for {key value} $values {
    set ::env($key) $value
  }
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $::fix_script >@ stdout 2>@ stderr
  if {![file exists $::env(FIX_RESULT)]} {
    utl::error FLW 968 "Route fix: the $step session wrote no result."
  }
  set file [open $::env(FIX_RESULT)]
  set result [read $file]
  close $file
  return $result
}

proc state_line {label state} {
  set over [dict get $state clock_over]
  note [format "%s: setup %.3f ns, hold %.3f ns at ss and ff; %d slew or capacitance pins (%s); %d antenna nets; %d clock pins over %.0f ps at tt%s" \
    $label [dict get $state setup] [dict get $state hold] [dict get $state electrical] \
    [join [dict get $state pins] {, }] [dict get $state antennas] [dict get $state clock_pins] \
    [expr {$::clock_slew_limit * 1000}] \
    [expr {[llength $over] ? " ([join [lmap entry $over {format {%s %.1f ps} [lindex $entry 0] [expr {[lindex $entry 1] * 1000}]}] {, }])" : ""}]]
}

# Better or equal: worst setup and hold slack summed over both (negative parts only), then the
# count of slew, capacitance, clock slew and antenna violations.
proc not_worse {a b} {
  set score_a [expr {min(0.0, [dict get $a setup]) + min(0.0, [dict get $a hold])}]
  set score_b [expr {min(0.0, [dict get $b setup]) + min(0.0, [dict get $b hold])}]
  if {abs($score_a - $score_b) > 0.005} {
    return [expr {$score_a > $score_b}]
  }
  set count_a [expr {[dict get $a electrical] + [dict get $a clock_pins] + [dict get $a antennas]}]
  set count_b [expr {[dict get $b electrical] + [dict get $b clock_pins] + [dict get $b antennas]}]
  return [expr {$count_a <= $count_b}]
}

set input $::env(ROUTE_FIX_INPUT)
set output $::env(ROUTE_FIX_OUTPUT)
set spef [extract $input before]
set before [state_of $input $spef]
state_line before $before

# Buffers on SRAM read pins are looked for in the fix session itself.
read_db $input
set dout_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^dout[01]} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst && [$load isInputSignal] && [is_buffer [$load getInst]]} {
          incr dout_buffers
        }
      }
    }
  }
}
note "buffers on SRAM read pins: $dout_buffers"

if {[dict get $before electrical] == 0 && [dict get $before clock_pins] == 0 && $dout_buffers == 0} {
  file copy -force $input $output
  note "nothing to mend: the input is passed on"
  exit
}

set fixed $work/route_fix.odb
set result [session fix [list FIX_IN $input FIX_SPEF $spef FIX_OUT $fixed FIX_NETS [dict get $before nets] \
  FIX_CLOCK_DRIVERS [dict get $before clock_drivers]]]
note "fix session: $result"
set spef [extract $fixed after]
set after [state_of $fixed $spef]
state_line after $after

if {[dict get $result violations] == 0 && [dict get $result antennas] == 0 && [dict get $result routed] && \
    [not_worse $after $before]} {
  file copy -force $fixed $output
  note "output: the mended database"
} else {
  file copy -force $input $output
  note "output: the input, since the mended database is routed with violations or is worse"
  utl::warn FLW 969 "Route fix: the mended database was not kept (see $::env(ROUTE_FIX_REPORT))."
}
