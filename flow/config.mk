VSDB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VSDB_FLOW := $(VSDB_ROOT)/flow

export DESIGN_NAME = vsdb
export DESIGN_NICKNAME = vsdb
export PLATFORM = asap7

# design
VSDB_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(VSDB_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(VSDB_ROOT)/,$(VSDB_RTL))
export SDC_FILE = $(VSDB_ROOT)/constraints/func.sdc
export VSDB_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(VSDB_FLOW)/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export VSDB_CLOCK_GATE = ICGx1_ASAP7_75t_L
export VSDB_GATE_MIN_FLOPS = 4

# floorplan
# The outline was sized at the RTL freeze for 53% utilization at 1.2:1 (doc/spec.rst, Floorplan)
# and is fixed since.
export VSDB_UTILIZATION = 53
export VSDB_DIE_AREA = 0 0 158.112 132.300
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(VSDB_FLOW)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(VSDB_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VSDB_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export VSDB_MACRO_CHANNEL = 9
export PDN_TCL = $(VSDB_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(VSDB_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VSDB_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(VSDB_FLOW)/place_post.tcl
export PLACE_DENSITY_LB_ADDON = 0.10
export VSDB_SCAN_CHAINS = 16
export VSDB_LOCKUP = DLLx1_ASAP7_75t_L
export VSDB_ASYNC_PORTS = jtag_trst_n

# later stages
include $(VSDB_FLOW)/config_cts.mk
include $(VSDB_FLOW)/config_route.mk
