source flow/setup.tcl
read_db $build/placed.odb

# the scan outputs have no counterpart in the rtl's function
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $::env(NETLIST)
