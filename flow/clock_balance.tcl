# Leaf balancing of one clock after the tree builder
# The tree builder balances each gated branch against the ungated one only coarsely, and left leaf
# nets of core 300 ps apart. Every leaf net whose registers arrive more than the tolerance before
# the target gets delay buffers in front of its driver, placed beside it. The target is a high
# percentile of the leaf means, so that a few late leaves do not pull the whole tree up.
set ::clock_balance_count 0

proc balance_clock_leaves {clock percentile tolerance buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]

    # Leaf drivers and their registers' mean arrival at the slow corner
    set sums {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst eq "NULL"} continue
        dict lappend sums $inst [get_property $pin arrival_max_rise]
    }
    set means {}
    dict for {inst values} $sums {
        dict set means $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int([llength $sorted] * $percentile)}]]
    puts [format "Clock balance %s: %d leaves from %.1f to %.1f ps, target %.1f ps" $clock \
        [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target]

    # Delay chains
    # A BUFx2 stage at a leaf adds about 11 ps at the slow corner. Chains are rounded down, so a
    # second pass can top them up.
    set step 11.0
    set added 0
    dict for {leaf mean} $means {
        set count [expr {int(floor(($target - $mean) / $step))}]
        if {$target - $mean < $tolerance || $count < 1} continue
        set input [$leaf findITerm A]
        if {$input eq "NULL"} {
            set input [$leaf findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        lassign [$leaf getLocation] x y
        set net [$input getNet]
        $input disconnect
        for {set stage 0} {$stage < $count} {incr stage} {
            set buffer_name clock_balance_${clock}_[incr ::clock_balance_count]
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set output [odb::dbNet_create $block $buffer_name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $output
            incr added
        }
        $input connect $net
    }
    estimate_parasitics -placement
    puts "Clock balance $clock: $added delay buffers"
    return $added
}
