# Snoop filter top flow

export PLATFORM = asap7
export DESIGN_NAME = snoop_filter
export DESIGN_NICKNAME = snoop_filter

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/snoop_filter
# The routed slice's views; run.sh points this at early views of an unrouted slice on request.
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/sf_slice/views

# Sources and constraints
# The slice is read from its abstract, so its own sources stay out of this list.
TOP_MODULES = sf_pkg snoop_filter sf_ingress sf_steer sf_victim_copy sf_collect sf_biq \
              sf_regfile_64x64 sf_probe_arb sf_ha_arb sf_fifo sf_apb_regs sf_config_sync \
              sf_status_sync sf_error_counters sf_sync2 sf_reset_sync sf_clock_gate
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/snoop_filter.sdc
# The clock tree hook reads the constraints again after the flow has dropped SDC_FILE.
export TOP_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Macros
# The slice is a hardened block here, and the queue memory comes from the platform.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_VIEWS)/sf_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/sf_slice_slow.lib
# The platform's SRAMs have no layout, but the slice's own must be merged into the top.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(wildcard $(SLICE_VIEWS)/sf_slice.gds)

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/sf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/sf_slice_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# Synthesis
# The platform assigns its own dont-use list after this file is read, so the list is forced here.
# DFFHQx4 has no scan twin, and the scan flops and clock gates are only placed by the scan script and the RTL.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan
# The outline follows the slice abstract: the column is four slices and three channels high,
# the west and east strips stay 100 um wide and the north strip 25 um high.
export SLICE_CHANNEL = 10.0
SIDE_STRIP = 100
NORTH_STRIP = 25
CORE_MARGIN = 2.16
OUTLINE := $(shell awk -v side=$(SIDE_STRIP) -v north=$(NORTH_STRIP) -v channel=$(SLICE_CHANNEL) \
  -v margin=$(CORE_MARGIN) '$$1 == "SIZE" { printf "%d %d", 2 * (side + margin) + $$2 + 1, \
  4 * $$4 + 3 * channel + north + 2 * margin + 1; exit }' $(SLICE_VIEWS)/sf_slice.lef)
export DIE_AREA = 0 0 $(OUTLINE)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo $(OUTLINE) | awk -v margin=$(CORE_MARGIN) \
  '{ printf "%.2f %.2f", $$1 - margin, $$2 - margin }')
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export QUEUE_OFFSET = 24.0
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
# Half the slice channel and a little more, so that no row is left inside a channel
export MACRO_ROWS_HALO_Y = 5.2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_chains.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export TOP_SCAN_CHAINS = $(shell sed -nE 's/.*localparam +int +TOP_SCAN_CHAINS *= *([0-9]+).*/\1/p' $(PROJECT_ROOT)/rtl/sf_pkg.sv)
export SLICE_SCAN_CHAINS = $(shell sed -nE 's/.*localparam +int +SLICE_SCAN_CHAINS *= *([0-9]+).*/\1/p' $(PROJECT_ROOT)/rtl/sf_pkg.sv)

# Placement
# The strips hold about 11% of their area in cells. At the platform's density
# of 0.60 the placer packed the strips' logic in dense clusters beside the
# slice column, and detailed routing left 1,839 local M2 and M3 markers after
# three passes and two hours (run 007). A lower density spreads the clusters
# over the free area, and a site of padding on each side of every cell leaves
# room for M1 and M2 pin access.
export PLACE_DENSITY = 0.35
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Routing
# Long nets on M2 read about a third slower once extracted than the global
# route's estimate (run 011), so the global router assigns layers by resistance.
export PRE_GLOBAL_ROUTE_TCL = $(LEGALIZE_TCL)
export ENABLE_RESISTANCE_AWARE = 1
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Clock tree and repair
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export LEGALIZE_TCL = $(TOP_FLOW)/legalize.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SLICE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_REORDER_TCL = $(TOP_FLOW)/scan_reorder.tcl

# ECO on the routed database
# The flow repairs on global-route parasitics. The ECO stage times the routed
# database on its own extraction and repairs what is still missed there: pins
# over 80% of their slew limit where any pin is over it, setup within 5 ps of a
# miss and hold within 10 ps. The stage then routes the whole top again in
# detail, after which one pin read 327 ps against the limit of 320 ps with a
# margin of 10% in run 014. Hold takes the wider margin because the slices'
# timing views read hold better than the flat netlist does: with 5 ps, sign-off
# read +2.0 ps and flat timing -1.3 ps, on a path from a slice into the top's
# result FIFO (run 018).
export ECO_EXTRACT_TCL = $(TOP_FLOW)/eco_extract.tcl
export ECO_TCL = $(TOP_FLOW)/eco.tcl
export ECO_SLEW_MARGIN = 20
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10

# Final report
# The ECO stage and the final report time the top in the sign-off modes, one
# session a mode and corner.
export MODE_TIMING_SH = $(TOP_FLOW)/mode_timing.sh
export MODE_TIMING_TCL = $(TOP_FLOW)/mode_timing.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_corners.tcl

# Reroute after the ECO stage
# Nets that sign-off's routing check flags, and the detailed router passed, are
# routed again by the held-net method with every other wire kept.
export REROUTE_NETS = $(TOP_FLOW)/reroute_nets.txt
export REROUTE_SCRIPTS = $(TOP_FLOW)/reroute.sh $(PROJECT_ROOT)/eco/held_route.sh \
	$(PROJECT_ROOT)/eco/held_route.tcl $(PROJECT_ROOT)/eco/held_check.tcl
