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
# about 6 um. The height gives 53% utilization of the core left after the
# macros and their 2 um halos on the routed design, whose cells came out 16%
# larger than at global placement (about 2,450 um2 against 2,110 um2). The
# outline is 371 x 0.432 um by 34 x 2.16 um (272 rows), so it stays on the
# site, row and M4/M5 track grids wherever the top places it.
export DIE_AREA = 0 0 160.272 73.44
export CORE_AREA = 1.08 1.08 159.192 72.36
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
export PRE_RESIZE_TCL = $(SLICE_SCRIPTS)/sram_fanout.tcl
export SCAN_CHAINS := $(shell sed -nE 's/.*localparam +int +SLICE_SCAN_CHAINS *= *([0-9]+).*/\1/p' $(REPO_ROOT)/rtl/sf_pkg.sv)

# Clock tree
# The SRAM clock pins leave the net before the tree is built and join the
# register tree after it, so that the builder puts no SRAM on a macro tree of
# its own. BUFx12 has half the input load of BUFx16f and BUFx24 (1.25 against
# 2.44 fF), which keeps each tree level light, and its 368 fF limit is several
# times the largest cluster and trunk wire of a block this small.
# The port budgets count from the mean clock arrival, so the repair after the
# tree runs in POST_CTS_TCL with the SDC read again. ORFS has unset SDC_FILE by
# then, hence CONSTRAINTS_SDC.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(SLICE_SCRIPTS)/clock_tree_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_SCRIPTS)/clock_tree_post.tcl

# Leaf clusters
# Left to the buffer's load limit, leaves spanned up to 90 um and 16 clock
# pins saw 95 ps edges at the typical corner, against the 60 ps that sign-off
# allows on ASAP7. These limits brought it to 9 pins and 85 ps. The rest lie
# on the last level of the input register's H-tree, whose split stops at 15
# sinks whatever the cluster size. The clock tree hook then splits every leaf
# that spans more than LEAF_SPLIT_SPAN um by place, into groups of at most
# LEAF_SPLIT_GROUP um, each with a twin of the leaf buffer (leaf_split.tcl).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export LEAF_SPLIT_SPAN = 45
export LEAF_SPLIT_GROUP = 35

# Repair margins
# Hold inside a block reads 4 to 6 ps worse in the top's flat timing than
# alone. With a margin of 5 ps the routed slice kept only 0.7 ps at the fast
# corner (run 008), so the margin is 10 ps. At 15 ps the repair buffered about
# 1,500 scan links that already held with 5 to 15 ps to spare. Sign-off extraction
# read up to 340 ps of slew on nets that the flow had left just under the
# library's 320 ps.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20

# Global route
# Antenna repair runs in the hook, which also judges whether to route.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(SLICE_SCRIPTS)/global_route_post.tcl

# Final report and GDS
export POST_FINAL_REPORT_TCL = $(SLICE_SCRIPTS)/final_report.tcl
export GDS_ALLOW_EMPTY = fakeram.*
