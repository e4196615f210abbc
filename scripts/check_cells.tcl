# SLVT share and hold-buffer area of a database (CELLS_ODB), for the base or the ECO (CELLS_REVISION)
# Cells are the standard-cell instances other than fill, tap and decap cells. SRAMs are not cells.
set revision [expr {[info exists ::env(CELLS_REVISION)] ? $::env(CELLS_REVISION) : "base"}]
if {$revision ni {base eco}} {
    puts "check_cells: CELLS_REVISION is $revision, not base or eco"
    exit 1
}
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item problems} {
    global failures
    if {[llength $problems]} {
        puts "FAIL $item: [join $problems {; }]"
        incr failures
    } else {
        puts "PASS $item"
    }
}

# This OpenROAD names the buffers of hold repair hold1, hold2 and so on, at the top of the
# hierarchy. A small design repaired with repair_timing -hold showed the names.
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^(.*/)?hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
if {!$cells} {
    puts "check_cells: the database holds no standard cells"
    exit 1
}

# SLVT share, the count of cells whose master ends in _SL over the count of cells, at most 32%
set allowed [expr {int(floor(0.32 * $cells))}]
set problems {}
if {$slvt > $allowed} {
    lappend problems "32% of the cells allows $allowed"
}
result [format "SLVT share %.2f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells] $problems

# Hold buffers, the area of the cells that hold repair inserted over the area of all cells, under
# 10% on the ECO
set share [expr {100.0 * $hold_area / $area}]
set item [format "hold buffers %.2f%% of cell area (%d cells, %.1f of %.1f um2)" $share $hold_cells $hold_area $area]
if {$revision eq "base"} {
    puts "REPORT $item, judged on the ECO"
} else {
    set problems {}
    if {$share >= 10.0} {
        lappend problems [format "%.2f%% is not under 10%%" $share]
    }
    result $item $problems
}

if {$failures} {
    puts "check_cells: $failures items failed"
    exit 1
}
puts "check_cells: all items passed"
