# SRAM CAPTURE FLOPS
# Read data is valid only after the falling edge, and dout drives about 120 um of met3. The
# global placer pulls each capture flop toward its far loads, so after it every flop loaded
# straight from dout1 is put just in front of its pin, even bits in the first row and odd
# bits in the second. Legalization then places them within a few microns. Buffers that
# timing-driven placement put between a pin and its flop go first.
set block [ord::get_db_block]

proc ::is_buffer {inst} {
  return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

set buffers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [is_buffer $inst]} {
          lappend buffers [$inst getName]
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
utl::info FLW 941 "Capture: [llength $buffers] buffers removed between SRAM read pins and their flops."

set unit [$block getDbUnitsPerMicron]
set gap [expr {round(2.0 * $unit)}]
set moved 0
set farthest 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set faces_south [expr {[$macro getOrient] in {MX R180}}]
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^dout1\[(\d+)\]$} $pin_name -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || [$flop findITerm CLK] eq "NULL"} {
        continue
      }
      set master [$flop getMaster]
      set depth [expr {$gap + ($bit % 2) * [$master getHeight]}]
      set x [expr {$pin_x - [$master getWidth] / 2}]
      if {$faces_south} {
        set y [expr {[$box yMin] - $depth - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $depth}]
      }
      set old [$flop getBBox]
      set farthest [expr {max($farthest, abs([$old xMin] - $x) + abs([$old yMin] - $y))}]
      $flop setLocation $x $y
      incr moved
    }
  }
}
utl::info FLW 940 "Capture: $moved SRAM capture flops moved to their dout1 pins (farthest by [expr {$farthest / $unit}] um)."
