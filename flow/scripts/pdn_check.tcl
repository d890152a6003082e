source $::env(FLOW_SCRIPTS)/outline.tcl

set group 3.68

# MET4 STRAPS
# Every strap must keep clear of the reserved tracks.
set block [ord::get_db_block]
set checked 0
foreach net_name {VPWR VGND} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} {
        continue
      }
      if {[$box getDY] < 10 * [$box getDX]} {
        continue
      }
      set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set phase [expr {fmod($centre - 2.30 + 0.5 * $group, $group) - 0.5 * $group}]
      if {abs($phase) > 0.01} {
        utl::error FLW 920 "$net_name met4 strap at x = $centre um is off the strap position (2.30 + 3.68 k)."
      }
      incr checked
    }
  }
}
utl::info FLW 921 "PDN: $checked met4 strap pieces checked against the reserved tracks."
