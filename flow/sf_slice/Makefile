# Slice partition flow

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(REPO_ROOT)/build/sf_slice
ORFS_TARGET ?= 3_3_place_gp
RESULTS = $(WORK_HOME)/results/asap7/sf_slice/base
REPORTS = $(WORK_HOME)/reports/asap7/sf_slice/base
OBJECTS = $(WORK_HOME)/objects/asap7/sf_slice/base
PLACED = $(RESULTS)/3_3_place_gp.odb
ROUTED = $(RESULTS)/6_final.odb
VIEWS = $(WORK_HOME)/views
SLICE = $(REPO_ROOT)/flow/sf_slice

# Pin the thread count
# Placement and repair results change with the number of threads, so a run
# repeats only with the same count, whatever the caller passes.
override NUM_CORES := 8

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin. SDFH stays usable, so that the
# repair can size the scan flops.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

# Run the flow without the caller's make flags
# Under make -j2 the flow's steps, which name some of their products only as side
# effects, started out of order and stopped ('no rule to make 2_1_floorplan.sdc').
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SLICE)/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Stage inputs, relative to the repository
# The settings on the command line, config.mk, the SDC and the RTL feed every
# stage. Each hook feeds its own stage and those after it.
RTL_FILES := $(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(REPO_ROOT)/designs/sf_slice.json'))['files']))")
SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)

# Settings of the finish stage alone
# They stay out of config.mk, which feeds every stage's digest, so that a
# change here reruns only the finish stage on the routed database.
FINAL_SLEW_MARGIN = 5

SYNTH_INPUTS = flow/sf_slice/config.mk constraints/sf_slice.sdc $(RTL_FILES)
FLOORPLAN_INPUTS = flow/sf_slice/macro_place.tcl flow/sf_slice/pins.tcl flow/sf_slice/pdn.tcl \
	flow/scripts/scan_replace.tcl flow/scripts/tapcell.tcl
PLACE_INPUTS = flow/scripts/scan_stitch.tcl flow/scripts/clear_blockages.tcl flow/sf_slice/sram_fanout.tcl
CTS_INPUTS = flow/sf_slice/clock_tree_pre.tcl flow/sf_slice/clock_tree_post.tcl flow/sf_slice/leaf_split.tcl \
	flow/scripts/post_cts.tcl
GRT_INPUTS = flow/sf_slice/global_route_post.tcl
ROUTE_INPUTS =
FINISH_INPUTS = flow/sf_slice/final_report.tcl flow/sf_slice/final_slew.tcl flow/sf_slice/final_slew_find.tcl flow/scripts/utilization.tcl
VIEWS_INPUTS = flow/sf_slice/views.tcl constraints/sf_slice.sdc

# Chain the stage digests
# Each digest covers the names and contents of its inputs and the digest of
# the stage before, so a change reruns its own stage and every later one.
digest = $(firstword $(shell cd $(REPO_ROOT) && { echo '$(1)'; [ -z "$(strip $(2))" ] || sha256sum $(2); } | sha256sum))
SYNTH_DIGEST := $(call digest,$(SETTINGS),$(SYNTH_INPUTS))
FLOORPLAN_DIGEST := $(call digest,$(SYNTH_DIGEST),$(FLOORPLAN_INPUTS))
PLACE_DIGEST := $(call digest,$(FLOORPLAN_DIGEST),$(PLACE_INPUTS))
CTS_DIGEST := $(call digest,$(PLACE_DIGEST),$(CTS_INPUTS))
GRT_DIGEST := $(call digest,$(CTS_DIGEST),$(GRT_INPUTS))
ROUTE_DIGEST := $(call digest,$(GRT_DIGEST),$(ROUTE_INPUTS))
FINISH_DIGEST := $(call digest,$(ROUTE_DIGEST) FINAL_SLEW_MARGIN=$(FINAL_SLEW_MARGIN),$(FINISH_INPUTS))
VIEWS_DIGEST := $(call digest,$(FINISH_DIGEST),$(VIEWS_INPUTS))

.PHONY: all flow final views check early image stamps clean orfs-%

all: flow check

# Reuse or clear each stage by its stamp
stamps:
	@sh $(SLICE)/stamps.sh $(WORK_HOME) synth=$(SYNTH_DIGEST) floorplan=$(FLOORPLAN_DIGEST) \
	  place=$(PLACE_DIGEST) cts=$(CTS_DIGEST) grt=$(GRT_DIGEST) route=$(ROUTE_DIGEST) \
	  finish=$(FINISH_DIGEST) views=$(VIEWS_DIGEST)

flow: stamps
	$(ORFS) $(ORFS_TARGET)

# Route only from a global route without overflow and nearly met setup
final: stamps
	$(ORFS) 5_1_grt
	@grep -q '^global_route_post: PASS' $(REPORTS)/5_1_grt_judge.rpt || \
	  { cat $(REPORTS)/5_1_grt_judge.rpt; echo "final: global route not good enough to route"; exit 1; }
	@# The flow remakes the GDS merge at every call, since its rule names a target that
	@# is always out of date, and the new GDS differs in the dates of its header. A kept
	@# finish stage is therefore not handed to the flow, so that its GDS keeps its bytes.
	@if [ -f $(RESULTS)/6_final.gds ]; then echo "final: finish unchanged, reused"; else \
	  $(ORFS) PRE_FINAL_REPORT_TCL=$(SLICE)/final_slew.tcl FINAL_SLEW_MARGIN=$(FINAL_SLEW_MARGIN) finish; fi

# Write the hand-off views, one corner a session
views: final
	@if [ -f $(VIEWS)/views.done ]; then echo "views: reused"; else \
	  set -e; mkdir -p $(VIEWS); \
	  for corner in slow typical fast; do \
	    echo "views: $$corner"; \
	    RESULTS=$(RESULTS) VIEWS=$(VIEWS) CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	      REPO_ROOT=$(REPO_ROOT) MODEL_SDC=$(OBJECTS)/views_model.sdc \
	      openroad -no_init -no_splash -exit -threads 1 $(SLICE)/views.tcl \
	      > $(VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	    grep '^views:' $(VIEWS)/views_$$corner.log; \
	  done; \
	  cp $(RESULTS)/6_final.v $(VIEWS)/sf_slice.v; \
	  cp $(RESULTS)/6_final.spef $(VIEWS)/sf_slice.spef; \
	  cp $(RESULTS)/6_final.gds $(VIEWS)/sf_slice.gds; \
	  cp $(REPO_ROOT)/constraints/sf_slice.sdc $(VIEWS)/sf_slice.sdc; \
	  touch $(VIEWS)/views.done; \
	fi
	@# The flow writes the GDS again with a new date in its header whenever it remakes
	@# the merge, and the top's sign-off asks for the very file that the slice's judged.
	@cmp -s $(RESULTS)/6_final.gds $(VIEWS)/sf_slice.gds || { echo "views: GDS refreshed"; \
	  cp $(RESULTS)/6_final.gds $(VIEWS)/sf_slice.gds; }
	@ls -l $(VIEWS)

check: $(PLACED)
	$(ORFS) vars > /dev/null
	FLOW_VARS=$(OBJECTS)/vars.tcl ODB=$(PLACED) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit $(SLICE)/check_floorplan.tcl

early: $(PLACED)
	cd $(REPO_ROOT) && signoff run signoff/sf_slice.toml --early $(PLACED)

IMAGE_ODB ?= $(PLACED)
IMAGE ?= $(WORK_HOME)/sf_slice_placed.png
image: $(IMAGE_ODB)
	ODB=$(IMAGE_ODB) IMAGE=$(IMAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(REPO_ROOT)/flow/scripts/save_layout_image.tcl

clean:
	rm -rf $(WORK_HOME)

orfs-%: stamps
	$(ORFS) $*
