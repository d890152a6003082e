# Usage: CASE_IN=3_place.odb CASE_OUT=bad.odb PLATFORM_DIR=... openroad -no_init -no_splash -exit padding_abut.tcl
# Moves one padded cell a site west so that it abuts its western neighbour.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
source [file join $::env(PLATFORM_DIR) padded_masters.tcl]

set by_row [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set moved ""
dict for {y members} $by_row {
  set members [lsort -integer -index 0 $members]
  for {set i 1} {$i < [llength $members] && $moved eq ""} {incr i} {
    lassign [lindex $members $i] x0 x1 inst
    lassign [lindex $members [expr {$i - 1}]] - left_x1 neighbour
    if {[[$inst getMaster] getName] in $::padded_masters && $x0 - $left_x1 == $site} {
      $inst setLocation [expr {$x0 - $site}] $y
      set moved $inst
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  puts "no padded cell one site from its neighbour"
  exit 1
}
puts "moved [$moved getName] ([[$moved getMaster] getName]) one site west against [$neighbour getName]"
write_db $::env(CASE_OUT)
