# Before global routing: net names that Verilog can hold, then SLVT recovery
set block [ord::get_db_block]

# Our clock hooks name each added buffer's output net after the buffer. A Verilog netlist cannot
# hold a net and an instance of one name, so such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "route_prepare: $renamed nets renamed"

# Global routing layers
# Pin access needs M2 and M3, which held two thirds of the router's markers in run route-4, so half of
# M2 and 40% of M3 are kept from global routes.
# In run route-4 clock nets routed on M2 to M4 gave their loads up to 255 ps of slew. Run route-6 kept
# them on M5 to M7, which left M6 as their only horizontal layer, and over the SRAM columns it is full
# of straps and crossing buses. Clock nets there got guides up to 4.6 times their half perimeter, and
# on those estimates hold missed by up to 265 ps on 2,670 endpoints at FF, against 24 ps on 36 in run
# route-4. They now go on M4 to M7. M4 has the resistance of M5 (20.3 and 19.3 ohm/um in the
# platform's figures), where the tree's wires were estimated, and M2 and M3 (46.2 and 36.3) stay
# closed to them.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree is built, so clocks are propagated, and clock wires are estimated on M5 as in the tree.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Hold repair visits each endpoint once a pass, and one pass after the tree left about 10,000 scan
# and port endpoints short by up to 50 ps. More passes are made here, on placement estimates, at
# about ten endpoints a second. After global routing each hold buffer costs about a second of
# incremental routing, so the flow's own repair there is left to setup by a hold margin that no
# endpoint reaches.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 5 -verbose
set ::env(HOLD_SLACK_MARGIN) -1000
source flow/vt_recover.tcl
