# Database (CELLS_ODB) with its SLVT share raised to 40% or with 15% of its cell area named as hold
# buffers (BREAK = slvt or hold), for check_cells's failing runs
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

switch $::env(BREAK) {
    slvt {
        foreach inst $cells {
            if {$slvt >= 0.40 * [llength $cells]} break
            set twin [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
            if {$twin ne "NULL" && $twin ne [$inst getMaster] && [$inst swapMaster $twin]} {
                incr slvt
            }
        }
        puts "break_cells: $slvt of [llength $cells] cells are SLVT"
    }
    hold {
        # check_cells knows hold buffers by name only, so renaming cells is enough.
        set named 0
        set named_area 0.0
        set index 0
        foreach inst $cells {
            if {$named_area >= 0.15 * $area} break
            while {[$block findInst hold[incr index]] ne "NULL"} {}
            $inst rename hold$index
            incr named
            set master [$inst getMaster]
            set named_area [expr {$named_area + double([$master getWidth]) * [$master getHeight]}]
        }
        puts [format "break_cells: %d cells named as hold buffers, %.1f%% of cell area" $named [expr {100.0 * $named_area / $area}]]
    }
    default {
        puts "break_cells: BREAK is $::env(BREAK), not slvt or hold"
        exit 1
    }
}
write_db $::env(BROKEN_ODB)
