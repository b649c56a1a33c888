# expect: illegal macros
source flow/setup.tcl
read_db $build/placed.odb
read_lef $platform/lef/fakeram_32x46.lef

# a memory across the core's south-west corner
set memory [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster fakeram_32x46] stray_memory]
$memory setLocation 0 0
$memory setPlacementStatus FIRM
require_legal_macros
