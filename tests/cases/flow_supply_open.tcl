# expect: supply pins unconnected
source flow/setup.tcl
read_db $build/placed.odb

# one scan flop loses its VDD pin
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
require_connected_supplies
