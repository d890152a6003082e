# Usage: CASE_IN=3_place.odb CASE_OUT=bad.odb openroad -no_init -no_splash -exit sram_far_flop.tcl
# Moves the capture flop of the queue's dout1[21] 300 um east of where it was placed.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set macro [$block findInst u_cmd_queue.u_sram.u_macro]
set net [[$macro findITerm {dout1[21]}] getNet]
foreach iterm [$net getITerms] {
  set flop [$iterm getInst]
  if {[$iterm isInputSignal] && [$flop findITerm CLK] ne "NULL"} {
    set box [$flop getBBox]
    $flop setLocation [expr {[$box xMin] + 300 * $unit}] [$box yMin]
    puts "moved [$flop getName] 300 um east"
  }
}
write_db $::env(CASE_OUT)
