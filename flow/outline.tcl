# Die and core outline from the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, counting every flop as the scan twin that it becomes after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# 54% utilization at 1.4:1 with the long edge north. Taps add about half a point later.
set utilization 0.54
set aspect 1.4
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]

# Snap to whole sites and rows. The 2.16 um margin is a whole number of rows and of M4 and M5
# tracks, so SRAMs flush with the core edge keep their pins on track.
set site_width 0.054
set row_height 0.27
set margin 2.16
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set core_right [format %.3f [expr {$margin + $core_width}]]
set core_top [format %.3f [expr {$margin + $core_height}]]
set ::env(CORE_AREA) "$margin $margin $core_right $core_top"
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2, core %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height]
