# After the first detailed-routing pass: repairs on extracted parasitics, then the router again
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# The flow's fill step sets no don't-use list, so slew repair here placed an HB1xp67 in run route-9,
# a cell that the list bars everywhere else, and its 264 ps slew cost 44 ps of setup.
set_dont_use $::env(DONT_USE_CELLS)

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

# The project's SDC, read again on the parasitics
# The fill step loads the SDC written at global routing, whose port budgets count from the register
# that stood at the mean clock arrival then. Read again here, each budget counts from the register
# that sign-off measures on the extracted clock tree, so hold repair judges input paths as sign-off
# does. A port delay read again replaces the earlier one of its port and clock.
set ::clock_tree_built 1
source $::env(GORAL_SDC)
set_propagated_clock [all_clocks]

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
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pins
}

set cells_before {}
set nets_before {}
foreach inst [$block getInsts] {
    set pins [pin_nets $inst]
    foreach net_name [dict values $pins] {
        dict set nets_before $net_name 1
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# Clock pins over the slew limit, reported and left alone
# Clock buffers copied here put their new nets into timing without wires. In run route-8 hold then
# read -79.4 ps at the SRAM read captures, against -9.4 ps before, likely from the copied SRAM spine,
# and hold repair placed 1,236 delay cells. Clock slew is the tree's to mend.
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/5_3_route_repair_slew.rpt

# Scan chain ends
# Sign-off holds each port register within 44.45 ps of its clock's mean arrival over all registers,
# and a chain's first and last flops are port registers. The stitch after the tree picks them within
# 10 ps of that mean on placement estimates, yet in run route-18 the head of chain 3 stood 51.3 ps
# after it in sign-off at SS. Here the ends are judged on the extracted route, and an end more than
# 20 ps from the mean is swapped for a flop of the same chain within 10 ps of it. The hops that
# this makes get their hold buffers below.
source flow/scan_ends.tcl
move_scan_ends {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} 20.0

# Signal slew, then hold
# The margins cover what the router's repair passes and sign-off's extraction still change. Nets
# that the repairs change lose their extracted parasitics and are timed without wires, which warns
# with EST-0027.
# Setup is left to the stage after fill, which times every net with its wire. Here every setup move
# crashed in the global router's callback: a pin swap and a new buffer on the small routed block, a
# Vt swap on route-9's database.
repair_design -slew_margin $::env(GORAL_REPAIR_SLEW_MARGIN) -cap_margin 10 -verbose

# Signal nets with slow far loads, split by place
# repair_design left nets whose driver is fast but whose far loads are slow on the extracted wire. In
# run route-12, cost_l1/hadamard/_10325_, an INVx13 with 42 loads over 19 x 35 um, read 52 ps at its
# output and 187 ps at its far loads, and interp_l1/_2137_ (INVx11, 55 loads over 12 x 15 um) 155 ps.
# A second repair_design on the same parasitics found neither. The loads of each such net are cut into
# groups no wider than the diameter, each behind a buffer of its own at its centre. Clock nets are
# the tree's.
#
# In run route-13 that left 4 pins over 150 ps at SS in sign-off, all on weak drivers: an XNOR2x1
# whose one load stood 48.8 um away got a buffer beside that load, so its own output (169.1 ps) and
# the buffer's input (171.9 ps) still carried the whole wire, and a BUFx2 drove two split buffers over
# 40 x 36 um. A net whose loads form one group therefore gets no buffer, and the driver of every net
# found here is resized to its strongest twin of the same Vt, up to the drive given, where the
# don't-use list allows one. A buffer's output net takes the suffix _net, since a net and an instance
# of one name break the SPEF reader and a Verilog netlist.
source flow/signal_split.tcl
split_slow_signal_nets $::env(GORAL_REPAIR_SPLIT_SLEW_PS) $::env(GORAL_REPAIR_SPLIT_DIAMETER_UM) \
    BUFx6f_ASAP7_75t_L $::env(GORAL_REPAIR_SPLIT_MAX_DRIVE)
repair_timing -hold -hold_margin $::env(GORAL_REPAIR_HOLD_MARGIN_PS) -setup_margin 0 -max_passes 5 -verbose

# Hold endpoints that the repair left
# In run route-18 the repair stopped at -7.3 ps (RSZ-0064) on interp_l0/history[7][12], whose clock
# comes 105.8 ps after that of the filter row that feeds it and whose setup slack was 421 ps, and
# sign-off read -6.4 ps at FF there and from -4.5 to -0.7 ps on four more bits of the same row.
# Each register input still under the margin gets a chain of buffers at its pin, about 10 ps each
# at the fast corner, where its setup slack can pay for them. The endpoints are read pin by pin:
# on route-18's database, get_property on a hold path from find_timing_paths crashed OpenROAD after
# the repair (a scratch session).
proc hold_short_pins {margin_ps} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
        if {[lsearch -exact {D SI} [get_property $pin lib_pin_name]] < 0} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $margin_ps} {
            lappend pins [list $pin $slack]
        }
    }
    return $pins
}

set leftover_buffers 0
for {set round 1} {$round <= 3} {incr round} {
    set buffered 0
    foreach entry [hold_short_pins $::env(GORAL_REPAIR_HOLD_MARGIN_PS)] {
        lassign $entry pin slack
        set name [get_full_name $pin]
        if {[get_property $pin slack_max] < 60.0} {
            puts "route_repair: hold at $name left at $slack ps, setup slack [get_property $pin slack_max] ps"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set count [expr {min(6, int(ceil(($::env(GORAL_REPAIR_HOLD_MARGIN_PS) - $slack) / 10.0)))}]
        for {set index 0} {$index < $count} {incr index} {
            set buffer hold_leftover_$leftover_buffers
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name $buffer \
                -net_name ${buffer}_net -location $location
            incr leftover_buffers
        }
        puts "route_repair: hold at $name, $slack ps, $count buffers"
        incr buffered
    }
    if {$buffered == 0} break
    report_worst_slack -min -digits 1
}
puts "route_repair: $leftover_buffers buffers for hold endpoints that the repair left"

# Legalization
# A cell that only changed its Vt keeps the outline and pin shapes of its old master. Such cells and
# those that kept their master stay where they are, so that only new and resized cells move and
# fewer routed nets lose their wires. Where the new cells find no free sites that way, every cell
# is legalized.
source flow/cell_shapes.tcl

set db [ord::get_db]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    set master [lindex [dict get $cells_before $name] 0]
    if {$master eq [[$inst getMaster] getName]
        || [pin_shapes [$db findMaster $master]] eq [pin_shapes [$inst getMaster]]} {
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
# Every change but a Vt swap loses the wires of the cell's nets, old and new, and the pins that moved
# or are new are kept per net, for the guides below.
set stale {}
set new_pins {}
set changes {added 0 resized 0 vt_swapped 0 moved 0 reconnected 0 removed 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [pin_nets $inst]
    set nets [dict values $pins]
    set pins_moved 1
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location pins_before
        dict unset cells_before $name
        set refitted 0
        if {$master ne [[$inst getMaster] getName]} {
            if {[pin_shapes [$db findMaster $master]] eq [pin_shapes [$inst getMaster]]} {
                dict incr changes vt_swapped
            } else {
                dict incr changes resized
                set refitted 1
            }
        }
        set moved [expr {$location ne [$inst getLocation]}]
        if {$moved} {
            dict incr changes moved
        }
        set pins_moved [expr {$refitted || $moved}]
        if {$pins_moved} {
            lappend nets {*}[dict values $pins_before]
        } else {
            # A cell that stayed keeps the wires of its other pins, such as its clock and scan enable.
            set nets {}
            foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $pins_before]]] {
                set net_name [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
                set net_before [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : ""}]
                if {$net_name ne $net_before} {
                    lappend nets {*}[concat $net_name $net_before]
                }
            }
            if {[llength $nets] == 0} continue
            dict incr changes reconnected

            # A pin moved to a net of the first pass, as the scan chain ends are, needs a guide.
            foreach pin [dict keys $pins] {
                set net_name [dict get $pins $pin]
                if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net_name} {
                    dict lappend new_pins $net_name [$inst findITerm $pin]
                }
            }
        }
    } else {
        dict incr changes added
    }
    foreach net_name $nets {
        dict set stale $net_name 1
    }
    if {$pins_moved} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict lappend new_pins [$net getName] $iterm
            }
        }
    }
}
dict for {name entry} $cells_before {
    dict incr changes removed
    foreach net_name [dict values [lindex $entry 2]] {
        dict set stale $net_name 1
    }
}
puts "route_repair: cells $changes"

# Guides for the rerouted nets
# The global router counts every detailed wire as a blockage on top of its own guides, so each changed
# net found the edges full. Its incremental run had not ended after 67 minutes at 50 rounds, nor after
# 27 at 3 (run route-5). A net of the first pass keeps its global route, and each of its new or moved
# pins gets guides on every routing layer out to the nearest guide. A net made by the repairs gets
# guides over its pins. A box over a long net's pins on every layer left the router no direction to
# follow (run route-8).
# Guides along an L from one point to another, a strip on every routing layer for each leg
proc guide_path {net layers margin from_x from_y to_x to_y} {
    set die [[ord::get_db_block] getDieArea]
    set legs [list \
        [list [expr {min($from_x, $to_x)}] $from_y [expr {max($from_x, $to_x)}] $from_y] \
        [list $to_x [expr {min($from_y, $to_y)}] $to_x [expr {max($from_y, $to_y)}]]]
    foreach leg $legs {
        lassign $leg x1 y1 x2 y2
        set rect [odb::new_Rect [expr {max($x1 - $margin, [$die xMin])}] \
            [expr {max($y1 - $margin, [$die yMin])}] [expr {min($x2 + $margin, [$die xMax])}] \
            [expr {min($y2 + $margin, [$die yMax])}]]
        foreach layer $layers {
            odb::dbGuide_create $net $layer $layer $rect 0
        }
    }
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net whose pins lie within a few gcells gets one box over them. A longer one gets an L from its
# driver to each load. In run route-20 the router's marker steps stopped in their guide-tiles mode on
# boxes of up to 114 x 72 um over scan nets that the chain end step had made long.
proc guide_over_pins {net layers margin} {
    set die [[ord::get_db_block] getDieArea]
    set box [$net getTermBBox]
    $net clearGuides
    if {[$box dx] <= 5 * $margin && [$box dy] <= 5 * $margin} {
        set x1 [expr {max([$box xMin] - $margin, [$die xMin])}]
        set y1 [expr {max([$box yMin] - $margin, [$die yMin])}]
        set x2 [expr {min([$box xMax] + $margin, [$die xMax])}]
        set y2 [expr {min([$box yMax] + $margin, [$die yMax])}]
        foreach layer $layers {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
        }
        return
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && $driver eq {}} {
            set driver [box_centre [$iterm getBBox]]
        } else {
            lappend loads [box_centre [$iterm getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && $driver eq {}} {
            set driver [box_centre [$bterm getBBox]]
        } else {
            lappend loads [box_centre [$bterm getBBox]]
        }
    }
    if {$driver eq {}} {
        set driver [lindex $loads 0]
        set loads [lrange $loads 1 end]
    }
    foreach load $loads {
        guide_path $net $layers $margin {*}$driver {*}$load
    }
}

# A new or moved pin of a first-pass net gets an L out to the nearest point of the net's guides.
proc guide_to_pin {net iterm layers margin} {
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set nearest {}
    set distance inf
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set x [expr {min(max($pin_x, [$box xMin]), [$box xMax])}]
        set y [expr {min(max($pin_y, [$box yMin]), [$box yMax])}]
        set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$d < $distance} {
            set distance $d
            set nearest [list $x $y]
        }
    }
    guide_path $net $layers $margin $pin_x $pin_y {*}$nearest
}

set guide_margin [expr {2 * $dbu}]
set routing_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    lappend routing_layers [[ord::get_db_tech] findLayer $name]
}
set destroyed 0
set boxed 0
set kept 0
foreach net_name [dict keys $stale] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {![dict exists $nets_before $net_name] || [llength [$net getGuides]] == 0} {
        guide_over_pins $net $routing_layers $guide_margin
        incr boxed
        continue
    }
    if {[dict exists $new_pins $net_name]} {
        foreach iterm [dict get $new_pins $net_name] {
            guide_to_pin $net $iterm $routing_layers $guide_margin
        }
    }
    incr kept
}
puts "route_repair: [dict size $stale] nets touched, $destroyed wires destroyed,\
    $kept kept their global route, $boxed given guides over their pins"

# Pins without an access point
# Route-7's router pass stopped after 51 minutes on the scan-enable pin of a flop that no repair had
# touched, which had no access point (DRT-1231). The stage then runs again, and the nets of the pins
# that the earlier attempts reported are routed again too, the remedy that the sign-off tool's notes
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
        if {[llength [$net getGuides]] == 0} {
            guide_over_pins $net $routing_layers $guide_margin
        }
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
    # A marker step can stop inside the router. In run route-19 the step at offset -2 stopped 60%
    # of the way through the die with vector<bool>::_M_fill_insert, at two thread counts. The router
    # commits its workers batch by batch, so the batches before the stop stand and we go on with the
    # next step, whose boxes lie elsewhere. The marker count is then the one from before the step.
    set steps 0
    set stopped 0
    foreach {offset route_factor fixed_factor} $schedule {
        if {[drt::detailed_route_num_drvs] == 0 || $steps >= $::env(GORAL_REPAIR_ROUTE_STEPS)} {
            break
        }
        incr steps
        if {[catch {drt::step_dr 7 $offset 8 [expr {$route_factor * $shape_cost}] $marker_cost \
                [expr {$fixed_factor * $shape_cost}] 0.95 0 0} message]} {
            puts "route_repair: marker step $steps at offset $offset stopped in the router: $message"
            incr stopped
            if {$stopped > 3} {
                error "route_repair: $stopped marker steps stopped in the router"
            }
            continue
        }
        puts "route_repair: [drt::detailed_route_num_drvs] markers after marker step $steps"
    }
    drt::step_end
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_route_antennas.log
if {![design_is_routed]} {
    error "route_repair: the design has unrouted nets"
}
