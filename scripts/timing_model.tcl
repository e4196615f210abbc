# Liberty timing model of a routed database at one corner
# Each corner runs in a session of its own with only its own libraries loaded. With both corners in
# one session the fast model took the slow clock-to-output times, which would hide hold at the top.
set corner $::env(VIEWS_CORNER)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dir $::env(VIEWS_DIR)

# Parasitics from the SPEF view
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_spef $dir/$design.spef
} else {
    puts "timing_model: $::env(VIEWS_ODB) has no routing, so the model has ideal clocks and placement estimates"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# Functional constraints without port drivers
# The model counts the driving cell of the clock port into every arc, so set_driving_cell is dropped
# from a copy of the functional constraints, with the SDC files that it sources written inline.
proc without_drivers {path dropped} {
    upvar $dropped count
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> included]} {
            lappend kept [without_drivers $included count]
        } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
            incr count
        } else {
            lappend kept $line
        }
    }
    return [join $kept \n]
}

set dropped 0
set constraints [without_drivers constraints/func.sdc dropped]
if {$dropped == 0} {
    error "timing_model: the functional constraints have no set_driving_cell to drop"
}
set variant [file dirname [file normalize $dir]]/func_without_drivers_$corner.sdc
set file [open $variant w]
puts $file $constraints
close $file

# Port delays take their reference pins from the clock tree, which every routed database has. An
# unrouted database is timed with ideal clocks as a preview.
set ::clock_tree_built $routed
read_sdc $variant
if {$routed} {
    set_propagated_clock [all_clocks]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $dir/${design}_$corner.lib
