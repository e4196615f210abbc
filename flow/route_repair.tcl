# After the first detailed-routing pass: repairs on extracted parasitics, then the router again
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Extracted parasitics, read for each corner
# Extraction runs in a session of its own. It puts every routed net's wire in its own order and drops
# the router's patch rectangles, so a router pass in the same session met nanometre markers and broken
# nets on wires that no repair had touched (run route-6).
set spef $::env(RESULTS_DIR)/5_3_route_repair.spef
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) flow/route_extract.tcl \
    >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

proc report_repair_state {label} {
    puts "route_repair: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    puts "route_repair: [sta::max_slew_violation_count] slew violations,\
        [sta::max_capacitance_violation_count] capacitance violations"
}
report_repair_state "before repair"

# Cells and their nets before repair, to find the wires that no longer fit
set cells_before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Clock nets over the slew limit
# Signal repair leaves clock nets alone. A clock buffer whose loads see too slow an edge gets a
# copy between it and the far half of its loads, split along the longer side of their box. The
# loads then keep their depth in the tree, which a buffer stage would change by one level.
set limit $::env(GORAL_MAX_TRANSITION_PS)
set_max_transition [expr {0.9 * $limit}] [current_design]
set report $::env(REPORTS_DIR)/5_3_route_repair_clock_slew.rpt
report_check_types -max_slew -violators > $report
set_max_transition $limit [current_design]
set slow_clock_nets {}
set file [open $report]
foreach line [split [read $file] \n] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin_name [lindex [regexp -inline {\S+} $line] 0]
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
    if {[$net getSigType] eq "CLOCK" && $net ni $slow_clock_nets} {
        lappend slow_clock_nets $net
    }
}
close $file

set clones 0
foreach net $slow_clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {[$master findMTerm A] eq "NULL" || [$master findMTerm Y] eq "NULL"} {
        puts "route_repair: [$net getName] is driven by [$master getName], which is not copied"
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < 2} continue
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set ordered [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
    set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]

    set clone [odb::dbInst_create $block $master [$driver_inst getName]_clone]
    set clone_net [odb::dbNet_create $block [$net getName]_clone]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
        set iterm [lindex $entry 0]
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $clone_net
    }
    lassign [$driver_inst getLocation] driver_x driver_y
    set centre_x [expr {$sum_x / [llength $moved]}]
    set centre_y [expr {$sum_y / [llength $moved]}]
    $clone setLocation [expr {round(($driver_x + $centre_x) / 2.0)}] [expr {round(($driver_y + $centre_y) / 2.0)}]
    $clone setPlacementStatus PLACED
    incr clones
    puts "route_repair: [$net getName] split, [llength $moved] of [llength $loads] loads to [$clone getName]"
}
puts "route_repair: $clones clock drivers copied"

# Signal slew, then setup, then hold
# The margins cover what the router's repair passes and sign-off's extraction still change. Nets
# that the repairs change lose their extracted parasitics and are timed without wires, which warns
# with EST-0027.
repair_design -slew_margin $::env(GORAL_REPAIR_SLEW_MARGIN) -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(GORAL_REPAIR_SETUP_MARGIN_PS) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(GORAL_REPAIR_HOLD_MARGIN_PS) -setup_margin 0 -max_passes 5 -verbose

# Legalization
# Cells that kept their master stay where they are, so that only new and resized cells move and
# fewer routed nets lose their wires. Where the new cells find no free sites that way, every cell
# is legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set held [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {!$held} {
    puts "route_repair: legalization with [llength $locked] cells held failed, every cell free now"
    detailed_placement
}
check_placement -verbose
global_connect
report_repair_state "after repair, with changed nets timed without wires"

# Wires of every net whose cells were added, removed, resized or moved
set stale {}
set changes {added 0 resized 0 moved 0 reconnected 0 removed 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location nets_before
        dict unset cells_before $name
        if {$master ne [[$inst getMaster] getName]} {
            dict incr changes resized
        } elseif {$location ne [$inst getLocation]} {
            dict incr changes moved
        } elseif {$nets ne $nets_before} {
            dict incr changes reconnected
        } else {
            continue
        }
        lappend nets {*}$nets_before
    } else {
        dict incr changes added
    }
    foreach net_name $nets {
        dict set stale $net_name 1
    }
}
dict for {name entry} $cells_before {
    dict incr changes removed
    foreach net_name [lindex $entry 2] {
        dict set stale $net_name 1
    }
}
puts "route_repair: cells $changes"
set destroyed 0
foreach net_name [dict keys $stale] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "route_repair: [dict size $stale] nets touched, $destroyed wires destroyed"

# Guides for the rerouted nets
# The global router counts every detailed wire as a blockage on top of its own guides, so each changed
# net found the edges full. Its incremental run had not ended after 67 minutes at 50 rounds, nor after
# 27 at 3 (run route-5). The changed nets are short, so each gets a guide over its pins' box, 2 um
# wider on every side, on every routing layer, and the detailed router finds its own way inside it.
proc guide_over_pins {net layers margin} {
    set die [[ord::get_db_block] getDieArea]
    set box [$net getTermBBox]
    set x1 [expr {max([$box xMin] - $margin, [$die xMin])}]
    set y1 [expr {max([$box yMin] - $margin, [$die yMin])}]
    set x2 [expr {min([$box xMax] + $margin, [$die xMax])}]
    set y2 [expr {min([$box yMax] + $margin, [$die yMax])}]
    $net clearGuides
    foreach layer $layers {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
}

set guide_margin [expr {2 * $dbu}]
set routing_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    lappend routing_layers [[ord::get_db_tech] findLayer $name]
}
set guided 0
foreach net_name [dict keys $stale] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    guide_over_pins $net $routing_layers $guide_margin
    incr guided
}
puts "route_repair: $guided nets given guides"

# Pins without an access point
# Route-7's router pass stopped after 51 minutes on the scan-enable pin of a flop that no repair had
# touched, which had no access point (DRT-1231). The stage then runs again, and the nets of the pins
# that the earlier attempts reported lose their wires too, the remedy that the sign-off tool's notes
# on closing give for this stop.
set reroute_file $::env(RESULTS_DIR)/5_3_route_repair.reroute
set rerouted 0
if {[file exists $reroute_file]} {
    set file [open $reroute_file]
    set pin_names [split [string trim [read $file]] \n]
    close $file
    foreach pin_name $pin_names {
        set separator [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
        if {$inst eq "NULL"} {
            error "route_repair: no instance for the reported pin $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        guide_over_pins $net $routing_layers $guide_margin
        dict set stale [$net getName] 1
        incr rerouted
    }
}
puts "route_repair: $rerouted nets rerouted for pins that an earlier attempt found without access point"

orfs_write_db $::env(RESULTS_DIR)/5_3_route_repair.odb

# Detailed routing, second pass
# Given a routed database, the router's own schedule keeps every routed net in its first three
# iterations and routes only the nets without wires, so the markers wait for the fourth. Its first
# iteration visits the whole die whatever changed (42 minutes at fourteen threads in run route-5).
# We step the router ourselves: one such iteration, then the marker iterations of its schedule
# (the fourth to the 25th, without its rip-up-all rounds) until no marker is left. The pass is left
# out when nothing changed and the first pass left no marker.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "route_repair: $markers markers left by the first pass"
if {[dict size $stale] > 0 || $markers > 0} {
    detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt -verbose 1

    # Step arguments: size, offset, maze rounds, costs of a route shape, a marker and a fixed
    # shape, marker decay, rip-up mode (0 markers only, 3 unrouted nets only), follow guides.
    # These are the costs of the router's first iteration. With 8 maze rounds, the marker cost and
    # fixed shapes at four route shapes the step counted 110,109 markers at 30% (run route-8),
    # against 31,873 at 20% with these (run route-7).
    set shape_cost 8
    set marker_cost 32
    drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1
    puts "route_repair: [drt::detailed_route_num_drvs] markers after routing the changed nets"

    # Offset, then route-shape and fixed-shape cost as multiples of the shape cost
    set schedule {
         0 1  2   -1 1  2   -2 1  2   -3 1  2   -4 1  2   -5 1  2   -6 1  2
         0 2  3   -1 2  3   -2 2  3   -3 2  3   -4 2  3   -5 2  4   -6 2  4
         0 4  4   -1 4  4   -2 4 10   -3 4 10   -4 4 10   -6 4 10
    }
    set steps 0
    foreach {offset route_factor fixed_factor} $schedule {
        if {[drt::detailed_route_num_drvs] == 0 || $steps >= $::env(GORAL_REPAIR_ROUTE_STEPS)} {
            break
        }
        drt::step_dr 7 $offset 8 [expr {$route_factor * $shape_cost}] $marker_cost \
            [expr {$fixed_factor * $shape_cost}] 0.95 0 0
        incr steps
        puts "route_repair: [drt::detailed_route_num_drvs] markers after marker step $steps"
    }
    drt::step_end
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_route_antennas.log
if {![design_is_routed]} {
    error "route_repair: the design has unrouted nets"
}
