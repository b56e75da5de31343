VSDB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
# placement and repair results depend on the thread count, so it is fixed
NUM_CORES := 4

VSDB_WORK := $(VSDB_ROOT)/build/flow
VSDB_RESULTS := $(VSDB_WORK)/results/asap7/vsdb/base
VSDB_REPORTS := $(VSDB_WORK)/reports/asap7/vsdb/base
VSDB_STAMPS := $(VSDB_WORK)/stamps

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
  floorplan_size.tcl scan_swap.tcl macro_place.tcl pdn.tcl bumps.tcl)
VSDB_PLACE_IN := $(VSDB_STAMPS)/floorplan $(VSDB_ROOT)/flow/config.mk \
  $(VSDB_ROOT)/constraints/func.sdc $(addprefix $(VSDB_ROOT)/flow/, pins.tcl scan_stitch.tcl place_post.tcl)
VSDB_CTS_IN := $(VSDB_STAMPS)/place $(VSDB_ROOT)/flow/config.mk $(VSDB_ROOT)/constraints/func.sdc \
  $(addprefix $(VSDB_ROOT)/flow/, cts_pre.tcl cts_post.tcl cts_balance.tcl cts_report.tcl)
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

.PHONY: synth floorplan place cts ir check_placed timing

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
