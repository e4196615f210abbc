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

# The tree is built, so clocks are propagated for the slack that the recovery reads.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/vt_recover.tcl
