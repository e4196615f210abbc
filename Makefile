# goral_bpr build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD ?= build

RESULTS = $(BUILD)/results/asap7/goral_bpr/base
LOGS = $(BUILD)/logs/asap7/goral_bpr/base
STAMPS = $(BUILD)/stamps
VIEWS = $(BUILD)/views

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. Yosys would map every
# flop to DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# The project's own checks, which 'make signoff' runs after the sign-off command
OWN_CHECKS = check-plan check-cells scan-shift reset-x latency

.PHONY: all synth floorplan place-global place cts route-global route route-repair route-timing finish views adopt signoff flow-checks ci \
	check-plan check-plan-fault latency latency-fault check-cells check-cells-fault scan-shift \
	scan-shift-fault reset-x reset-x-fault ci-rtl ci-flow clean FORCE
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: place

# Stage stamps
# A stage reruns when the content of its inputs changes, never on a date alone. Its stamp holds the
# sha256 of each input file and the flow variables that the stage reads, and a copy of the stamp
# (.built) records the inputs of the result in place. Every run works the stamp out again and dates
# it long past when it equals that record, or now when it does not. The previous stage's result is an
# input too, so a rebuilt result that comes out the same stops the rebuild there.
#
# A stage without a record counts as changed, so a build folder whose results have no records is
# rebuilt from the start. 'make adopt' takes such results over as built from the current inputs, and
# is only for results known to match them.
#
# Stamps are also worked out under 'make -n', which then shows the first stages whose inputs have
# changed. Later stages follow only if the results before them change.
#
# Each stage names its result, the flow's stages whose variables it reads (FLOW), any input files
# beyond those that these variables name or that hooks source by a literal path (INPUTS), and
# variables that it does not read (IGNORE).
STAGES = yosys synth floorplan global_place place cts route_global route route_repair route_timing finish views

# Flow variables that the project sets
# A variable that only our hooks read is named GORAL_*, so that it counts only for the stages whose
# hooks name it. Any other variable that the flow's table does not place counts for every stage.
FLOW_VARIABLES = DONT_USE_CELLS $(shell sed -n -E \
	's/^[[:space:]]*(export[[:space:]]+)?([A-Za-z_][A-Za-z0-9_]*)[[:space:]]*[:?+]?=.*/\2/p' flow/*.mk)

$(STAMPS)/variables: FORCE
	+@mkdir -p $(@D)
	+@$(ORFS) $(addprefix print-,$(sort $(FLOW_VARIABLES))) > $@

STAMP = scripts/stage_stamp.py --flow-home $(FLOW_HOME) --build $(BUILD)
RECORD = cp $< $(basename $<).built

$(STAGES:%=$(STAMPS)/%.sha256): $(STAMPS)/%.sha256: $$($$*_INPUTS) $(STAMPS)/variables FORCE
	+@$(STAMP) $(addprefix --ignore ,$($*_IGNORE)) $@ $(STAMPS)/variables $($*_FLOW) $($*_INPUTS)

FORCE:

# Synthesis
yosys_RESULT = $(RESULTS)/1_2_yosys.v
yosys_FLOW = synth
# Yosys runs without ABC, so the clock period that the flow takes from the SDC is not read.
yosys_IGNORE = SDC_FILE

$(yosys_RESULT): $(STAMPS)/yosys.sha256
	$(ORFS) do-yosys-canonicalize do-yosys
	$(RECORD)

synth_RESULT = $(RESULTS)/1_synth.odb
synth_FLOW = synth
synth_INPUTS = $(yosys_RESULT)
# The netlist stands for the RTL from here on.
synth_IGNORE = VERILOG_FILES

synth: $(synth_RESULT)

$(synth_RESULT): $(STAMPS)/synth.sha256
	cp flow/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(RECORD)

# Floorplan
# Sign-off's supply feed points follow the M7 straps, so every floorplan writes them again.
floorplan_RESULT = $(RESULTS)/2_floorplan.odb
floorplan_FLOW = floorplan
floorplan_INPUTS = $(synth_RESULT) scripts/feed_points.tcl

floorplan: $(floorplan_RESULT)

$(floorplan_RESULT): $(STAMPS)/floorplan.sha256
	$(ORFS) do-floorplan
	FEED_ODB=$@ openroad -exit -no_splash scripts/feed_points.tcl
	$(RECORD)

# Placement
global_place_RESULT = $(RESULTS)/3_3_place_gp.odb
global_place_FLOW = place
global_place_INPUTS = $(floorplan_RESULT)

place-global: $(global_place_RESULT)

$(global_place_RESULT): $(STAMPS)/global_place.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(RECORD)

place_RESULT = $(RESULTS)/3_place.odb
place_FLOW = place
place_INPUTS = $(global_place_RESULT)

place: $(place_RESULT)

$(place_RESULT): $(STAMPS)/place.sha256
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(RECORD)

# Clock tree
cts_RESULT = $(RESULTS)/4_cts.odb
cts_FLOW = cts
cts_INPUTS = $(place_RESULT) flow/clock_prepare.tcl flow/clock_finish.tcl

cts: $(cts_RESULT)

$(cts_RESULT): $(STAMPS)/cts.sha256
	$(ORFS) do-cts
	$(RECORD)

# Routing
# Global and detailed routing are separate stages, so that detailed routing can be run again from
# the saved global route.
route_global_RESULT = $(RESULTS)/5_1_grt.odb
route_global_FLOW = grt
route_global_INPUTS = $(cts_RESULT)

route-global: $(route_global_RESULT)

$(route_global_RESULT): $(STAMPS)/route_global.sha256
	$(ORFS) do-5_1_grt
	$(RECORD)

# Detailed routing runs on jemalloc. In run route-3 its iteration 0 took 62 minutes and peaked at
# 42.9 GB at twelve threads, and 72 minutes and 46.9 GB at eight with the C library's allocator.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

route_RESULT = $(RESULTS)/5_2_route.odb
route_FLOW = route
route_INPUTS = $(route_global_RESULT)
route_IGNORE = PRE_FILLCELL_TCL

route: $(route_RESULT)

$(route_RESULT): $(STAMPS)/route.sha256
	test -f $(JEMALLOC)
	LD_PRELOAD=$(JEMALLOC) $(ORFS) do-5_2_route
	$(RECORD)

# Repair on the routed database, the router's second pass and fill, in the flow's fill step
route_repair_RESULT = $(RESULTS)/5_3_fillcell.odb
route_repair_FLOW = route
route_repair_INPUTS = $(route_RESULT) flow/route_extract.tcl

route-repair: $(route_repair_RESULT)

# A router pass that stops on a pin without an access point (DRT-1231) is run again with that pin's
# net rerouted too, at most three times. Any other failure stops the stage.
REROUTE = $(RESULTS)/5_3_route_repair.reroute

$(route_repair_RESULT): $(STAMPS)/route_repair.sha256
	test -f $(JEMALLOC)
	rm -f $(REROUTE)
	for attempt in 1 2 3 4; do \
		LD_PRELOAD=$(JEMALLOC) $(ORFS) do-5_3_fillcell && break; \
		sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
			$(LOGS)/5_3_fillcell.log > $(REROUTE).new; \
		if [ $$attempt = 4 ] || [ ! -s $(REROUTE).new ]; then exit 1; fi; \
		cat $(REROUTE).new >> $(REROUTE); \
	done
	$(RECORD)

# Setup on the extracted route, and clock-pin slew at the typical corner, by Vt swaps alone, which
# keep every wire
route_timing_RESULT = $(RESULTS)/5_route.odb
route_timing_FLOW = route
route_timing_INPUTS = $(route_repair_RESULT) flow/route_timing.tcl flow/route_extract.tcl flow/clock_slew.tcl
route_timing_IGNORE = PRE_FILLCELL_TCL

route-timing: $(route_timing_RESULT)

$(route_timing_RESULT): $(STAMPS)/route_timing.sha256
	$(ORFS) run RUN_SCRIPT=flow/route_timing.tcl RUN_LOG_NAME_STEM=5_4_route_timing
	$(ORFS) do-5_route.sdc
	$(RECORD)

# Finishing and GDS
finish_RESULT = $(RESULTS)/6_final.gds
finish_FLOW = final
finish_INPUTS = $(route_timing_RESULT)

finish: $(finish_RESULT)

$(finish_RESULT): $(STAMPS)/finish.sha256
	$(ORFS) do-finish do-gds
	$(RECORD)

$(RESULTS)/6_final.odb: $(finish_RESULT) ;

# Hand-off views
# Each Liberty corner is written in a session of its own, after the SPEF that it reads.
views_RESULT = $(VIEWS)/goral_bpr_fast.lib
views_FLOW = final
views_INPUTS = $(RESULTS)/6_final.odb $(finish_RESULT) constraints/func.sdc constraints/shift.sdc \
	scripts/views.tcl scripts/timing_model.tcl

views: $(views_RESULT)

$(views_RESULT): $(STAMPS)/views.sha256
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(finish_RESULT) $(VIEWS)/goral_bpr.gds
	VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) VIEWS_MODE=func \
		VIEWS_LIBERTY="$$(sed -n 's/^SLOW_LIB_FILES: //p' $(STAMPS)/variables)" \
		openroad -threads $(NUM_CORES) -exit -no_splash scripts/views.tcl
	VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) VIEWS_MODE=shift \
		VIEWS_LIBERTY="$$(sed -n 's/^SLOW_LIB_FILES: //p' $(STAMPS)/variables)" \
		openroad -threads $(NUM_CORES) -exit -no_splash scripts/views.tcl
	VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) VIEWS_CORNER=slow \
		VIEWS_LIBERTY="$$(sed -n 's/^SLOW_LIB_FILES: //p' $(STAMPS)/variables)" \
		openroad -threads $(NUM_CORES) -exit -no_splash scripts/timing_model.tcl
	VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) VIEWS_CORNER=fast \
		VIEWS_LIBERTY="$$(sed -n 's/^FAST_LIB_FILES: //p' $(STAMPS)/variables)" \
		openroad -threads $(NUM_CORES) -exit -no_splash scripts/timing_model.tcl
	cd $(VIEWS) && ls -l goral_bpr.gds goral_bpr.lef goral_bpr.v goral_bpr_pg.v goral_bpr.spef \
		goral_bpr_func.sdc goral_bpr_shift.sdc goral_bpr_slow.lib goral_bpr_fast.lib
	$(RECORD)

# Existing results, stage by stage up to the first one missing, taken as built from the current inputs
adopt: $(STAMPS)/variables
	@$(foreach stage,$(STAGES),if [ ! -f $($(stage)_RESULT) ]; then \
		echo "adopt: no $($(stage)_RESULT), so $(stage) and later stages keep no record"; exit 0; fi; \
		$(STAMP) --adopt $(addprefix --ignore ,$($(stage)_IGNORE)) \
		$(STAMPS)/$(stage).sha256 $(STAMPS)/variables $($(stage)_FLOW) $($(stage)_INPUTS) || exit 1;)

# Sign-off
# The whole sign-off run in both modes, then the project's own checks. A failed run stops there.
# Known misses on the pending list leave the run open, which does not stop it.
# The project's own checks run whatever the verdict, and the target fails if either part does.
# SIGNOFF_ARGS=--record adds the run to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(finish_RESULT)
	status=0; \
	signoff run signoff/goral_bpr.toml --out $(BUILD)/signoff/full -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory --keep-going $(OWN_CHECKS) || status=1; \
	exit $$status

# Latency bounds over every bench run, from the monitor that the latency script binds into the design
latency:
	LATENCY_DIR=$(BUILD)/latency scripts/latency_maxima.sh

# The same check must fail on a copy of the RTL whose job start comes two register stages later.
# One stage would take the maximum only from 8 to 9, which the bound allows.
LATENCY_FAULT = $(BUILD)/latency_fault
START_DELAY = s/(\n  always_ff \@\(posedge clk\) begin\n    if \(rst\)\n      job_start <= 1.b0;\n    else\n      job_start <= )handover_late;/\n  logic [1:0] start_delay;\n\n  always_ff \@(posedge clk) begin\n    if (rst)\n      start_delay <= 2\x27b00;\n    else\n      start_delay <= {start_delay[0], handover_late};\n  end\n$$1start_delay[1];/

latency-fault:
	rm -rf $(LATENCY_FAULT)
	mkdir -p $(LATENCY_FAULT)
	cp -r rtl $(LATENCY_FAULT)/rtl
	perl -0pi -e '$(START_DELAY)' $(LATENCY_FAULT)/rtl/bpr_job.sv
	grep -q "job_start <= start_delay\[1\];" $(LATENCY_FAULT)/rtl/bpr_job.sv
	if LATENCY_RTL=$(LATENCY_FAULT)/rtl LATENCY_DIR=$(LATENCY_FAULT) scripts/latency_maxima.sh \
		> $(LATENCY_FAULT).log 2>&1; then \
		echo "latency_maxima passed an RTL whose job start comes two cycles late"; exit 1; fi
	grep "FAIL last_beat_to_read" $(LATENCY_FAULT).log

# SLVT share of cells and hold-buffer share of cell area. The hold buffers are judged only with
# CELLS_REVISION=eco, since their limit is the ECO's.
CELLS_ODB ?= $(RESULTS)/6_final.odb
CELLS_REVISION ?= base

check-cells: $(CELLS_ODB)
	CELLS_ODB=$< CELLS_REVISION=$(CELLS_REVISION) openroad -exit -no_splash scripts/check_cells.tcl

# The same check must fail on a copy with 40% SLVT cells and, judged as the ECO, on a copy with 15%
# of the cell area named as hold buffers.
check-cells-fault: $(RESULTS)/3_3_place_gp.odb
	BREAK=slvt CELLS_ODB=$< BROKEN_ODB=$(BUILD)/slvt_cells.odb openroad -exit -no_splash scripts/break_cells.tcl
	if CELLS_ODB=$(BUILD)/slvt_cells.odb openroad -exit -no_splash scripts/check_cells.tcl \
		> $(BUILD)/slvt_cells.log 2>&1; then \
		echo "check_cells passed a database with 40% SLVT cells"; exit 1; fi
	grep "FAIL SLVT share" $(BUILD)/slvt_cells.log
	BREAK=hold CELLS_ODB=$< BROKEN_ODB=$(BUILD)/hold_cells.odb openroad -exit -no_splash scripts/break_cells.tcl
	if CELLS_ODB=$(BUILD)/hold_cells.odb CELLS_REVISION=eco openroad -exit -no_splash scripts/check_cells.tcl \
		> $(BUILD)/hold_cells.log 2>&1; then \
		echo "check_cells passed a database with 15% of its cell area in hold buffers"; exit 1; fi
	grep "FAIL hold buffers" $(BUILD)/hold_cells.log

# Scan shift through every chain of a gate-level netlist, and the four-state reset of the RTL
NETLIST ?= $(RESULTS)/6_final.v
CHECKS = $(BUILD)/checks

# The scripts take the kit from FLOW_HOME.
export FLOW_HOME

$(RESULTS)/6_final.v: $(finish_RESULT) ;

scan-shift: $(NETLIST)
	NETLIST=$< CHECK_DIR=$(CHECKS)/scan_shift scripts/scan_shift.sh

# The same check must fail on a copy with two SI pins of chain 3 swapped, which the trace finds,
# and one clock pin of chain 15 cut, which the shift finds.
scan-shift-fault: $(NETLIST)
	mkdir -p $(CHECKS)/scan_faults
	SCAN_NETLIST=$< FAULTY_NETLIST=$(CHECKS)/scan_faults/netlist.v \
		openroad -exit -no_splash -threads 2 scripts/scan_faults.tcl
	if NETLIST=$(CHECKS)/scan_faults/netlist.v CHECK_DIR=$(CHECKS)/scan_faults scripts/scan_shift.sh \
		> $(CHECKS)/scan_faults.log 2>&1; then \
		echo "scan_shift passed a netlist with two scan faults"; exit 1; fi
	grep "FAIL scan flops on chains" $(CHECKS)/scan_faults.log
	grep "FAIL shift chain 15" $(CHECKS)/scan_faults.log

reset-x:
	CHECK_DIR=$(CHECKS)/reset_x scripts/reset_x.sh

# The same check must fail on a copy of the RTL in which res_valid has no reset.
reset-x-fault:
	rm -rf $(CHECKS)/reset_x_fault
	mkdir -p $(CHECKS)/reset_x_fault
	cp -r rtl $(CHECKS)/reset_x_fault/rtl
	perl -0pi -e 's/if \(rst_port \|\| rst\)\n\s+res_valid <= 1.b0;\n\s+else if/if/' \
		$(CHECKS)/reset_x_fault/rtl/bpr_result.sv
	! cmp -s rtl/bpr_result.sv $(CHECKS)/reset_x_fault/rtl/bpr_result.sv
	if RTL_DIR=$(CHECKS)/reset_x_fault/rtl CHECK_DIR=$(CHECKS)/reset_x_fault scripts/reset_x.sh \
		> $(CHECKS)/reset_x_fault.log 2>&1; then \
		echo "reset_x passed RTL in which res_valid has no reset"; exit 1; fi
	grep "FAIL res_valid" $(CHECKS)/reset_x_fault.log

# Floorplan and scan plan
check-plan: $(global_place_RESULT)
	PLAN_ODB=$< openroad -exit -no_splash scripts/check_plan.tcl

# The same check must fail on a copy with two north pins swapped, and on one with its die raised.
check-plan-fault: $(global_place_RESULT)
	PLAN_ODB=$< SWAPPED_ODB=$(BUILD)/swapped_pins.odb openroad -exit -no_splash scripts/swap_pins.tcl
	if PLAN_ODB=$(BUILD)/swapped_pins.odb openroad -exit -no_splash scripts/check_plan.tcl \
		> $(BUILD)/swapped_pins.log 2>&1; then \
		echo "check_plan passed a database with two north pins swapped"; exit 1; fi
	grep "FAIL pins: north order" $(BUILD)/swapped_pins.log
	PLAN_ODB=$< STRETCHED_ODB=$(BUILD)/stretched_die.odb openroad -exit -no_splash scripts/stretch_die.tcl
	if PLAN_ODB=$(BUILD)/stretched_die.odb openroad -exit -no_splash scripts/check_plan.tcl \
		> $(BUILD)/stretched_die.log 2>&1; then \
		echo "check_plan passed a database with its die raised on the north"; exit 1; fi
	grep "FAIL outline" $(BUILD)/stretched_die.log

# The flow stops on an illegal macro, an unconnected supply or an unconstrained endpoint after scan
# stitching. Its logs must also show no constraint that matched nothing and no port without a delay.
flow-checks: $(global_place_RESULT)
	! grep -E "STA-[0-9]+\] [a-z ]+ '[^']+' not found|unconstrained endpoint|missing set_(input|output)_delay" $(LOGS)/*.log

# Continuous integration: the bench, the flow through global placement and the plan
# The checks on the RTL and the flow run side by side, since neither reads what the other writes.
ci:
	$(MAKE) --no-print-directory -j 2 ci-rtl ci-flow

ci-rtl:
	signoff run signoff/goral_bpr.toml --only lock,design,bench,mutants,coverage -j 6

ci-flow:
	$(MAKE) -j 1 place-global flow-checks NUM_CORES=8
	signoff run signoff/goral_bpr.toml --early $(RESULTS)/3_3_place_gp.odb
	$(MAKE) -j 1 check-plan check-plan-fault

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS) $(VIEWS)
