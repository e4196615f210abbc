# Constraints shared by the func and shift modes, in ps and fF

# Clocks, with periods from the mode file
# ctl is divided from core at the top, so both start at the same edge and are timed as related clocks.
create_clock -name core -period $core_period [get_ports clk_core]
create_clock -name ctl -period $ctl_period [get_ports clk_ctl]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Crossings between core and ctl
# The two clock pins may arrive up to 20 ps apart at our boundary (integration notes), so crossings in
# either direction carry that skew on top of the ordinary uncertainty.
set crossing_skew 20
foreach {launch capture} {core ctl ctl core} {
    set_clock_uncertainty -from $launch -to $capture -setup [expr {27 + $crossing_skew}]
    set_clock_uncertainty -from $launch -to $capture -hold [expr {5 + $crossing_skew}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have only a typical view, so their delays carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Electrical limits
set_max_transition 150 [current_design]

# Port drivers and loads
# Every pin is driven from the neighbour's or the top's flop through a buffer of about BUFx4 strength,
# and every output sees one abutting gate and a short wire, about 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
