# Clock-pin slew at the typical corner, run by the routed setup stage in a session of its own
# Sign-off holds clock pins to 60 ps at the typical corner, which the flow never loads. Where a pin
# comes within the margin, the driver of its net goes to its next faster Vt twin, which keeps every
# wire. Route-16's tree left one leaf (a BUFx24 with four flops spread over 43 um and a dummy load)
# at 60.089 ps, set by the wire, so a stronger driver would have to be routed again.
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(CLOCK_SLEW_ODB)
read_spef $::env(CLOCK_SLEW_SPEF)
set ::clock_tree_built 1
source $::env(GORAL_SDC)
set_propagated_clock [all_clocks]
source flow/cell_shapes.tcl
set block [ord::get_db_block]
set bound_ps $::env(GORAL_CLOCK_SLEW_PS)

# Clock pins of registers, clock gates and SRAMs over the bound, worst first, with the driver of
# each. Inputs of the tree's own buffers and inverters are not clock pins.
proc sinks_over {bound_ps} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]
                      && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL"} continue
        foreach iterm $loads {
            # Database names keep brackets escaped, which the pattern then takes literally.
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew_ps [expr {[get_property $pin slew_max] * 1.0}]
            if {$slew_ps > $bound_ps} {
                lappend found [list $slew_ps [get_full_name $pin] $driver]
            }
        }
    }
    return [lsort -real -decreasing -index 0 $found]
}

proc faster_twin {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
        return [[ord::get_db] findMaster $stem[dict get {R L L SL} $vt]]
    }
    return NULL
}

set swaps {}
for {set round 1} {$round <= 2} {incr round} {
    set over [sinks_over $bound_ps]
    puts "clock_slew: round $round, [llength $over] clock pins over $bound_ps ps"
    set changed 0
    foreach entry $over {
        lassign $entry slew_ps pin driver
        puts [format "clock_slew:   %.3f ps at %s, driven by %s (%s)" $slew_ps $pin \
            [$driver getName] [[$driver getMaster] getName]]
        set twin [faster_twin [$driver getMaster]]
        if {$twin eq "NULL" || [pin_shapes $twin] ne [pin_shapes [$driver getMaster]]} continue
        # A swap in the database keeps the SPEF annotation of its nets.
        $driver swapMaster $twin
        dict set swaps [$driver getName] [$twin getName]
        incr changed
    }
    if {$changed == 0} break
}

set over [sinks_over $bound_ps]
puts "clock_slew: [dict size $swaps] drivers swapped, [llength $over] clock pins still over $bound_ps ps"
foreach entry [lrange $over 0 9] {
    puts [format "clock_slew:   %.3f ps at %s" [lindex $entry 0] [lindex $entry 1]]
}

set file [open $::env(CLOCK_SLEW_SWAPS) w]
dict for {name master} $swaps {
    puts $file [list $name $master]
}
close $file
