# Placed database (PLAN_ODB) with its die raised 20 um on the north, for check_plan's failing run
read_db $::env(PLAN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
    [expr {[$die yMax] + 20 * [$block getDbUnitsPerMicron]}]]
write_db $::env(STRETCHED_ODB)
