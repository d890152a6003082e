# Usage: CHECK_ODB=any.odb [UTILIZATION_MIN=43] [UTILIZATION_MAX=49] openroad -no_init -no_splash -exit scripts/layout/utilization.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set ::env(FLOW_SCRIPTS) [file join $root flow scripts]
source [file join $root flow scripts outline.tcl]

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL database: set CHECK_ODB to a database"
  exit 1
}
foreach bound {UTILIZATION_MIN UTILIZATION_MAX} {
  if {[info exists ::env($bound)] && ![string is double -strict $::env($bound)]} {
    puts "FAIL settings: $bound is not a number ($::env($bound))"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# L-SHAPED CORE
# Same area as the floorplan check: the core box less the notch's core corner.
set shape [outline]
lassign [dict get $shape core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $shape core_notch] core_notch_x core_notch_y
set box_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set l_area [expr {$box_area - ($core_x1 - $core_notch_x) * ($core_notch_y - $core_y0)}]

# CELL AREA BY CLASS
# Fillers are left out, as in the floorplan check. Everything else counts, decaps included.
set classes [dict create logic 0.0 sequential 0.0 clock 0.0 buffers 0.0 taps 0.0 other 0.0]
set fillers 0.0
set macro_area 0.0
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master isFiller]} {
    set fillers [expr {$fillers + $area}]
    continue
  }
  incr cells
  if {[$master getType] eq "CORE_WELLTAP"} {
    set class taps
  } elseif {[regexp {__s?dlclkp_|__clk(buf|inv|dlybuf)} $name]} {
    set class clock
  } elseif {[regexp {__(buf|inv|dlygate|dlymetal)} $name]} {
    set class buffers
  } elseif {[regexp {__s?e?df|__dl[rx]|__dlrt} $name]} {
    set class sequential
  } elseif {[$master getType] eq "CORE"} {
    set class logic
  } else {
    set class other
  }
  dict set classes $class [expr {[dict get $classes $class] + $area}]
}
set cell_area [tcl::mathop::+ {*}[dict values $classes]]

foreach {class area} $classes {
  puts [format "cells %-10s %12.1f um2" $class $area]
}
puts [format "cells %-10s %12.1f um2 (%d instances)" total $cell_area $cells]
puts [format "fillers    %12.1f um2 (not counted)" $fillers]
puts [format "macros     %12.1f um2 (%d instances)" $macro_area $macros]
puts [format "L core     %12.1f um2 (core box %.1f um2)" $l_area $box_area]

if {$l_area <= 0 || $cell_area <= 0 || $macros == 0} {
  puts "FAIL utilization: nothing to measure (core $l_area um2, cells $cell_area um2, $macros macros)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "bounding-box utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $box_area}]]
puts [format "FIGURE l_utilization_pct %.2f" $utilization]

set low [expr {[info exists ::env(UTILIZATION_MIN)] ? $::env(UTILIZATION_MIN) : ""}]
set high [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : ""}]
set ok [expr {($low eq "" || $utilization >= $low) && ($high eq "" || $utilization <= $high)}]
puts [format "%s utilization: %.2f%% over the L, limits %s to %s" [expr {$ok ? "PASS" : "FAIL"}] $utilization \
  [expr {$low eq "" ? "none" : "$low%"}] [expr {$high eq "" ? "none" : "$high%"}]]
exit [expr {$ok ? 0 : 1}]
