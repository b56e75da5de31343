VSDB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
# placement and repair results depend on the thread count, so it is fixed
NUM_CORES := 8
# detailed routing runs alone, with the thread count set in config_route.mk
vsdb_route_setting = $(shell sed -n 's/^export $(1) = //p' $(VSDB_ROOT)/flow/config_route.mk)
VSDB_ROUTE_CORES := $(call vsdb_route_setting,VSDB_ROUTE_CORES)

VSDB_WORK := $(VSDB_ROOT)/build/flow
VSDB_RESULTS := $(VSDB_WORK)/results/asap7/vsdb/base
VSDB_REPORTS := $(VSDB_WORK)/reports/asap7/vsdb/base
VSDB_STAMPS := $(VSDB_WORK)/stamps
# the database that signoff and the own checks read, the hold ECO's. With VSDB_FINAL_STAGE= the
# own checks read VSDB_FINAL as it stands, without running the ECO first.
VSDB_FINAL := $(VSDB_WORK)/results/asap7/vsdb/eco
VSDB_FINAL_STAGE := eco

VERILOG_FILES ?= $(addprefix $(VSDB_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(VSDB_ROOT)/design.json'))['files']))"))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 and
# DFFLQx4 have Q outputs and no scan twins with Q, so they are barred ahead of the scan swap.
VSDB_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

VSDB_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(VSDB_ROOT)/flow/config.mk WORK_HOME=$(VSDB_WORK) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)" DONT_USE_CELLS="$(VSDB_DONT_USE)"

# stage inputs
VSDB_SYNTH_IN := $(VERILOG_FILES) $(VSDB_ROOT)/flow/config.mk $(VSDB_ROOT)/flow/synth.tcl \
  $(VSDB_ROOT)/constraints/func.sdc
VSDB_FLOORPLAN_IN := $(VSDB_STAMPS)/synth $(VSDB_ROOT)/flow/config.mk \
  $(VSDB_ROOT)/constraints/func.sdc $(addprefix $(VSDB_ROOT)/flow/, \
  floorplan_pre.tcl scan_swap.tcl observe.tcl macro_place.tcl pdn.tcl bumps.tcl)
VSDB_PLACE_IN := $(VSDB_STAMPS)/floorplan $(VSDB_ROOT)/flow/config.mk \
  $(VSDB_ROOT)/constraints/func.sdc $(addprefix $(VSDB_ROOT)/flow/, pins.tcl scan_stitch.tcl place_post.tcl observe.tcl)
VSDB_CTS_IN := $(VSDB_STAMPS)/place $(VSDB_ROOT)/flow/config.mk $(VSDB_ROOT)/flow/config_cts.mk \
  $(VSDB_ROOT)/constraints/func.sdc \
  $(addprefix $(VSDB_ROOT)/flow/, cts_pre.tcl cts_post.tcl cts_balance.tcl cts_report.tcl observe.tcl)
VSDB_GRT_IN := $(VSDB_STAMPS)/cts $(VSDB_ROOT)/flow/config_cts.mk $(VSDB_ROOT)/flow/config_route.mk $(addprefix $(VSDB_ROOT)/flow/, \
  grt_pre.tcl grt_post.tcl cts_report.tcl observe.tcl eco.tcl eco_clock.tcl) $(VSDB_ROOT)/constraints/func.sdc
VSDB_ROUTE_A_IN := $(VSDB_STAMPS)/grt $(VSDB_ROOT)/flow/config_route.mk \
  $(addprefix $(VSDB_ROOT)/flow/, config_drt.mk drt_pre.tcl drt_post.tcl upper_grid.tcl)
VSDB_ROUTE_IN := $(VSDB_STAMPS)/route_a $(addprefix $(VSDB_ROOT)/flow/, route_resume.tcl upper_grid.tcl)
VSDB_FINISH_IN := $(VSDB_STAMPS)/route $(VSDB_ROOT)/flow/config_route.mk $(VSDB_ROOT)/flow/final_pre.tcl
VSDB_ECO_IN := $(VSDB_STAMPS)/finish $(VSDB_ROOT)/flow/config_route.mk $(VSDB_ROOT)/flow/eco.tcl $(VSDB_ROOT)/flow/extract.tcl $(VSDB_ROOT)/flow/eco_clock.tcl $(VSDB_ROOT)/flow/observe.tcl $(VSDB_ROOT)/flow/flow.mk \
  $(VSDB_ROOT)/constraints/func.sdc $(addprefix $(VSDB_ROOT)/flow/, eco_skew.tcl eco_slew.tcl eco_route.tcl eco_held.py eco_route_held.tcl eco_patch.tcl eco_check.tcl)
VSDB_IR_IN := $(VSDB_STAMPS)/place $(addprefix $(VSDB_ROOT)/flow/, ir_estimate.tcl bumps.tcl)

# A stage runs again when the sha256 of its inputs' content, the settings and the stamps of
# earlier stages differ from its own stamp. Dates are never compared.
define vsdb_stage
	@mkdir -p $(VSDB_STAMPS)
	@digest=$$( (sha256sum $(2) | cut -c1-64; echo "$(NUM_CORES) $(VSDB_DONT_USE)") | sha256sum | cut -c1-64); \
	if [ -f $(VSDB_STAMPS)/$(1) ] && [ "$$(cat $(VSDB_STAMPS)/$(1))" = "$$digest" ] && [ -f $(3) ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(VSDB_STAMPS)/$(1) && $(4) && echo "$$digest" > $(VSDB_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts grt route_a route finish eco_repair eco_route eco ir check_placed timing stage_timing

synth:
	$(call vsdb_stage,synth,$(VSDB_SYNTH_IN),$(VSDB_RESULTS)/1_synth.odb, \
	  $(VSDB_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call vsdb_stage,floorplan,$(VSDB_FLOORPLAN_IN),$(VSDB_RESULTS)/2_floorplan.odb, \
	  $(VSDB_ORFS) do-floorplan)

place: floorplan
	$(call vsdb_stage,place,$(VSDB_PLACE_IN),$(VSDB_RESULTS)/3_place.odb, \
	  $(VSDB_ORFS) do-place)

cts: place
	$(call vsdb_stage,cts,$(VSDB_CTS_IN),$(VSDB_RESULTS)/4_cts.odb, \
	  $(VSDB_ORFS) do-cts)

# global route, then the ECO's FF and SS rounds on global-route parasitics (flow/eco.tcl), so
# that detailed routing starts from what the ECO would otherwise change on the routed block
VSDB_GRT_ECO_RUN = $(VSDB_ECO_RUN) VSDB_ECO_PARASITICS=global_route \
  VSDB_ECO_REPORTS=$(VSDB_REPORTS)/grt_eco \
  VSDB_ECO_HOLD_MARGIN=$(call vsdb_route_setting,VSDB_GRT_ECO_HOLD_MARGIN) \
  VSDB_ECO_SETUP_MARGIN=$(call vsdb_route_setting,VSDB_GRT_ECO_SETUP_MARGIN) \
  VSDB_ECO_CLOCK_TRIGGER=$(call vsdb_route_setting,VSDB_GRT_ECO_CLOCK_TRIGGER) \
  VSDB_ECO_CLOCK_TARGET=$(call vsdb_route_setting,VSDB_GRT_ECO_CLOCK_TARGET)
grt: cts
	$(call vsdb_stage,grt,$(VSDB_GRT_IN),$(VSDB_RESULTS)/5_1_grt.odb, \
	  $(VSDB_ORFS) do-5_1_grt && \
	  cp $(VSDB_RESULTS)/5_1_grt.odb $(VSDB_RESULTS)/5_1_grt_flow.odb && \
	  $(VSDB_GRT_ECO_RUN) VSDB_CORNER=FF VSDB_ECO_IN=$(VSDB_RESULTS)/5_1_grt_flow.odb \
	    VSDB_ECO_OUT=$(VSDB_RESULTS)/5_1_grt_ff.odb openroad -no_init -threads $(NUM_CORES) -exit flow/eco.tcl && \
	  $(VSDB_GRT_ECO_RUN) VSDB_CORNER=SS VSDB_ECO_IN=$(VSDB_RESULTS)/5_1_grt_ff.odb \
	    VSDB_ECO_OUT=$(VSDB_RESULTS)/5_1_grt.odb openroad -no_init -threads $(NUM_CORES) -exit flow/eco.tcl)

# Detailed routing is two stages. route_a runs the flow's router for up to VSDB_ROUTE_A_PASSES + 1
# passes, by default its whole schedule. When route_a ends with markers, route takes the wires off
# the nets that they name, routes them again and repairs the markers left, in a session of its own
# (flow/route_resume.tcl); route then fills. Both take the grid above M7 off while they route and
# put it back after (flow/upper_grid.tcl).
include $(VSDB_ROOT)/flow/config_drt.mk
route_a: grt
	$(call vsdb_stage,route_a,$(VSDB_ROUTE_A_IN),$(VSDB_RESULTS)/5_2_route_a.odb, \
	  $(VSDB_ORFS) NUM_CORES=$(VSDB_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(VSDB_ROUTE_A_PASSES) \
	    PRE_DETAIL_ROUTE_TCL=$(VSDB_ROOT)/flow/drt_pre.tcl POST_DETAIL_ROUTE_TCL=$(VSDB_ROOT)/flow/drt_post.tcl \
	    do-5_2_route && \
	  cp $(VSDB_RESULTS)/5_2_route.odb $(VSDB_RESULTS)/5_2_route_a.odb && \
	  cp $(VSDB_REPORTS)/5_route_drc.rpt $(VSDB_REPORTS)/5_route_a_drc.rpt)

route: route_a
	$(call vsdb_stage,route,$(VSDB_ROUTE_IN),$(VSDB_RESULTS)/5_route.odb, \
	  cd $(VSDB_ROOT) && VSDB_RESUME_IN=$(VSDB_RESULTS)/5_2_route_a.odb \
	    VSDB_RESUME_DRC=$(VSDB_REPORTS)/5_route_a_drc.rpt VSDB_RESUME_OUT=$(VSDB_RESULTS)/5_2_route.odb \
	    VSDB_RESUME_REPORT=$(VSDB_REPORTS)/5_route_drc.rpt \
	    openroad -no_init -threads $(VSDB_ROUTE_CORES) -log $(VSDB_WORK)/logs/asap7/vsdb/base/5_2_route_resume.log \
	      -exit flow/route_resume.tcl && \
	  $(VSDB_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

# fill, final report (netlist, DEF, SPEF) and GDS
finish: route
	$(call vsdb_stage,finish,$(VSDB_FINISH_IN),$(VSDB_RESULTS)/6_final.gds, \
	  $(VSDB_ORFS) do-finish do-gds)

# hold ECO on the routed database, as the flow variant eco: the register skew and clock-pin slew
# rounds with their own routing round, the FF and SS repair rounds, each in a session of its own, the routing round,
# then fill, the final report and the GDS
VSDB_ECO_RESULTS := $(VSDB_FINAL)
VSDB_ECO_RUN = cd $(VSDB_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  VSDB_DONT_USE="$(VSDB_DONT_USE)" MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  VSDB_ECO_REPORTS=$(VSDB_WORK)/reports/asap7/vsdb/eco VSDB_ECO_HOLD_MARGIN=$(VSDB_ECO_HOLD_MARGIN) \
  VSDB_ECO_SETUP_MARGIN=$(VSDB_ECO_SETUP_MARGIN) VSDB_ROUTE_CORES=$(VSDB_ROUTE_CORES) \
  VSDB_ECO_CLOCK_TRIGGER=$(VSDB_ECO_CLOCK_TRIGGER) VSDB_ECO_CLOCK_TARGET=$(VSDB_ECO_CLOCK_TARGET)
VSDB_ECO_HOLD_MARGIN := 5
VSDB_ECO_SETUP_MARGIN := 10
VSDB_ECO_CLOCK_TRIGGER := 0
VSDB_ECO_CLOCK_TARGET := 5
# 5 ps under the skew limit of doc/spec.rst, Clock tree, for the routing rounds that follow
VSDB_ECO_SKEW_TARGET := 95
# 5 ps under the clock-pin slew limit at TT, for the same reason
VSDB_ECO_SLEW_TARGET := 55
VSDB_ECO_ROUTE_IN := $(VSDB_STAMPS)/eco_repair $(VSDB_ROOT)/flow/eco_route.tcl $(VSDB_ROOT)/flow/config_route.mk \
  $(VSDB_ROOT)/flow/eco_held.py $(VSDB_ROOT)/flow/eco_route_held.tcl $(VSDB_ROOT)/flow/eco_patch.tcl $(VSDB_ROOT)/flow/eco_check.tcl
VSDB_ECO_FINISH_IN := $(VSDB_STAMPS)/eco_route $(VSDB_ROOT)/flow/eco_fill.tcl

eco_repair: finish
	$(call vsdb_stage,eco_repair,$(VSDB_ECO_IN),$(VSDB_ECO_RESULTS)/eco_ss.odb, \
	  mkdir -p $(VSDB_ECO_RESULTS) && \
	  $(VSDB_ECO_RUN) VSDB_ECO_REPORTS=$(VSDB_WORK)/reports/asap7/vsdb/eco/skew VSDB_ECO_SKEW_TARGET=$(VSDB_ECO_SKEW_TARGET) \
	    VSDB_ECO_IN=$(VSDB_RESULTS)/6_final.odb VSDB_ECO_OUT=$(VSDB_ECO_RESULTS)/eco_skew.odb \
	    openroad -no_init -threads $(NUM_CORES) -exit flow/eco_skew.tcl && \
	  $(VSDB_ECO_RUN) VSDB_ECO_REPORTS=$(VSDB_WORK)/reports/asap7/vsdb/eco/slew VSDB_ECO_SLEW_TARGET=$(VSDB_ECO_SLEW_TARGET) \
	    VSDB_ECO_IN=$(VSDB_ECO_RESULTS)/eco_skew.odb VSDB_ECO_OUT=$(VSDB_ECO_RESULTS)/eco_slew.odb \
	    openroad -no_init -threads $(NUM_CORES) -exit flow/eco_slew.tcl && \
	  $(VSDB_ECO_RUN) VSDB_ECO_REPORTS=$(VSDB_WORK)/reports/asap7/vsdb/eco/skew \
	    VSDB_ECO_IN=$(VSDB_ECO_RESULTS)/eco_slew.odb VSDB_ECO_OUT=$(VSDB_ECO_RESULTS)/eco_skew_routed.odb \
	    openroad -no_init -threads $(VSDB_ROUTE_CORES) -exit flow/eco_route.tcl && \
	  $(VSDB_ECO_RUN) VSDB_CORNER=FF VSDB_ECO_IN=$(VSDB_ECO_RESULTS)/eco_skew_routed.odb \
	    VSDB_ECO_OUT=$(VSDB_ECO_RESULTS)/eco_ff.odb openroad -no_init -threads $(NUM_CORES) -exit flow/eco.tcl && \
	  $(VSDB_ECO_RUN) VSDB_CORNER=SS VSDB_ECO_IN=$(VSDB_ECO_RESULTS)/eco_ff.odb \
	    VSDB_ECO_OUT=$(VSDB_ECO_RESULTS)/eco_ss.odb openroad -no_init -threads $(NUM_CORES) -exit flow/eco.tcl)

eco_route: eco_repair
	$(call vsdb_stage,eco_route,$(VSDB_ECO_ROUTE_IN),$(VSDB_ECO_RESULTS)/eco_routed.odb, \
	  $(VSDB_ECO_RUN) VSDB_ECO_IN=$(VSDB_ECO_RESULTS)/eco_ss.odb VSDB_ECO_OUT=$(VSDB_ECO_RESULTS)/eco_routed.odb \
	    openroad -no_init -threads $(VSDB_ROUTE_CORES) -exit flow/eco_route.tcl)

eco: eco_route
	$(call vsdb_stage,eco,$(VSDB_ECO_FINISH_IN),$(VSDB_ECO_RESULTS)/6_final.gds, \
	  $(VSDB_ECO_RUN) VSDB_ECO_IN=$(VSDB_ECO_RESULTS)/eco_routed.odb VSDB_ECO_OUT=$(VSDB_ECO_RESULTS)/6_1_fill.odb \
	    openroad -no_init -threads $(NUM_CORES) -exit flow/eco_fill.tcl && \
	  cp $(VSDB_RESULTS)/6_final.sdc $(VSDB_ECO_RESULTS)/6_1_fill.sdc && \
	  $(VSDB_ORFS) FLOW_VARIANT=eco do-6_report do-gds)

ir: place
	$(call vsdb_stage,ir,$(VSDB_IR_IN),$(VSDB_REPORTS)/ir_estimate.txt, \
	  cd $(VSDB_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VSDB_RESULTS=$(VSDB_RESULTS) \
	  VSDB_REPORTS=$(VSDB_REPORTS) openroad -no_init -threads $(NUM_CORES) -exit flow/ir_estimate.tcl)

check_placed: place
	cd $(VSDB_ROOT) && python3 flow/check_placed.py --odb $(VSDB_RESULTS)/3_place.odb \
	  --config flow/config.mk

# placed timing at SS with the committed functional constraints
timing: place
	cd $(VSDB_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VSDB_RESULTS=$(VSDB_RESULTS) \
	  VSDB_TIMING=$(VSDB_REPORTS)/placed_timing openroad -no_init -threads $(NUM_CORES) -exit flow/placed_timing.tcl
	cat $(VSDB_REPORTS)/placed_timing/summary.txt

# timing of a later stage's database, one corner and mode a session:
# make stage_timing STAGE=4_cts CORNER=SS MODE=func
STAGE ?= 4_cts
CORNER ?= SS
MODE ?= func
stage_timing:
	cd $(VSDB_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VSDB_ODB=$(VSDB_RESULTS)/$(STAGE).odb \
	  VSDB_CORNER=$(CORNER) VSDB_MODE=$(MODE) VSDB_SPEF=$(SPEF) \
	  VSDB_TIMING=$(VSDB_REPORTS)/timing_$(STAGE)_$(MODE)_$(CORNER) \
	  openroad -no_init -threads 2 -exit flow/stage_timing.tcl > /dev/null
	cat $(VSDB_REPORTS)/timing_$(STAGE)_$(MODE)_$(CORNER)/summary.txt
