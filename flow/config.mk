export DESIGN_NAME = hoverla_shp
export PLATFORM = ihp-sg13g2

SOURCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export SOURCE_ROOT
export FLOW_SCRIPTS = $(SOURCE_ROOT)/flow
export CONSTRAINTS_DIR = $(SOURCE_ROOT)/constraints

# read once here, because make expands a recursive variable with a shell call at every use
ifeq ($(origin VERILOG_FILES), undefined)
  VERILOG_FILES := $(addprefix $(SOURCE_ROOT)/,$(shell tclsh $(FLOW_SCRIPTS)/design_files.tcl files))
endif
ifeq ($(origin VERILOG_INCLUDE_DIRS), undefined)
  VERILOG_INCLUDE_DIRS := $(addprefix $(SOURCE_ROOT)/,$(shell tclsh $(FLOW_SCRIPTS)/design_files.tcl inc))
endif
export VERILOG_FILES
export VERILOG_INCLUDE_DIRS
export SDC_FILE = $(CONSTRAINTS_DIR)/hoverla_shp_flow.sdc

# line buffer macro and corners
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
# the kit characterizes its memories at -55 C and its cells at -40 C, and no closer pair exists
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS = 1

# floorplan
DIE_WIDTH = 1850
DIE_HEIGHT = 1410
# the core is inset by whole sites and rows, so that rows, tracks and macros share one grid
CORE_INSET_X = 10.08
CORE_INSET_Y = 11.34
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := $(CORE_INSET_X) $(CORE_INSET_Y) \
	$(shell awk 'BEGIN {print $(DIE_WIDTH) - $(CORE_INSET_X)}') $(shell awk 'BEGIN {print $(DIE_HEIGHT) - $(CORE_INSET_Y)}')
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export PLATFORM_TCL = $(FLOW_SCRIPTS)/strict_names.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supplies.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/sram_drivers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl

# repair
# Sign-off's extraction reads about 12% more capacitance at the slow corner than the flow's estimates, so slew and
# capacitance are repaired with a 15% margin from placement on, and setup with 0.2 ns, so that the routed design
# needs little repair after detailed routing.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
# the SRAM input drivers (sram_drivers.tcl) must stay
export SKIP_BUFFER_REMOVAL = 1

# clock tree, routing and finishing
include $(FLOW_SCRIPTS)/backend.mk
