# Receive placement engine: simulation, models, flow and sign-off.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/rpe.toml

.PHONY: all help ci signoff-function signoff-early handoff signoff

all: place

help:
	@echo "make bench          every bench run in Verilator"
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make model          Murphi models (outside CI)"
	@echo "make synth | floorplan | place | cts | global-route | route | finish    flow stages"
	@echo "make resetsim | mbistsim | scansim   netlist simulations (NETLIST=..., default the final netlist)"
	@echo "make targets        the specification's targets that sign-off does not measure"
	@echo "make handoff        GDS, netlist, LEF, Liberty, SPEF, SDC, chain definition and TAP map, then make handoff-check"
	@echo "make handoff-check  reads each hand-off view back as integration will"
	@echo "make signoff        every stage to GDS, the sign-off command and the project's own scripts"
	@echo "make ci             what CI runs"

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/eco.mk
include netsim/netsim.mk
include flow/targets.mk

# SIGN-OFF IN CI
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

signoff-early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(CI_PLACED_ODB)

ci: ci-flow signoff-early floorplan-check signoff-function bench

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_ODB ?= $(CI_PLACED_ODB)

floorplan-check:
	ODB=$(FLOORPLAN_ODB) CONFIG=flow/config.mk openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# HAND-OFF VIEWS
# GDS, the scan-inserted netlist, an abstract, a timing model for each corner, parasitics, the
# constraints of each mode, the chain definition and the TAP instruction map, from the final
# database. make handoff-check then reads each view as integration will.
HANDOFF ?= $(BUILD)/handoff
# Logs, readbacks and derived constraints of the views and their checks.
HANDOFF_WORK ?= $(HANDOFF)-work
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(THREADS) -exit
# Largest difference (ps) of a timing model's setup, hold or clock-to-output from flat timing. The
# model's output tables leave out the load of the block's own wire to each output pin, which made
# its clock-to-output up to 2.2 ps early on r18; setup and hold matched to 0.1 ps.
HANDOFF_TOLERANCE ?= 3.0

# With CLOSURE=flow (release 1.1, the default) the signed-off layout is that of the one timing ECO
# round on make finish's layout (flow variant eco); with CLOSURE=eco (release 1.0) it is the hold
# round's on the timing ECO (eco_hold). SIGNED_VARIANT=base takes make finish's layout. The scan chains are
# stitched before the tree, and every later stage keeps them.
SIGNED_VARIANT ?= $(if $(filter flow,$(CLOSURE)),eco,eco_hold)
# The database that sign-off's frozen check holds the signed layout to: the layout that the ECO
# started from, or the placed database where no ECO was run.
FROZEN_START = $(if $(filter base,$(SIGNED_VARIANT)),base/3_place.odb,base/6_final.odb)
SIGNED_RESULTS = $(FLOW_WORK)/results/asap7/rpe/$(SIGNED_VARIANT)
SIGNED_STAGE = $(if $(filter base,$(SIGNED_VARIANT)),finish,$(if $(filter eco,$(SIGNED_VARIANT)),eco,eco-hold))

# $(1) command, $(2) its log, whose tail is shown when it fails
handoff_step = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: handoff-check handoff-check-files handoff-check-lef handoff-check-sdc handoff-check-timing

handoff: $(SIGNED_STAGE)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(SIGNED_RESULTS)/6_final.gds $(HANDOFF)/rpe.gds
	cp $(SIGNED_RESULTS)/6_final.v $(HANDOFF)/rpe.v
	cp $(FLOW_RESULTS)/rpe_scan_chains.txt $(HANDOFF)/rpe_scan_chains.txt
	python3 flow/tap_map.py rtl/rpe_tap.sv > $(HANDOFF)/rpe_tap.txt
	$(call handoff_step,ODB=$(SIGNED_RESULTS)/6_final.odb OUT=$(HANDOFF) VIEW=lef $(HANDOFF_OPENROAD) flow/handoff.tcl,$(HANDOFF_WORK)/lef.log)
	$(call handoff_step,ECO_SOURCE=$(SIGNED_RESULTS)/6_final.odb ECO_EXTRACTED=$(HANDOFF)/rpe.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(HANDOFF_OPENROAD) flow/eco_extract.tcl,$(HANDOFF_WORK)/spef.log)
	for mode in func shift capture mbist; do \
	  $(call handoff_step,ODB=$(SIGNED_RESULTS)/6_final.odb OUT=$(HANDOFF) VIEW=sdc MODE=$$mode SPEF=$(HANDOFF)/rpe.spef \
	    LIBS="$(call corner_libs,WC)" $(HANDOFF_OPENROAD) flow/handoff.tcl,$(HANDOFF_WORK)/sdc_$$mode.log); \
	done
	for corner in SS:WC TT:TC FF:BC; do \
	  $(call handoff_step,ODB=$(SIGNED_RESULTS)/6_final.odb OUT=$(HANDOFF) VIEW=lib CORNER=$${corner%:*} SPEF=$(HANDOFF)/rpe.spef \
	    SDC=$(HANDOFF)/rpe_func.sdc WORK=$(HANDOFF_WORK) LIBS="$(call corner_libs,$${corner#*:})" \
	    $(HANDOFF_OPENROAD) flow/handoff.tcl,$(HANDOFF_WORK)/lib_$${corner%:*}.log); \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check

# Each check runs even when another fails, and the target fails if any of them does.
handoff-check:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k handoff-check-files handoff-check-lef handoff-check-sdc handoff-check-timing

handoff-check-files:
	@mkdir -p $(HANDOFF_WORK)
	set -o pipefail; python3 flow/check_handoff_files.py $(HANDOFF) $(SIGNED_RESULTS) $(FLOW_RESULTS) $(SIGNOFF_OUT) rtl/rpe_tap.sv \
	  2>&1 | tee $(HANDOFF_WORK)/check_files.log

handoff-check-lef:
	@mkdir -p $(HANDOFF_WORK)
	set -o pipefail; LEF=$(HANDOFF)/rpe.lef TECH_LEF="$$($(ORFS) print-TECH_LEF | sed -n 's/^TECH_LEF: //p')" \
	  NETLIST=$(HANDOFF)/rpe.v CONFIG=$(FLOW_CONFIG) POWER=$(CONFIG) \
	  $(HANDOFF_OPENROAD) flow/check_handoff_lef.tcl 2>&1 | tee $(HANDOFF_WORK)/check_lef.log

# Each mode's constraints in a fresh session, against what sign-off read for that mode at SS.
handoff-check-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	for mode in func shift capture mbist; do \
	  SDC=$(HANDOFF)/rpe_$$mode.sdc MODE=$$mode NETLIST=$(HANDOFF)/rpe.v LIBS="$(call corner_libs,WC)" \
	    SIGNED=$(SIGNOFF_OUT)/timing/$$mode/SS/effective.sdc WORK=$(HANDOFF_WORK) \
	    $(HANDOFF_STA) flow/check_handoff_sdc.tcl > $(HANDOFF_WORK)/check_sdc_$$mode.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|note|SDC|  )' $(HANDOFF_WORK)/check_sdc_$$mode.log || status=1; \
	done; \
	exit $$status

# Flat timing and then the model, one corner a session each, all three before the result is given.
handoff-check-timing:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	for corner in SS:WC TT:TC FF:BC; do \
	  name=$${corner%:*}; \
	  STEP=flat CORNER=$$name SDC=$(HANDOFF)/rpe_func.sdc NETLIST=$(HANDOFF)/rpe.v SPEF=$(HANDOFF)/rpe.spef \
	    LIBS="$(call corner_libs,$${corner#*:})" WORK=$(HANDOFF_WORK) TOLERANCE=$(HANDOFF_TOLERANCE) \
	    $(HANDOFF_STA) flow/check_handoff_timing.tcl > $(HANDOFF_WORK)/check_flat_$$name.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|note|TIMING)' $(HANDOFF_WORK)/check_flat_$$name.log || status=1; \
	  STEP=view CORNER=$$name SDC=$(HANDOFF)/rpe_func.sdc NETLIST=$(HANDOFF)/rpe.v LIB=$(HANDOFF)/rpe_$$name.lib \
	    WORK=$(HANDOFF_WORK) TOLERANCE=$(HANDOFF_TOLERANCE) \
	    $(HANDOFF_STA) flow/check_handoff_timing.tcl > $(HANDOFF_WORK)/check_view_$$name.log 2>&1 || status=1; \
	  grep -vE '^(Warning|\[WARNING)' $(HANDOFF_WORK)/check_view_$$name.log || status=1; \
	done; \
	exit $$status

# FULL SIGN-OFF
# Rebuilds every stage to the timing ECO from the committed files, runs the sign-off command and
# the project's own scripts on the ECO's layout, and prints each verdict. It takes hours and runs
# outside CI.
SIGNOFF_OUT ?= $(BUILD)/signoff/rpe
# Extra arguments of the sign-off command, such as -j 12 or --record.
SIGNOFF_ARGS ?=

# The own scripts that read only the layout and its netlist run beside the sign-off command; make
# targets reads sign-off's parasitics and power report, so it runs after it.
signoff: $(SIGNED_STAGE)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(SIGNED_VARIANT) -D frozen_start=$(FROZEN_START) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 & \
	signoff_job=$$!; \
	own() { \
	  $(MAKE) --no-print-directory $$1 FLOORPLAN_ODB=$(SIGNED_RESULTS)/6_final.odb ODB=$(SIGNED_RESULTS)/6_final.odb \
	    NETLIST=$(SIGNED_RESULTS)/6_final.v SPEF=$(SIGNOFF_OUT)/parasitics/%.spef > $(BUILD)/$$1.log 2>&1 && verdict=PASS || { verdict=FAIL; status=1; }; \
	  printf '%-16s %s (%s)\n' $$1 $$verdict $(BUILD)/$$1.log; \
	}; \
	for target in floorplan-check resetsim mbistsim scansim; do own $$target; done; \
	wait $$signoff_job || status=1; \
	tail -5 $(BUILD)/signoff.log; \
	own targets; \
	exit $$status
