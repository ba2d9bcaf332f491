# Netlist of the frozen design database for simulation
read_db $::env(POWER_DATABASE)

# Fill, decap, antenna, I/O filler and corner cells have no function, and some have no model.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antennanp|Filler|Corner)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
