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
	@echo "make handoff        GDS, netlist, LEF, Liberty, SPEF, SDC and chain definition"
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
# constraints of each mode and the chain definition, from the final database.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# The signed-off layout is the hold round's on the timing ECO (flow variant eco_hold);
# SIGNED_VARIANT=eco takes the timing ECO's layout and SIGNED_VARIANT=base that of make finish.
# The scan chains are stitched before the ECO, which keeps them.
SIGNED_VARIANT ?= eco_hold
SIGNED_RESULTS = $(FLOW_WORK)/results/asap7/rpe/$(SIGNED_VARIANT)
SIGNED_STAGE = $(if $(filter base,$(SIGNED_VARIANT)),finish,$(if $(filter eco,$(SIGNED_VARIANT)),eco,eco-hold))

handoff: $(SIGNED_STAGE)
	@mkdir -p $(HANDOFF)
	cp $(SIGNED_RESULTS)/6_final.gds $(HANDOFF)/rpe.gds
	cp $(SIGNED_RESULTS)/6_final.v $(HANDOFF)/rpe.v
	cp $(FLOW_RESULTS)/rpe_scan_chains.txt $(HANDOFF)/rpe_scan_chains.txt
	ODB=$(SIGNED_RESULTS)/6_final.odb OUT=$(HANDOFF) VIEW=lef $(HANDOFF_OPENROAD) flow/handoff.tcl
	ECO_SOURCE=$(SIGNED_RESULTS)/6_final.odb ECO_EXTRACTED=$(HANDOFF)/rpe.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(HANDOFF_OPENROAD) flow/eco_extract.tcl
	for mode in func shift capture mbist; do \
	  ODB=$(SIGNED_RESULTS)/6_final.odb OUT=$(HANDOFF) VIEW=sdc MODE=$$mode LIBS="$(call corner_libs,WC)" \
	    $(HANDOFF_OPENROAD) flow/handoff.tcl || exit 1; \
	done
	for corner in SS:WC TT:TC FF:BC; do \
	  ODB=$(SIGNED_RESULTS)/6_final.odb OUT=$(HANDOFF) VIEW=lib CORNER=$${corner%:*} SPEF=$(HANDOFF)/rpe.spef \
	    LIBS="$(call corner_libs,$${corner#*:})" $(HANDOFF_OPENROAD) flow/handoff.tcl || exit 1; \
	done

# FULL SIGN-OFF
# Rebuilds every stage to the timing ECO from the committed files, runs the sign-off command and
# the project's own scripts on the ECO's layout, and prints each verdict. It takes hours and runs
# outside CI.
SIGNOFF_OUT ?= $(BUILD)/signoff/rpe
# Extra arguments of the sign-off command, such as -j 12 or --record.
SIGNOFF_ARGS ?=

signoff: $(SIGNED_STAGE)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(SIGNED_VARIANT) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -5 $(BUILD)/signoff.log; \
	for target in floorplan-check targets resetsim mbistsim scansim; do \
	  $(MAKE) --no-print-directory $$target FLOORPLAN_ODB=$(SIGNED_RESULTS)/6_final.odb ODB=$(SIGNED_RESULTS)/6_final.odb \
	    NETLIST=$(SIGNED_RESULTS)/6_final.v SPEF=$(SIGNOFF_OUT)/parasitics/%.spef > $(BUILD)/$$target.log 2>&1 && verdict=PASS || { verdict=FAIL; status=1; }; \
	  printf '%-16s %s (%s)\n' $$target $$verdict $(BUILD)/$$target.log; \
	done; \
	exit $$status
