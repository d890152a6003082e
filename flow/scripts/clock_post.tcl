# PORT BUDGETS
# The SDC places the port budgets at the tree's mean arrival (at_mean_arrival), so it is read
# again now that the tree is built. The flow has unset SDC_FILE by now, hence TMC_SDC.
set ::clock_tree_built 1
read_sdc $::env(TMC_SDC)
estimate_parasitics -placement

# SRAM CLOCK PINS
# An SRAM's clock pin should see the clock at the same time as the flops that capture its read
# data and launch its address and write data. Where the macro is early by more than the
# tolerance, a clock buffer is put in front of its pin; where it is late, the report says so.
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

set adjusted 0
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
utl::info FLW 935 "SRAM clock pins delayed: $adjusted."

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
