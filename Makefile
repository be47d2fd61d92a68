# Cluster snoop filter: build, test and sign-off entry points

SHELL := /bin/bash
NUM_CORES ?= 8
SLICE_FLOW = $(MAKE) --no-print-directory -f flow/sf_slice/Makefile NUM_CORES=$(NUM_CORES)
SLICE_RESULTS = build/sf_slice/results/asap7/sf_slice/base
TOP_RESULTS = build/snoop_filter/results/asap7/snoop_filter/base
CHECK_STAGE ?= final

.PHONY: help ci bench crossing model function slice-place slice-check slice-early top-synth top-place top-check top-early clean \
	slice-final top-final top-b held-test views release signoff signoff-first signoff-second signoff-slice signoff-top signoff-b checks checks-b check-selftest

help:
	@echo "make ci           checks that CI runs on every landing (about 20 minutes)"
	@echo "make bench        the twelve testbench runs with Verilator, outside signoff"
	@echo "make crossing     the timing simulation of the pclk-clk crossings through resets (Icarus)"
	@echo "make model        the Murphi protocol models (outside CI)"
	@echo "make function     signoff lock, design, bench and mutants at both levels"
	@echo "make slice-place  the slice flow through global placement, then its floorplan check"
	@echo "make top-place    the top flow through global placement, then its floorplan check"
	@echo "make slice-final  the slice flow to GDS and its hand-off views"
	@echo "make top-final    the top flow to GDS on the slice's views"
	@echo "make top-b        the second stepping's ECO on the top's final database, to GDS"
	@echo "make signoff      both levels and the second stepping to GDS, signoff in full, then the checks (hours)"
	@echo "make checks       the project's own checks on the final databases of both levels"
	@echo "make checks-b     the same checks on the second stepping, and its pin positions"
	@echo "make held-test    the second stepping's held-net method on gcd, with its check on spoiled results"
	@echo "make views        hand-off views of the slice and both steppings of the top, in build/views"
	@echo "make release      signoff with the release bars on each configuration, one at a time"
	@echo "make check-selftest  each of those checks on a bad input, expecting it to fail"

ci:
	bash ci/checks.sh

bench:
	bash tb/run_local.sh

crossing:
	bash tb/run_crossing.sh

model:
	$(MAKE) -C model

function:
	signoff run signoff/sf_slice.toml --only lock,design,bench,mutants --out build/signoff-function/sf_slice
	signoff run signoff/snoop_filter.toml --only lock,design,bench,mutants --out build/signoff-function/snoop_filter

slice-place:
	$(SLICE_FLOW) flow check

slice-check:
	$(SLICE_FLOW) check

slice-early:
	signoff run signoff/sf_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out build/signoff-early/sf_slice

top-place:
	bash flow/snoop_filter/run.sh 3_3_place_gp

top-early:
	signoff run signoff/snoop_filter.toml --early $(TOP_RESULTS)/3_3_place_gp.odb --out build/signoff-early/snoop_filter

slice-final:
	$(SLICE_FLOW) final views

# The top's detailed routing takes 11 threads: beside it runs only the slice's
# sign-off with 4.
TOP_ROUTE_CORES ?= 11
top-final: slice-final
	ROUTE_CORES=$(TOP_ROUTE_CORES) bash flow/snoop_filter/run.sh finish

# Run every step, so that one failure does not hide the next
# A top's detailed routing peaks at 24 GB and a top's sign-off at about as
# much, and the machine has 48 GB: a sign-off beside the top's routing had the
# routing killed for memory. So only the slice's sign-off (4 threads) runs
# beside the top's flow; then, one at a time, the first stepping's sign-off
# and checks, the second stepping's ECO, and its sign-off and checks. The top's
# sign-off reads the slice's report for its levels check. Each sign-off run
# writes its figures to runs/signoff.csv.
SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 12
signoff:
	status=0; $(MAKE) --no-print-directory -k -j2 top-final signoff-slice || status=1; \
	  $(MAKE) --no-print-directory -k signoff-first signoff-second || status=1; exit $$status

# Each stepping's checks follow its own sign-off, and run even when it fails,
# so that one failure does not hide their figures; the target still fails.
signoff-first: top-final
	status=0; $(SIGNOFF_TOP) || status=1; \
	  $(MAKE) --no-print-directory checks || status=1; exit $$status

signoff-second: top-b
	status=0; $(SIGNOFF_B) || status=1; \
	  $(MAKE) --no-print-directory checks-b || status=1; exit $$status

signoff-slice: slice-final
	signoff run signoff/sf_slice.toml -j $(SIGNOFF_CORES) --record --out build/signoff-full/sf_slice

SIGNOFF_TOP = signoff run signoff/snoop_filter.toml -j $(TOP_SIGNOFF_CORES) --record --out build/signoff-full/snoop_filter
signoff-top: top-final signoff-slice
	$(SIGNOFF_TOP)

# The second stepping starts from the first stepping's final top database. Its
# routing runs alone, with the same 11 threads as the top's.
B_ROUTE_CORES ?= 11
top-b: top-final
	ROUTE_CORES=$(B_ROUTE_CORES) bash eco/stepping_b.sh

SIGNOFF_B = signoff run signoff/snoop_filter_b.toml -j $(TOP_SIGNOFF_CORES) --record --out build/signoff-full/snoop_filter_b
signoff-b: top-b signoff-slice
	$(SIGNOFF_B)

# The release bars on each configuration, one at a time: nothing may be open
release:
	status=0; for config in sf_slice snoop_filter snoop_filter_b; do \
	  signoff run signoff/$$config.toml --release -j $(TOP_SIGNOFF_CORES) --out build/signoff-release/$$config || status=1; \
	done; exit $$status

# The held-net method on the flow's gcd: three cases, two spoiled results that
# its check must fail, and the kit's KLayout rules on the start and the result
held-test:
	bash eco/held_route_gcd.sh build/held_gcd

# Views for chip integration: GDS, LEF, Liberty at three corners, netlist, SPEF
# and the SDC of each mode, one session a view
views: slice-final top-final top-b
	bash flow/scripts/handoff_views.sh

checks:
	CHECK_STAGE=$(CHECK_STAGE) bash checks/all.sh

checks-b:
	CHECK_STAGE=final TOP_VARIANT=stepping_b CHECK_LOGS=$(CURDIR)/build/checks-b/logs \
	  FLAT_BUILD=$(CURDIR)/build/checks-b/flat SCAN_BUILD=$(CURDIR)/build/checks-b/scan bash checks/all.sh

check-selftest:
	bash checks/selftest.sh

clean:
	rm -rf build/sf_slice build/snoop_filter build/signoff-function build/signoff-early build/bench build/model \
	  build/signoff-full build/checks
