# L-shaped outline from the database, in microns: die and core boxes and the inner corners
# of the notch (south-east). Hooks are sourced inside a proc, so the procs live in ::.

proc ::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # The die polygon's one vertex off the bounding box is the inner corner of the notch.
  set points [[$block getDieAreaPolygon] getPoints]
  set notch {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set notch [list $x $y]
    }
  }
  if {$notch eq ""} {
    utl::error FLW 901 "The die is not an L: no inner corner in its polygon."
  }
  lassign $notch notch_x notch_y

  # Core corner of the notch from the rows: the east end of the lower arm's rows and the
  # lowest row that reaches past it.
  set core_notch_x [$core xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y} {
      set core_notch_x [expr {max($core_notch_x, [$box xMax])}]
    }
  }
  set core_notch_y [$core yMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $core_notch_x} {
      set core_notch_y [expr {min($core_notch_y, [$box yMin])}]
    }
  }

  return [dict create \
    die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
    notch [list [um $notch_x] [um $notch_y]] \
    core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
    core_notch [list [um $core_notch_x] [um $core_notch_y]]]
}
