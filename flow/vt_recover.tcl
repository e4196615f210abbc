# SLVT recovery after timing repair: SLVT cells with setup slack to spare become their LVT twins
# The flow sources this hook into its own session, so its variables stay in their own namespace.
namespace eval vt_recover {

set start_time [clock milliseconds]
set block [ord::get_db_block]

# Setup is always worst at the slow corner, so the worst slack over every loaded corner is taken.
# Pin slacks come in the Liberty's time unit, which is ps in ASAP7.
proc worst_slack_ps {} {
    return [::sta::time_sta_ui [::sta::worst_slack_cmd max]]
}

# A master swap drops the estimated parasitics of the cell's nets. The estimate of a single net
# knows only Steiner trees, so after global routing the whole design is estimated from its routes.
# After a cell had been swapped back, incremental arrival updates in this OpenROAD gave a WNS up to
# 150 ps below that of a full search on the same delays, so every swap set starts a new search.
proc retime {swaps} {
    if {[::grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        foreach swap $swaps {
            foreach net [get_nets -quiet -of_objects [lindex $swap 0]] {
                ::est::estimate_parasitic_net $net
            }
        }
    }
    ::sta::arrivals_invalid
}

proc output_slack {pins} {
    set slack 1e30
    foreach pin $pins {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "INF" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

# SLVT share of standard cells, without taps, fill, decaps and SRAMs
set total 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr total
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set target_pct [expr {[info exists ::env(GORAL_SLVT_TARGET_PCT)] ? $::env(GORAL_SLVT_TARGET_PCT) : 29.0}]
set needed [expr {$slvt - int(floor($target_pct * $total / 100.0))}]
set wns_before [worst_slack_ps]
set slew_before [::sta::max_slew_violation_count]
puts [format "vt_recover: SLVT %d of %d cells (%.2f%%), target %s%%, WNS %.1f ps, %d slew violations" \
    $slvt $total [expr {100.0 * $slvt / $total}] $target_pct $wns_before $slew_before]
if {$needed <= 0} {
    puts "vt_recover: nothing to swap"
    return
}

# LVT twins with the size and pins of the SLVT master
set db [ord::get_db]
set twins {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![string match *_SL $name]} continue
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} continue
        set twin [$db findMaster [regsub {_SL$} $name _L]]
        set twin_cell [lindex [get_lib_cells -quiet */[regsub {_SL$} $name _L]] 0]
        if {$twin eq "NULL" || $twin_cell eq "" || ![::sta::equiv_cell_ports $cell $twin_cell]} {
            puts "vt_recover: $name has no LVT twin in the libraries"
            continue
        }
        set footprints {}
        foreach view [list $master $twin] {
            set pins {}
            foreach mterm [$view getMTerms] {
                set boxes {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
            }
            lappend footprints [list [$view getWidth] [$view getHeight] [lsort -index 0 $pins]]
        }
        if {[lindex $footprints 0] ne [lindex $footprints 1]} {
            puts "vt_recover: refused $name, whose LVT twin differs in size or pins"
            continue
        }
        dict set twins $name [$twin getName]
    }
}

# Candidates by the worst setup slack of their outputs, largest first. Clock tree cells are left
# alone because their delay sets skew, and so hold.
set margin_ps [expr {[info exists ::env(GORAL_SLVT_MARGIN_PS)] ? $::env(GORAL_SLVT_MARGIN_PS) : 20.0}]
set candidates {}
set instances [get_cells -quiet -hierarchical -filter {ref_name =~ *_SL} *]
foreach inst $instances {
    set master [get_property $inst ref_name]
    if {![dict exists $twins $master] || [[::sta::sta_to_db_inst $inst] isDoNotTouch]} continue
    set outputs [get_pins -of_objects $inst -filter {direction == output}]
    set clock 0
    foreach pin $outputs {
        if {[::sta::is_clock $pin]} {
            set clock 1
        }
    }
    set slack [output_slack $outputs]
    if {!$clock && $slack > $margin_ps} {
        lappend candidates [list $inst $outputs $master $slack]
    }
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "vt_recover: $needed to swap, [llength $candidates] of [llength $instances] SLVT cells have more than $margin_ps ps"

# Batches in slack order. Each is timed as a whole and undone when it takes WNS below the margin,
# or below its starting value where that was lower, or adds slew violations. An undone batch is
# tried again in halves, and one of the smallest size is passed over. Twelve undone batches in a
# row mean that the candidates left are near the margin, and the swaps stop there.
set batch_size [expr {[info exists ::env(GORAL_SLVT_BATCH)] ? $::env(GORAL_SLVT_BATCH) : 1000}]
set largest_batch $batch_size
set smallest_batch 25
set floor [expr {min($wns_before, $margin_ps)}]
set position 0
set swapped 0
set batches 0
set undone 0
set undone_in_row 0
while {$swapped < $needed && $position < [llength $candidates] && $undone_in_row < 12} {

    # Pick the whole batch before swapping any of it, since a slack query after a swap starts
    # a timing update.
    set first $position
    set batch {}
    while {[llength $batch] < min($batch_size, $needed - $swapped) && $position < [llength $candidates]} {
        lassign [lindex $candidates $position] inst outputs master
        incr position
        if {[output_slack $outputs] > $margin_ps} {
            lappend batch [list $inst $master]
        }
    }
    if {![llength $batch]} continue

    foreach swap $batch {
        lassign $swap inst master
        replace_cell $inst [dict get $twins $master]
    }
    retime $batch
    incr batches
    set wns [worst_slack_ps]
    set slew [::sta::max_slew_violation_count]
    if {$wns >= $floor && $slew <= $slew_before} {
        incr swapped [llength $batch]
        set undone_in_row 0
        set batch_size [expr {min(2 * $batch_size, $largest_batch)}]
        continue
    }

    foreach swap $batch {
        replace_cell {*}$swap
    }
    retime $batch
    incr undone
    incr undone_in_row
    puts [format "vt_recover: batch %d of %d cells undone, WNS %.1f ps, %d slew violations" $batches [llength $batch] $wns $slew]
    if {$batch_size > $smallest_batch} {
        set batch_size [expr {max($batch_size / 2, $smallest_batch)}]
        set position $first
    }
}

set slvt_after [expr {$slvt - $swapped}]
if {$swapped < $needed} {
    puts "vt_recover: target not reached, [expr {$needed - $swapped}] swaps short"
}
puts [format "vt_recover: swapped %d cells in %d batches (%d undone, %d candidates passed over)" \
    $swapped $batches $undone [expr {$position - $swapped}]]
puts [format "vt_recover: SLVT %.2f%% -> %.2f%%, WNS %.1f -> %.1f ps, %d slew violations, %.0f s" \
    [expr {100.0 * $slvt / $total}] [expr {100.0 * $slvt_after / $total}] $wns_before [worst_slack_ps] \
    [::sta::max_slew_violation_count] [expr {([clock milliseconds] - $start_time) / 1000.0}]]
}
