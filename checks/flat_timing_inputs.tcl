# Netlist and parasitics of one level's routed database, for the flat timing check
read_db $::env(FLAT_DATABASE)

# Fill, tap and decap cells have no signal pin and no timing view, so the netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# ASAP7 has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLAT_RULES)
write_spef $::env(FLAT_SPEF)
