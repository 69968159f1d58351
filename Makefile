# Receive placement engine: simulation, models, flow and sign-off.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/rpe.toml

.PHONY: all help ci signoff-function signoff-early

all: place

help:
	@echo "make bench          every bench run in Verilator"
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make model          Murphi models (outside CI)"
	@echo "make synth | floorplan | place    flow stages"
	@echo "make ci             what CI runs"

include tb/bench.mk
include model/model.mk
include flow/flow.mk

# SIGN-OFF IN CI
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

signoff-early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(CI_PLACED_ODB)

ci: ci-flow signoff-early floorplan-check signoff-function

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_ODB ?= $(CI_PLACED_ODB)

floorplan-check:
	ODB=$(FLOORPLAN_ODB) CONFIG=flow/config.mk openroad -no_init -no_splash -exit flow/check_floorplan.tcl
