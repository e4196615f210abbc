# Scan chains, stitched by location after global placement
set block [ord::get_db_block]

# Clock port behind a clock net, through buffers, inverters and clock gates
proc clock_source {net} {
    global clock_sources
    set name [$net getName]
    if {[info exists clock_sources($name)]} {
        return $clock_sources($name)
    }
    if {[llength [$net getBTerms]]} {
        set source [[lindex [$net getBTerms] 0] getName]
    } else {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net $name has no driver"
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set source [clock_source [[$driver findITerm $input] getNet]]
    }
    set clock_sources($name) $source
    return $source
}

# The placer buffered every port that had a load, and the scan ports had none, so each gets its
# own buffer here, beside its pin.
proc port_buffer {port_name buffer_name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
    set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Removes the tie that held a scan output low, with any buffers that synthesis put after it.
proc remove_tie {net} {
    while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match TIELO* $master]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            return
        }
        if {![string match BUF* $master]} {
            error "[$net getName] is held low by [$driver getName], not by a tie"
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Flops by clock domain, with their placed centres
set domains [dict create clk_core {} clk_ctl {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        error "[$inst getName] is clocked from $source"
    }
    set box [$inst getBBox]
    dict lappend domains $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs east along the lower half of its band and back west along the upper half, so both of
# its ends lie near its pins on the west edge.
proc loop_order {flops} {
    set flops [lsort -integer -index 2 $flops]
    set half [expr {[llength $flops] / 2}]
    set lower [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
    return [concat $lower $upper]
}

# Chains 0 to 14 take the core flops in 15 bands of equal count, south to north, and chain 15 takes
# the ctl flops, so no chain crosses a clock domain.
set core_flops [lsort -integer -index 2 [dict get $domains clk_core]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $count / 15}]
    set last [expr {($chain + 1) * $count / 15 - 1}]
    lappend chains [loop_order [lrange $core_flops $first $last]]
}
lappend chains [loop_order [dict get $domains clk_ctl]]

# Stitch chain i from scan_in[i] through SI and QN to scan_out[i]. SDFH has only QN, so the data
# inverts at every flop. The RTL ties the outputs low, so the tie goes and a buffer after the
# chain's last flop drives the pin.
set chain 0
foreach flops $chains {
    if {![llength $flops]} {
        error "scan chain $chain is empty"
    }
    set input [port_buffer "scan_in\[$chain\]" "scan_in_${chain}_buffer"]
    [$input findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous [odb::dbNet_create $block "scan_in_${chain}_inner"]
    [$input findITerm Y] connect $previous

    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    remove_tie $tied
    set port_net [odb::dbNet_create $block "scan_out_${chain}_outer"]
    $port connect $port_net
    set output [port_buffer "scan_out\[$chain\]" "scan_out_${chain}_buffer"]
    [$output findITerm A] connect $previous
    [$output findITerm Y] connect $port_net

    puts "Scan chain $chain: [llength $flops] flops"
    incr chain
}

# Every endpoint, the new scan inputs included, must be constrained.
global_connect
set report [file join $::env(REPORTS_DIR) 3_scan_check_setup.rpt]
check_setup -unconstrained_endpoints > $report
set file [open $report]
set unconstrained [string trim [read $file]]
close $file
if {$unconstrained ne ""} {
    error "unconstrained endpoints after scan stitching, see $report"
}
