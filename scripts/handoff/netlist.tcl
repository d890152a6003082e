read_db $::env(HANDOFF_ODB)

# Fill, decap and tap cells have no signal pin. They are left out of the timing netlist and
# kept in the one with supplies.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_SUPPLY_NETLIST)
puts "netlist: [llength $physical] masters without signal pins left out of $::env(HANDOFF_NETLIST)"
