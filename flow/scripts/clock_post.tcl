set block [ord::get_db_block]
set ::clock_tree_built 1

# TREE HELPERS
proc ::is_tree_buffer {inst} {
  return [regexp {__clk(buf|inv)_\d+$|__clkdlybuf4s\d+_\d+$|__(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

# Rising-edge arrival at a clock pin, which is its latency (the fall arrival carries the
# half period).
proc ::clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc ::mean_arrival {pins} {
  set arrivals {}
  foreach name $pins {
    set value [clock_arrival [get_pins $name]]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  if {$arrivals eq ""} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The clock buffer that drives a net, if one does.
proc ::driving_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

# The sink pins under a net through clock buffers and inverters, the buffers on the way and
# the nets below the first.
proc ::branch_contents {net} {
  set sinks {}
  set buffers {}
  set nets {}
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers $nets]
}

proc ::gated_sinks {net} {
  set names {}
  foreach iterm [lindex [branch_contents $net] 0] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

# GATED BRANCHES
# The builder makes a separate tree below each clock gate, behind an sdlclkp_1 on a leaf net:
# two clkbuf_16 levels for a frame-table gate's five registers, two or three for a head gate's
# 62. Their registers were 0.54 to 1.45 ns after the median of the ungated ones at ss (run
# 16 placement, tree stage), and still 0.83 to 1.35 ns after the mean of all registers on run
# 23's tree (the head gates 1.11 to 1.35 ns, below a gate whose own clock came 0.5 ns after
# the median): run 23's worst setup path at sign-off started at a head register 0.96 ns below
# its gate. A clkbuf_16 level costs about 0.25 ns at ss, and a head gate's registers lie over
# 950 to 1,370 um, so no tree below one gate brings them near the mean.
# So the builder's buffers below every gate go, and each gate becomes an sdlclkp_4 that drives
# its registers directly. A branch of at most 16 registers within 100 um (half perimeter) is
# flattened onto its gate, where the builder put it (run 23: 191 of 316 branches, most of them
# frame-table slots, with no clock pin over 150 ps at tt). Any other branch is cut into
# clusters of at most 8 registers within 80 um, each behind a gate of its own at its centre:
# the original for the cluster nearest to it, copies enabled like it for the others. A
# flattened timing-register gate with 16 registers over 310 um gave them 526 ps of slew at ss,
# and in the trials on run 23's placement head gates gave 12 registers within 95 um 171.5 ps at
# tt and 8 within 94 um 149.4 ps (placement parasitics; run 23's worst clock pin went from
# 159 ps at global route to 176 ps at sign-off). Clusters of 8 within 60 um cut 283 branches,
# the frame-table slots too, into 605 copies, and their gate leaves (below) loaded the nets
# feeding them so that gated registers came up to 2.04 ns after the median.
# The gates of cut branches, the originals too, are clustered in turn, by at most 12 within
# 100 um, and each cluster gets a clkbuf_8 leaf of its own at its centre, fed from the net that
# drives the leaf buffer of the nearest ungated register of its clock: the gate leaves stand
# at the level of the register leaves. In the first trial the gates hung on those register
# leaves directly, up to 39 on one (497 um), and the clock slew at tt reached 394 ps there.
# The gate leaves stay where they are in the moves up the tree below: in the second trial 86
# moves took them up to nets that then drove up to 1.42 ns late. Clock buffers left without a
# load are removed. The settings below, on run 23's placement at the tree stage: 191 branches
# flattened, 125 cut into clusters with 353 gate copies behind 116 gate leaves; the gated
# registers 0.41 ns after the mean of all registers on average (run 23: 0.64), the latest
# 0.81 ns (1.35), the head registers at most 0.64 ns after it (1.31), and no clock pin over
# 136.4 ps at tt on placement parasitics.
set flat_size 16
set flat_span 100
set cut_size 8
set cut_span 80
set gate_leaf_size 12
set gate_leaf_span 100
set unit [$block getDbUnitsPerMicron]

# Clusters of sink pins: a seed (the pin furthest west, then south) takes the nearest free
# pins while the cluster stays within the span and the size.
proc ::sink_clusters {sinks size span} {
  set items {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend items [list $x $y $iterm]
  }
  return [clusters_of $items $size $span]
}

# Clusters of {x y item} entries.
proc ::clusters_of {free size span} {
  set free [lsort -integer -index 1 $free]
  set free [lsort -integer -index 0 $free]
  set clusters {}
  while {[llength $free]} {
    set free [lassign $free seed]
    lassign $seed sx sy
    set by_distance {}
    foreach entry $free {
      lassign $entry x y
      lappend by_distance [list [expr {abs($x - $sx) + abs($y - $sy)}] $entry]
    }
    set cluster [list $seed]
    lassign [list $sx $sy $sx $sy] x0 y0 x1 y1
    set taken {}
    foreach pair [lsort -integer -index 0 $by_distance] {
      if {[llength $cluster] >= $size} {
        break
      }
      lassign [lindex $pair 1] x y
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {($nx1 - $nx0) + ($ny1 - $ny0) <= $span} {
        lassign [list $nx0 $ny0 $nx1 $ny1] x0 y0 x1 y1
        lappend cluster [lindex $pair 1]
        dict set taken [lindex [lindex $pair 1] 2] 1
      }
    }
    set rest {}
    foreach entry $free {
      if {![dict exists $taken [lindex $entry 2]]} {
        lappend rest $entry
      }
    }
    set free $rest
    lappend clusters $cluster
  }
  return $clusters
}

# A clock net left without a load loses its driving clock buffer, and so on up the tree.
proc ::prune_empty {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![is_tree_buffer $driver]} {
      return
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Every gated branch and its registers, before any change.
set branches [dict create]
set behind_gate [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__s?dlclkp_\d+$} $master]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [regsub {_\d+$} $master _4]]
  set contents [branch_contents [[$inst findITerm GCLK] getNet]]
  dict set branches [$inst getName] $contents
  foreach iterm [lindex $contents 0] {
    dict set behind_gate [[$iterm getInst] getName] 1
  }
}

# The leaf nets of the ungated registers, by clock, with the registers' clock-pin positions.
set leaf_pins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__s?df\w+$} [[$inst getMaster] getName]] || [dict exists $behind_gate [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [driving_buffer [$iterm getNet]] eq ""} {
    continue
  }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] == 1} {
    lassign [$iterm getAvgXY] - x y
    dict lappend leaf_pins [get_name $clocks] [list $x $y [$iterm getNet]]
  }
}


set gates [dict create]
set cut_gates {}
set flattened 0
set cut 0
set gate_copies_made 0
dict for {name contents} $branches {
  lassign $contents sinks buffers nets
  set inst [$block findInst $name]
  set gated_net [[$inst findITerm GCLK] getNet]
  set clusters [sink_clusters $sinks $flat_size [expr {$flat_span * $unit}]]
  if {[llength $clusters] > 1} {
    set clusters [sink_clusters $sinks $cut_size [expr {$cut_span * $unit}]]
  }
  set clocks [get_property [get_pins "$name/CLK"] clocks]
  set leaves {}
  if {[llength $clocks] == 1 && [dict exists $leaf_pins [get_name $clocks]]} {
    set leaves [dict get $leaf_pins [get_name $clocks]]
  }
  if {[llength $clusters] > 1 && ![llength $leaves]} {
    utl::warn FLW 952 "$name: no ungated leaf net of its clock; its branch is left as built."
    dict set gates $name [gated_sinks $gated_net]
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  if {[llength $clusters] == 1} {
    foreach iterm $sinks {
      $iterm connect $gated_net
    }
    dict set gates $name [gated_sinks $gated_net]
    incr flattened
    continue
  }
  # The original gate takes the cluster nearest to it.
  lassign [$inst getLocation] gate_x gate_y
  set ordered {}
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach entry $cluster {
      set x [expr {$x + double([lindex $entry 0]) / [llength $cluster]}]
      set y [expr {$y + double([lindex $entry 1]) / [llength $cluster]}]
    }
    lappend ordered [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y $cluster]
  }
  set ordered [lsort -real -index 0 $ordered]
  set old_clock_net [[$inst findITerm CLK] getNet]
  set k 0
  foreach entry $ordered {
    lassign $entry - x y cluster
    if {$k == 0} {
      set gate $inst
      set net $gated_net
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "gate_copy_$gate_copies_made"]
      foreach gate_iterm [$inst getITerms] {
        set mterm [[$gate_iterm getMTerm] getName]
        if {![$gate_iterm isInputSignal] || $mterm eq "CLK" || [$gate_iterm getNet] eq "NULL"} {
          continue
        }
        [$gate findITerm $mterm] connect [$gate_iterm getNet]
      }
      set net [odb::dbNet_create $block "gate_copy_${gate_copies_made}_gclk"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      incr gate_copies_made
    }
    if {$k == 0} {
      [$gate findITerm CLK] disconnect
    }
    lappend cut_gates [list [expr {round($x)}] [expr {round($y)}] [list $gate [get_name $clocks]]]
    foreach sink $cluster {
      [lindex $sink 2] connect $net
    }
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    dict set gates [$gate getName] [gated_sinks $net]
    incr k
  }
  prune_empty $old_clock_net
  incr cut
}

# Gate leaves. A feeding net takes at most four of them; the leaves are tried nearest first.
set gate_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set gate_leaves 0
set feeds [dict create]
foreach clock [lsort -unique [lmap entry $cut_gates {lindex $entry 2 1}]] {
  set items {}
  foreach entry $cut_gates {
    if {[lindex $entry 2 1] eq $clock} {
      lappend items $entry
    }
  }
  set leaves [dict get $leaf_pins $clock]
  foreach cluster [clusters_of $items $gate_leaf_size [expr {$gate_leaf_span * $unit}]] {
    set x 0
    set y 0
    foreach entry $cluster {
      set x [expr {$x + double([lindex $entry 0]) / [llength $cluster]}]
      set y [expr {$y + double([lindex $entry 1]) / [llength $cluster]}]
    }
    set by_distance {}
    foreach entry $leaves {
      lassign $entry leaf_x leaf_y leaf_net
      lappend by_distance [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf_net]
    }
    set feed ""
    foreach pair [lsort -real -index 0 $by_distance] {
      set driver [driving_buffer [lindex $pair 1]]
      if {$driver eq ""} {
        continue
      }
      set upper [[$driver findITerm A] getNet]
      if {[dict exists $feeds [$upper getName]] && [dict get $feeds [$upper getName]] >= 4} {
        continue
      }
      set feed $upper
      break
    }
    if {$feed eq ""} {
      utl::error FLW 953 "No net to feed a gate leaf at ([expr {$x / $unit}], [expr {$y / $unit}])."
    }
    dict incr feeds [$feed getName]
    set leaf [odb::dbInst_create $block $gate_leaf_master "gate_leaf_$gate_leaves"]
    set leaf_net [odb::dbNet_create $block "gate_leaf_${gate_leaves}_net"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $feed
    [$leaf findITerm X] connect $leaf_net
    foreach entry $cluster {
      [[lindex $entry 2 0] findITerm CLK] connect $leaf_net
    }
    $leaf setLocation [expr {round($x)}] [expr {round($y)}]
    $leaf setPlacementStatus PLACED
    incr gate_leaves
  }
}
estimate_parasitics -placement
utl::info FLW 946 "Gated branches: [dict size $branches] gates, $flattened branches flattened, $cut cut into clusters with $gate_copies_made gate copies, behind $gate_leaves gate leaves on [dict size $feeds] feeding nets."

# MIXED TREE NETS
# A tree net that drives clock buffers and sink pins both is routed as a leaf, on the signal
# layers. Run 7 had 63 such nets: they made most of its 2,550 trunk segments below met3, and
# axi_rdata[1], whose register hung on one (1,408 um of met1), arrived 1.2 ns after the mean
# port register. Register, clock-gate and macro clock pins on such a net move behind a leaf
# buffer of their own, before the steps below put gates, SRAM pins and delay buffers on tree
# nets on purpose.
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set mixed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set drives_tree 1
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  if {!$drives_tree || ![llength $sinks]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
  }
  set name "mixed_leaf_$mixed"
  set leaf [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$leaf findITerm A] connect $net
  [$leaf findITerm X] connect $leaf_net
  $leaf setLocation [expr {round($x)}] [expr {round($y)}]
  $leaf setPlacementStatus PLACED
  incr mixed
}
utl::info FLW 938 "Mixed tree nets: $mixed leaf buffers put in front of their sink pins."

# The target of each clock: the median arrival of its registers outside every gated branch.
set behind_gate [dict create]
dict for {gate sinks} $gates {
  foreach pin $sinks {
    dict set behind_gate [lindex [split $pin /] 0] 1
  }
}
set ungated [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__s?df\w+$} [[$inst getMaster] getName]] || [dict exists $behind_gate [$inst getName]]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    continue
  }
  set value [clock_arrival $pin]
  set clocks [get_property $pin clocks]
  if {$value ne "" && [llength $clocks] == 1} {
    dict lappend ungated [get_name $clocks] $value
  }
}
set targets [dict create]
dict for {clock values} $ungated {
  set sorted [lsort -real $values]
  dict set targets $clock [lindex $sorted [expr {[llength $sorted] / 2}]]
  utl::info FLW 943 [format "Clock %s: %d registers outside gated branches, median arrival %.3f ns." \
    $clock [llength $sorted] [dict get $targets $clock]]
}
set gate_clock [dict create]
dict for {gate sinks} $gates {
  set clocks [get_property [get_pins "$gate/CLK"] clocks]
  if {[llength $clocks] == 1 && [dict exists $targets [get_name $clocks]]} {
    dict set gate_clock $gate [dict get $targets [get_name $clocks]]
  }
}

# A gated branch still keeps the gate and at least one level below it, so late gates move up
# the tree: a leaf buffer that drives only clock gates moves its input up to the net above,
# and a gate that shares its net with registers moves alone. A move is made while it leaves
# the registers less early than they were late, and at most two levels up. Run 11 moved the
# gates themselves by up to five levels (1,163 moves), which loaded the upper tree nets.
set gate_tolerance 0.15
set first_offsets {}
set offsets [dict create]
dict for {gate target} $gate_clock {
  set mean [mean_arrival [dict get $gates $gate]]
  if {$mean ne ""} {
    dict set offsets $gate [expr {$mean - $target}]
    lappend first_offsets [expr {$mean - $target}]
  }
}

proc ::gate_only_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {__s?dlclkp_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Moves an input pin up the tree while that shrinks its offset; returns the number of moves.
proc ::climb {iterm offset levels tolerance} {
  set moves 0
  while {$moves < $levels && $offset > $tolerance} {
    set driver [driving_buffer [$iterm getNet]]
    if {$driver eq ""} {
      break
    }
    set here [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set upper [clock_arrival [get_pins "[$driver getName]/A"]]
    if {$here eq "" || $upper eq "" || $here - $upper >= 2 * $offset} {
      break
    }
    set upper_net [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper_net
    set offset [expr {$offset - ($here - $upper)}]
    incr moves
  }
  return $moves
}

set gate_moves 0
set groups [dict create]
dict for {gate offset} $offsets {
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  set driver [driving_buffer $net]
  if {$driver ne "" && [gate_only_net $net] && ![string match gate_leaf_* [$driver getName]]} {
    dict lappend groups [$driver getName] $offset
  }
}
dict for {buffer values} $groups {
  set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  incr gate_moves [climb [[$block findInst $buffer] findITerm A] $offset 2 $gate_tolerance]
}
estimate_parasitics -placement
utl::info FLW 947 "Clock gates: $gate_moves moves up the tree, [dict size $groups] leaf buffers of gates among them."

# Each round, a gate whose registers are early gets a clock buffer in front of its clock pin.
set gate_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set early_gates {}
  dict for {gate target} $gate_clock {
    set mean [mean_arrival [dict get $gates $gate]]
    if {$mean ne "" && $mean - $target < -$gate_tolerance} {
      lappend early_gates $gate
    }
  }
  if {![llength $early_gates]} {
    break
  }
  foreach gate $early_gates {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list [get_pins "$gate/CLK"]] \
      -buffer_name "gate_clock_delay_$gate_buffers" -net_name "gate_clock_delay_$gate_buffers"
    incr gate_buffers
  }
  estimate_parasitics -placement
  utl::info FLW 944 "Clock gates, round $round: a clock buffer in front of [llength $early_gates] gates."
}
set last_offsets {}
dict for {gate target} $gate_clock {
  set mean [mean_arrival [dict get $gates $gate]]
  if {$mean ne ""} {
    lappend last_offsets [expr {$mean - $target}]
  }
}
if {[llength $first_offsets]} {
  utl::info FLW 945 [format "Clock gates: %d gates; gated registers from %.3f to %.3f ns off their clock's median after the rebuild, %.3f to %.3f after the moves and %d buffers." \
    [dict size $gate_clock] [tcl::mathfunc::min {*}$first_offsets] [tcl::mathfunc::max {*}$first_offsets] \
    [tcl::mathfunc::min {*}$last_offsets] [tcl::mathfunc::max {*}$last_offsets] $gate_buffers]
}

# SRAM CLOCK PINS
# An SRAM's clock pin should see the clock at the same time as the flops that capture its read
# data and launch its address and write data. Where the macro is late by more than the
# tolerance, its pin moves up the tree to the input net of the buffer that drives it, as long
# as that takes it no more than half a nanosecond early; where it is then early, clock buffers
# are put in front of its pin.
set tolerance 0.15

proc ::sram_partner_flops {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^clk} $pin]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set master [$other_inst getMaster]
      if {[regexp {__s?df} [$master getName]]} {
        dict set flops [$other_inst getName] 1
      }
    }
  }
  return [dict keys $flops]
}

set adjusted 0
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_sram_* $master]} {
    continue
  }
  set name [$inst getName]
  set flops [sram_partner_flops $inst]
  set flop_arrivals {}
  foreach flop $flops {
    set arrival [clock_arrival [get_pins "$flop/CLK"]]
    if {$arrival ne ""} {
      lappend flop_arrivals $arrival
    }
  }
  if {$flop_arrivals eq ""} {
    utl::warn FLW 930 "$name: no flop found at its pins."
    continue
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  foreach clock_pin {clk0 clk1} {
    set pin [get_pins -quiet "$name/$clock_pin"]
    if {$pin eq ""} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      utl::warn FLW 931 "$name/$clock_pin: no clock arrival."
      continue
    }
    set early [expr {$flop_mean - $arrival}]
    while {$early < -$tolerance} {
      set iterm [$inst findITerm $clock_pin]
      set driver [driving_buffer [$iterm getNet]]
      if {$driver eq ""} {
        break
      }
      set input [get_pins "[$driver getName]/A"]
      set upper [clock_arrival $input]
      if {$upper eq "" || $flop_mean - $upper > 0.5} {
        break
      }
      set upper_net [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upper_net
      estimate_parasitics -placement
      set arrival [clock_arrival $pin]
      utl::info FLW 936 [format "%s/%s: moved up to net %s, clock now at %.3f ns." \
        $name $clock_pin [$upper_net getName] $arrival]
      set early [expr {$flop_mean - $arrival}]
      incr moved
    }
    utl::info FLW 932 [format "%s/%s: clock at %.3f ns, its %d flops at %.3f ns mean (%.3f to %.3f)" \
      $name $clock_pin $arrival [llength $flop_arrivals] $flop_mean \
      [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
    if {$early > $tolerance} {
      set buffer_count [expr {min(4, int(ceil($early / 0.25)))}]
      for {set k 0} {$k < $buffer_count} {incr k} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list $pin] \
          -buffer_name "sram_clock_delay_${adjusted}_${clock_pin}_${k}" \
          -net_name "sram_clock_delay_${adjusted}_${clock_pin}_${k}"
      }
      incr adjusted
      utl::info FLW 933 "$name/$clock_pin: $buffer_count clock buffers put in front, [format %.3f $early] ns early."
    } elseif {$early < -$tolerance} {
      utl::warn FLW 934 "$name/$clock_pin: [format %.3f [expr {-$early}]] ns later than its flops."
    }
  }
}
estimate_parasitics -placement
utl::info FLW 935 "SRAM clock pins: $moved moves up the tree, $adjusted pins delayed."

# PORT REGISTERS
# Sign-off holds every register on a port path within 0.5 ns of its clock's mean arrival, from
# which the AXI, ring and scan budgets count. The registers near the clk root (PHY command and
# read-data flops) come early: each round, the early ones on one tree net move behind one clkbuf_8 at
# their centre. A clkbuf_2 in front of 20 registers gave them 620 ps of slew at ss, and a
# clkbuf_4 in front of three registers spread over 179 um gave them 279 ps.
set port_tolerance 0.15
set control_ports {clk ring_clk rst_n ring_rst_n scan_en scan_mode}
set port_registers [dict create]
foreach port [get_ports -filter "direction == input" *] {
  if {[get_name $port] in $control_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [regsub {/[^/]+$} [get_full_name $pin] {}] 1
  }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -flat] {
  dict set port_registers [regsub {/[^/]+$} [get_full_name $pin] {}] 1
}

proc ::register_means {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__s?df\w+$} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      continue
    }
    set value [clock_arrival $pin]
    set clocks [get_property $pin clocks]
    if {$value ne "" && [llength $clocks] == 1} {
      dict lappend arrivals [get_name $clocks] $value
    }
  }
  return [dict map {clock values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Late gated port registers. A port register behind a clock gate whose branch keeps the
# builder's buffers comes after the mean (the trial on run 22's placement: five configuration
# rate registers, up to 0.96 ns late at ss, after the steps above). Each gets a copy of its gate
# of its own, at the register, clocked from the leaf net of the nearest ungated register and
# enabled like the original; the rounds below then bring it to the mean like the early ones.
proc ::gate_of {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__s?dlclkp_\d+$} $master]} {
      return $driver
    }
    if {![is_tree_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set means [register_means]
set leaf_pins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__s?df\w+$} [[$inst getMaster] getName]] || [dict exists $behind_gate [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [driving_buffer [$iterm getNet]]
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {$driver ne "" && [llength $clocks] == 1} {
    lassign [$iterm getAvgXY] - x y
    dict lappend leaf_pins [get_name $clocks] [list $x $y [$iterm getNet]]
  }
}
set gate_copies 0
set copied {}
dict for {name -} $port_registers {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq ""} {
    continue
  }
  set clocks [get_property $pin clocks]
  set value [clock_arrival $pin]
  if {$value eq "" || [llength $clocks] != 1 || ![dict exists $means [get_name $clocks]]} {
    continue
  }
  if {$value - [dict get $means [get_name $clocks]] <= 2 * $port_tolerance} {
    continue
  }
  set clock_iterm [sta::sta_to_db_pin $pin]
  set gate [gate_of $clock_iterm]
  if {$gate eq ""} {
    continue
  }
  lassign [$clock_iterm getAvgXY] - x y
  set best ""
  set best_distance 1e18
  if {![dict exists $leaf_pins [get_name $clocks]]} {
    continue
  }
  foreach entry [dict get $leaf_pins [get_name $clocks]] {
    lassign $entry leaf_x leaf_y leaf_net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf_net
    }
  }
  if {$best eq ""} {
    continue
  }
  set copy [odb::dbInst_create $block [$gate getMaster] "port_gate_copy_$gate_copies"]
  foreach gate_iterm [$gate getITerms] {
    set mterm [[$gate_iterm getMTerm] getName]
    if {![$gate_iterm isInputSignal] || $mterm eq "CLK" || [$gate_iterm getNet] eq "NULL"} {
      continue
    }
    [$copy findITerm $mterm] connect [$gate_iterm getNet]
  }
  [$copy findITerm CLK] connect $best
  set gated_net [odb::dbNet_create $block "port_gate_copy_${gate_copies}_gclk"]
  $gated_net setSigType CLOCK
  [$copy findITerm GCLK] connect $gated_net
  $clock_iterm disconnect
  $clock_iterm connect $gated_net
  $copy setLocation [expr {round($x)}] [expr {round($y)}]
  $copy setPlacementStatus PLACED
  lappend copied [list $name $value [$gate getName] [$best getName] [dict get $means [get_name $clocks]] \
    "port_gate_copy_$gate_copies"]
  incr gate_copies
}
estimate_parasitics -placement
# A copy whose register is still late by more than twice the tolerance climbs one level, as
# long as that leaves the register less early than it was late (the trial: the four rate
# registers' copies on the nearest leaf nets left them 0.32 to 0.37 ns late).
set copy_moves 0
foreach entry $copied {
  lassign $entry name value gate leaf mean copy
  set offset [expr {[clock_arrival [get_pins "$name/CLK"]] - $mean}]
  if {$offset > 2 * $port_tolerance} {
    incr copy_moves [climb [[$block findInst $copy] findITerm CLK] $offset 1 [expr {2 * $port_tolerance}]]
  }
}
estimate_parasitics -placement
foreach entry $copied {
  lassign $entry name value gate leaf mean copy
  utl::info FLW 949 [format "%s: %.3f ns after the mean behind %s; with a copy of the gate (first on %s) %.3f ns." \
    $name [expr {$value - $mean}] $gate $leaf [expr {[clock_arrival [get_pins "$name/CLK"]] - $mean}]]
}
utl::info FLW 951 "Late gated port registers: $copy_moves gate copies moved up one level."
utl::info FLW 950 "Late gated port registers: $gate_copies gate copies."

set port_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set means [register_means]
  set early_pins [dict create]
  set late 0
  dict for {name -} $port_registers {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    set value [clock_arrival $pin]
    if {$value eq "" || [llength $clocks] != 1} {
      continue
    }
    set offset [expr {$value - [dict get $means [get_name $clocks]]}]
    if {$offset < -$port_tolerance} {
      dict lappend early_pins [get_full_name [get_nets -of_objects $pin]] $pin
    } elseif {$offset > 2 * $port_tolerance} {
      incr late
    }
  }
  if {![dict size $early_pins]} {
    break
  }
  dict for {net pins} $early_pins {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins \
      -buffer_name "port_clock_delay_$port_buffers" -net_name "port_clock_delay_$port_buffers"
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - pin_x pin_y
      set x [expr {$x + $pin_x / [llength $iterms]}]
      set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation [expr {round($x)}] [expr {round($y)}]
      }
    }
    incr port_buffers
  }
  estimate_parasitics -placement
  utl::info FLW 948 "Port registers, round $round: [dict size $early_pins] clock buffers in front of early registers, $late registers late."
}

# PORT BUDGETS
# The SDC places the AXI, ring and scan budgets at the tree's mean arrival (at_mean_arrival),
# so it is read again now that the tree is finished. The flow has unset SDC_FILE by now, hence TMC_SDC.
estimate_parasitics -placement
read_sdc $::env(TMC_SDC)

# REPAIR
# The stock post-tree repair is skipped (SKIP_CTS_REPAIR_TIMING), so that it runs here on the
# budgets that follow the tree.
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
