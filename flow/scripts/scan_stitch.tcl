set block [ord::get_db_block]

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port that reaches a register, through buffers and clock gates; "" if none or inverted.
proc ::clock_port {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net reached from a port through port buffers only.
proc ::port_side_net {bterm direction} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  while {$net ne "NULL"} {
    if {$direction eq "in"} {
      set loads [lsearch -all -inline -not -exact [$net getITerms] [driver_of $net]]
      if {[llength $loads] != 1 || ![regexp {__(clk)?(dly)?buf} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return $net
      }
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    } else {
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {__(clk)?(dly)?buf} [[[$driver getInst] getMaster] getName]]} {
        return $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $net
}

# First stage of a synchronizer: its D comes from a register of the other clock or from a tie.
proc ::first_stage {inst domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  if {[regexp {__conb_} [[$source getMaster] getName]]} {
    return 1
  }
  set name [$source getName]
  return [expr {[dict exists $domains $name] && [dict get $domains $name] ne [dict get $domains [$inst getName]]}]
}

# A register whose clock comes through a clock gate. The tree builds gated branches apart from
# the free ones, so such registers come later than the mean arrival.
proc ::behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      return 1
    }
    if {![regexp {__(clk)?buf_|__clkdlybuf|__dlygate} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc ::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK
set domains [dict create]
set core_flops {}
set ring_flops {}
set stray {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port $inst]
  dict set domains [$inst getName] $port
  switch -- $port {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { lappend stray [$inst getName] }
  }
}
if {[llength $stray]} {
  utl::error FLW 930 "[llength $stray] scan flops reach neither clk nor ring_clk uninverted: [lrange $stray 0 9]"
}

# CHAIN ORDER
# Chains 0-7 take the clk flops in eight bands from south to north. A band is split first by
# the macro rows that cut it (at each row's centre line), and within each part the chain runs
# east along the part's upper half and back west along its lower half, so that every part
# starts and ends near the west edge, where the ports are. Sorting a band by x alone linked
# flops on both faces of the write-buffer row in turn, and each such link crossed a macro
# (run 14). Chain 8 takes the ring_clk flops, nearest first.
set row_lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set line [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -exact $row_lines $line] < 0} {
      lappend row_lines $line
    }
  }
}

proc ::row_part {y lines} {
  set part 0
  foreach line $lines {
    if {$y > $line} {
      incr part
    }
  }
  return $part
}

set by_y {}
foreach inst $core_flops {
  lappend by_y [list {*}[centre $inst] $inst]
}
set by_y [lsort -integer -index 1 $by_y]
set count [llength $by_y]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set band [lrange $by_y [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
  set parts [dict create]
  foreach entry $band {
    dict lappend parts [row_part [lindex $entry 1] $row_lines] $entry
  }
  set order {}
  foreach part [lsort -integer [dict keys $parts]] {
    set members [dict get $parts $part]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -decreasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 0 [lrange $members $half end]]
    foreach entry [concat $upper $lower] {
      lappend order [lindex $entry 2]
    }
  }
  lappend chains $order
}

set start [[lindex [[$block findBTerm {scan_in[8]}] getBPins] 0] getBBox]
set here [list [$start xMin] [$start yMin]]
set left $ring_flops
set order {}
while {[llength $left]} {
  set best 0
  set best_distance inf
  set index 0
  foreach inst $left {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $left $best]
  lappend order $inst
  set here [centre $inst]
  set left [lreplace $left $best $best]
}
lappend chains $order

# No chain may end on a synchronizer's first stage: its output would then also feed a port.
# Neither end of a chain is a register behind a clock gate: its scan input or output makes it
# a port register, held within 0.5 ns of the mean arrival, and gated branches come later. On
# run 32 a frame-table slot register that began a chain stood 0.544 ns after the mean at ss.
# The nearest free register in the chain's order takes the end's place.
set fixed {}
set moved_ends 0
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0 && ([first_stage [lindex $order $index] $domains] ||
                                         [behind_gate [lindex $order $index]])} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 931 "A scan chain holds no free register that is not a synchronizer first stage."
  }
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    incr moved_ends
  }
  for {set index 0} {$index < $last && [behind_gate [lindex $order $index]]} {incr index} {}
  if {$index == $last} {
    utl::error FLW 954 "A scan chain holds only one free register."
  }
  if {$index != 0} {
    set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
    incr moved_ends
  }
  lappend fixed $order
}
set chains $fixed
utl::info FLW 955 "Scan chain ends: $moved_ends moved to a free register."

# STITCH
set scan_en [port_side_net [$block findBTerm scan_en] in]
foreach order $chains {
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_en
  }
}

set chain 0
foreach order $chains {
  set net [port_side_net [$block findBTerm "scan_in\[$chain\]"] in]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low; the last flop takes over the tie's loads.
  set tied [port_side_net [$block findBTerm "scan_out\[$chain\]"] out]
  set tie [driver_of $tied]
  if {$tie eq "" || ![regexp {__conb_} [[[$tie getInst] getMaster] getName]]} {
    utl::error FLW 932 "scan_out\[$chain\] is not tied low in the netlist."
  }
  foreach bterm [$tied getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  foreach iterm [$tied getITerms] {
    if {$iterm ne $tie} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set tie_inst [$tie getInst]
  odb::dbNet_destroy $tied
  set used 0
  foreach iterm [$tie_inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $tie_inst
  }
  utl::info FLW 933 "Scan chain $chain: [llength $order] flops on [dict get $domains [[lindex $order 0] getName]]."
  incr chain
}

# SCAN PORT BUFFERS
# The flow buffers ports before global placement, when scan_in has no load and scan_out is
# tied, so it skips them. On run 7 seven scan ports met a flop directly, which sign-off counts
# as an unbuffered port.
proc ::is_buffer_master {inst} {
  return [regexp {__(clk)?(dly)?buf} [[$inst getMaster] getName]]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName] -> direction]} {
    continue
  }
  set net [$bterm getNet]
  set driver [driver_of $net]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {$direction eq "in"} {
    set buffered [expr {[llength $loads] > 0}]
    foreach iterm $loads {
      if {![is_buffer_master [$iterm getInst]]} {
        set buffered 0
      }
    }
  } else {
    set buffered [expr {$driver ne "" && [is_buffer_master [$driver getInst]] && ![llength $loads]}]
  }
  if {$buffered} {
    continue
  }
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]

  # An input port keeps its own net and the loads move. A net that keeps the port's name but
  # is driven by the buffer is written to Verilog as the port itself (run 13's final netlist).
  if {$direction eq "in"} {
    set inner_net [odb::dbNet_create $block "${name}_out"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner_net
  } else {
    set port_net [odb::dbNet_create $block "${name}_port"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 937 "Scan ports: $port_buffers buffers added."
