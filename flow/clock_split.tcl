# Clock nets over the slew limit, split by place
# The tree builder leaves some nets of the gated trees with one BUFx24 driving 8 to 21 loads spread
# over 80 to 136 um, or 70 to 120 um away from their driver, at 150 to 275 ps on placement estimates
# at the slow corner. A buffer distance of 40 um in the tree builder left the same nets. Sign-off
# holds clock pins to 60 ps at the typical corner. The loads of each such net are cut into groups no
# wider than the diameter, halving the longer side at its median, and each group gets a buffer of its
# own at its centre, which then drives the group's input capacitance over a short wire. A group
# farther from the driver than one hop gets repeaters along the way, one a hop. The leaf balance
# that follows evens out the added stages.
#
# These slews come from the wire, so they read nearly the same at the slow and the typical corner
# (117.7 and 114.5 ps on the worst net of route-11's tree), and the limit here is taken below 60 ps.
set ::clock_split_count 0

proc split_groups {loads diameter} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || max($width, $height) <= $diameter} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $diameter] \
        [split_groups [lrange $sorted $half end] $diameter]]
}

proc split_clock_nets {slew_limit_ps diameter_um hop_um buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Nets whose slowest load is over the limit
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getITermCount] < 2} continue
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
            if {[get_property $pin slew_max_rise] > $slew_limit_ps} {
                lappend slow $net
                break
            }
        }
    }

    set added 0
    foreach net $slow {
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $iterm $x $y]
        }
        set groups [split_groups $loads [expr {$diameter_um * $dbu}]]
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]

            # One group next to its driver is only its load, which a buffer cannot make lighter
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {[llength $groups] == 1 && $distance <= $hop_um * $dbu} continue

            set points [trunk_points [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $hop_um]
            if {[llength $points] == 0} {
                set points [list [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
            }
            set output $net
            foreach point $points {
                lassign $point point_x point_y
                set output [add_clock_buffer clock_split_[incr ::clock_split_count] $buffer_cell $output \
                    [expr {$point_x * $dbu}] [expr {$point_y * $dbu}]]
                incr added
            }
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $output
            }
        }
    }
    estimate_parasitics -placement
    puts "Clock split: [llength $slow] nets over $slew_limit_ps ps, $added buffers"
}
