# Parnassus-SF: cluster snoop filter

The cluster snoop filter keeps an exact record of the lines that the eight cores of one cluster hold: which cores share each line, which core owns or forwards it, and whether it may be dirty. It takes coherent requests on two 64-bit credit-based request links, looks each one up in one of four address-interleaved slices, and answers with probes to the cores on two 80-bit probe channels and with results to the home agent on one 64-bit channel. Victims with live sharers are back-invalidated through two 64-entry queues. The RTL is SystemVerilog, built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks for 0.9 GHz at SS 0.63 V 100 C.

The top `snoop_filter` holds four copies of the hardened partition `sf_slice` (256 sets of 8 ways each, one `fakeram_256x64` per way) and two `fakeregfile_64x64` queue SRAMs. The specification is in [doc/specification.rst](doc/specification.rst), the ports, flits and registers in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![Top routed (run 014): the four slices in a column, the two queue SRAMs in the east strip, the strips' logic west and east of the column](runs/images/014_top_final.png)

## Status

**The design is not signed off.** The slice is signed off (SIGNOFF PASS) in one clean `make signoff` from an empty build folder (run 013). In that pass the top was routed, and its new ECO stage stopped in detailed routing with a pin without access point (DRT-1231). The ECO now routes the whole top again in detail after its repair, and `make signoff`, started again on the same build folder at commit `c613a12`, finished the top to GDS (run 014). Its sign-off passed every timing item (setup +2.3 ps, hold +3.1 ps), structure, equiv, crossings, rtl, clocks, drc, lvs and levels, and failed on the supply connection of the 1,455 clock-tree buffers (grid and ir) and on slew at 1 pin at SS and 11 at FF, worst 335.0 ps. Both have fixes in the ECO stage (commit `10f13eb`) that have not yet run. `make checks` on that top passes all ten checks, flat timing among them (+2.35 ps setup, +3.14 ps hold). The second stepping was started on that top but not finished.

The RTL is frozen at commit `bba1512`, whose change registered the core reset per strip and put the probe-miss mark on home-agent flit bit 57. No run of this revision called for an RTL change, and the slice's RTL has not changed since commit `09555f0`. The second stepping is an ECO on the first stepping's database, with the frozen RTL and scripts left as they are.

Closed:

- Specification, interface, integration notes and review table: the plan's findings R1 to R15, a review of the specification (S1 to S14), the protocol models' ten counterexamples, a second review of the plan (P1 to P6), each with its directed testbench case, and the second stepping's plan review (B1 to B19).
- Protocol models: `make model` passes both Murphi models (outside CI).
- RTL at `WAYS` = 8, frozen as above. The top's own logic is 2.7 times its estimate because its FIFOs, queues and victim copies are flip-flops; `flow/scripts/unit_cells.sh` counts it by unit (39,612 cells, within 0.5% of the flow's netlist).
- Testbench: twelve runs, all passing; the victim-window cases are now paced by the probe pins and check that they hit their window. Coverage 100% of lines and 99.7% of branches at the top, 100% at the slice; mutants 28 of 30 and 20 of 20 at the top, 29 of 30 and 20 of 20 at the slice. Coverage and mutants run in CI.
- Slice: SIGNOFF PASS in one clean `make signoff` (run 013), 27 checks passed (lock not applicable in that work tree), every figure equal to run 010: +17.1 ps setup, +6.7 ps hold, 43.9 ps clock slew, 41.8 ps port skew, 0.16% IR drop.
- Causes of run 011's top misses found and fixed in the flow (run 012): the flow's own mode now keeps the scan outputs' functional bound, global routing assigns layers by resistance, and the ECO stage repairs hold on extracted wires, which global route reads too light for hold. In run 014 no pin was over the slew limit and no scan output missed its bound before the ECO.
- Second stepping: plan, review, SDC patch, ECO script (`eco/`), sign-off configuration with its frozen table and goals, pin check (`checks/pin_offset.tcl`) and `make top-b`, `signoff-b`, `checks-b`; on run 011's database the script moved the 66 home-agent pins 69.984 um south, and its timing before the move gave +65 ps on the request inputs at 610 ps and +366 ps on the probe outputs at 560 ps.
- `make views` writes GDS, LEF, Liberty at SS, TT and FF (one session a corner, without port drivers), netlist, SPEF and the SDC of each mode for the slice and both steppings.
- The project's own checks and their self-test (13 bad inputs caught, the pin check among them). CI also dry-runs the stepping's patch and validates its configuration.

Open, each in `signoff/pending` where signoff judges it:

- Top supply connection: 2,910 supply pins of the clock-tree buffers on no supply net, so grid fails and ir cannot run (run 014). The ECO's don't-touch marks were stored in the database and global_connect skips marked cells; the ECO now clears them.
- Top data slew: 1 pin over 320 ps at SS (327.1 ps) and 11 at FF (worst 335.0 ps) after the ECO's full detailed routing (run 014). The ECO now repairs to 80% of the limit.
- `make signoff` in one clean pass from an empty build folder with SIGNOFF PASS at both levels: the slice passed in one (run 013), the top's ECO needed a second invocation (run 014).
- The second stepping's ECO, sign-off and checks on a finished first stepping, release 1.0, and `make views` on both steppings: not yet run.

Known weaknesses, which no check fails on:

- The testbench's stalled victim-window cases are paced by the probe pins and fail unless V's BINV probe takes the slot after W's with core 3's probe queued behind it. The pins cannot show why it won that slot, so an arbiter that served the queue every second slot while a slice probe waits would pass them without testing the T2 history.
- The reference model estimates when a scrub write lands, rather than following the slice's pipeline.
- The four-state check reads two internal reset names, and the scan shift check runs in Verilator, which has no unknown values.
- The DRC deck runs on a sample of windows (36 of 136 at the slice, 267 of 1,332 at the top).
- The ECO stage repairs on the routed top's extraction and then routes the whole top again in detail, so its repairs are judged on routing that differs from the one they were made on (run 014). The second stepping's script likewise routes the whole top again, so every net's wires change, not only the 66 moved nets'.
- Sign-off takes the slices' `result_type` pins into the top's result FIFOs on the stated reason alone, and the top's functional equivalence holds the slices' `scan_in` pins at 0, which rests on the slice's own equivalence run.

The functional figures come from commit `bba1512` (RTL) with the testbench of commit `8948f55`. The slice's layout and sign-off figures come from one clean `make signoff` at commit `8f67167` (run 013). The top's figures come from `make signoff` at commit `c613a12` over the stages that the clean pass had built at `8f67167` (run 014), and the top's project checks from `make checks` at `c613a12` on that build, run by itself because `make signoff` skips the checks after a failed sign-off.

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
| clk 0.9 GHz, slice | no negative slack, SS setup and FF hold | +17.1 ps setup, +6.7 ps hold, extracted | runs 010 and 013, signoff slack |
| clk 0.9 GHz, top | no negative slack | +2.3 ps setup, +3.1 ps hold, extracted (-31.0 ps and -3.7 ps in run 011) | run 014, signoff slack |
| Flat timing across the hierarchy | no negative slack | +2.35 ps setup at SS, +3.14 ps hold at FF | run 014, `checks/flat_timing.sh` |
| Slice utilization after macros and halos | 53% | 53.3% (53.6% in the flow's own count) | runs 010 and 013, `checks/utilization.tcl` |
| Plain channels between slices | at most 12 um | 10.03 um | run 014, `checks/slice_channels.tcl` |
| Top outline | about square | 1.03:1 | run 014, `checks/aspect_ratio.tcl` |
| Slice outline | about 2:1 | 160.272 x 73.44 um (2.18:1) | runs 010 and 013, `checks/aspect_ratio.tcl` |
| SLVT share | at most 25% of cells | slice 9.7%, top 5.7% | runs 013 (slice) and 014 (top), `checks/slvt_share.tcl` |
| Cells, slice (estimate 24,000) | synthesized at most 1.5 x 48,000 | 13,054 synthesized, 16,353 routed | runs 010 and 013 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.16%, top 2.32% in run 011, not computed in run 014 (open) | runs 013, 011 and 014, signoff ir |
| Clock slew at register pins, TT | at most 60 ps | slice 43.9 ps, top 33.6 ps | runs 013 (slice) and 014 (top), signoff clocks |
| Port registers from the mean clock arrival | at most 5% of the period | slice 41.8 ps, top 38.9 ps | runs 013 (slice) and 014 (top), signoff clocks |
| Data slew | at most 320 ps | slice 311.1 ps, top 335.0 ps on 11 pins at FF, 327.1 ps on 1 pin at SS (open) | runs 013 (slice) and 014 (top), signoff electrical |
| DRC, LVS | signoff | slice clean (the deck on 36 of 136 windows), top clean (the deck on 267 of 1,332 windows); LVS traced to the cells' pins, since the kit has no LVS deck | runs 013 (slice) and 014 (top) |
| Power, sustained workload at TT | reported | slice 47.0 mW, top 210.2 mW with each slice counted at its own run's 47.0 mW | runs 013 (slice) and 014 (top), signoff power |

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
