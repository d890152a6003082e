source $::env(FLOW_SCRIPTS)/outline.tcl

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# MET4 STRAP POSITION
# Reserved met4 tracks sit at x = 0.46 + 3.68 k (the platform's make_tracks.tcl). A 1.6 um
# strap centred on 2.30 + 3.68 k covers only the three tracks between two reserved ones.
# VPWR and VGND alternate every 14.72 um (four groups), so each pair repeats at 29.44 um.
set group 3.68
set strap_width 1.6
set strap_pitch [expr {8 * $group}]
set core_x0 [lindex [dict get [outline] core] 0]
set first_centre [expr {2.30 + ceil(($core_x0 + $strap_width - 2.30) / $group) * $group}]
# pdngen measures the offset from the core's west edge to the first strap's centre.
set met4_offset [expr {$first_centre - $core_x0}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM RINGS
# The met5 straps cross each SRAM's vccd1 and vssd1 ring, whose sides are on met4.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {met4 met5}
