# Hand-off views of a routed database: abstract LEF, netlists, SPEF and the SDC of each mode
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dir $::env(VIEWS_DIR)
file mkdir $dir

# Routing
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# OpenSTA keeps every constraint that a session reads, so each mode gets a session of its own. The
# functional session writes the other views too, and the shift session times on its SPEF.
set mode $::env(VIEWS_MODE)
if {$mode eq "func"} {
    # Abstract
    # Every layer that the block uses is obstructed whole, apart from the pins, so the top routes over
    # the block on M8 and M9 only.
    write_abstract_lef -bloat_occupied_layers $dir/$design.lef

    # Netlists
    # The plain netlist leaves out taps, fillers and decaps, which have no signal pin, for simulation and
    # timing. The supply-aware netlist keeps every cell for LVS and power analysis.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal 0
            foreach terminal [$master getMTerms] {
                if {[$terminal getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            if {!$signal} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $dir/$design.v
    write_verilog -include_pwr_gnd $dir/${design}_pg.v

    # Parasitics
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $dir/$design.spef
        if {![file exists $dir/$design.spef]} {
            error "views: extraction found no wires, so write_spef wrote nothing"
        }
    } else {
        puts "views: $::env(VIEWS_ODB) has no routing, so no SPEF is written and the SDC has ideal clocks"
    }
} elseif {$routed} {
    read_spef $dir/$design.spef
}

# Constraints of the mode
# Port delays take their reference pins from the clock tree, which every routed database has. An
# unrouted database is timed with ideal clocks as a preview.
set ::clock_tree_built $routed
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $dir/${design}_$mode.sdc
