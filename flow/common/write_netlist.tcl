# Placed or routed database to a logic netlist. Settings: DB_FILE, NETLIST_FILE.
read_db $::env(DB_FILE)

# Cells with no signal pin (taps, end caps, fillers, decaps) hold no logic, so they
# stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
