# Signal nets with slow far loads: split by place, and their drivers resized (see the repair stage)
source flow/clock_split.tcl
set ::slew_split_count 0

# Family, Vt and drive strength from an ASAP7 cell name: x2 is 2, x1p5 is 1.5, xp67 is 0.67. BUFx6f
# and BUFx4 are of one family: the f cells differ only in their layout.
proc cell_drive {master_name} {
    if {![regexp {^(.+?)x(\d*)(?:p(\d+))?(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> stem whole part f vt]} {
        return {}
    }
    set drive [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : double("0.$part"))}]
    return [list $stem $vt $drive]
}

# The flow's don't-use list, matched by name: the liberty cells' dont_use property does not show it
# (a probe on route-13's database offered SDFHx4, which the list bars)
proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc stronger_twin {master max_drive} {
    lassign [cell_drive [$master getName]] family vt drive
    if {$family eq ""} {
        return NULL
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set best NULL
    set best_drive $drive
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            lassign [cell_drive [$candidate getName]] candidate_family candidate_vt candidate_drive
            if {$candidate_family ne $family || $candidate_vt ne $vt} continue
            if {$candidate_drive <= $best_drive || $candidate_drive > $max_drive} continue
            if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
            if {[dont_use [$candidate getName]]} continue
            set best $candidate
            set best_drive $candidate_drive
        }
    }
    return $best
}

proc split_slow_signal_nets {slew_limit_ps diameter_um buffer_cell max_drive} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_cell]

    set slow {}
    foreach pin [get_pins -hierarchical * -filter "direction==input"] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $slew_limit_ps} continue
        set sta_net [get_nets -of_objects $pin]
        set net [sta::sta_to_db_net $sta_net]
        if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
        # The driver is taken from the timing object: the database keeps brackets escaped in names
        set driver_pin [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
        if {[llength $driver_pin] != 1} continue
        dict set slow [$net getName] [list $net [get_cells -of_objects $driver_pin]]
    }

    set added 0
    set resized 0
    dict for {name entry} $slow {
        lassign $entry net driver_cell
        set driver [sta::sta_to_db_inst $driver_cell]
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
        if {[llength $groups] > 1} {
            foreach group $groups {
                set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
                set buffer_name slew_split_[incr ::slew_split_count]
                set buffer [odb::dbInst_create $block $master $buffer_name]
                set output [odb::dbNet_create $block ${buffer_name}_net]
                foreach load $group {
                    set iterm [lindex $load 0]
                    $iterm disconnect
                    $iterm connect $output
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $output
                $buffer setLocation [expr {round($x)}] [expr {round($y)}]
                $buffer setPlacementStatus PLACED
                incr added
            }
        }
        set twin [stronger_twin [$driver getMaster] $max_drive]
        if {$twin ne "NULL"} {
            puts "route_repair: [$driver getName] [[$driver getMaster] getName] to [$twin getName],\
                [llength $loads] loads in [llength $groups] groups"
            replace_cell $driver_cell [$twin getName]
            incr resized
        }
    }
    puts "route_repair: [dict size $slow] signal nets over $slew_limit_ps ps, $added buffers placed,\
        $resized drivers resized"
}
