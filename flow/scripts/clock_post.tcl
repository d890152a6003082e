# PORT BUDGETS
# The SDC places the port budgets at the tree's mean arrival (at_mean_arrival), so it is read
# again now that the tree is built. The flow has unset SDC_FILE by now, hence TMC_SDC.
set ::clock_tree_built 1
read_sdc $::env(TMC_SDC)
estimate_parasitics -placement

# CLOCK GATES
# The builder puts each clock gate on the macro tree as one sink and builds its gated branch
# below it. With its latency balancing (run 11's first tree) it put nine delay buffers (2 ns)
# in front of the register tree, and the 16 head gates' registers were clocked at 3.88 to 4.47
# ns against 5.49 ns for the median ungated register at ss; the repair after the tree stopped
# at -1.89 ns on 1,043 endpoints. Without it (-no_insertion_delay in the tree arguments) the
# registers' median is 3.32 ns and every gated branch is late instead, by 0.59 ns or more.
# Early gated registers are brought to the median of their clock's ungated registers, within
# the tolerance.
set gate_tolerance 0.2
set block [ord::get_db_block]

proc ::gate_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Clock pins of the registers, SRAMs and further gates under a net, through clock buffers and
# inverters.
proc ::gated_sinks {net} {
  set sinks {}
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__clk(buf|inv)_\d+$|__(buf|inv)_\d+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc ::mean_arrival {pins} {
  set arrivals {}
  foreach name $pins {
    set value [gate_arrival [get_pins $name]]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  if {$arrivals eq ""} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set gates [dict create]
set behind_gate [dict create]
foreach inst [$block getInsts] {
  if {[regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
    set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
    dict set gates [$inst getName] $sinks
    foreach pin $sinks {
      dict set behind_gate [lindex [split $pin /] 0] 1
    }
  }
}
# The target of each clock: the median arrival of its registers outside every gated branch.
set ungated [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__s?df\w+$} [[$inst getMaster] getName]] || [dict exists $behind_gate [$inst getName]]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    continue
  }
  set value [gate_arrival $pin]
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
# Each round, a gate whose registers are early gets a clock buffer in front of its clock pin.
# Late gated branches are left as they are and reported: on run 11's placement without the
# builder's balancing they were 0.59 to 1.80 ns late, and moving their gates up the tree (to
# the input net of the buffer that drives them, 1,163 moves in five rounds) brought them to
# -0.20 to +0.78 ns but loaded the upper tree nets, so that the registers' arrivals rose to up
# to 5.77 ns and the repair met 445 failing endpoints (-2.06 ns) instead of 71 (-1.96 ns).
set gate_buffers 0
set first_offsets {}
for {set round 0} {$round < 12} {incr round} {
  set early_gates {}
  dict for {gate target} $gate_clock {
    set mean [mean_arrival [dict get $gates $gate]]
    if {$mean eq ""} {
      continue
    }
    set offset [expr {$mean - $target}]
    if {$round == 0} {
      lappend first_offsets $offset
    }
    if {$offset < -$gate_tolerance} {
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
  utl::info FLW 945 [format "Clock gates: %d gates; gated registers from %.3f to %.3f ns off their clock's median before, %.3f to %.3f after %d buffers." \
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
set block [ord::get_db_block]

# Rising-edge arrival at a clock pin, which is its latency (the fall arrival carries the
# half period).
proc ::clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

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
utl::info FLW 935 "SRAM clock pins: $moved moves up the tree, $adjusted pins delayed."

# MIXED TREE NETS
# A tree net that drives clock buffers and sink pins both is routed as a leaf, on the signal
# layers. Run 7 had 63 such nets: they made most of its 2,550 trunk segments below met3, and
# axi_rdata[1], whose register hung on one (1,408 um of met1), arrived 1.2 ns after the mean
# port register. Register, clock-gate and macro clock pins on such a net move behind a leaf
# buffer of their own.
proc ::is_tree_buffer {inst} {
  return [regexp {__clk(buf|inv)_\d+$|__clkdlybuf4s\d+_\d+$|__(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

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
