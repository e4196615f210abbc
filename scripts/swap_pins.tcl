# Placed database with two north pins on one layer swapped, for check_plan's failing run
read_db $::env(PLAN_ODB)
set block [ord::get_db_block]

proc pin_box {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set first [pin_box {fill_data[0]}]
set second [pin_box {fill_data[2]}]
foreach {name box} [list {fill_data[0]} $second {fill_data[2]} $first] {
    lassign $box layer x1 y1 x2 y2
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
}
write_db $::env(SWAPPED_ODB)
