# Sign-off's supply feed points, where the top's M8 straps cross our M7 straps
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The top's straps are taken at a 25 um pitch for each net, VSS at multiples of 25 um and VDD
# halfway between, as the integration notes assume.
set pitch 25.0
set first {VSS 25.0 VDD 12.5}

set file [open signoff/goral_bpr.feed.toml w]
puts $file "# Supply feed points at the top's M8 crossings, written by scripts/feed_points.tcl from the floorplan."
puts $file "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            for {set y [dict get $first $net]} {$y * $dbu <= [$box yMax]} {set y [expr {$y + $pitch}]} {
                if {$y * $dbu >= [$box yMin]} {
                    lappend points [format {["M7", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    puts $file "sources.$net = \[\n    [join [lsort -dictionary $points] ",\n    "],\n\]"
}
close $file
