source $::env(FLOW_SCRIPTS)/outline.tcl

set ::edge_clearance 40.0      ;# least routing space between a macro and a core edge
set ::channel 60.0             ;# least channel between side-by-side macros (address faces only)
set ::row_ends 50.0            ;# write-buffer row to the west and east core edges
set ::axi_band 150.0           ;# core top to the write-buffer row
# The band holds the AXI port registers, the AW and AR decode, B, the W input stage and the
# write registers of the row's port-0 faces. A 220 um band overflowed less on a placed database (490 against 1,220), but
# after the tree it pushed the logic strip's cells into a denser row under the queue macro: 4,367
# overflows and 6.62 million um of wire at global route, against 2,164 and 5.72 million um at
# 150 um on the same tree settings.
set ::read_rows_gap 100.0      ;# least strip between the two read-buffer rows
set ::south_strip 60.0         ;# core bottom to the lower read-buffer row
set ::west_strip 60.0          ;# core west edge to the read buffer

# Face pins reach 1.06 um into the macro. With top edges 0.8 um above a gcell line (6.9 um),
# a top-face pin straddled the line, and where its access point fell on the met3 track below
# the line the global router put the pin in the macro's gcell: 52 port-0 pins of the
# write-buffer row overflowed there, with no capacity, and nothing else did (run 16). A top edge
# 1.3 um above the line keeps every top-face pin in the gcell above it. The bottom faces of both
# SRAM heights then stand 1.24 um or more below the next line, so their pins stay in one gcell too.
set ::top_edge_offset 1.3

proc ::top_edge_below {y} {
  return [expr {floor(($y - $::top_edge_offset) / 6.9) * 6.9 + $::top_edge_offset}]
}

proc ::top_edge_above {y} {
  return [expr {ceil(($y - $::top_edge_offset) / 6.9) * 6.9 + $::top_edge_offset}]
}

proc ::on_site {x} {
  set core_x0 [um [[[ord::get_db_block] getCoreArea] xMin]]
  return [expr {$core_x0 + round(($x - $core_x0) / 0.46) * 0.46}]
}

# Pins on a macro's west and east sides sit in the global router's gcells (6.9 um) that the
# macro partly covers. On run 3 the write buffer's sides covered 73 to 80% of those gcells, which
# then had no capacity left, and every side pin overflowed. A macro is moved by at most one gcell
# so that the larger of its two side gcells is covered least.
proc ::gcell_offset {x} {
  set offset [expr {round(1000 * $x) % 6900}]
  return [expr {$offset / 1000.0}]
}

proc ::side_cover {x width} {
  set west [expr {6.9 - [gcell_offset $x]}]
  set east [gcell_offset [expr {$x + $width}]]
  if {$east == 0} {
    set east 6.9
  }
  return [expr {max($west, $east)}]
}

proc ::snap_sides {x width} {
  set best $x
  set best_cover [side_cover $x $width]
  for {set step -15} {$step <= 15} {incr step} {
    set candidate [expr {$x + 0.46 * $step}]
    set cover [side_cover $candidate $width]
    if {$cover < $best_cover - 1e-6} {
      set best $candidate
      set best_cover $cover
    }
  }
  return $best
}

proc ::is_register {inst} {
  return [regexp {__s?e?df\w+$} [[$inst getMaster] getName]]
}

# Ports of the named buses reached from a macro's pins through at most max_registers
# registers, with the number of bits reached on each 32-bit slice.
proc ::reached_slices {macro pins direction buses max_registers} {
  set skip {CLK GATE SCE SCD RESET_B SET_B clk0 clk1}
  set queue {}
  foreach iterm [$macro getITerms] {
    if {[string match $pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  set seen [dict create]
  set slices [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net registers
    foreach bterm [$net getBTerms] {
      if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit] && $bus in $buses} {
        dict incr slices "$bus [expr {$bit / 32}]"
      }
    }
    foreach iterm [$net getITerms] {
      set output [$iterm isOutputSignal]
      if {($direction eq "back") != $output} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set count [expr {$registers + [is_register $inst]}]
      if {$count > $max_registers} {
        continue
      }
      foreach next [$inst getITerms] {
        set mterm [$next getMTerm]
        if {[$next getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND} || [$mterm getName] in $skip} {
          continue
        }
        if {($direction eq "back" && [$next isInputSignal]) || ($direction eq "forward" && [$next isOutputSignal])} {
          lappend queue [list [$next getNet] $count]
        }
      }
    }
  }
  return $slices
}

proc ::best_slice {slices bus} {
  set best ""
  set most 0
  dict for {key count} $slices {
    lassign $key name slice
    if {$name eq $bus && $count > $most} {
      set best $slice
      set most $count
    }
  }
  return $best
}

proc ::place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set block [ord::get_db_block]

# FIND THE MACROS
# The queue is the one 512x32. A 256x32 whose writes come from axi_wdata is write-buffer
# macro k (bits 32k+31:32k); one whose reads go to axi_rdata is read-buffer macro k.
set queue {}
set write_buffer [dict create]
set read_buffer [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_sram_2kbyte_1rw1r_32x512_8 $master]} {
    lappend queue $inst
  } elseif {[string match sky130_sram_1kbyte_1rw1r_32x256_8 $master]} {
    set written [reached_slices $inst din0* back {axi_wdata phy_rddata} 3]
    set read [reached_slices $inst dout1* forward {axi_rdata phy_wrdata} 3]
    set slice [best_slice $written axi_wdata]
    if {$slice ne ""} {
      dict set write_buffer $slice $inst
      continue
    }
    set slice [best_slice $read axi_rdata]
    if {$slice ne ""} {
      dict set read_buffer $slice $inst
      continue
    }
    utl::error FLW 910 "[$inst getName]: neither a write- nor a read-buffer macro."
  }
}
if {[llength $queue] != 1 || [dict size $write_buffer] != 4 || [dict size $read_buffer] != 4} {
  utl::error FLW 911 "Expected one queue and 4 + 4 buffer macros, found [llength $queue],\
    [dict keys $write_buffer] and [dict keys $read_buffer]."
}
foreach {role macros} [list write $write_buffer read $read_buffer] {
  dict for {slice inst} $macros {
    utl::info FLW 912 "Macro [$inst getName]: $role buffer, bits [expr {32 * $slice + 31}]:[expr {32 * $slice}]."
  }
}

set shape [outline]
lassign [dict get $shape core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $shape core_notch] core_notch_x core_notch_y

# WRITE-BUFFER ROW
# Queue and write buffer in one row under the AXI band, mirrored so that port 0 (writes from
# AXI, south face in R0) faces the band and port 1 (reads) faces the logic strip below.
set row [concat $queue [dict get $write_buffer 0] [dict get $write_buffer 1] \
  [dict get $write_buffer 2] [dict get $write_buffer 3]]
# The width left after the row ends goes to the four channels.
set macros_width 0.0
foreach inst $row {
  set macros_width [expr {$macros_width + [um [[$inst getMaster] getWidth]]}]
}
set row_channel [expr {($core_x1 - $core_x0 - 2 * $::row_ends - $macros_width) / ([llength $row] - 1)}]
if {$row_channel < $::channel} {
  utl::error FLW 915 "The write-buffer row leaves [format %.1f $row_channel] um channels, under $::channel um."
}
set x [on_site [expr {$core_x0 + $::row_ends}]]
set top [top_edge_below [expr {$core_y1 - $::axi_band}]]
foreach inst $row {
  set height [um [[$inst getMaster] getHeight]]
  set width [um [[$inst getMaster] getWidth]]
  set x [snap_sides $x $width]
  place_fixed $inst $x [expr {$top - $height}] MX
  set x [on_site [expr {$x + $width + $row_channel}]]
}

# READ BUFFER
# 2 x 2 in the lower arm, unmirrored: port 1 (reads toward AXI R) on the north face, port 0
# (writes of decoded PHY data) on the south face, each onto a logic strip.
set macro_height [um [[[dict get $read_buffer 0] getMaster] getHeight]]
set macro_width [um [[[dict get $read_buffer 0] getMaster] getWidth]]
set lower_top [top_edge_above [expr {$core_y0 + $::south_strip + $macro_height}]]
set upper_top [top_edge_above [expr {$lower_top + $::read_rows_gap + $macro_height}]]
set west [snap_sides [on_site [expr {$core_x0 + $::west_strip}]] $macro_width]
set east [snap_sides [on_site [expr {$west + $macro_width + $::channel + 3.5}]] $macro_width]
place_fixed [dict get $read_buffer 0] $west [expr {$upper_top - $macro_height}] R0
place_fixed [dict get $read_buffer 1] $east [expr {$upper_top - $macro_height}] R0
place_fixed [dict get $read_buffer 2] $west [expr {$lower_top - $macro_height}] R0
place_fixed [dict get $read_buffer 3] $east [expr {$lower_top - $macro_height}] R0

# CHANNELS
# Soft blockages between side-by-side macros, whose facing sides carry only address and select
# pins. Data faces open onto unblocked strips.
proc ::block_channel {left right} {
  set a [$left getBBox]
  set b [$right getBBox]
  set y0 [expr {max([$a yMin], [$b yMin])}]
  set y1 [expr {min([$a yMax], [$b yMax])}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$a xMax] $y0 [$b xMin] $y1]
  $blockage setSoft
}
for {set i 1} {$i < [llength $row]} {incr i} {
  block_channel [lindex $row [expr {$i - 1}]] [lindex $row $i]
}
block_channel [dict get $read_buffer 0] [dict get $read_buffer 1]
block_channel [dict get $read_buffer 2] [dict get $read_buffer 3]

# HALO
# The global router's gcells (6.9 um from the die origin) that a macro partly covers have
# almost no capacity across the macro edge. Run 13 put cells in the row just above the
# macros' top faces, and 32 of the 54 nets that crossed three or more full gcells at the first
# write-buffer macro had a pin there. Every partly covered gcell along each side is kept free
# of cells by a hard blockage from the macro edge to the next gcell line.
proc ::gcell_line_below {coordinate} {
  return [expr {floor($coordinate / 6.9 + 1e-9) * 6.9}]
}

proc ::gcell_line_above {coordinate} {
  return [expr {ceil($coordinate / 6.9 - 1e-9) * 6.9}]
}

proc ::block_halo {inst} {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set halo_x0 [gcell_line_below $x0]
  set halo_y0 [gcell_line_below $y0]
  set halo_x1 [gcell_line_above $x1]
  set halo_y1 [gcell_line_above $y1]
  set strips [list \
    [list $halo_x0 $y1 $halo_x1 $halo_y1] \
    [list $halo_x0 $halo_y0 $halo_x1 $y0] \
    [list $halo_x0 $y0 $x0 $y1] \
    [list $x1 $y0 $halo_x1 $y1]]
  set area 0.0
  foreach strip $strips {
    lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
    if {$strip_x1 - $strip_x0 > 0.01 && $strip_y1 - $strip_y0 > 0.01} {
      odb::dbBlockage_create [ord::get_db_block] [dbu $strip_x0] [dbu $strip_y0] [dbu $strip_x1] [dbu $strip_y1]
      set area [expr {$area + ($strip_x1 - $strip_x0) * ($strip_y1 - $strip_y0)}]
    }
  }
  utl::info FLW 916 "[$inst getName]: halo [format %.1f [expr {$halo_y1 - $y1}]] um north,\
    [format %.1f [expr {$y0 - $halo_y0}]] south, [format %.1f [expr {$x0 - $halo_x0}]] west,\
    [format %.1f [expr {$halo_x1 - $x1}]] east ([format %.0f $area] um2)."
}

# CLEARANCE
foreach inst [concat $row [dict values $read_buffer]] {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set east_edge [expr {$y0 < $core_notch_y ? $core_notch_x : $core_x1}]
  set gaps [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}] [expr {$east_edge - $x1}]]
  if {$x1 > $core_notch_x} {
    lappend gaps [expr {$y0 - $core_notch_y}]
  }
  if {[tcl::mathfunc::min {*}$gaps] < $::edge_clearance} {
    utl::error FLW 913 "[$inst getName] is [format %.1f [tcl::mathfunc::min {*}$gaps]] um from a core edge."
  }
  utl::info FLW 914 "[$inst getName] [$inst getOrient] at ([format %.2f $x0], [format %.2f $y0])."
  block_halo $inst
}
