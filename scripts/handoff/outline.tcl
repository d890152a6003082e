# RECTILINEAR OUTLINES
# An outline is a list of points {{x y} ...}, in any one unit.

proc outline_edges {points} {
  set edges {}
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] xa ya
    lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
    if {$xa != $xb && $ya != $yb} {
      error "the outline is not rectilinear at ($xa, $ya)"
    }
    lappend edges [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
  }
  return $edges
}

# The outline as horizontal slabs between its vertex heights.
proc outline_rects {points} {
  set edges [outline_edges $points]
  set heights [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set rects {}
  foreach y0 [lrange $heights 0 end-1] y1 [lrange $heights 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge ex0 ey0 ex1 ey1
      if {$ex0 == $ex1 && $ey0 <= $y0 && $ey1 >= $y1} {
        lappend crossings $ex0
      }
    }
    foreach {x0 x1} [lsort -real $crossings] {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
  }
  return $rects
}

proc rects_area {rects} {
  set area 0.0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

# Area of the box x0 y0 x1 y1 that lies in the rectangles.
proc covered_area {rects x0 y0 x1 y1} {
  set covered 0.0
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + double($dx) * $dy}]
    }
  }
  return $covered
}

proc inside_rects {rects x0 y0 x1 y1 {tolerance 0}} {
  return [expr {abs([covered_area $rects $x0 $y0 $x1 $y1] - double($x1 - $x0) * ($y1 - $y0)) <= $tolerance}]
}

# A box touches an edge from inside when one of its sides lies on that edge.
proc on_edge {edges x0 y0 x1 y1} {
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$ex0 == $ex1 && ($x0 == $ex0 || $x1 == $ex0) && $y0 >= $ey0 && $y1 <= $ey1} {
      return 1
    }
    if {$ey0 == $ey1 && ($y0 == $ey0 || $y1 == $ey0) && $x0 >= $ex0 && $x1 <= $ex1} {
      return 1
    }
  }
  return 0
}
