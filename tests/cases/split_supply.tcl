# ============================================================================
# split_supply.tcl  Floorplan with a cell on a supply pin outside VDD/VSS
# ============================================================================

read_db $::env(SOURCE_FILE)
set block [ord::get_db_block]

# A tap cell copy whose power pin is VDDH, which the global connection skips
set tap    [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set lib    [$tap getLib]
set master [odb::dbMaster_create $lib TAPCELL_VDDH]
$master setType   CORE
$master setWidth  [$tap getWidth]
$master setHeight [$tap getHeight]
$master setSite   [$tap getSite]
odb::dbMTerm_create $master VDDH INOUT POWER
odb::dbMTerm_create $master VSS  INOUT GROUND
$master setFrozen

odb::dbInst_create $block $master vddh_tap

write_db $::env(CASE_FILE)
