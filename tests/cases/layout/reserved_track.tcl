# Usage: CASE_IN=any.odb CASE_OUT=bad.odb openroad -no_init -no_splash -exit reserved_track.tcl
# Adds a 20 um vertical met4 wire on a reserved track (x = 0.46 + 3.68 k) to a signal net, away
# from its pins, and a 1.6 um ground met4 strap centred on another reserved track.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set unit [$block getDbUnitsPerMicron]

# Signal wire half-way across the core and 60% up, clear of the notch, on a reserved track.
set core [$block getCoreArea]
set x [expr {[[$block getDieArea] xMin] + round(0.46 * $unit) + round(3.68 * $unit) * int(([$core xMin] + [$core xMax]) / 2 / (3.68 * $unit))}]
set y [expr {[$core yMin] + round(0.6 * ([$core yMax] - [$core yMin]))}]
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    set chosen $net
    break
  }
}
set wire [$chosen getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $chosen]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
} else {
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
}
$encoder newPath $met4 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20 * $unit}]
$encoder end
puts "signal net [$chosen getName]: met4 from ([expr {$x / double($unit)}], [expr {$y / double($unit)}]) 20 um north"

# Supply strap one track group east.
set strap_x [expr {$x + round(3.68 * $unit)}]
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND" && [llength [$net getSWires]]} {
    set ground $net
    break
  }
}
set swire [lindex [$ground getSWires] 0]
set half [expr {round(0.8 * $unit)}]
odb::dbSBox_create $swire $met4 [expr {$strap_x - $half}] $y [expr {$strap_x + $half}] [expr {$y + 40 * $unit}] STRIPE
puts "[$ground getName] met4 strap centred on x = [expr {$strap_x / double($unit)}] um"
write_db $::env(CASE_OUT)
