# Parnassus-SF: cluster snoop filter

The cluster snoop filter keeps an exact record of the lines that the eight cores of one cluster hold: which cores share each line, which core owns or forwards it, and whether it may be dirty. It takes coherent requests on two 64-bit credit-based request links, looks each one up in one of four address-interleaved slices, and answers with probes to the cores on two 80-bit probe channels and with results to the home agent on one 64-bit channel. Victims with live sharers are back-invalidated through two 64-entry queues. The RTL is SystemVerilog, built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks for 0.9 GHz at SS 0.63 V 100 C.

The top `snoop_filter` holds four copies of the hardened partition `sf_slice` (256 sets of 8 ways each, one `fakeram_256x64` per way) and two `fakeregfile_64x64` queue SRAMs. The specification is in [doc/specification.rst](doc/specification.rst), the ports, flits and registers in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![Top routed (run 011): the four slices in a column, the two queue SRAMs in the east strip, the strips' logic west and east of the column](runs/images/011_top_final.png)

## Status

**The design is not signed off.** The slice is signed off (SIGNOFF PASS, run 010). The top is routed to GDS on the slice's views and has had a full `signoff` run, which ends SIGNOFF FAIL on equiv, rtl, structure, crossings, slack, electrical and levels (run 011). Its timing and slew misses need a small ECO on the routed top. Its configuration misses are fixed and pass partial runs, but no full run has confirmed that yet.

The RTL is frozen at commit `bba1512`, whose change registered the core reset per strip and put the probe-miss mark on home-agent flit bit 57. The runs of this revision called for no further RTL change, and the slice's RTL has not changed since commit `09555f0`. A later change goes in as an ECO, with the frozen RTL and scripts left as they are.

Closed:

- Specification, interface, integration notes and review table: the plan's findings R1 to R15, a review of the specification (S1 to S14), the protocol models' ten counterexamples, and a second review of the plan (P1 to P6), each with its directed testbench case.
- Protocol models: `make model` passes both Murphi models (outside CI).
- RTL at `WAYS` = 8, frozen as above.
- Testbench: twelve runs, all passing; coverage 100% of lines and 99.7% of branches at the top (the one branch left is the saturation of a 32-bit counter), 100% at the slice; mutants 28 of 30 and 20 of 20 at the top, 29 of 30 and 20 of 20 at the slice. Coverage and mutants run in CI.
- Slice: routed to GDS on a 160.272 x 73.44 um outline (2.18:1, 53.6% utilization after macros and halos), and signed off: SIGNOFF PASS with 28 checks passed, +17.1 ps setup and +6.7 ps hold, 43.9 ps of clock slew at the typical corner, 41.8 ps of port skew and 0.16% IR drop (run 010).
- Top: routed to GDS on a 365 x 354 um outline (1.03:1, 49,631 standard cells, 5.7% SLVT), with 1 of 316 port registers more than 35 ps from the mean clock arrival after the tree hook's rework. Its full `signoff` run passed 22 checks, among them drc, lvs, routing, grid, ir, power, clocks (port registers within 38.0 ps of the mean, 57.2 ps of clock slew), gatesim, bench, coverage and mutants (run 011).
- The project's own checks (`make checks`, `make check-selftest`): utilization, channels, aspect ratios, SLVT share, latency, four-state simulation and scan shift through every chain pass on the final databases of both levels, and each fails on its bad input. Flat timing runs and fails (below).
- CI runs the function checks with coverage and mutants at both levels, the slice flow through global placement with its floorplan and scan check, `signoff --early` at both levels, the latency and four-state checks and the checks' self-test. A run from a clean clone passed in 18 minutes.

Open, each in `signoff/pending` where signoff judges it:

- Top data slew: 9 pins over the library's 320 ps at the slow corner, worst 456.3 ps (run 011).
- Top timing: -31.0 ps at the slow corner on the functional output budget of `scan_out[1]`, and -3.7 ps of hold at the fast corner at two scan inputs in `g_slice[2].u_collect` (run 011). Register-to-register setup holds +17.4 ps.
- Flat timing across the hierarchy: the same paths, -32.3 ps of setup at `scan_out[1]` and -3.7 ps of hold (run 011).
- Top sign-off configuration: run 011 failed structure (37 constant outputs and 26 unread inputs that were not listed), crossings (the two handshake synchronizers and their held words), and equiv and rtl (the slices' `scan_in` pins, which the chains reach only at layout). Each is now listed with its reason, and partial runs on run 011's layout pass structure, crossings, equiv and rtl, but the next full run must confirm it.
- Top levels check: the slice's sign-off in the same `make signoff` judged a GDS that the flow had written again, with a new date in its header, after the top had taken its copy (run 011). The views target now refreshes the copy whenever the two differ.
- The RTL freeze stands on a top that is not yet signed off, and the next `make signoff` must run from an empty build folder in one pass.
- Not started: the second stepping and its ECO.

Known weaknesses, which no check fails on:

- The testbench's stalled victim-window cases are paced by the probe pins and fail unless V's BINV probe takes the slot after W's with core 3's probe queued behind it. The pins cannot show why it won that slot, so an arbiter that served the queue every second slot while a slice probe waits would pass them without testing the T2 history.
- The reference model estimates when a scrub write lands, rather than following the slice's pipeline.
- The four-state check reads two internal reset names, and the scan shift check runs in Verilator, which has no unknown values.
- The DRC deck runs on a sample of windows (36 of 136 at the slice, 267 of 1,332 at the top), and the top's power counts each slice only as its Liberty view states.
- Sign-off takes the slices' `result_type` pins into the top's result FIFOs on the stated reason alone, and the top's functional equivalence holds the slices' `scan_in` pins at 0, which rests on the slice's own equivalence run.

The functional figures come from commit `bba1512` (RTL) with the testbench of commit `21c2646`. The layout and sign-off figures come from `make signoff` at commit `80db4db` (runs 010 and 011, recorded in [runs/](runs/runs.rst)), which was not one clean pass. The slice's stages were built from an empty build folder by `make signoff-slice` at commit `4bc84d9` and reused by their content keys. The top's stages up to global route were made at commits `e6c38b7` to `35ba157` (the clock tree and global route in a second work tree of the same content), and its detailed routing by `make signoff` at commit `a1759b0`, whose route stage was finished by a copy of the flow script after its fill step had failed beside detailed routing. The final and GDS stages, both sign-off runs and the project's checks came from `make signoff` at commit `80db4db`. Run 011 gives the details.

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
| clk 0.9 GHz, slice | no negative slack, SS setup and FF hold | +17.1 ps setup, +6.7 ps hold, extracted | run 010, signoff slack |
| clk 0.9 GHz, top | no negative slack | -31.0 ps on the `scan_out[1]` output budget, -3.7 ps hold at two scan inputs (open); +17.4 ps register to register | run 011, signoff slack |
| Flat timing across the hierarchy | no negative slack | -32.3 ps setup, -3.7 ps hold (open) | run 011, `checks/flat_timing.sh` |
| Slice utilization after macros and halos | 53% | 53.3% (53.6% in the flow's own count) | run 010, `checks/utilization.tcl` |
| Plain channels between slices | at most 12 um | 10.03 um | run 011, `checks/slice_channels.tcl` |
| Top outline | about square | 1.03:1 | run 011, `checks/aspect_ratio.tcl` |
| Slice outline | about 2:1 | 160.272 x 73.44 um (2.18:1) | run 010, `checks/aspect_ratio.tcl` |
| SLVT share | at most 25% of cells | slice 9.7%, top 5.7% | runs 010, 011, `checks/slvt_share.tcl` |
| Cells, slice (estimate 24,000) | synthesized at most 1.5 x 48,000 | 13,054 synthesized, 16,353 routed | run 010 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.16%, top 2.32% | runs 010, 011, signoff ir |
| Clock slew at register pins, TT | at most 60 ps | slice 43.9 ps, top 57.2 ps | runs 010, 011, signoff clocks |
| Port registers from the mean clock arrival | at most 5% of the period | slice 41.8 ps, top 38.0 ps | runs 010, 011, signoff clocks |
| Data slew | at most 320 ps | slice 311.1 ps, top 456.3 ps on 9 pins (open) | runs 010, 011, signoff electrical |
| DRC, LVS | signoff | slice clean (the deck on 36 of 136 windows), top clean (the deck on 267 of 1,332 windows); LVS traced to the cells' pins, since the kit has no LVS deck | runs 010, 011 |
| Power, sustained workload at TT | reported | slice 47.0 mW, top 22.2 mW (the slices counted only as their Liberty views state) | runs 010, 011, signoff power |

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
| `make top-b` | the second stepping: the ECO of `eco/` on a copy of the top's final database, to GDS |
| `make views` | hand-off views of the slice and both steppings of the top in `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode) |
| `make signoff` | both levels and the second stepping to GDS, `signoff` in full on each configuration, then `make checks` and `make checks-b` (hours) |
| `make checks` | the project's own checks on the final databases of both levels |
| `make checks-b` | the same checks on the second stepping, with its pin positions against the first |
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
| `eco/` | the second stepping's ECO script, its build and its SDC patch |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table |
