# Slice partition flow settings

export REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(REPO_ROOT)/flow/scripts
export SLICE_SCRIPTS = $(REPO_ROOT)/flow/sf_slice

export PLATFORM = asap7
export DESIGN_NAME = sf_slice
export DESIGN_NICKNAME = sf_slice

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The RTL files are the ones that the sign-off design lists for the slice.
export VERILOG_FILES := $(addprefix $(REPO_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(REPO_ROOT)/designs/sf_slice.json'))['files']))"))
export SDC_FILE = $(REPO_ROOT)/constraints/sf_slice.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The SRAM row sets the width: eight 16.72 um macros and four pin channels of
# about 6 um. The height then gives 53% utilization of the core left after the
# macros and their 2 um halos, for about 2,100 um2 of cells at global
# placement. The outline is 371 x 0.432 um by 255 rows, so it stays on the
# site, row and M4/M5 track grids wherever the top places it.
export DIE_AREA = 0 0 160.272 68.85
export CORE_AREA = 1.08 1.08 159.192 67.77
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(SLICE_SCRIPTS)/macro_place.tcl
export IO_CONSTRAINTS = $(SLICE_SCRIPTS)/pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(SLICE_SCRIPTS)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/clear_blockages.tcl
export SCAN_CHAINS := $(shell sed -nE 's/.*localparam +int +SLICE_SCAN_CHAINS *= *([0-9]+).*/\1/p' $(REPO_ROOT)/rtl/sf_pkg.sv)

# Clock tree
# The port budgets count from the mean clock arrival, so the repair after the
# tree runs in POST_CTS_TCL with the SDC read again. ORFS has unset SDC_FILE by
# then, hence CONSTRAINTS_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
