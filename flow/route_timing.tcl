# Setup on the routed and filled database, mended by Vt swaps alone
# A Vt twin has the outline and pin shapes of its cell, so every wire, fill cell and extracted net
# stays valid and the router does not run again. The repair stage before this one times the nets that
# its own repairs change without wires, and in run route-9 an HB1xp67 that it placed read +17.1 ps
# there and -43.7 ps in sign-off.
#
# The database is read as the flow's load_design reads it, but without the SDC written at global
# routing. That one ties each port budget to the register that stood at the mean clock arrival then
# (interp_l0/capture_data[188]), which on route-13's database stood 8.3 ps after sign-off's register at
# SS (748.8 against 740.5 ps), so scan_out[11], which sign-off failed by 2.6 ps, passed here by 5.6 ps.
# The project's SDC is read after the extracted parasitics instead, and measures the mean arrival on
# them: on the same database and SPEF that gave sign-off's register and -2.6 ps on scan_out[11]
# (scratch probes); read before them, it gave +71.2 ps there and -45.9 ps elsewhere.
#
# Only the functional SDC is timed, with scan_en free as in the flow. The shift mode runs at 5 ns, and
# this stage only makes cells faster.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/5_3_fillcell.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Net names
# The repair stage names each split buffer's output net after the buffer. The SPEF reader then takes
# that net's nodes (name:index) for pins of the buffer and drops them (STA-1652, run route-13), and a
# Verilog netlist cannot hold a net and an instance of one name. Such nets take a suffix, as they do
# before global routing, and the renamed database is the one extracted.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "route_timing: $renamed nets renamed"
set renamed_odb $::env(RESULTS_DIR)/5_4_route_timing.odb
write_db $renamed_odb

# Extracted parasitics, in a session of their own as in the repair stage
set spef $::env(RESULTS_DIR)/5_4_route_timing.spef
set ::env(EXTRACT_ODB) $renamed_odb
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) flow/route_extract.tcl \
    >@ stdout 2>@ stderr

# A swapped cell's nets lose their parasitics in the resizer, so the unchanged SPEF is read again
# before every judgement.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc report_timing_state {label} {
    puts "route_timing: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

# Clock-pin slew at the typical corner, judged in a session of its own that reads that corner's
# Liberty. Its Vt swaps are made here before the setup rounds.
set clock_swaps $::env(RESULTS_DIR)/5_4_route_timing.clock_swaps
set ::env(CLOCK_SLEW_ODB) $renamed_odb
set ::env(CLOCK_SLEW_SPEF) $spef
set ::env(CLOCK_SLEW_SWAPS) $clock_swaps
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) flow/clock_slew.tcl \
    >@ stdout 2>@ stderr
set file [open $clock_swaps]
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    puts "route_timing: $name to $master for clock-pin slew"
}
close $file

source flow/cell_shapes.tcl
read_parasitics $spef
set ::clock_tree_built 1
source $::env(GORAL_SDC)
set_propagated_clock [all_clocks]
report_timing_state "before the Vt swaps"

set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
}

# The resizer's own Vt swap crashed in the global router's callback on this database, so the swaps
# are made here. Each round takes every endpoint under the margin, and on its worst path swaps the
# cells with the longest delays to their next faster twin (R to L, L to SL). The parasitics are then
# read again and the paths timed afresh.
proc faster_twin {master} {
    set name [$master getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
        return [[ord::get_db] findMaster $stem[dict get {R L L SL} $vt]]
    }
    return NULL
}

# A faster cell takes hold slack from every path through it, and no repair follows this stage, so a
# cell on a path within the hold margin at the fast corner keeps its Vt.
proc cell_hold_slack {cell} {
    set slack inf
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_slack [get_property $pin slack_min]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

proc swap_round {margin_ps cells_per_path} {
    set swapped 0
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin_ps]
    foreach path $paths {
        set delays {}
        set previous_arrival 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            # A path to an output port ends on the port, which is no cell
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                lappend delays [list [expr {$arrival - $previous_arrival}] [get_cells -of_objects $pin]]
            }
            set previous_arrival $arrival
        }
        set count 0
        # The instance is taken from the timing object. The database keeps brackets escaped in names
        # such as interp_l1/g_horizontal\[2\].filter, get_full_name gives them bare, and findInst
        # then returns NULL (run route-12).
        foreach entry [lsort -real -decreasing -index 0 $delays] {
            set cell [lindex $entry 1]
            if {[cell_hold_slack $cell] < $::env(GORAL_TIMING_HOLD_MARGIN_PS)} continue
            set inst [sta::sta_to_db_inst $cell]
            set twin [faster_twin [$inst getMaster]]
            if {$twin eq "NULL"} continue
            if {[pin_shapes $twin] ne [pin_shapes [$inst getMaster]]} continue
            replace_cell $cell [$twin getName]
            incr swapped
            if {[incr count] >= $cells_per_path} break
        }
    }
    return $swapped
}

set margin_ps $::env(GORAL_TIMING_SETUP_MARGIN_PS)
set rounds 0
while {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin_ps
        && $rounds < $::env(GORAL_TIMING_ROUNDS)} {
    incr rounds
    set count [swap_round $margin_ps 3]
    read_parasitics $spef
    report_timing_state "after round $rounds, $count cells swapped"
    if {$count == 0} break
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    report_checks -path_delay max -fields {slew cap} -digits 1
    puts "route_timing: setup still fails after $rounds rounds"
}

# Every change must be a Vt swap
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        error "route_timing: $name was added, and only Vt swaps are allowed here"
    }
    set before [dict get $masters_before $name]
    dict unset masters_before $name
    if {$before eq [$inst getMaster]} continue
    if {[pin_shapes $before] ne [pin_shapes [$inst getMaster]]} {
        error "route_timing: $name went from [$before getName] to [[$inst getMaster] getName],\
            whose pin shapes differ"
    }
    incr swapped
}
if {[dict size $masters_before] > 0} {
    error "route_timing: [dict size $masters_before] cells were removed"
}
puts "route_timing: $swapped cells swapped to another Vt in $rounds rounds"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
