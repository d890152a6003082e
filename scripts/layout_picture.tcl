# Usage: PICTURE_ODB=db.odb PICTURE_OUT=out.tsv openroad -no_init -exit scripts/layout_picture.tcl
# Writes the outline, macros, blockages, pins and cells as rectangles in microns for
# scripts/layout_picture.py.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_OUT) w]

proc ::emit {out kind box} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $kind \
    [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
    [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}

set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [expr {double([$point getX]) / $unit}] [expr {double([$point getY]) / $unit}]
}
puts $out "die\t[join $outline \t]"

foreach blockage [$block getBlockages] {
  emit $out [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    emit $out "macro:[$inst getOrient]" [$inst getBBox]
  } elseif {[$master isFiller] || [regexp {__(tapvpwrvgnd|decap|fill)} $name]} {
    continue
  } elseif {[$inst findITerm SCD] ne "NULL" || [regexp {__s?df} $name]} {
    emit $out flop [$inst getBBox]
  } elseif {[regexp {__(clk)?(buf|inv)_} $name]} {
    emit $out buffer [$inst getBBox]
  } else {
    emit $out logic [$inst getBBox]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group [lindex [regexp -inline {^(axi|phy|ring|scan|clk|rst)} $name] 1]
  foreach bpin [$bterm getBPins] {
    emit $out "pin:$group" [$bpin getBBox]
  }
}
close $out
