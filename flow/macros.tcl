# SRAM placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# SRAM number from the instance name, the index of its generate loop (win/g_ram[5].u_sram/u_ram)
proc sram_index {inst} {
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    if {[llength $numbers] != 1} {
        error "cannot tell the SRAM number of [$inst getName]"
    }
    return [lindex $numbers 0]
}

set windows {}
set sources {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { dict set windows [sram_index $inst] $inst }
        fakeram7_128x64 { dict set sources [sram_index $inst] $inst }
    }
}
if {[lsort -integer [dict keys $windows]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
    || [lsort -integer [dict keys $sources]] ne {0 1}} {
    error "expected window SRAMs 0 to 15 and source SRAMs 0 and 1"
}

# Window SRAM 8 * buffer + 2 * field + bank holds one bank of one field, and fields 0 and 1 belong to
# L0. Columns west to east: A and B hold L0, C and D hold L1, with bank 0 in A and C, so each list
# reads one SRAM from each of its two columns at every row. The pins of the
# SRAM are on its west edge, so A and C are mirrored (MY) to face B and D across a 48 um channel
# for the interpolators. A and D stand flush with the core edges, and the centre strip between
# B and C takes the rest.
set sram_width 33.25
set sram_height 46.8

# Stacked SRAMs stand two rows apart. Flush, the wire to the upper SRAM's lowest read pin, 48 nm
# above its edge, broke M4 spacing to the lower SRAM's obstruction on all 12 such corners and the
# router could not clear them in 20 iterations (runs route-6 and route-7).
set sram_gap 0.54
set channel 48.0
set site_width 0.054
set columns [dict create \
    A [list $core_left MY] \
    B [list [expr {$core_left + $sram_width + $channel}] R0] \
    C [list [expr {$core_right - 2 * $sram_width - $channel}] MY] \
    D [list [expr {$core_right - $sram_width}] R0]]

dict for {index inst} $windows {
    set bank [expr {$index % 2}]
    set list_number [expr {$index / 4 % 2}]
    set column [lindex {A B C D} [expr {2 * $list_number + $bank}]]

    # Within a column, south to north: buffer 0 same parity, buffer 0 opposite, then buffer 1
    set slot [expr {2 * ($index / 8) + $index / 2 % 2}]
    lassign [dict get $columns $column] x orientation
    set x [expr {floor(($x - $core_left) / $site_width) * $site_width + $core_left}]
    set y [expr {$core_bottom + $slot * ($sram_height + $sram_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Source SRAMs stacked at the south end of the centre strip, buffer 0 below, pins west
set centre_left [expr {$core_left + 2 * $sram_width + $channel}]
set centre_right [expr {$core_right - 2 * $sram_width - $channel}]
set x [expr {($centre_left + $centre_right - 16.72) / 2}]
set x [expr {floor(($x - $core_left) / $site_width) * $site_width + $core_left}]
dict for {index inst} $sources {
    set y [expr {$core_bottom + $index * (21.6 + 4.0)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Every SRAM inside the core and clear of the others. Its halo is a hard placement blockage, so that
# global placement already keeps cells out of the space for its pins and their hold buffers.
set placed [concat [dict values $windows] [dict values $sources]]
set keep_out_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keep_out_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst $placed {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $keep_out_x, [$core xMin])}] \
        [expr {max([$box yMin] - $keep_out_y, [$core yMin])}] [expr {min([$box xMax] + $keep_out_x, [$core xMax])}] \
        [expr {min([$box yMax] + $keep_out_y, [$core yMax])}]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}
