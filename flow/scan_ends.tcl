# Scan chain ends moved to the clock's mean on the extracted route (see the repair stage)

proc is_scan_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The next flop's SI pin along a chain, from a net through any hold buffers on the way
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[is_scan_buffer $inst]} {
            set found [next_scan_input [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Flops of one chain in order, from its scan input buffer to its scan output buffer
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set flops {}
    set net [[[$block findInst scan_in_${chain}_buffer] findITerm Y] getNet]
    while {1} {
        set input [next_scan_input $net]
        if {$input eq ""} break
        set inst [$input getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Buffers left driving nothing after a chain changed, removed back to the chain's nets
proc remove_unloaded_buffers {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getITermCount] > 1} return
        set inst [$driver getInst]
        if {![is_scan_buffer $inst]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Takes a flop out of its chain: the net that fed its SI now feeds the SI of the flop after it.
proc unlink_flop {inst} {
    set input [$inst findITerm SI]
    set feed [$input getNet]
    set next [next_scan_input [[$inst findITerm QN] getNet]]
    set after [$next getNet]
    $next disconnect
    $next connect $feed
    $input disconnect
    remove_unloaded_buffers $after
}

# A core chain whose first or last flop stands outside the band around core's mean arrival over all
# its flops at the slow corner starts or ends instead at the flop within half the band that is
# nearest its scan port's buffer.
proc move_scan_ends {chains band} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core -clock_pins] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean [expr {$sum / $count}]
    puts [format "scan ends: mean clock arrival %.1f ps over %d core flops" $mean $count]

    set moved 0
    foreach chain $chains {
        foreach end {head tail} {
            set flops [chain_flops $chain]
            set inst [expr {$end eq "head" ? [lindex $flops 0] : [lindex $flops end]}]
            set arrival [clock_arrival $inst]
            if {abs($arrival - $mean) <= $band} continue

            set port_buffer [$block findInst [expr {$end eq "head" ? "scan_in_${chain}_buffer" : "scan_out_${chain}_buffer"}]]
            lassign [$port_buffer getLocation] x y
            set best ""
            set best_distance inf
            foreach candidate [lrange $flops 1 end-1] {
                if {abs([clock_arrival $candidate] - $mean) > $band / 2.0} continue
                lassign [$candidate getLocation] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                puts "scan ends: chain $chain $end [$inst getName] at [format %.1f $arrival] ps, no flop within the band"
                continue
            }

            unlink_flop $best
            if {$end eq "head"} {
                set first [$inst findITerm SI]
                set feed [$first getNet]
                $first disconnect
                $first connect [[$best findITerm QN] getNet]
                [$best findITerm SI] connect $feed
            } else {
                set output [$port_buffer findITerm A]
                set feed [$output getNet]
                $output disconnect
                $output connect [[$best findITerm QN] getNet]
                [$best findITerm SI] connect $feed
            }
            incr moved
            puts [format "scan ends: chain %d %s %s at %.1f ps replaced by %s at %.1f ps, %.1f um from its port buffer" \
                $chain $end [$inst getName] $arrival [$best getName] [clock_arrival $best] \
                [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        }
    }
    puts "scan ends: $moved chain ends moved"
}
