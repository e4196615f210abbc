# Gate-level netlist with two scan faults, for scan_shift's failing run
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_128x64.lef
suppress_message ORD 2011
read_verilog $::env(SCAN_NETLIST)
link_design goral_bpr
set block [ord::get_db_block]

# The flop whose SI a net drives, through buffers
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set flop [next_flop [[[$iterm getInst] findITerm Y] getNet]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

# Chain 3 with the SI pins of its first and third flops swapped. The first two flops then form a
# loop of their own, and only the trace can see that.
set first [next_flop [[$block findBTerm {scan_in[3]}] getNet]]
set second [next_flop [[$first findITerm QN] getNet]]
set third [next_flop [[$second findITerm QN] getNet]]
set first_input [[$first findITerm SI] getNet]
set third_input [[$third findITerm SI] getNet]
[$first findITerm SI] disconnect
[$third findITerm SI] disconnect
[$first findITerm SI] connect $third_input
[$third findITerm SI] connect $first_input
puts "Chain 3: SI of [$first getName] and [$third getName] swapped"

# Chain 15 with the clock of its first flop cut, which the trace does not look at and the shift
# must find
set stopped [next_flop [[$block findBTerm {scan_in[15]}] getNet]]
[$stopped findITerm CLK] disconnect
puts "Chain 15: clock of [$stopped getName] cut"

write_verilog $::env(FAULTY_NETLIST)
