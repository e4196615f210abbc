# Floorplan and scan plan check of a placed database (PLAN_ODB) and the flow settings
read_db $::env(PLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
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

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Flow settings
set file [open flow/config.mk]
set config [read $file]
close $file
regexp -line {^export MACRO_ROWS_HALO_X = (\S+)} $config -> halo_x
regexp -line {^export MACRO_ROWS_HALO_Y = (\S+)} $config -> halo_y
set problems {}
if {![regexp -line {^export MAX_ROUTING_LAYER = M7$} $config]} {
    lappend problems "MAX_ROUTING_LAYER is not M7"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                lappend problems "[$net getName] has a wire on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in {M8 M9}} {
                lappend problems "pin [$port getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
result "routing layers" $problems

# Sign-off's feed points lie on our M7 straps of their net, and every strap has some.
set file [open signoff/goral_bpr.feed.toml]
set feed [read $file]
close $file
set problems {}
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    regexp "sources.$net = \\\[(\[^=\]*)\\\]" $feed -> points
    set fed {}
    foreach {-> x y} [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $points] {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set found 0
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                dict set fed $strap 1
                set found 1
            }
        }
        if {!$found} {
            lappend problems "$net point ([microns $x], [microns $y]) is on no M7 strap of $net"
        }
    }
    if {[dict size $fed] != [llength $straps]} {
        lappend problems "[expr {[llength $straps] - [dict size $fed]}] M7 straps of $net have no feed point"
    }
}
result "feed points" $problems

# Utilization: cells, taps and macros over the core. 54% at the floorplan, and placement buffering
# may add up to four points.
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set problems {}
if {$utilization < 53.0 || $utilization > 58.0} {
    lappend problems [format "%.1f%% is outside 53%% to 58%%" $utilization]
}
result [format "utilization %.1f%%" $utilization] $problems

# Outline: a rectangle at 1.4:1 with the long edge north, and the die 2.16 um outside the core on
# every side. Snapping to sites and rows moves the ratio by less than 0.1%.
set problems {}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.4) > 0.005} {
    lappend problems [format "core aspect %.4f is not 1.4" $aspect]
}
set margin [expr {round(2.16 * $dbu)}]
foreach {side gap} [list west [expr {[$core xMin] - [$die xMin]}] \
                         south [expr {[$core yMin] - [$die yMin]}] \
                         east [expr {[$die xMax] - [$core xMax]}] \
                         north [expr {[$die yMax] - [$core yMax]}]] {
    if {$gap != $margin} {
        lappend problems "die margin on the $side is [microns $gap] um, not 2.16 um"
    }
}
result [format "outline core %s x %s um" [microns [$core dx]] [microns [$core dy]]] $problems

# SRAM columns: window SRAM 8 * buffer + 2 * field + bank stands in column A (L0 bank 0, MY),
# B (L0 bank 1), C (L1 bank 0, MY) or D (L1 bank 1), four to a column, from the south core edge up.
set columns {}
set sources {}
set problems {}
foreach inst $macros {
    set name [$inst getName]
    set index [regexp -all -inline {\d+} $name]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set column [expr {2 * ($index / 4 % 2) + $index % 2}]
        dict lappend columns $column [list [$box xMin] [$box yMin] [$inst getOrient] $name]
    } else {
        lappend sources $inst
    }
}
if {[lsort [dict keys $columns]] ne {0 1 2 3}} {
    lappend problems "window SRAMs do not fill four columns"
} else {
    set west {}
    dict for {column srams} $columns {
        set orientation [lindex {MY R0 MY R0} $column]
        set x [lindex $srams 0 0]
        lappend west $x
        set tops {}
        foreach sram $srams {
            lassign $sram sram_x sram_y sram_orientation name
            if {$sram_x != $x} {
                lappend problems "$name is out of line with its column"
            }
            if {$sram_orientation ne $orientation} {
                lappend problems "$name is $sram_orientation, not $orientation"
            }
            lappend tops $sram_y
        }
        set tops [lsort -integer $tops]
        if {[llength $tops] != 4 || [lindex $tops 0] != [$core yMin]} {
            lappend problems "column [lindex {A B C D} $column] does not stand four high on the south core edge"
        }
    }
    if {[lsort -integer $west] ne $west} {
        lappend problems "columns are not A to D from west to east"
    }
    foreach {left right} {0 1 2 3} {
        set channel [expr {([lindex $west $right] - [lindex $west $left] - 33250) / double($dbu)}]
        if {$channel < 44.0 || $channel > 52.0} {
            lappend problems [format "channel %s%s is %.1f um, not about 48" [lindex {A B C D} $left] [lindex {A B C D} $right] $channel]
        }
    }

    # Source SRAMs in the centre strip between columns B and C
    foreach inst $sources {
        set box [$inst getBBox]
        if {[$box xMin] < [lindex $west 1] + 33250 || [$box xMax] > [lindex $west 2]} {
            lappend problems "[$inst getName] is outside the centre strip"
        }
    }
}
result "macro columns and orientation" $problems

# Macros inside the core and clear of each other. Each keeps out cells over its halo by a hard
# blockage and by cut rows. Cells are judged too once they stand on rows, after detailed placement.
set problems {}
set keep_x [expr {round($halo_x * $dbu)}]
set keep_y [expr {round($halo_y * $dbu)}]
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    set x1 [expr {max([$box xMin] - $keep_x, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $keep_y, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $keep_x, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $keep_y, [$core yMax])}]
    lappend keep_outs [list $x1 $y1 $x2 $y2 $name]
    set blocked 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
            set blocked 1
        }
    }
    if {!$blocked} {
        lappend problems "$name has no hard blockage over its halo"
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x1 y1 x2 y2 name
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend problems "row [$row getName] runs into the keep-out of $name"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
set cells {}
set on_rows 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lappend cells $inst
    lassign [$inst getLocation] x y
    if {($y - [$core yMin]) % 270 || ($x - [$core xMin]) % 54} {
        set on_rows 0
    }
}
if {$on_rows} {
    foreach inst $cells {
        set box [$inst getBBox]
        foreach keep_out $keep_outs {
            lassign $keep_out x1 y1 x2 y2 name
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend problems "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) is inside the keep-out of $name"
            }
        }
    }
}
result "macro keep-outs[expr {$on_rows ? {} : {, cells not yet on rows}}]" $problems

# Pins: data ports on the north edge in the neighbour's order on M5 and M7, the rest on the west edge
proc pin_place {name} {
    set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

set north {}
foreach group {fill job res} {
    lappend north ${group}_valid ${group}_ready
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend north "${group}_data\[$bit\]"
    }
}
set problems {}
set previous -1
foreach name $north {
    lassign [pin_place $name] x1 y1 x2 y2 layer
    if {$y2 != [$die yMax]} {
        lappend problems "$name is not on the north edge"
    }
    if {$layer ni {M5 M7}} {
        lappend problems "$name is on $layer"
    }
    if {$x1 <= $previous} {
        lappend problems "north order breaks at $name"
    }
    set previous $x1
}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name in $north} continue
    lassign [pin_place $name] x1
    if {$x1 != [$die xMin]} {
        lappend problems "$name is not on the west edge"
    }
}
result "pins" $problems

# Scan: every flop is a scan flop on one of 16 chains, chain i from scan_in[i] to scan_out[i],
# and chain 15 holds exactly the clk_ctl flops.
proc clock_source {net} {
    while {![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set problems {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend problems "[$inst getName] is a $master, not a scan flop"
    } elseif {[string match SDFH* $master]} {
        dict set flops [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]
    }
}
# From a net, the next SI pin or scan output of a chain, through any buffers and inverters that
# repair put on the way
proc next_link {net} {
    set nets [list $net]
    while {[llength $nets] && [llength $nets] < 200} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                return $port
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return ""
}

set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
    set domain [expr {$chain == 15 ? "clk_ctl" : "clk_core"}]
    set link [next_link [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    while {$link ne "" && [$link getName] ne "scan_out\[$chain\]"} {
        if {[string match scan_out* [$link getName]] || [dict exists $on_chain [[$link getInst] getName]]} {
            set link ""
            break
        }
        set inst [$link getInst]
        dict set on_chain [$inst getName] $chain
        incr length
        if {[dict get $flops [$inst getName]] ne $domain} {
            lappend problems "chain $chain holds [$inst getName] of [dict get $flops [$inst getName]]"
        }
        set link [next_link [[$inst findITerm QN] getNet]]
    }
    if {$link eq ""} {
        lappend problems "chain $chain breaks after $length flops"
    }
}
if {[dict size $on_chain] != [dict size $flops]} {
    lappend problems "[expr {[dict size $flops] - [dict size $on_chain]}] scan flops are on no chain"
}
result "scan chains" $problems

if {$failures} {
    puts "check_plan: $failures items failed"
    exit 1
}
puts "check_plan: all items passed"
