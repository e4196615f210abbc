# goral_bpr build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD ?= build

RESULTS = $(BUILD)/results/asap7/goral_bpr/base
LOGS = $(BUILD)/logs/asap7/goral_bpr/base

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. Yosys would map every
# flop to DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

RTL = $(wildcard rtl/*.sv)
SDC = flow/flow.sdc constraints/common.sdc constraints/func.sdc

.PHONY: all synth floorplan place-global place cts route finish signoff flow-checks ci check-plan check-plan-fault clean

all: place

# Stages run the flow from the project's root into build/. Each restarts when its own inputs change.
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(RTL) flow/synth.mk
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SDC)
	cp flow/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb

# Sign-off's supply feed points follow the M7 straps, so every floorplan writes them again.
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/config.mk flow/outline.tcl flow/pins.tcl \
		flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl scripts/feed_points.tcl
	$(ORFS) do-floorplan
	FEED_ODB=$@ openroad -exit -no_splash scripts/feed_points.tcl

place-global: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

signoff: finish
	signoff run signoff/goral_bpr.toml

# Floorplan and scan plan
check-plan: $(RESULTS)/3_3_place_gp.odb
	PLAN_ODB=$< openroad -exit -no_splash scripts/check_plan.tcl

# The same check on a copy with two north pins swapped must fail.
check-plan-fault: $(RESULTS)/3_3_place_gp.odb
	PLAN_ODB=$< SWAPPED_ODB=$(BUILD)/swapped_pins.odb openroad -exit -no_splash scripts/swap_pins.tcl
	if PLAN_ODB=$(BUILD)/swapped_pins.odb openroad -exit -no_splash scripts/check_plan.tcl \
		> $(BUILD)/swapped_pins.log 2>&1; then \
		echo "check_plan passed a database with two north pins swapped"; exit 1; fi
	grep "FAIL pins: north order" $(BUILD)/swapped_pins.log

# The flow stops on an illegal macro, an unconnected supply or an unconstrained endpoint after scan
# stitching. Its logs must also show no constraint that matched nothing and no port without a delay.
flow-checks: $(RESULTS)/3_3_place_gp.odb
	! grep -E "STA-[0-9]+\] [a-z ]+ '[^']+' not found|unconstrained endpoint|missing set_(input|output)_delay" $(LOGS)/*.log

# Continuous integration: the bench, the flow through global placement and the plan
ci:
	signoff run signoff/goral_bpr.toml --only lock,design,bench,mutants,coverage -j 8
	$(MAKE) place-global flow-checks NUM_CORES=8
	signoff run signoff/goral_bpr.toml --early $(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-plan check-plan-fault

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
