# expect: no_such_register
source flow/setup.tcl
read_db $build/placed.odb
read_sdc $::env(SDC)
read_sdc tests/cases/flow_unmatched.sdc
