# Hand-off netlists

set block_name $::env(BLOCK)
set handoff $::env(HANDOFF_DIR)

# Load the final database
read_db $::env(HANDOFF_DB)

# Find the masters without a signal pin (fill and decaps). Antenna diodes
# stay, because the SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {[llength $signal_pins] == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] masters left out: [lsort $physical]"

# Write the netlist without supply ports
write_verilog -remove_cells $physical $handoff/$block_name.v
puts "netlist: wrote $handoff/$block_name.v"

# Write every instance with its supply pins, decaps and antenna diodes
# included, for LVS and power-aware simulation
write_verilog -include_pwr_gnd $handoff/${block_name}_supplies.v
puts "netlist: wrote $handoff/${block_name}_supplies.v"
