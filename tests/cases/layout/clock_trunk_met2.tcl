# Usage: CASE_IN=routed.odb CASE_OUT=bad.odb CASE_NET=clk openroad -no_init -no_splash -exit clock_trunk_met2.tcl
# Adds a 15 um met2 run to a clock trunk net, well away from its pins.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set net [$block findNet $::env(CASE_NET)]
set wire [$net getWire]
if {$net eq "NULL" || $wire eq "NULL"} {
  puts "net $::env(CASE_NET) is missing or not routed"
  exit 1
}

# Start from the middle of the net's longest met3 or met4 segment and drop to met2.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set best ""
set best_length 0
$paths begin $wire
while {[$paths getNextPath $path]} {
  while {[$paths getNextShape $path_shape]} {
    set shape [odb::dbWirePathShape_shape_get $path_shape]
    if {![$shape isVia] && [[$shape getTechLayer] getName] in {met3 met4}} {
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      if {$length > $best_length} {
        set best_length $length
        set best [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
}
lassign $best x y
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer met2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 15 * $unit}]
$encoder end
puts "[$net getName]: met2 from ([expr {$x / double($unit)}], [expr {$y / double($unit)}]) 15 um north"
write_db $::env(CASE_OUT)
