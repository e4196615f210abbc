# Scan chains and scan enable of a gate-level netlist (SCAN_NETLIST), traced for the shift check
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_128x64.lef

# Only connectivity is needed, so no Liberty is read and its absence is not reported per cell.
suppress_message ORD 2011
read_verilog $::env(SCAN_NETLIST)
link_design goral_bpr
set block [ord::get_db_block]
set failures 0

proc result {item problems} {
    global failures
    if {[llength $problems]} {
        puts "FAIL $item: [join [lrange $problems 0 4] {; }]"
        incr failures
    } else {
        puts "PASS $item"
    }
}

# Scan enable: every scan flop and clock gate takes scan_en through buffers or an even number of
# inverters, so that the gates pass the clock while shifting.
proc enable_source {net} {
    global enable_sources
    set name [$net getName]
    if {![info exists enable_sources($name)]} {
        set source ""
        set inverted 0
        if {[llength [$net getBTerms]]} {
            set source [[lindex [$net getBTerms] 0] getName]
        } else {
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
                    lassign [enable_source [[[$iterm getInst] findITerm A] getNet]] source inverted
                    set inverted [expr {$inverted ^ [string match INV* $master]}]
                }
            }
        }
        set enable_sources($name) [list $source $inverted]
    }
    return $enable_sources($name)
}

set problems {}
set flops {}
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set flops [$inst getName] 1
    } elseif {[string match ICG* $master]} {
        incr gates
    } else {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        lappend problems "SE of [$inst getName] is open"
    } elseif {[enable_source $net] ne {scan_en 0}} {
        lappend problems "SE of [$inst getName] does not follow scan_en"
    }
}
result "scan enable of [dict size $flops] scan flops and $gates clock gates" $problems

# From a net, every SI pin and scan output that it reaches through buffers and inverters, with the
# number of inverters on the way
proc scan_loads {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverters]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found port $port $inverters
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found pin $iterm $inverters
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output [expr {$inverters + [string match INV* $master]}]
                }
            }
        }
    }
    return $found
}

# Each chain from scan_in[i] through SI and QN to scan_out[i]. Every flop inverts, and so does any
# inverter that repair put between them.
set on_chain {}
set file [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < 16} {incr chain} {
    set length 0
    set inverters 0
    set problem ""
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$problem eq ""} {
        if {[llength $loads] == 0} {
            set problem "breaks after $length flops"
            break
        }
        if {[llength $loads] > 3} {
            set problem "forks after $length flops"
            break
        }
        lassign $loads kind link count
        incr inverters $count
        if {$kind eq "port"} {
            if {[$link getName] ne "scan_out\[$chain\]"} {
                set problem "reaches [$link getName] after $length flops"
            }
            break
        }
        set inst [$link getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            set problem "loops back to [$inst getName] after $length flops"
            break
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set problem "breaks at the open QN of [$inst getName]"
            break
        }
        set loads [scan_loads $output]
    }
    if {$problem eq ""} {
        set inversion [expr {($length + $inverters) % 2}]
        puts $file "$chain $length $inversion"
        result "chain $chain: $length flops, [expr {$inversion ? {inverting} : {not inverting}}]" {}
    } else {
        puts $file "$chain -1 0"
        result "chain $chain" [list $problem]
    }
}
close $file

set problems {}
set missing [expr {[dict size $flops] - [dict size $on_chain]}]
if {$missing} {
    lappend problems "$missing of [dict size $flops] are on no chain"
}
result "scan flops on chains" $problems

if {$failures} {
    puts "scan_chains: $failures items failed"
    exit 1
}
puts "scan_chains: all items passed"
