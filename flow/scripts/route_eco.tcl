# INPUTS
foreach name {PDK_ROOT ROUTE_ECO_INPUT ROUTE_ECO_OUTPUT ROUTE_ECO_REPORT TMC_SDC PLATFORM_DIR FLOW_SCRIPTS
  CORNERS SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES FILL_CELLS DONT_USE_CELLS SETUP_SLACK_MARGIN
  HOLD_SLACK_MARGIN OR_SEED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "Route ECO: $name is not set."
  }
}
foreach path [list $::env(ROUTE_ECO_INPUT) $::env(TMC_SDC) $::env(RCX_RULES)] {
  if {![file exists $path]} {
    utl::error FLW 981 "Route ECO: $path not found."
  }
}
set output $::env(ROUTE_ECO_OUTPUT)
set work [file dirname $::env(ROUTE_ECO_REPORT)]
file mkdir [file dirname $output] $work
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "drive"}]
set eco_script [file normalize [info script]]

# The stage's report: the driver starts it, and every session appends to it.
if {$step eq "drive"} {
  close [open $::env(ROUTE_ECO_REPORT) w]
}
proc report_line {line} {
  set file [open $::env(ROUTE_ECO_REPORT) a]
  puts $file $line
  close $file
}

set ::lap_start [clock seconds]
proc lap {step} {
  set now [clock seconds]
  set line [format "time %-24s %6d s" $step [expr {$now - $::lap_start}]]
  report_line $line
  utl::info FLW 982 "Route ECO: $line"
  set ::lap_start $now
}

# SESSIONS
# The stage runs as a sequence of OpenROAD sessions, each started from a database written by
# the one before; this script drives them, and each session runs this same script with
# ECO_STEP set. On run 20 the first round's detailed route stopped on a pin without access
# point (DRT-1231) on a net that the round had not touched; with that net's wires destroyed
# the route ran again in the same session and stalled at about 2,450 violations, the same
# markers unworked from its first iteration to its fifth, while a route with the same wires
# destroyed before its first start converged (3,527 to 37 violations in five iterations; CR24).
# So after a DRT-1231 the route starts again in a fresh session from the database written
# before it, with the wires of every net so named destroyed first.
proc result {values} {
  set file [open $::env(ECO_RESULT) w]
  puts $file $values
  close $file
}

# DESIGN AND CONSTRAINTS
proc load_timing {database spef} {
  # spef: a dict from STA corner to its SPEF file.
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(TMC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(FLOW_SCRIPTS)/detail_route_pre.tcl
  dict for {corner file} $spef {
    read_spef -corner $corner $file
  }
}

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    report_line [format "%-7s %-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  # sta::max_fanout_violation_count crashes in CheckFanouts on this design, so fanout is left
  # to repair_design's own report.
  report_line [format "%-7s slew %d, capacitance %d violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Timing and the electrical limits met on the parasitics that were read.
proc timing_met {} {
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
      return 0
    }
  }
  return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# SLEW REPAIR BY NET
# repair_design judges a net by its own wire estimate, and a routed net is longer than that:
# on run 23's fourth round it found 19 nets over the slew limit on the extracted parasitics and
# repaired them by 3 resizes and 1 buffer, and 49 pins stayed over (47 at sign-off, up to
# 1.32 ns against 0.75). A trial on that round's database: the resizer's own repair of one net
# at a time, with a 30 percent slew margin (20 percent on capacitance), on the 17 nets still over after repair_design took
# 12 buffers and left 6 pins over, all within 0.05 ns; repair_design with the same margin on
# the whole design resized 2,226 cells and put in 429 buffers (8 pins over). So the nets still
# over the limit after repair_design are repaired one by one with that margin.
# The limit is the design's (the SDC's 0.75 ns, under every cell's own), as the checker gives it
# for the pin with the least slack. repair_design leaves the nets that it repairs at the limit
# (three of the four nets of run 25's worst chain at 0.750 ns on its trial), and the reroute and
# the antenna diodes then move them by a few percent: four of the five nets over the limit at
# run 25's sign-off were at 0.759 to 0.778 ns. So a net within 5 percent of the limit is
# repaired with the others.
set ::slew_band 0.95
proc slew_nets {} {
  set limit [expr {$::slew_band * [sta::max_slew_check_limit]}]
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && [string is double $slew] && $slew > $limit} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  # A port's slew_max property is its driver's (0.445 ns on phy_wrdata[109] in trial 26d, where
  # the port itself read 0.770 ns and was the stage's last slew violation), so the ports, and
  # every other pin over the limit itself, are taken from the checker's own list of violators.
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      utl::error FLW 993 "Route ECO: unparsed slew violator line: $line"
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [get_nets -quiet [[$bterm getNet] getName]]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net eq ""} {
      utl::error FLW 994 "Route ECO: no net found for slew violator $name."
    }
    dict set nets [get_full_name $net] $net
  }
  return [dict values $nets]
}

proc repair_slew_nets {label} {
  set nets [slew_nets]
  set before [llength [get_cells *]]
  # The resizer's own wire limit for its buffer (3,159 um) leaves long routed wires whole: in
  # trial 26a (the ECO of 21aee0d on run 25's route database) the last three slew pins sat on
  # two nets of 553 and 840 um (half perimeter), from a buf_8 to an SRAM address pin (0.45 ns
  # at the driver, 0.78 ns at the pin) and from a buf_16, through both closing cycles, where
  # this repair added nothing to them. Trial 26b, on that ECO's output, cut them at 400 um.
  set max_length [expr {min([rsz::check_max_wire_length 0 1], 400e-6)}]
  foreach net $nets {
    rsz::repair_net_cmd $net $max_length 30 20
  }
  report_line [format "%s: %d nets over 95%% of the slew limit after repair_design, repaired one by one with a 30%% slew margin (%d cells added)" \
    $label [llength $nets] [expr {[llength [get_cells *]] - $before}]]
}

# Placement of the cells that are new or resized since the snapshot 'placed' (name to master,
# x, y and orientation), every other cell locked; returns the names of the cells that are new,
# resized or moved.
proc place_changed {placed} {
  set block [ord::get_db_block]
  set changed [dict create]
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    } elseif {![$inst isFixed] && ![string match "*__diode_*" [[$inst getMaster] getName]]} {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
  check_placement
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[dict exists $placed $name] && [lrange [dict get $placed $name] 1 end] ne [list [$box xMin] [$box yMin] [$inst getOrient]]} {
      dict set changed $name 1
    }
  }
  return $changed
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

# DETOUR GUARD
# The incremental global route reroutes every net that the repair touched on the capacities
# that it reads back from the full route's guides, and it sent some of them far round: on run
# 21's first round the net of a nor4_4 whose load had only been resized went from 13 guides
# within 83 um of its driver to 55 guides on a loop of about 500 um, from 21 fF to 108 fF, and
# setup at ss fell from -0.348 to -1.550 ns (-6.103 ns after the second round). A rerouted net
# whose pins all lie in its old guides gets those guides back whenever the new ones are longer,
# so that the detailed router lays it where it lay before. A net with a pin outside its old
# guides whose new guides are more than twice as long as the old ones (plus four gcells) gets,
# in place of its met1 to met4 guides, one box around its pins grown by a gcell and put on
# the gcell grid, on each of met1 to met4, with vias allowed between them; its li1 guides and
# the guides that join a pin stay. On run 30's first ECO
# round 23 nets were left so, and the worst path at ss after the third round (-3.489 ns) ran
# through two of them: a nor4_4 output with 1,476.6 um of guides against 89.7 um before the
# round (0.212 pF, 4.3 ns of slew) and a nand4_4 output with 1,752.6 um against 96.6 um.
# The others keep the new guides.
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
  # grown by a gcell and put on the gcell grid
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
  # In the global router's own form, which repair_antennas reads back: a wire guide is one
  # gcell wide along its layer's direction (met1 and met3 in rows, met2 and met4 in columns),
  # and a via guide is one gcell. One box guide per layer was read back wrongly there, and the
  # antenna round's detailed route stopped on it (DRT-0218, guide not connected to design).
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

proc guard_detours {old_guides} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set unit [$block getDbUnitsPerMicron]
  set longer 0
  set restored 0
  set left {}
  dict for {name guides} $old_guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength $guides]} {
      continue
    }
    set old_length [guide_length $guides]
    set new_length [guide_length [guide_list $net]]
    if {$new_length <= $old_length} {
      continue
    }
    incr longer
    set inside [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
      if {!$inside} {
        break
      }
      lassign [$iterm getAvgXY] found x y
      set inside 0
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach guide $guides {
        lassign [lindex $guide 2] x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      if {$new_length > 2 * $old_length + 4 * $gcell} {
        set span [bound_guides $net $gcell]
        lappend left [format "%s %.1f um against %.1f um, bounded by a box of %.1f um" $name \
          [expr {$new_length / double($unit)}] [expr {$old_length / double($unit)}] [expr {$span / double($unit)}]]
      }
      continue
    }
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
    incr restored
  }
  report_line "detour guard: $longer rerouted nets with longer guides, $restored given their old guides back, [llength $left] over twice as long given a box"
  foreach line $left {
    report_line "  detour bounded: $line"
  }
}

# ANTENNA NETS THAT DIODES DO NOT MEND
# repair_antennas gives no further diode to a net that has one (GRT-0243, "Unable to repair
# antennas on net with diodes"). Run 25's last antenna net, u_axi_front.aw_size[0], carried six
# diodes from the route stage and broke the met1 side-area rule at _40849_/A_N (456.89 against
# 400) through all three antenna rounds: its global route had given it a met1 guide of 90 um
# along its row, the detailed router laid an 80 um met1 wire in it from the and4b's A_N pin to
# a via up to met2, and the diodes hang on another met1 piece, beyond that via. A net that
# breaks a met1 rule and already has diodes therefore gets its met1 guides longer than two
# gcells lifted to met3 (the next layer in met1's direction; met2 guides at both ends carry the
# vias), and its wire destroyed, so that the router lays the long run above the gate's layer.
# A violation on another layer is only reported: met2 would be lifted to met4, whose reserved
# tracks the layout rules keep free.
proc stubborn_antenna_nets {} {
  set report $::work/antenna_stubborn.rpt
  check_antennas -report_file $report
  set channel [open $report]
  set net ""
  set layer ""
  set violations [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s*Layer: (\S+)} $line -> name]} {
      set layer $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $layer eq ""} {
        utl::error FLW 991 "Route ECO: unparsed antenna report line: $line"
      }
      dict lappend violations $net $layer
    }
  }
  close $channel
  set block [ord::get_db_block]
  set stubborn {}
  dict for {name layers} $violations {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 992 "Route ECO: antenna report names net $name, which is not in the database."
    }
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[string match "*__diode_*" [[[$iterm getInst] getMaster] getName]]} {
        incr diodes
      }
    }
    if {$diodes == 0} {
      continue
    }
    if {[lsort -unique $layers] eq "met1"} {
      lappend stubborn $name
    } else {
      report_line "antenna net $name with $diodes diodes breaks a rule on [join [lsort -unique $layers] {, }]: not lifted"
    }
  }
  return $stubborn
}

proc lift_antenna_nets {names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set met1 [$tech findLayer met1]
  set met2 [$tech findLayer met2]
  set met3 [$tech findLayer met3]
  set grid [$block getGCellGrid]
  set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  foreach name $names {
    set net [$block findNet $name]
    set lifted 0
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $met1 || [$guide getViaLayer] ne $met1} {
        continue
      }
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x1 - $x0 <= 2 * $gcell} {
        continue
      }
      odb::dbGuide_destroy $guide
      foreach {a b} [list $x0 [expr {$x0 + $gcell}] [expr {$x1 - $gcell}] $x1] {
        set rect [odb::Rect]
        $rect init $a $y0 $b $y1
        odb::dbGuide_create $net $met1 $met2 $rect 0
        odb::dbGuide_create $net $met2 $met3 $rect 0
      }
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net $met3 $met3 $rect 0
      incr lifted
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    report_line "antenna net $name with diodes breaks a met1 rule: $lifted met1 guides lifted to met3, wire destroyed"
  }
}

# Nets that an earlier route of the stage named in a DRT-1231 lose their wires before every
# later route: on run 20's first round the same reset net came back in the antenna round's
# route, six minutes into it.
proc clear_access_nets {} {
  if {![info exists ::env(ECO_NETS)]} {
    return
  }
  set block [ord::get_db_block]
  foreach name $::env(ECO_NETS) {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The detailed route: the flow's settings without its iteration bound, since the stage must end
# clean. It returns "ok", or the list of nets whose pins had no access point (DRT-1231); any
# other failure stops the stage.
set route_args [list -output_drc $work/route_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
proc route {} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$::route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return ok
  }
  set nets {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[llength $nets] == 0} {
    error $message
  }
  return [lsort -unique $nets]
}

# After a route: the nets that still break an antenna rule and the router's violations.
# A route that ended writes its database; one stopped by a DRT-1231 does not.
proc route_result {status} {
  if {$status ne "ok"} {
    result [list status access nets $status]
    return
  }
  set antennas [check_antennas]
  write_db $::env(ECO_OUT)
  result [list status ok violations [detailed_route_num_drvs] antennas $antennas]
}

# EXTRACTION
# RCX rewrites the wires that it extracts, and the detailed router then stopped on 114 of them,
# on nets that the ECO had not touched (DRT-1010, non-orthogonal wire; run 13's 5_route.odb).
# Each database is therefore extracted in a session of its own.
# Each STA corner gets the kit's rules for its own process corner, as the sign-off command
# extracts: maximum RC at the slow corner, minimum at the fast one. On run 20 the platform's
# single nominal set gave setup at ss -0.278 ns where the sign-off command read -0.463 ns.
proc rcx_rules {corner} {
  set kind [dict get {slow max fast min} $corner]
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$kind.calibre
  if {![file exists $rules]} {
    utl::error FLW 989 "Route ECO: extraction rules $rules not found."
  }
  return $rules
}

# The corners are extracted side by side, each session with half of the threads: the
# extraction runs on one thread for most of its time, and on run 25 the two corners one after
# the other took 7 to 8 minutes for each database. A session that fails, or a SPEF that is
# missing, stops the stage.
proc extract {database name} {
  set spef [dict create]
  set threads [expr {max(1, [ord::thread_count] / [llength $::env(CORNERS)])}]
  set shell {status=0}
  set logs {}
  foreach corner $::env(CORNERS) {
    set file $::work/${name}_$corner.spef
    file delete -force $file
    set script [open $::work/${name}_$corner.tcl w]
    puts $script "read_db $database"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file [rcx_rules $corner]"
    puts $script "write_spef $file"
    close $script
    append shell "; openroad -no_init -no_splash -exit -threads $threads $::work/${name}_$corner.tcl > $::work/${name}_$corner.log 2>&1 & pid_$corner=\$!"
    lappend logs $::work/${name}_$corner.log
    dict set spef $corner $file
  }
  foreach corner $::env(CORNERS) {
    append shell "; wait \$pid_$corner || status=1"
  }
  append shell "; exit \$status"
  set failed [catch {exec sh -c $shell} message]
  foreach log $logs {
    set channel [open $log]
    puts -nonewline [read $channel]
    close $channel
  }
  dict for {corner file} $spef {
    if {![file exists $file]} {
      set failed 1
    }
  }
  if {$failed} {
    utl::error FLW 990 "Route ECO: extraction of $database failed (see [join $logs {, }])."
  }
  return $spef
}

switch -- $step {
  repair {
    # One round's repair: at ss and ff on the extracted parasitics, placement of the new and
    # changed cells, an incremental global route and the detailed route of the changed nets.
    # The repair sees a changed net only through the resizer's own estimate, and on run 18's
    # ECO trial the detailed route and the antenna diodes of the first round took setup at ss
    # from -0.695 to -3.782 ns (a nand3_1 left driving 167 fF on a rerouted net; CR23). So after
    # a round the database is extracted again and, while timing or the electrical limits are
    # still missed, a further round repairs on those parasitics.
    set round $::env(ECO_ROUND)
    load_timing $::env(ECO_IN) $::env(ECO_SPEF)
    # The repairs of slew and capacitance pick the weakest buffer that meets the limit on the
    # resizer's estimate. In trial 26f, an electrical repair session on trial 26d's output, it
    # put a clkbuf_1 (wire35638) on a head-register path, 0.73 ns for the stage, and setup at ss
    # went from +0.060 to -0.048 ns; run 25's worst slew pin was also on a clkbuf_1 of a repair.
    # The x1 and x2 buffers are kept out of the repair sessions: the same session then left
    # setup at +0.060 ns with no slew or capacitance pin at ss (trial 26g).
    set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2}
    set block [ord::get_db_block]
    remove_fillers
    set placed [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    }
    set connected [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set connected [$net getName] [net_pins $net]
      }
    }

    global_route -start_incremental
    repair_design -verbose
    lap "round_${round}_repair_design"
    repair_slew_nets "round $round"
    lap "round_${round}_repair_slew_nets"
    if {![info exists ::env(ECO_TIMING)] || $::env(ECO_TIMING)} {
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
      lap "round_${round}_repair_setup"
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
      lap "round_${round}_repair_hold"
    }

    # Placement of new and resized cells. Antenna diodes stay free as well, so that those that
    # the route stage left in a padded cell's padding are moved out of it.
    set changed [place_changed $placed]
    lap "round_${round}_placement"

    # New nets. The SPEF annotates only the nets that it was extracted from: a net that the
    # repair makes has no parasitics, and the resizer sees its driver load only pin capacitance.
    # On run 25's second round repair_design put a clkbuf_1 (wire35473) on a new net of 564 um
    # (half perimeter) that it judged at 0.079 ns; the routed net read 2.25 ns at the next
    # extraction and 2.29 ns at sign-off (the worst slew pin, and the one capacitance pin).
    # The resizer also places a new buffer on the net's Steiner tree, over a macro where the
    # tree crosses one, and the legalization then moves it: in trial 26b (below) two new
    # buffers of a long net to an SRAM address pin stood about 450 um from their loads after
    # placement, one a clkbuf_1 at 4.17 ns.
    # So once the new cells are legal, every net is estimated from the placement and repaired
    # once more, and the cells that this changes are placed in turn. The estimate comes after
    # the repairs on the SPEF because repair_timing stopped on it (GRT-0703, no route segment
    # at a pin position; trial on run 25's input), and it replaces the SPEF of every net.
    estimate_parasitics -placement
    set before [llength [get_cells *]]
    repair_design -verbose
    report_line [format "round %s: repair_design on the placement estimate of every net after placement, new nets included (%d cells added)" \
      $round [expr {[llength [get_cells *]] - $before}]]
    set changed [dict merge $changed [place_changed $placed]]
    lap "round_${round}_repair_new_nets"

    # Wires of changed nets: a net is rerouted when it is new, its pins changed, or one of its
    # cells is new, resized or moved.
    set rerouted 0
    set old_guides [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set name [$net getName]
      set touched [expr {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]}]
      foreach iterm [$net getITerms] {
        if {$touched} {
          break
        }
        set touched [dict exists $changed [[$iterm getInst] getName]]
      }
      if {$touched} {
        incr rerouted
        dict set old_guides $name [guide_list $net]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    report_line "round $round: cells new, resized or moved: [dict size $changed]; nets rerouted: $rerouted"
    lap "round_${round}_wires"

    # The flow's global-route hook passes -allow_congestion to every call; without it the
    # incremental route stops on overflow that the detailed router clears (GRT-0232).
    global_route -end_incremental -allow_congestion
    lap "round_${round}_global_route"
    guard_detours $old_guides
    # The database before the detailed route, for a fresh start after a DRT-1231.
    clear_access_nets
    write_db $::env(ECO_RESTART)
    route_result [route]
    lap "round_${round}_detailed_route"
    exit
  }
  route {
    # A fresh start of a detailed route, with the wires of the named nets destroyed first.
    read_db $::env(ECO_IN)
    source $::env(FLOW_SCRIPTS)/detail_route_pre.tcl
    clear_access_nets
    route_result [route]
    lap "route_fresh_session"
    exit
  }
  antenna {
    # One antenna round: diodes, then the detailed route of the changed nets. The repair
    # reroutes globally, and without -allow_congestion it marked the guides congested after the
    # ECO's incremental route, which the detailed router then refused (DRT-0352).
    read_db $::env(ECO_IN)
    source $::env(FLOW_SCRIPTS)/detail_route_pre.tcl
    remove_fillers
    set stubborn [stubborn_antenna_nets]
    repair_antennas -allow_congestion
    lift_antenna_nets $stubborn
    clear_access_nets
    write_db $::env(ECO_RESTART)
    route_result [route]
    lap "antenna_round"
    exit
  }
  state {
    # A database is judged as the sign-off command times func: with scan_en held at 0, that is
    # the SDC without FLOW_SCAN_FREE. The repair sessions keep scan_en free, so that the shift
    # paths get their hold repair there, and so they also time scan_en into the clock gates'
    # SCE pins with 40% of the period as input budget, a path that neither mode times at
    # sign-off (scan_en is 0 in func and 1 in shift). On run 25 the rounds took that view's
    # setup at ss to -0.303 ns on those pins alone, while the same round-3 database met setup
    # at ss with scan_en at 0 (+0.05 ns, our own script on the stage's SPEF) with 7 slew and
    # 1 capacitance pins left; the stage kept its input, with 917 slew pins and hold missed
    # at ff.
    unset -nocomplain ::env(FLOW_SCAN_FREE)
    load_timing $::env(ECO_IN) $::env(ECO_SPEF)
    report_state $::env(ECO_LABEL)
    set setup 1e9
    set hold 1e9
    foreach corner $::env(CORNERS) {
      set setup [expr {min($setup, [sta::worst_slack -max -corner $corner])}]
      set hold [expr {min($hold, [sta::worst_slack -min -corner $corner])}]
    }
    result [list met [timing_met] antennas [check_antennas] setup $setup hold $hold \
      electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
    exit
  }
  finish {
    # Fill and supplies; the antenna report of the output.
    read_db $::env(ECO_IN)
    remove_fillers
    set antennas [check_antennas -report_file $work/route_eco_antennas.rpt]
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    result [list antennas $antennas routed [design_is_routed]]
    write_db $::env(ECO_OUT)
    lap fill
    exit
  }
  drive {}
  default {
    utl::error FLW 985 "Route ECO: unknown step $step."
  }
}

# DRIVER
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne "" ? $::env(ECO_ROUNDS) : 5}]
proc note {line} {
  report_line $line
  utl::info FLW 986 "Route ECO: $line"
}

# A session of this script for one step; its result is a dict written by the session.
proc session {step values} {
  set ::env(ECO_STEP) $step
  set ::env(ECO_RESULT) $::work/session.result
  file delete -force $::env(ECO_RESULT)
  dict for {key value} $values {
    set ::env($key) $value
  }
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $::eco_script >@ stdout 2>@ stderr
  if {![file exists $::env(ECO_RESULT)]} {
    utl::error FLW 987 "Route ECO: the $step session wrote no result."
  }
  set file [open $::env(ECO_RESULT)]
  set result [read $file]
  close $file
  return $result
}

# A route result that names nets without access point starts the route again in a fresh
# session from the database written before it, with the wires of those nets, and of every net
# named before in the stage, destroyed; the stage stops when a start names no new net.
set ::env(ECO_NETS) {}
proc settle {result restart output} {
  while {[dict get $result status] eq "access"} {
    set new {}
    foreach net [dict get $result nets] {
      if {$net ni $::env(ECO_NETS)} {
        lappend new $net
      }
    }
    if {[llength $new] == 0} {
      utl::error FLW 988 "Route ECO: DRT-1231 again on nets whose wires were destroyed: [dict get $result nets]."
    }
    set ::env(ECO_NETS) [concat $::env(ECO_NETS) $new]
    note "DRT-1231 on [llength $new] nets ([join $new {, }]): fresh route session with [llength $::env(ECO_NETS)] nets' wires destroyed"
    set result [session route [list ECO_IN $restart ECO_OUT $output]]
  }
  return $result
}

set current $::env(ROUTE_ECO_INPUT)
set spef [extract $current before]
set state [session state [list ECO_IN $current ECO_SPEF $spef ECO_LABEL before]]
lap extraction

# Rounds: repair, route and extraction while timing or the electrical limits are missed, up to
# ECO_ROUNDS; then the antenna rounds on the last round's database. Each antenna round is a
# further detailed route of its own (25 minutes at four threads on run 20's first round), and a
# round's diodes would be rerouted by the next round, so antennas are repaired once, at the end.
# The stage keeps the best database that it has seen, the input included: a round's reroute can
# lose more than its repair gained (run 21's first attempt: setup at ss -0.348 ns before,
# then -1.550, -6.103 and -2.163 ns after its three rounds). Better means less negative worst
# setup and hold slack summed over both, then fewer slew and capacitance violations.
proc better {a b} {
  set score_a [expr {min(0.0, [dict get $a setup]) + min(0.0, [dict get $a hold])}]
  set score_b [expr {min(0.0, [dict get $b setup]) + min(0.0, [dict get $b hold])}]
  if {abs($score_a - $score_b) > 0.005} {
    return [expr {$score_a > $score_b}]
  }
  return [expr {[dict get $a electrical] < [dict get $b electrical]}]
}
set best [list database $current spef $spef state $state label before violations "not measured (no round)"]

set round 0
set violations "not measured (no round)"
set antennas_left ""
while {$round < $max_rounds && ![dict get $state met]} {
  incr round
  set routed $work/round_${round}.odb
  # A repair session that stops with an error ends the rounds, and the stage goes on from the
  # best database so far: run 23's fifth round stopped inside repair_timing with RSZ-0074
  # ("Failed to build tree from global routes", on a fanout-tree net that the round had not
  # touched), which ended the whole stage and the run.
  if {[catch {session repair [list ECO_IN $current ECO_SPEF $spef ECO_ROUND $round ECO_TIMING 1 \
      ECO_RESTART $work/round_${round}_grt.odb ECO_OUT $routed]} result]} {
    set first [lindex [split $result "\n"] 0]
    note "round $round: the repair session failed ($first); no further round"
    incr round -1
    break
  }
  set result [settle $result $work/round_${round}_grt.odb $routed]
  set violations [dict get $result violations]
  set antennas_left [dict get $result antennas]
  note "round $round: route violations $violations, antenna nets $antennas_left"
  set current $routed
  set spef [extract $current round_$round]
  set state [session state [list ECO_IN $current ECO_SPEF $spef ECO_LABEL "round $round"]]
  lap "round_${round}_extraction"
  if {[better $state [dict get $best state]]} {
    set best [list database $current spef $spef state $state label "round $round" violations $violations]
  }
}
if {$round > 0} {
  note "kept: [dict get $best label]"
  set current [dict get $best database]
  set spef [dict get $best spef]
  set state [dict get $best state]
  set violations [dict get $best violations]
  set antennas_left [dict get $state antennas]
}

# Antennas: rerouted long nets can break antenna rules again, so repair and route up to three
# times. Without a repair round the route stage's antennas are repaired here all the same
# (run 20's route stage left 5 nets after its three rounds), unless ECO_ROUNDS is 0.
if {$round == 0 && $max_rounds > 0} {
  set antennas_left [dict get $state antennas]
}
set antenna_rounds 0
proc antenna_rounds {} {
  global current violations antennas_left work
  set rounds 0
  while {$antennas_left ne "" && $antennas_left > 0 && $rounds < 3} {
    incr rounds
    set n [incr ::antenna_rounds]
    set routed $work/antenna_${n}.odb
    set result [session antenna [list ECO_IN $current ECO_RESTART $work/antenna_${n}_repaired.odb \
      ECO_OUT $routed]]
    set result [settle $result $work/antenna_${n}_repaired.odb $routed]
    set violations [dict get $result violations]
    set antennas_left [dict get $result antennas]
    note "antenna round $n: route violations $violations, antenna nets $antennas_left"
    set current $routed
  }
  return $rounds
}
if {[antenna_rounds] > 0} {
  set spef [extract $current antennas_$antenna_rounds]
  set state [session state [list ECO_IN $current ECO_SPEF $spef ECO_LABEL "antennas"]]
  lap "antenna_extraction"
}

# CLOSING CYCLES
# The antenna rounds' diodes load nets that the repair rounds had left at the slew limit, and
# their reroutes lengthen others: on run 25 they took the slew pins at ss from 7 to 12, with no
# repair after them. So while timing or the electrical limits are missed, or nets still break
# an antenna rule, a closing cycle repairs once more on the last extraction and repairs the
# antennas after it, up to three cycles (trial 26a used both of the two that it allowed and
# ended with 3 slew pins at ss). Where timing is met, its repair leaves repair_timing out
# (ECO_TIMING 0): the electrical repair alone changes fewer nets, and run 25's fourth round
# stopped inside repair_timing (RSZ-0074). The output is the best database after an antenna
# phase, by worst setup and hold slack as for the rounds, then by the count of slew,
# capacitance and antenna violations.
proc closing_better {a b} {
  set score_a [expr {min(0.0, [dict get $a setup]) + min(0.0, [dict get $a hold])}]
  set score_b [expr {min(0.0, [dict get $b setup]) + min(0.0, [dict get $b hold])}]
  if {abs($score_a - $score_b) > 0.005} {
    return [expr {$score_a > $score_b}]
  }
  return [expr {[dict get $a electrical] + [dict get $a antennas] < [dict get $b electrical] + [dict get $b antennas]}]
}
proc timing_only_met {state} {
  return [expr {[dict get $state setup] >= 0 && [dict get $state hold] >= 0}]
}
set closing 0
set final [list database $current spef $spef state $state violations $violations label "antenna rounds"]
while {$max_rounds > 0 && $closing < 3 && (![dict get $state met] || [dict get $state antennas] > 0)} {
  incr closing
  if {![dict get $state met]} {
    incr round
    set routed $work/round_${round}.odb
    set timing [expr {[timing_only_met $state] ? 0 : 1}]
    if {[catch {session repair [list ECO_IN $current ECO_SPEF $spef ECO_ROUND $round ECO_TIMING $timing \
        ECO_RESTART $work/round_${round}_grt.odb ECO_OUT $routed]} result]} {
      set first [lindex [split $result "\n"] 0]
      note "closing cycle $closing: the repair session (round $round) failed ($first); no further cycle"
      incr round -1
      break
    }
    set result [settle $result $work/round_${round}_grt.odb $routed]
    set violations [dict get $result violations]
    set antennas_left [dict get $result antennas]
    note "closing cycle $closing, round $round ([expr {$timing ? "timing and electrical" : "electrical"}] repair): route violations $violations, antenna nets $antennas_left"
    set current $routed
  } else {
    set antennas_left [dict get $state antennas]
  }
  antenna_rounds
  set spef [extract $current closing_$closing]
  set state [session state [list ECO_IN $current ECO_SPEF $spef ECO_LABEL "closing $closing"]]
  lap "closing_${closing}_extraction"
  if {[closing_better $state [dict get $final state]]} {
    set final [list database $current spef $spef state $state violations $violations label "closing cycle $closing"]
  }
}
if {$closing > 0} {
  note "output: [dict get $final label]"
  set current [dict get $final database]
  set spef [dict get $final spef]
  set state [dict get $final state]
  set violations [dict get $final violations]
}

# OUTPUT
# A route left with violations or antennas is still written as the output, so that the GDS and
# the sign-off command report on the best database; the stage's report and a warning say so.
# Fill adds no signal wire, so the last extraction stands for the output's timing.
set result [session finish [list ECO_IN $current ECO_OUT $::env(ROUTE_ECO_OUTPUT)]]
set antennas [dict get $result antennas]
# Without a route here the route stage's count stands.
set clean [expr {(![string is integer -strict $violations] || $violations == 0) && $antennas == 0 && [dict get $result routed]}]
note "repair rounds $round, antenna rounds $antenna_rounds, closing cycles $closing, nets with antenna violations $antennas, detailed-route violations $violations"
note [expr {$clean ? "route clean" : "route NOT clean"}]
if {!$clean} {
  utl::warn FLW 983 "Route ECO: $violations routing violations and $antennas antenna nets left in $::env(ROUTE_ECO_OUTPUT)."
}
