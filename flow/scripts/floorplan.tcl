source $::env(FLOW_SCRIPTS)/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NOTCH
# The rows follow the L, but the global router and pdngen see the bounding box. Every
# routing layer is blocked over the notch, held back from its edges by the layer's spacing so
# that pins on the notch edge stay clean.
set shape [outline]
lassign [dict get $shape die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $shape notch] notch_x notch_y
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set space [um [$layer getSpacing]]
  odb::dbObstruction_create $block $layer \
    [dbu [expr {$notch_x + $space}]] [dbu $die_y0] [dbu $die_x1] [dbu [expr {$notch_y - $space}]]
}
odb::dbBlockage_create $block [dbu $notch_x] [dbu $die_y0] [dbu $die_x1] [dbu $notch_y]

# SCAN FLOPS
# Every flop becomes its scan twin (sky130_fd_sc_hd__dfrtp_1 -> __sdfrtp_1) under the same
# name. SCE and SCD are connected when the chains are stitched after global placement.
set swapped 0
set twins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> prefix cell]} {
    continue
  }
  set twin [[ord::get_db] findMaster "${prefix}s$cell"]
  if {$twin eq "NULL"} {
    utl::error FLW 904 "No scan twin for [$inst getName] ($name)."
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  dict incr twins "${prefix}s$cell"
  incr swapped
}
utl::info FLW 905 "Scan: $swapped flops swapped to scan flops ([join [dict keys $twins] {, }])."

foreach inst [$block getInsts] {
  if {[regexp {__dl(x|r)[a-z]+_\d+$} [[$inst getMaster] getName]]} {
    utl::warn FLW 906 "Latch [$inst getName] ([[$inst getMaster] getName]) is not on a scan chain."
  }
}
