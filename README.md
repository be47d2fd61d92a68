# Parnassus-SF: cluster snoop filter

The cluster snoop filter keeps an exact record of the lines that the eight cores of one cluster hold: which cores share each line, which core owns or forwards it, and whether it may be dirty. It takes coherent requests on two 64-bit credit-based request links, looks each one up in one of four address-interleaved slices, and answers with probes to the cores on two 80-bit probe channels and with results to the home agent on one 64-bit channel. Victims with live sharers are back-invalidated through two 64-entry queues. The RTL is SystemVerilog, built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks for 0.9 GHz at SS 0.63 V 100 C.

The top `snoop_filter` holds four copies of the hardened partition `sf_slice` (256 sets of 8 ways each, one `fakeram_256x64` per way) and two `fakeregfile_64x64` queue SRAMs. The specification is in [doc/specification.rst](doc/specification.rst), the ports, flits and registers in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![Slice routed (run 008): the eight SRAMs in mirrored pairs along the north edge, the logic band below](runs/images/008_slice_final.png)

## Status

**The design is not signed off, and the RTL is not frozen.** The slice is routed to GDS with its hand-off views and has had a full `signoff` run; the top is placed, has a clock tree and a global route, and was in detailed routing when this revision landed, so it has no GDS and no full `signoff` run yet.

Closed:

- Specification, interface, integration notes and review table: the plan's findings R1 to R15, a review of the specification (S1 to S14), the protocol models' ten counterexamples, and a second review of the plan (P1 to P6), each with its directed testbench case.
- Protocol models: `make model` passes both Murphi models (outside CI).
- RTL at `WAYS` = 8: the core reset now reaches each strip through its own register, and home-agent flit bit 57 carries the probe-miss mark (commit `bba1512`).
- Testbench: twelve runs, all passing in 13.9 s of run time; coverage 100% of lines and 99.7% of branches at the top (the one branch left is the saturation of a 32-bit counter), 100% at the slice; mutants 28 of 30 and 20 of 20 at the top, 29 of 30 and 20 of 20 at the slice.
- Top placement: +64.1 ps at global placement (target no worse than -55 ps), with the registered reset copies.
- Slice: routed to GDS on a 160.272 x 73.44 um outline (2.18:1, 52.3% utilization after macros and halos), +31.8 ps setup and +0.7 ps hold at sign-off; its full `signoff` run ends SIGNOFF OPEN, with 27 checks passed (among them drc, lvs, routing, ir, power, equiv, rtl, crossings, gatesim and slack) and only the two pending items below failing (run 008).
- The project's own checks (`make checks`, `make check-selftest`): utilization, channels, aspect ratios, SLVT share, latency, four-state simulation, scan shift through every chain, flat timing. Each fails on its bad input.
- CI runs the function checks with coverage and mutants at both levels, the slice flow through global placement with its floorplan and scan check, `signoff --early` at both levels, the latency and four-state checks and the checks' self-test. A run from a clean clone passed in 18 minutes.

Open, each in `signoff/pending` where signoff judges it:

- Slice clock slew at the typical corner, 85.5 ps on 9 of 2,804 register clock pins against 60 ps, and one port register 55.6 ps from the mean clock arrival against 55.55 ps (run 008).
- Slice sign-off record: no row in `runs/signoff.csv` yet.
- Top: detailed routing was stopped after two hours with 1,839 markers left after three passes (run 007), so there is no GDS, full `signoff` run, IR drop or flat timing on extracted parasitics yet. The next attempt runs on the new slice views with the strips' logic spread at a lower placement density. Flat timing has run only on the top's global-route netlist with ideal clocks and no parasitics, where it failed hold at the fast corner by 7 ps; that figure is not a sign-off figure.
- `make signoff` has not yet run end to end, and the RTL freeze waits for the top's sign-off run.
- Not started: the second stepping and its ECO.

The functional figures come from commit `bba1512` (RTL) with the testbench of commit `21c2646`; the slice's layout figures from run 008 and the top's placement figure from run 007, recorded in [runs/](runs/runs.rst).

## Targets and measured results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Lookups per cycle, sustained workload | at least 2.0 | 2.000 | bench run workload |
| Lookups per cycle, one slice | at least 0.5 | 0.500 | bench run workload |
| Request to probe, without contention | at most 10 cycles | 10 (9 or 10 by slot phase) | bench run workload |
| Request to probe inside a slice | at most 6 cycles | 6 (5 or 6) | bench run workload |
| Miss-only stream (reported, no target) | | 1.002 lookups per cycle | bench run miss_stream |
| Coverage, lines and branches | 90% per level | top 100% and 99.7%, slice 100% and 100% | signoff coverage |
| Mutants caught, slice | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff mutants |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30 (one proved equivalent), 20 of 20 | signoff mutants |
| clk 0.9 GHz, slice | no negative slack, SS setup and FF hold | +31.8 ps setup, +0.7 ps hold, extracted | run 008, signoff slack |
| clk 0.9 GHz, top | no negative slack | +64.1 ps at global placement, ideal clocks (estimate) | run 007 |
| Slice utilization after macros and halos | 53% | 52.3% routed | run 008, `checks/utilization.tcl` |
| Plain channels between slices | at most 12 um | 10.0 um | run 007, `checks/slice_channels.tcl` |
| Top outline | about square | 1.09:1 | run 007, `checks/aspect_ratio.tcl` |
| Slice outline | about 2:1 | 160.272 x 73.44 um (2.18:1) | run 008 |
| SLVT share | at most 25% of cells | slice 10.2% routed, top 5.9% at global route | runs 008, 007 |
| Cells, slice (estimate 24,000) | synthesized at most 1.5 x 48,000 | 13,054 synthesized, 15,547 routed | run 008 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.16%; top not run | run 008 |
| Clock slew at register pins, TT | at most 60 ps | slice 85.5 ps on 9 pins (open) | run 008 |
| DRC, LVS | signoff | slice clean; top not run | run 008 |

Figures on typical-only SRAM views are estimates, as are slack figures at placement (placement parasitics, ideal clocks).

## Tools

The project needs the tools of this machine image, used where they are installed: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, tclsh, KLayout and ImageMagick for the layout pictures, and Debian's `rumur` for the protocol models (`make model` installs nothing; `apt-get install rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (signoff lock, design, bench, coverage and mutants at both levels, the slice flow through global placement with its floorplan and scan check, `signoff --early` on the placed slice and the synthesized top, the latency and four-state checks, and the checks' self-test) |
| `make bench` | the twelve testbench runs with Verilator, with their figures |
| `make model` | the two Murphi protocol models (outside CI) |
| `make slice-place` | the slice flow through global placement into `build/sf_slice`, then its floorplan and scan check |
| `make slice-final` | the slice flow to GDS and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, GDS) in `build/sf_slice/views` |
| `make top-final` | the top flow to GDS on the routed slice's views |
| `make signoff` | both levels to GDS, `signoff` in full at each, then `make checks` (hours) |
| `make checks` | the project's own checks on the final databases of both levels |
| `make check-selftest` | each of those checks on a bad input, expecting it to fail |
| `make function` | signoff's function checks at both levels |

`build/` holds every generated file. It may be a link to a cache folder. Each flow reruns a stage when the content of its inputs changes, not their dates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `sf_pkg.sv` holds `WAYS` and the field layouts |
| `models/` | the project's behavioural models of the two kit SRAMs |
| `tb/` | the reference model and the self-checking testbench |
| `model/` | the Murphi models of the messages and of the slice pipeline |
| `tests/cases/` | test inputs that the project writes itself (the models' counterexamples and the checks' bad inputs) |
| `checks/` | the project's own checks beside `signoff` |
| `constraints/` | SDC per level, arranged by clock and interface, with the modes `func` and `shift` |
| `flow/` | ORFS configurations and the floorplan, pin, power-grid, scan and clock hooks |
| `signoff/` | signoff configurations and the locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table |
