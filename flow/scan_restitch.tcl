# Scan chains stitched again by clock leaf, once the tree is balanced
# The chains from placement run by location and hop between leaves whose clocks differ by up to
# 100 ps, so most shift paths would need hold buffers. Here every chain takes whole leaves, and
# goes from the latest leaf to the earliest, so each hop between leaves launches no earlier than it
# captures. Chains keep their ports, their domains and their equal lengths within one leaf.
set block [ord::get_db_block]

# Flops by leaf driver, with their slow-corner clock arrival and centre
proc scan_leaves {clock} {
    set leaves {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set driver ""
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend leaves $driver [list $inst $x $y [get_property $pin arrival_max_rise]]
    }
    return $leaves
}

# One entry per leaf: flops west to east, mean arrival, mean height
proc leaf_entries {leaves} {
    set entries {}
    dict for {driver flops} $leaves {
        set arrival 0.0
        set height 0.0
        foreach flop $flops {
            set arrival [expr {$arrival + [lindex $flop 3]}]
            set height [expr {$height + [lindex $flop 2]}]
        }
        set count [llength $flops]
        lappend entries [list [lsort -integer -index 1 $flops] [expr {$arrival / $count}] [expr {$height / $count}]]
    }
    return $entries
}

# Latest leaf first
proc chain_order {entries} {
    set flops {}
    foreach entry [lsort -real -decreasing -index 1 $entries] {
        lappend flops {*}[lindex $entry 0]
    }
    return $flops
}

# Mean clock arrival over a clock's flops
proc mean_arrival {leaves} {
    set sum 0.0
    set count 0
    dict for {driver flops} $leaves {
        foreach flop $flops {
            set sum [expr {$sum + [lindex $flop 3]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Chains 0 to 14 take core's leaves south to north, each until it holds its share of the flops.
set core_leaves [scan_leaves core]
set ctl_leaves [scan_leaves ctl]
set core_entries [lsort -real -index 2 [leaf_entries $core_leaves]]
set core_count 0
foreach entry $core_entries {
    incr core_count [llength [lindex $entry 0]]
}
set chains {}
set current {}
set taken 0
set chain 0
foreach entry $core_entries {
    set size [llength [lindex $entry 0]]
    if {$chain < 14 && [llength $current] && ($taken + $size / 2) > ($chain + 1) * $core_count / 15} {
        lappend chains [chain_order $current]
        set current {}
        incr chain
    }
    lappend current $entry
    incr taken $size
}
lappend chains [chain_order $current]
lappend chains [chain_order [leaf_entries $ctl_leaves]]
if {[llength $chains] != 16} {
    error "restitch made [llength $chains] chains, not 16"
}

# Chain ends near the clock's mean
# A chain's first and last flops are port registers, and sign-off holds port registers to within
# 44.45 ps of their clock's mean arrival over all registers. Heads from the latest leaf came up to
# 81 ps after it in run route-12. Each chain therefore starts at the flop nearest its scan input
# buffer among those within the band of the mean, and ends at the one nearest its scan output
# buffer, or else at the flops nearest the mean. The hops into and out of the chain's order take a
# few hold buffers.
proc nearest_in_band {flops mean band x y} {
    set best -1
    set best_distance inf
    set nearest 0
    for {set index 0} {$index < [llength $flops]} {incr index} {
        lassign [lindex $flops $index] inst flop_x flop_y arrival
        if {abs($arrival - $mean) < abs([lindex $flops $nearest 3] - $mean)} {
            set nearest $index
        }
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {abs($arrival - $mean) <= $band && $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return [expr {$best < 0 ? $nearest : $best}]
}

proc ends_in_band {flops mean band head_location tail_location} {
    set head [nearest_in_band $flops $mean $band {*}$head_location]
    set flops [concat [list [lindex $flops $head]] [lreplace $flops $head $head]]
    set tail [nearest_in_band [lrange $flops 1 end] $mean $band {*}$tail_location]
    incr tail
    return [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]
}

set core_mean [mean_arrival $core_leaves]
set ctl_mean [mean_arrival $ctl_leaves]
for {set chain 0} {$chain < 16} {incr chain} {
    set mean [expr {$chain < 15 ? $core_mean : $ctl_mean}]
    set flops [ends_in_band [lindex $chains $chain] $mean $::env(GORAL_SCAN_END_BAND_PS) \
        [[$block findInst scan_in_${chain}_buffer] getLocation] \
        [[$block findInst scan_out_${chain}_buffer] getLocation]]
    lset chains $chain $flops
    puts [format "Scan chain %d head: %s at %.1f ps, tail: %s at %.1f ps, mean %.1f ps" $chain \
        [[lindex $flops 0 0] getName] [lindex $flops 0 3] \
        [[lindex $flops end 0] getName] [lindex $flops end 3] $mean]
}

# Reconnect each SI pin. A chain starts at its scan input buffer and ends at its scan output buffer,
# both placed at stitching.
set old_nets {}
for {set chain 0} {$chain < 16} {incr chain} {
    set previous [[[$block findInst scan_in_${chain}_buffer] findITerm Y] getNet]
    foreach flop [lindex $chains $chain] {
        set inst [lindex $flop 0]
        set input [$inst findITerm SI]
        lappend old_nets [[$input getNet] getName]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set output [[$block findInst scan_out_${chain}_buffer] findITerm A]
    lappend old_nets [[$output getNet] getName]
    $output disconnect
    $output connect $previous
    puts "Scan chain $chain restitched: [llength [lindex $chains $chain]] flops"
}

# Buffers that served only the old chain order now drive nothing.
set removed 0
set names [lsort -unique $old_nets]
while {[llength $names]} {
    set next {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} continue
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend next [$input getName]
        }
    }
    set names [lsort -unique $next]
}
puts "Scan restitch: $removed unloaded buffers removed"
estimate_parasitics -placement
