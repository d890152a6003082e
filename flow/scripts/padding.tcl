# One site each side for every cell with five or more signal pins (list from the platform copy).
source $::env(PLATFORM_DIR)/padded_masters.tcl
set_placement_padding -masters $::padded_masters -left 1 -right 1

# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The flow's improve_placement can leave a padded cell one site from another padded cell: with
# a 220 um AXI band the placement check then failed on one a22oi_1 (DPL-0011, DPL-0033). The
# placement is legalized again after it, which moves only cells that break the padding.
if {[info commands ::tmc_improve_placement_stock] eq "" && [info commands ::improve_placement] ne ""} {
  rename ::improve_placement ::tmc_improve_placement_stock
  proc ::improve_placement {args} {
    uplevel 1 [list ::tmc_improve_placement_stock {*}$args]
    detailed_placement
    utl::info FLW 960 "Placement legalized again after improve_placement."
  }
}
