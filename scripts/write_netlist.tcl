# Netlist of a saved layout stage

read_db $::env(CHECK_ODB)

# Leave out taps, fill and decap cells, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
