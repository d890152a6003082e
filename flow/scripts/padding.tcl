# One site each side for every cell with five or more signal pins (list from the platform copy).
source $::env(PLATFORM_DIR)/padded_masters.tcl
set_placement_padding -masters $::padded_masters -left 1 -right 1

# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
