# Netlist of a saved stage for the equivalence check, without the scan outputs
# env: ODB_FILE, NETLIST, REMOVE_PORTS
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  foreach pattern $::env(REMOVE_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}
write_verilog $::env(NETLIST)
