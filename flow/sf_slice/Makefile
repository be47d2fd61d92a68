# Slice partition flow

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(REPO_ROOT)/build/sf_slice
NUM_CORES ?= 8
ORFS_TARGET ?= 3_3_place_gp
RESULTS = $(WORK_HOME)/results/asap7/sf_slice/base
OBJECTS = $(WORK_HOME)/objects/asap7/sf_slice/base
PLACED = $(RESULTS)/3_3_place_gp.odb

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin. SDFH stays usable, so that the
# repair can size the scan flops.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(REPO_ROOT)/flow/sf_slice/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# The flow's own settings and scripts
SETTINGS = $(REPO_ROOT)/flow/sf_slice/Makefile \
	$(REPO_ROOT)/flow/sf_slice/config.mk \
	$(REPO_ROOT)/flow/sf_slice/macro_place.tcl \
	$(REPO_ROOT)/flow/sf_slice/pins.tcl \
	$(REPO_ROOT)/flow/sf_slice/pdn.tcl \
	$(REPO_ROOT)/flow/scripts/scan_replace.tcl \
	$(REPO_ROOT)/flow/scripts/scan_stitch.tcl \
	$(REPO_ROOT)/flow/scripts/tapcell.tcl \
	$(REPO_ROOT)/flow/scripts/clear_blockages.tcl \
	$(REPO_ROOT)/flow/scripts/post_cts.tcl \
	$(REPO_ROOT)/constraints/sf_slice.sdc

.PHONY: all flow check early image clean orfs-%

all: flow check

# Start over from synthesis when a setting changes
# ORFS tracks only its inputs' files, not the settings that shaped them.
$(OBJECTS)/settings.stamp: $(SETTINGS)
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects
	mkdir -p $(OBJECTS)
	touch $@

flow: $(OBJECTS)/settings.stamp
	$(ORFS) $(ORFS_TARGET)

check: $(PLACED)
	$(ORFS) vars > /dev/null
	FLOW_VARS=$(OBJECTS)/vars.tcl ODB=$(PLACED) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit $(REPO_ROOT)/flow/sf_slice/check_floorplan.tcl

early: $(PLACED)
	cd $(REPO_ROOT) && signoff run signoff/sf_slice.toml --early $(PLACED)

image: $(PLACED)
	ODB=$(PLACED) IMAGE=$(WORK_HOME)/sf_slice_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(REPO_ROOT)/flow/scripts/save_layout_image.tcl

clean:
	rm -rf $(WORK_HOME)

orfs-%: $(OBJECTS)/settings.stamp
	$(ORFS) $*
