source $::env(FLOW_SCRIPTS)/outline.tcl

set ::pin_depth 1.0

proc ::bus_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> - index]} {
        lappend found [list [expr {$index eq "" ? 0 : $index}] $name]
      }
    }
    if {![llength $found]} {
      utl::error FLW 902 "No port matches $pattern."
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Nearest track of a layer to a coordinate, in microns, across the layer's routing direction.
proc ::on_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set position [dbu $coordinate]
  return [um [expr {$origin + round(double($position - $origin) / $step) * $step}]]
}

# A pin whose outer edge lies on the die edge: north and west of the bounding box, or the
# east-facing edge of the notch.
proc ::place_port {name side position} {
  set depth $::pin_depth
  if {$side eq "north"} {
    set layer met2
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set x [on_track $layer $position]
    set y [expr {$::die_y1 - $depth / 2.0}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $depth]
  } else {
    set layer met3
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set y [on_track $layer $position]
    set edge [expr {$side eq "west" ? $::die_x0 + $depth / 2.0 : $::notch_x - $depth / 2.0}]
    place_pin -pin_name $name -layer $layer -location [list $edge $y] -pin_size [list $depth $width]
  }
}

# Ports in order, evenly from one coordinate to another along a side.
proc ::place_spread {names side from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    place_port $name $side [expr {$from + $index * $step}]
    incr index
  }
}

# Ports in order at a fixed pitch, centred on a coordinate.
proc ::place_group {names side centre pitch} {
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    place_port $name $side [expr {$start + $index * $pitch}]
    incr index
  }
}

set shape [outline]
lassign [dict get $shape die] ::die_x0 ::die_y0 ::die_x1 ::die_y1
lassign [dict get $shape notch] ::notch_x ::notch_y
set die_height [expr {$::die_y1 - $::die_y0}]

# NORTH: AXI, read channels west, write address and response in the middle, write data east
set north [concat \
  [bus_ports {axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arvalid axi_arready}] \
  [bus_ports {axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready}] \
  [bus_ports {rst_n}] \
  [bus_ports {axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awvalid axi_awready}] \
  [bus_ports {axi_bid axi_bresp axi_bvalid axi_bready}] \
  [bus_ports {axi_wdata axi_wstrb axi_wlast axi_wvalid axi_wready}]]
place_spread $north north [expr {$::die_x0 + 40}] [expr {$::die_x1 - 40}]

# NOTCH EDGE: clk and the PHY port at the heights of the PHY view's pins, so the two abut
set phy_lef [file join $::env(TMC_ROOT) views phy tomelloso_phy.lef]
set stream [open $phy_lef]
set text [read $stream]
close $stream
if {![regexp {SIZE ([\d.]+) BY ([\d.]+)} $text -> phy_width phy_height] ||
    abs($phy_width - ($::die_x1 - $::notch_x)) > 0.001 || abs($phy_height - ($::notch_y - $::die_y0)) > 0.001} {
  utl::error FLW 908 "The PHY view does not fill the notch; regenerate it (make views)."
}
set phy_pins 0
foreach {- name y0 y1} [regexp -all -inline {PIN (\S+)\s+DIRECTION \w+ ;(?:\s+USE \w+ ;)?\s+PORT\s+LAYER met3 ;\s+RECT [\d.]+ ([\d.]+) [\d.]+ ([\d.]+) ;} $text] {
  place_port $name notch [expr {($y0 + $y1) / 2.0}]
  incr phy_pins
}
set expected [llength [concat [bus_ports {clk}] [get_ports phy_*]]]
if {$phy_pins != $expected} {
  utl::error FLW 903 "The PHY view has $phy_pins pins on its west face, the block $expected PHY-facing ports."
}

# WEST: scan chains 0-7 up the edge, the ring and chain 8 in the upper arm
set west_pitch 2.72
for {set chain 0} {$chain < 8} {incr chain} {
  set centre [expr {$::die_y0 + $die_height * (2 * $chain + 1) / 16.0}]
  place_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] west $centre $west_pitch
}
place_group {scan_en scan_mode} west [expr {$::die_y0 + $die_height * 0.5}] $west_pitch
set ring [concat \
  [bus_ports {ring_clk ring_rst_n ring_in_valid ring_in_data}] \
  [bus_ports {ring_out_valid ring_out_data}] \
  {scan_in[8] scan_out[8]}]
place_group $ring west [expr {$::die_y0 + $die_height * 0.75}] $west_pitch

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 907 "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
