# goral_bpr on ASAP7, with paths from the project's root
export PLATFORM = asap7
export DESIGN_NAME = goral_bpr
export DESIGN_NICKNAME = goral_bpr

export VERILOG_FILES ?= rtl/bpr_pkg.sv $(filter-out rtl/bpr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = flow/flow.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Libraries and corners
# The first Vt gives the flops, tie cells and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include flow/synth.mk

# Floorplan
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_check.tcl

# Each SRAM keeps 2 um clear on every side, so that its pins can be reached.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# Routability-driven placement diverged at this size after 16 minutes (overflow 0.19). Timing-driven
# placement alone converged in 6 minutes, with cells on 40% of the free area.
export GPL_ROUTABILITY_DRIVEN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# Our own hooks build the trunks and place the clock gates before the tree builder, and after it
# hang the SRAMs on the tree, match ctl's insertion to core's, read the SDC again and repair.
export PRE_CTS_TCL = flow/clock_prepare.tcl
export POST_CTS_TCL = flow/clock_finish.tcl
export GORAL_SDC = flow/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export GORAL_SCAN_END_BAND_PS = 10

# Repair margins in ps, and for slew in percent. Sign-off's hold uncertainty of 5 ps is in the SDC
# already. With a hold margin of 15 ps on placement estimates, sign-off still found hold short by
# 18.4 ps at FF on 26 endpoints, and with no slew margin 400 pins over the limit, mostly on M2 and M3
# (run route-4). A hold margin of 30 ps gave the repair after the tree 18,357 endpoints to mend,
# against 2,586 at 15 ps (run route-6), so 20 ps is used and the repair stage after routing takes the
# rest.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20
export SLEW_MARGIN = 20

# The stock metrics report times every path again after each stage, which takes minutes here.
export SKIP_REPORT_METRICS = 1

# Global routing
# Before it, nets are renamed where Verilog needs it and SLVT cells with slack to spare go to LVT.
# The target leaves 3% of cells for the repairs after global routing.
export PRE_GLOBAL_ROUTE_TCL = flow/route_prepare.tcl
export GORAL_SLVT_TARGET_PCT = 29
export GORAL_SLVT_MARGIN_PS = 20
export GORAL_SLVT_BATCH = 1000

# Detailed routing
# The router runs until no marker is left or its iteration 24 ends. In run route-4 iterations 0 and 1
# took 46 and 61 minutes at fourteen threads and left 54,451 and then 9,372 violations.
export DETAILED_ROUTE_END_ITERATION = 24

# Repair on the routed database
# Slew and hold are repaired on extracted parasitics. If that changed any cell, or the first
# pass left markers, the router runs again from the routes that it left: one iteration for the nets
# without wires, which visits the whole die (42 minutes at fourteen threads on the database of run
# route-4), then at most 20 iterations on the markers alone.
export PRE_FILLCELL_TCL = flow/route_repair.tcl
export GORAL_REPAIR_SLEW_MARGIN = 10
export GORAL_REPAIR_SPLIT_SLEW_PS = 135
export GORAL_REPAIR_SPLIT_DIAMETER_UM = 10
# Drivers of the split nets are resized up to a drive of 6: BUFx2 to BUFx6f, XNOR2x1 to XNOR2x2.
export GORAL_REPAIR_SPLIT_MAX_DRIVE = 6
export GORAL_REPAIR_HOLD_MARGIN_PS = 10
export GORAL_REPAIR_ROUTE_STEPS = 20

# Setup on the routed database
# After fill, setup is judged on the extracted route and mended by Vt swaps alone, a round at a time
# with the parasitics read again after each. A cell whose hold slack at the fast corner is under the
# hold margin keeps its Vt.
export GORAL_TIMING_SETUP_MARGIN_PS = 5
export GORAL_TIMING_HOLD_MARGIN_PS = 5
export GORAL_TIMING_ROUNDS = 4

# Sign-off holds clock pins to 60 ps at the typical corner. A leaf driver whose pin comes within
# 0.5 ps of that goes to a faster Vt.
export GORAL_CLOCK_SLEW_PS = 59.5

# The kit has no antenna diode cell, so repair after detailed routing could only route again.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
# Sign-off judges the static drop from the feed points of the integration notes. The flow's own
# analysis would feed every M7 strap and take minutes at this size, so it is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
