# Parnassus-SF: cluster snoop filter

The cluster snoop filter keeps an exact record of the lines that the eight cores of one cluster hold: which cores share each line, which core owns or forwards it, and whether it may be dirty. It takes coherent requests on two 64-bit credit-based request links, looks each one up in one of four address-interleaved slices, and answers with probes to the cores on two 80-bit probe channels and with results to the home agent on one 64-bit channel. Victims with live sharers are back-invalidated through two 64-entry queues. The RTL is SystemVerilog, built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks for 0.9 GHz at SS 0.63 V 100 C.

The top `snoop_filter` holds four copies of the hardened partition `sf_slice` (256 sets of 8 ways each, one `fakeram_256x64` per way) and two `fakeregfile_64x64` queue SRAMs. The specification is in [doc/specification.rst](doc/specification.rst), the ports, flits and registers in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![Top level at global placement (run 005): the slice column between the west and east strips](runs/images/005_top_place_gp.png)

## Status

This is the trial netlist: the full-size design through global placement at both levels. **The design is not signed off.** No level has a clock tree, routing, GDS or a full `signoff` run yet; the RTL is not frozen. What is closed: the specification with its review table (the plan's findings R1 to R15, an independent review of the specification, S1 to S14, and the protocol models' nine counterexamples), the full RTL at `WAYS` = 8, the reference model and the self-checking testbench (twelve runs, all passing), signoff's lock, design, bench and mutants checks at both levels, and both levels placed on scripted floorplans with scan chains, checked by `make ci`.

What is open, each with its figure in `signoff/pending`: the top misses the placement target of -55 ps by 12 ps (-66.7 ps, the core reset's fan-out across the die, run 005); the slice outline is 2.3:1 rather than about 2:1; home-agent flit bit 57 does not yet carry the probe-miss mark. `make model` passes both protocol models (the message model explored 7.0 million states in 181 s); it runs outside CI. Not started: clock trees, routing, GDS, hand-off views, the full `signoff` run, flat timing, IR drop, coverage, gate-level runs, the second-stepping ECO.

The functional figures come from commit `1de6ee1`; the placement figures from runs 004 (commit `09555f0`) and 005 (commit `1de6ee1`), recorded in [runs/](runs/runs.rst).

## Targets and measured results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Lookups per cycle, sustained workload | at least 2.0 | 2.000 | bench run workload, signoff figure `bench_lookups_per_cycle` |
| Lookups per cycle, one slice | at least 0.5 | 0.500 | bench run workload |
| Request to probe, without contention | at most 10 cycles | 10 (9 or 10 by slot phase) | bench run workload |
| Request to probe inside a slice | at most 6 cycles | 6 (5 or 6) | bench run workload |
| Miss-only stream (reported, no target) | | 1.000 lookups per cycle | bench run miss_stream |
| Mutants caught, slice | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | signoff mutants |
| Mutants caught, top | 85% of 30, 70% of 20 | 28 of 30 (one proved equivalent), 20 of 20 | signoff mutants |
| clk 0.9 GHz, slice | no negative slack | +28.3 ps at global placement, ideal clocks (estimate) | run 004 |
| clk 0.9 GHz, top | no negative slack | -66.7 ps at global placement, ideal clocks (estimate) | run 005 |
| Slice utilization after macros and halos | 53% | 53.5% at global placement | run 004 |
| Plain channels between slices | at most 12 um | 10 um | run 005 |
| Top outline | about square | 365 x 335 um (1.09:1) | run 005 |
| Slice outline | about 2:1 | 160.272 x 68.85 um (2.33:1) | run 004 |
| SLVT share | at most 25% of cells | slice 11.7%, top 6.6% at placement | runs 004, 005 |
| Cells, slice (estimate 24,000) | synthesized at most 1.5 x 48,000 | 13,062 synthesized, 13,247 placed | run 004 |
| Cells, top's own (estimate 15,000) | synthesized at most 1.5 x 30,000 | 40,574 synthesized | run 005 |
| Static IR drop | 0.5% slice, 2.5% top | not run | |
| Hold at FF, setup at SS after routing, DRC, LVS | signoff | not run | |

Slack figures at placement use placement parasitics and ideal clocks, with 5% derates, 10% on the typical-only SRAM views and the stated uncertainty, so they are estimates. The SRAM models are typical-only views.

## Tools

The project needs the tools of this machine image, used where they are installed: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and ImageMagick for the layout pictures, and Debian's `rumur` for the protocol models (`make model` installs nothing; `apt-get install rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (signoff lock, design, bench and mutants at both levels, the slice flow through global placement with its floorplan and scan check, and `signoff --early` on the placed slice and the synthesized top) |
| `make bench` | the twelve testbench runs with Verilator, with their figures |
| `make model` | the two Murphi protocol models (outside CI) |
| `make slice-place` | the slice flow through global placement into `build/sf_slice`, then its floorplan and scan check |
| `make top-place` | the top flow through global placement into `build/snoop_filter` (needs the placed slice) |
| `make function` | signoff's function checks at both levels |

`build/` holds every generated file. It may be a link to a cache folder; each flow restarts from synthesis when its settings or sources change.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `sf_pkg.sv` holds `WAYS` and the field layouts |
| `models/` | the project's behavioural models of the two kit SRAMs |
| `tb/` | the reference model and the self-checking testbench |
| `model/` | the Murphi models of the messages and of the slice pipeline |
| `tests/cases/` | test inputs that the project writes itself (the models' counterexamples) |
| `constraints/` | SDC per level, arranged by clock and interface, with the modes `func` and `shift` |
| `flow/` | ORFS configurations and the floorplan, pin, power-grid, scan and clock hooks |
| `signoff/` | signoff configurations and the locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table |
