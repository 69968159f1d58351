# PHYSICAL DESIGN FLOW
# Each stage runs ORFS only when the content of its inputs has changed since its last good run,
# because a fresh checkout gives every file a new date. Hashes are kept in $(FLOW_WORK)/stamps.

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG ?= flow/config.mk
FLOW_WORK ?= $(BUILD)/flow
FLOW_CORES ?= 8
FLOW_RTL ?= rtl/rpe_pkg.sv $(filter-out rtl/rpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/rpe/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/rpe/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
CI_PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS itself, so the flop with Q (no scan twin) is barred here.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Synthesis maps to LVT and RVT only, so SLVT enters by timing repair alone.
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL
ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
ORFS := $(ORFS_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_SETTINGS = $(FLOW_HOME) $(FLOW_CORES) $(FLOW_SYNTH_DONT_USE) $(shell yosys -V) $(shell openroad -version)

# Synthesis depends on its own settings only, so they are read back from ORFS for its hash.
SYNTH_INPUTS = $(FLOW_RTL) constraints/flow.sdc
SYNTH_VARIABLES = DESIGN_NAME VERILOG_FILES SDC_FILE SYNTH_HDL_FRONTEND SYNTH_ARGS SYNTH_HIERARCHICAL \
  ADDER_MAP_FILE ABC_AREA ABC_CLOCK_PERIOD_IN_PS LIB_FILES DFF_LIB_FILE ADDITIONAL_LIBS ADDITIONAL_LEFS
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl \
  $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/netlist_procs.tcl $(wildcard constraints/*.sdc)

# $(1) stage, $(2) its inputs, $(3) the stage before it, $(4) its result, $(5) ORFS targets,
# $(6) cells barred in this stage if not the flow's list, $(7) ORFS variables that it reads,
# $(8) the section of the flow settings that follows its own, so that later settings are left out
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(2) && $(if $(8),sed -n '/^# $(8)$$/q;p' $(FLOW_CONFIG),true) && echo '$(FLOW_SETTINGS)' && cat $(if $(3),$(FLOW_STAMPS)/$(3),/dev/null) && \
	  $(if $(7),$(ORFS) $(addprefix print-,$(7)),true); } | sha256sum | cut -d' ' -f1 ) && \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && \
	  start=$$(date +%s) && \
	  $(ORFS_MAKE) DONT_USE_CELLS='$(or $(6),$(FLOW_DONT_USE))' $(5) && \
	  echo "$(1): $$(( $$(date +%s) - start )) s" && \
	  echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan global-place place cts global-route route finish ci-flow flow-check

synth:
	$(call flow_stage,synth,$(SYNTH_INPUTS),,$(FLOW_RESULTS)/1_synth.odb,clean_synth do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_SYNTH_DONT_USE),$(SYNTH_VARIABLES))
	@awk '$$3 ~ /_ASAP7_|fakeram/ { kind = $$3 ~ /fakeram/ ? "macros" : $$3 ~ /^(DFF|SDF|DHL|DLL)/ ? "flops" : $$3 ~ /^(BUF|HB)/ ? "buffers" : "logic"; \
	  count[kind] += $$1; area[kind] += $$2 } \
	  END { for (kind in count) printf "synth: %-8s %7d cells %10.1f um2\n", kind, count[kind], area[kind] }' \
	  $(FLOW_WORK)/reports/asap7/rpe/base/synth_stat.txt | sort

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),synth,$(FLOW_RESULTS)/2_floorplan.odb,clean_floorplan do-floorplan,,,PLACEMENT)

global-place: floorplan
	$(call flow_stage,global-place,$(PLACE_INPUTS),floorplan,$(CI_PLACED_ODB),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,,,CLOCK TREE)

place: global-place
	$(call flow_stage,place,$(PLACE_INPUTS),global-place,$(FLOW_RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,,,CLOCK TREE)

# CLOSURE: flow (release 1.1, the default since r23 signed it from a clean checkout) builds the
# tree that release 1.0's ECO left and closes timing before detailed routing (closure_flow.mk),
# then one timing ECO round; eco (release 1.0) builds the trunk with three buffers and closes
# timing on the routed layout in the ECO rounds of eco.mk. The stages from the tree on get
# RPE_CLOSURE, and with flow their hashes count the closure's own files.
CLOSURE ?= flow
ifeq ($(filter eco flow,$(CLOSURE)),)
$(error CLOSURE must be eco or flow, not '$(CLOSURE)')
endif
CLOSURE_INPUTS = $(if $(filter flow,$(CLOSURE)),flow/closure_flow.mk flow/closure_procs.tcl flow/port_buffers.tcl)
CLOSURE_ROUTE_INPUTS = $(if $(filter flow,$(CLOSURE)),flow/closure_route.tcl flow/clock_routes.tcl)
CLOSURE_ORFS = RPE_CLOSURE=$(CLOSURE)

CTS_INPUTS = flow/clock_tree.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/clock_leaves.tcl flow/clock_procs.tcl $(wildcard constraints/*.sdc) $(CLOSURE_INPUTS)
ROUTE_INPUTS = flow/route_layers.tcl $(wildcard constraints/*.sdc) $(CLOSURE_INPUTS) $(CLOSURE_ROUTE_INPUTS)
FINISH_INPUTS = flow/final_report.tcl $(CLOSURE_INPUTS)

cts: place
	$(call flow_stage,cts,$(CTS_INPUTS),place,$(FLOW_RESULTS)/4_cts.odb,$(CLOSURE_ORFS) do-4_1_cts do-4_cts,,,ROUTING)

global-route: cts
	$(call flow_stage,global-route,$(ROUTE_INPUTS),cts,$(FLOW_RESULTS)/5_1_grt.odb,$(CLOSURE_ORFS) do-5_1_grt,,,FINISH)

# In the flow closure, detailed routing starts only when the clock meets its targets (insertion,
# skew and slew at SS, TT and FF, flow/check_clock.tcl) on the global-route estimate: r21's
# estimate read 345.3 / 91.0 ps at SS, its routed layout 365.8 / 104.0 ps, after three hours of
# routing and ECO. The check's logs are in $(BUILD)/targets_grt. ROUTE_GATE= on make's command
# line routes without it.
ROUTE_GATE ?= $(if $(filter flow,$(CLOSURE)),global-route-clock)

.PHONY: global-route-clock

global-route-clock: global-route
	@hash=$$(cat $(FLOW_STAMPS)/global-route flow/check_clock.tcl constraints/func.sdc | sha256sum | cut -d' ' -f1) && \
	if [ "$$(cat $(FLOW_STAMPS)/global-route-clock 2>/dev/null)" = "$$hash" ]; then \
	  echo "global-route-clock: passed before on these inputs"; \
	else \
	  rm -f $(FLOW_STAMPS)/global-route-clock && \
	  { $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-clock ODB=$(FLOW_RESULTS)/5_1_grt.odb \
	      SPEF= ESTIMATE=global_routing TARGETS_WORK=$(BUILD)/targets_grt || \
	    { echo "global-route-clock: FAIL: the clock misses its targets on the global-route estimate; detailed routing not started"; exit 1; }; } && \
	  echo $$hash > $(FLOW_STAMPS)/global-route-clock; \
	fi

route: global-route $(ROUTE_GATE)
	$(call flow_stage,route,$(ROUTE_INPUTS),global-route,$(FLOW_RESULTS)/5_route.odb,$(CLOSURE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,,FINISH)

finish: route
	$(call flow_stage,finish,$(FINISH_INPUTS),route,$(FLOW_RESULTS)/6_final.gds,$(CLOSURE_ORFS) do-finish do-gds,,,END)

# CI CHECK
# Unconstrained endpoints, names that match nothing, illegal macros and unconnected supplies.
define flow_check
	@mkdir -p $(FLOW_LOGS)
	ODB=$(CI_PLACED_ODB) SDC=constraints/flow.sdc \
	  LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -log $(FLOW_LOGS)/check_placed.log -exit flow/check_placed.tcl
endef

flow-check:
	$(flow_check)

ci-flow: global-place
	$(flow_check)

# LAYOUT PICTURE
# IMAGE names the PNG, for a run record under runs/. The picture is drawn from the signed layout's
# GDS (SIGNED_VARIANT, Makefile); LAYOUT_GDS names another.
IMAGE ?= $(BUILD)/layout.png
LAYOUT_GDS ?= $(SIGNED_RESULTS)/6_final.gds
PYTHON_EXE ?= python3

.PHONY: layout-image

layout-image:
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_image.py $(LAYOUT_GDS) $(IMAGE)
