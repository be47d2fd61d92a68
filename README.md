# Parnassus-SF: cluster snoop filter

The cluster snoop filter keeps an exact record of the lines that the eight cores of one cluster hold: which cores share each line, which core owns or forwards it, and whether it may be dirty. It takes coherent requests on two 64-bit credit-based request links, looks each one up in one of four address-interleaved slices, and answers with probes to the cores on two 80-bit probe channels and with results to the home agent on one 64-bit channel. Victims with live sharers are back-invalidated through two 64-entry queues. The RTL is SystemVerilog, built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks for 0.9 GHz at SS 0.63 V 100 C.

The top `snoop_filter` holds four copies of the hardened partition `sf_slice` (256 sets of 8 ways each, one `fakeram_256x64` per way) and two `fakeregfile_64x64` queue SRAMs. The specification is in [doc/specification.rst](doc/specification.rst), the ports, flits and registers in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![Top routed (run 020, first stepping): the four slices in a column, the two queue SRAMs in the east strip, the strips' logic west and east of the column](runs/images/020_top_final.png)

## Status

**Release 1.0: the slice and both steppings of the top are signed off, each with SIGNOFF PASS and again with the release bars (`signoff run --release`).** The figures come from run 020: `make signoff` at commit `6a904f7`, release 1.0's commit, in a build folder that started empty built every stage of both levels and both steppings and gave SIGNOFF PASS at the slice (28 checks), the first stepping (29) and the second stepping (30), and `make checks` (10 of 10) and `make checks-b` (11 of 11) passed. It took two calls in that folder at that commit, since the first was stopped with its working session during the top's ECO stage; the second reused the stages that the first had finished and ran the rest. No stage was run by hand. `make views` then wrote every view from those databases.

- First stepping: setup +21.7 ps at SS, hold +2.2 ps at FF, port skew 41.4 ps at SS against 55.6 ps, clock slew 29.0 ps, static IR drop 2.10% on VDD and 1.89% on VSS against 2.5%, drc, lvs and levels clean; flat timing across the hierarchy +21.73 ps setup and +2.57 ps hold.
- Second stepping (request inputs at 610 ps, probe outputs at 560 ps, home-agent pins 69.984 um south): setup +24.1 ps, hold +4.6 ps, port skew 41.2 ps; the frozen table holds with 0 cells added, 0 removed, 0 moved and 6 resized (goals 300, 0 and 1,000). The script routes the whole top again after the pin move and then mends any hold or slew miss by threshold-voltage swaps of data-path cells, which keep every place and wire (review finding B20; run 019 needed it for -0.9 ps of hold). Flat hold at FF reads +0.88 ps.

Run 019 gave the same verdicts a few picoseconds apart, in a folder that started empty at `5d445b4` and was brought to `06b045d` by later calls. The release bars passed on run 019's databases (29, 30 and 31 checks), and again on run 020's (see its record).

The RTL is frozen at commit `bba1512`, whose change registered the core reset per strip and put the probe-miss mark on home-agent flit bit 57. No run of this revision called for an RTL change, and the slice's RTL has not changed since commit `09555f0`. The second stepping is an ECO on the first stepping's database, with the frozen RTL and scripts left as they are.

Closed:

- Specification, interface, integration notes and review table: the plan's findings R1 to R15, a review of the specification (S1 to S14), the protocol models' ten counterexamples, a second review of the plan (P1 to P6), each with its directed testbench case, and the second stepping's plan review (B1 to B19) and B20, found when run 019's rerouted top missed hold by 0.9 ps.
- Protocol models: `make model` passes both Murphi models (outside CI).
- RTL at `WAYS` = 8, frozen as above. The top's own logic is 2.7 times its estimate because its FIFOs, queues and victim copies are flip-flops; `flow/scripts/unit_cells.sh` counts it by unit (39,612 cells, within 0.5% of the flow's netlist).
- Testbench: twelve runs, all passing; the victim-window cases are paced by the probe pins and check that they hit their window. Coverage 100% of lines and 99.7% of branches at the top, 100% at the slice; mutants 28 of 30 and 20 of 20 at the top, 29 of 30 and 20 of 20 at the slice. Coverage and mutants run in CI.
- Slice: SIGNOFF PASS in the clean pass of run 013 and again in runs 016, 018, 019 and 020 with equal figures; runs 019 and 020 also passed `signoff run --release` (29 checks): +17.1 ps setup, +6.7 ps hold, 43.9 ps clock slew, 41.8 ps port skew, 0.16% IR drop.
- Top, first stepping: SIGNOFF PASS in runs 019 and 020, and `make checks` 10 of 10. Port skew (72.7 ps at SS in run 018) is closed by the tree step's delay of early clock gates (41.4 ps), flat hold at FF (-1.3 ps in run 018) by the ECO stage's 10 ps hold margin (+3.86 ps in run 019, +2.57 ps in run 020), and the IR drop by the denser grid (run 018: 2.10% and 1.89%). Run 011's misses are closed at their causes: slew by the ECO stage's repair to 80% of the limit, the scan-out bound and the hold misses by the flow and by the ECO stage's repair on extracted wires, and the tree buffers' supply connection (run 014) by clearing the ECO's don't-touch marks.
- Second stepping: SIGNOFF PASS in runs 019 and 020 on the denser grid, and `make checks-b` 11 of 11, the pin check among them (66 pins 69.984 um south, 405 unchanged). Every port group has slack at the new budgets; the home-agent outputs keep 403 ps of setup after the 70 um move (run 020). The script reads the stepping's constraints after the extracted wires (run 018: read before, they counted the port budgets from a register 16 ps early), and repairs the rerouted top by threshold-voltage swaps (nine cells in run 019, six in run 020).
- `make views` writes GDS, LEF, Liberty at SS, TT and FF (one session a corner, without port drivers), netlist, SPEF and the SDC of each mode for the slice and both steppings (runs 016, 019 and 020).
- The project's own checks and their self-test (13 bad inputs caught, the pin check among them). CI also dry-runs the stepping's patch and validates its configuration.

Open: nothing. `signoff/pending` is empty, and no check fails.

CI (`.ci/run` on a fresh clone of `c767b9c` with an empty HOME) passed locally: 12 of 12.

Known weaknesses, which no check fails on:

- The testbench's stalled victim-window cases are paced by the probe pins and fail unless V's BINV probe takes the slot after W's with core 3's probe queued behind it. The pins cannot show why it won that slot, so an arbiter that served the queue every second slot while a slice probe waits would pass them without testing the T2 history.
- The reference model estimates when a scrub write lands, rather than following the slice's pipeline.
- The four-state check reads two internal reset names, and the scan shift check runs in Verilator, which has no unknown values.
- The tree step's early-gate rounds visit the gates in an order taken from a list sorted by the timer's pin handles, which need not be the same from run to run: run 019's tree step and its trial on the same placement took the two flit gates in opposite orders, and run 020 took the three rounds in another order than run 019, for the same delays.
- The top's clock tree step does not repeat exactly at a fixed thread count: from a byte-identical placed database, two runs differed by 5 of 4,261 hold buffers after the tree and by 0.02% of wire length at global route (run 015). A clean pass therefore need not reproduce an earlier build's figures exactly: run 020's ECO stage added 17 cells where run 019's added 14, and its top's figures differ by a few picoseconds.
- The second stepping's flat hold at FF is +0.88 ps in run 020 (+1.39 ps in run 019), on slice 0's result into the top's result FIFO (+2.57 ps on the first stepping's routing). Its repair step times the top with the slices' views, as the flow does, and does not see the flat figure; the flat check does.
- The repair step's hold margin of 5 ps is a target, not a bound: `core_reset_east_n` kept 3.6 ps in run 019, since the other cells on its path were RVT already or had under 40 ps of setup slack through them. In run 020 every endpoint reached the margin.
- The DRC deck runs on a sample of windows (36 of 136 at the slice, 267 of 1,332 at the top).
- The ECO stage repairs on the routed top's extraction and then routes the whole top again in detail, so its repairs are judged on routing that differs from the one they were made on (run 014). The second stepping's script likewise routes the whole top again, so every net's wires change, not only the 66 moved nets'.
- Sign-off takes the slices' `result_type` pins into the top's result FIFOs on the stated reason alone, and the top's functional equivalence holds the slices' `scan_in` pins at 0, which rests on the slice's own equivalence run.

The functional figures come from commit `bba1512` (RTL) with the testbench of commit `8948f55`. Every layout figure of the slice and both steppings comes from run 020 (`make signoff` at commit `6a904f7`, from an empty build folder), unless a row below names another run.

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
| clk 0.9 GHz, top, first stepping | no negative slack | +21.7 ps setup, +2.2 ps hold, extracted (-31.0 ps and -3.7 ps in run 011) | run 020, signoff slack |
| clk 0.9 GHz, top, second stepping (610 ps request inputs, 560 ps probe outputs) | no negative slack | +24.1 ps setup, +4.6 ps hold, extracted; home-agent outputs +402.8 ps after the 70 um move | run 020, signoff slack and `eco/stepping_b.tcl` |
| Second stepping's changes | at most 300 cells added, 1,000 moved or resized, no register or clock cell | 0 added, 0 removed, 0 moved, 6 resized (threshold-voltage swaps); frozen ports, logic, clock tree, placement, pin order and outline unchanged | run 020, signoff frozen and goals |
| Flat timing across the hierarchy | no negative slack | first stepping +21.73 ps setup at SS, +2.57 ps hold at FF (-1.30 ps hold in run 018); second stepping +24.05 ps and +0.88 ps | run 020, `checks/flat_timing.sh` |
| Slice utilization after macros and halos | 53% | 53.3% (53.6% in the flow's own count) | runs 010 and 013, `checks/utilization.tcl` |
| Plain channels between slices | at most 12 um | 10.03 um | runs 016, 018, 019 and 020, `checks/slice_channels.tcl` |
| Top outline | about square | 1.03:1 | runs 016, 018, 019 and 020, `checks/aspect_ratio.tcl` |
| Slice outline | about 2:1 | 160.272 x 73.44 um (2.18:1) | runs 010 and 013, `checks/aspect_ratio.tcl` |
| SLVT share | at most 25% of cells | slice 9.7%, top 6.0% | runs 013 (slice) and 020 (top), `checks/slvt_share.tcl` |
| Cells, slice (estimate 24,000) | synthesized at most 1.5 x 48,000 | 13,054 synthesized, 16,353 routed | runs 010 and 013 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.16%; top 2.10% VDD and 1.89% VSS with the slices' 47 mW each (6.0% and 6.5% on run 016's grid) | runs 013 and 020 (equal in 018 and 019), signoff ir |
| Clock slew at register pins, TT | at most 60 ps | slice 43.9 ps, top 29.0 ps | runs 013 (slice) and 020 (top), signoff clocks |
| Port registers from the mean clock arrival | at most 5% of the period (55.6 ps) | slice 41.8 ps; top 41.4 ps at SS, 26.5 ps at TT, 19.6 ps at FF (72.7 ps at SS in run 018, a miss) | runs 013 (slice) and 020 (top), signoff clocks |
| Data slew | at most 320 ps | slice 311.1 ps, top 307.2 ps | runs 013 (slice) and 020 (top), signoff electrical |
| DRC, LVS | signoff | slice clean (the deck on 36 of 136 windows), top clean (the deck on 267 of 1,332 windows); LVS traced to the cells' pins, since the kit has no LVS deck | runs 013 (slice) and 020 (top) |
| Power, sustained workload at TT | reported | slice 47.0 mW, top 210.2 mW with each slice counted at its own run's 47.0 mW | runs 013 (slice) and 020 (top), signoff power |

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
| `make signoff` | both levels and the second stepping to GDS, `signoff` in full on each configuration, then `make checks` and `make checks-b` (hours); only the slice's sign-off runs beside the top's flow, and the top's sign-offs and routings run one at a time for memory |
| `make release` | `signoff run --release` on each configuration, one at a time |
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
