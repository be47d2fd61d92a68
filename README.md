# Parnassus-SF: cluster snoop filter

The cluster snoop filter keeps an exact record of the lines that the eight cores of one cluster hold: which cores share each line, which core owns or forwards it, and whether it may be dirty. It takes coherent requests on two 64-bit credit-based request links, looks each one up in one of four address-interleaved slices, and answers with probes to the cores on two 80-bit probe channels and with results to the home agent on one 64-bit channel. Victims with live sharers are back-invalidated through two 64-entry queues. The RTL is SystemVerilog, built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks for 0.9 GHz at SS 0.63 V 100 C.

The top `snoop_filter` holds four copies of the hardened partition `sf_slice` (256 sets of 8 ways each, one `fakeram_256x64` per way) and two `fakeregfile_64x64` queue SRAMs. The specification is in [doc/specification.rst](doc/specification.rst), the ports, flits and registers in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![Top routed (run 023, first stepping): the four slices in a column, the two queue SRAMs in the east strip, the strips' logic west and east of the column](runs/images/023_top_final.png)

## Status

**The head of main is signed off in run 023: the slice and both steppings of the top, each with SIGNOFF PASS from `make signoff` at commit `252b11a`, on the RTL of commit `11f9f7c`.** That call reused the stages up to the top's ECO stage, which an earlier call at `016ab46` had built in the same build folder from empty. That RTL mends two faults of the register crossings after a reset of `rst_n` alone (findings C1 and C2 of the review table): an `ERR_INJECT` arming written shortly before or during the reset was made after it, and the copy behind `ERR_CORRECTED`, `ERR_UNCORRECTED` and `STATUS` could be loaded while its held word changed. Releases 1.1 and 1.0 have both faults. Run 023 gave SIGNOFF PASS at the slice (28 checks), the first stepping (29) and the second stepping (30), `make checks` 10 of 10 and `make checks-b` 11 of 11.

| Figure (sign-off) | Release 1.0 (run 020) | Release 1.1 (run 022) | Run 023 (RTL `11f9f7c`) |
|---|---|---|---|
| First stepping, setup at SS | +21.7 ps | +21.7 ps | +18.0 ps |
| First stepping, hold at FF | +2.2 ps | +8.5 ps (`func` and `shift`) | +3.2 ps (`func` and `shift`) |
| First stepping, port skew at SS; clock slew at TT | 41.4 ps; 29.0 ps | 41.4 ps; 29.0 ps | 51.5 ps; 44.3 ps |
| First stepping, flat setup at SS and hold at FF | +21.73, +2.57 ps | +21.70, +6.76 ps | +18.01, +3.16 ps |
| Second stepping, setup at SS and hold at FF | +24.1, +4.6 ps | +21.8, +8.5 ps | +18.2, +3.2 ps |
| Second stepping, cells added, removed, moved, resized | 0, 0, 0, 6 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Second stepping, nets routed again | 6,299 | 66 (goal at most 100) | 66 |
| Second stepping, flat hold at FF | +0.88 ps | +6.76 ps | +3.16 ps |

Run 023 built the top again from synthesis on the new RTL, on a new machine, in a build folder that started empty. The slice's RTL is unchanged, and its sign-off figures equal run 022's (its rows in `runs/signoff.csv` did not change). The top's first sign-off failed on one routing marker (corner spacing on M3 between two nets that the detailed router had passed), so the flow gained a reroute stage after the ECO stage, which routes the listed nets again by the second stepping's held-net method with every other wire kept (`flow/snoop_filter/reroute.sh`, two nets in 143 s). `make signoff` then reused every earlier stage and gave the verdicts above. The first stepping keeps less margin than in release 1.1 (setup 18.0 ps, hold 3.2 ps at FF, port skew 51.5 ps at SS against 55.6 ps), all within the limits. In the same build folder `make release` then passed the release bars on the slice (29 checks), the first stepping (30) and the second stepping (31).

Release 1.1 (commit `3e9ca2e`, run 022) and release 1.0 (commit `6a904f7`, run 020) were each signed off from one `make signoff` in an empty build folder and passed the release bars, and both commits stay buildable; both carry C1 and C2. Release 1.1 made the top's tree step repeatable, timed the ECO stage and the final report as sign-off does, and built the second stepping as a metal-only change on the first stepping's wires; its whole build repeated byte for byte (runs 021 and 022).

The RTL is frozen at commit `11f9f7c`. Its change resets both ends of each `pclk`-`clk` handshake by `presetn` alone, through a new `clk` synchronizer of `presetn`, and drops the events of the first configuration transfer after an `rst_n` reset; the reason is the pair of faults above. Before it the freeze stood at `bba1512`. The slice's RTL has not changed since commit `09555f0`. The second stepping is an ECO on the first stepping's database, with the frozen RTL and scripts left as they are, and it was built again on run 023's first stepping. No ECO or metal-change script became unneeded with the new layout: `eco/` serves the second stepping as before, and release 1.0's reroute method stays at commit `6a904f7`.

Closed:

- Specification, interface, integration notes and review table: the plan's findings R1 to R15, a review of the specification (S1 to S14), the protocol models' ten counterexamples, a second review of the plan (P1 to P6), each with its directed testbench case, the second stepping's plan review (B1 to B19), B20 (found when run 019's rerouted top missed hold by 0.9 ps, answered in release 1.1 by the metal-only method), the reading of that method by a reviewer given only the requirements and its section (B21 to B37), and the two register-crossing faults C1 and C2 with their tests. The interface states the forwarder's rule that a `FWD_U` ends its pending write-back, which the message model had assumed, and closes seven gaps (configuration and reset timing, errors of lookups without a main result, the meaning of dirty for `PWB`, the order of one slice's `BINV` probes).
- Protocol models: `make model` passes both Murphi models (outside CI).
- RTL at `WAYS` = 8, frozen as above. The top's own logic is 2.7 times its estimate because its FIFOs, queues and victim copies are flip-flops; `flow/scripts/unit_cells.sh` counts it by unit (39,580 cells on the RTL of `11f9f7c`, within 0.4% of the flow's netlist).
- Testbench: twelve runs, all passing; the victim-window cases are paced by the probe pins and check that they hit their window. The `reset_clk` run also writes armings 0 to 18 cycles before an `rst_n` pulse and during it, which must be dropped, and one after the first credit, which must be taken; `reset_pclk` checks the counts and `STATUS` after `presetn` in three reset orders. Both fail on the RTL before `11f9f7c`. Coverage 100% of lines and 99.7% of branches at the top, 100% at the slice; mutants 28 of 30 and 20 of 20 at the top, 29 of 30 and 20 of 20 at the slice. Coverage and mutants run in CI.
- Crossing bench: `make crossing` (`tb/run_crossing.sh`, Icarus, in CI) runs both `pclk`-`clk` handshakes through 5,000 `rst_n` pulses and 1,500 `presetn` pulses at random phases and fails when a copy is loaded within 200 ps of a change of its held word or an event is delivered twice or after a reset that should drop it. On the RTL before `11f9f7c` it fails (46 status loads within 200 ps, closest 6 ps; 2,541 events delivered after the reset, 734 twice); on the current RTL the closest status load is 20 ns from a change of its word.
- Slice: SIGNOFF PASS in the clean pass of run 013 and again in runs 016, 018, 019, 020, 021, 022 and 023 with equal figures; runs 019, 020 and 022 also passed `signoff run --release` (29 checks): +17.1 ps setup, +6.7 ps hold, 43.9 ps clock slew, 41.8 ps port skew, 0.16% IR drop.
- Top, first stepping: SIGNOFF PASS in run 023 on the new RTL (+18.0 ps setup, +3.2 ps hold at FF) and in runs 019, 020, 021 and 022 (hold +8.5 ps at FF in runs 021 and 022), and `make checks` 10 of 10. Port skew (72.7 ps at SS in run 018) is closed by the tree step's delay of early clock gates (41.4 ps), flat hold at FF (-1.3 ps in run 018) by the ECO stage's 10 ps hold margin (+3.86 ps in run 019, +2.57 ps in run 020), and the IR drop by the denser grid (run 018: 2.10% and 1.89%). Run 011's misses are closed at their causes: slew by the ECO stage's repair to 80% of the limit, the scan-out bound and the hold misses by the flow and by the ECO stage's repair on extracted wires, and the tree buffers' supply connection (run 014) by clearing the ECO's don't-touch marks.
- Second stepping: SIGNOFF PASS in run 023 on the new first stepping and in runs 021 and 022 as a metal-only change (66 nets routed again, no cell changed, frozen netlist and base layers kept, clock figures those of the first stepping), and in runs 019 and 020 with release 1.0's method, and `make checks-b` 11 of 11, the pin check among them (66 pins 69.984 um south, 405 unchanged). Every port group has slack at the new budgets; the home-agent outputs keep 403 ps of setup after the 70 um move (run 020). The script reads the stepping's constraints after the extracted wires (run 018: read before, they counted the port budgets from a register 16 ps early), and repairs the rerouted top by threshold-voltage swaps (nine cells in run 019, six in run 020).
- `make views` writes GDS, LEF, Liberty at SS, TT and FF (one session a corner, without port drivers), netlist, SPEF and the SDC of each mode for the slice and both steppings (runs 016, 019, 020, 022 and 023).
- The project's own checks and their self-test (13 bad inputs caught, the pin check among them). CI also dry-runs the stepping's patch and validates its configuration.

Open:

- `signoff/pending` is empty, and no check fails.
- Nothing of run 023: `make release` (`signoff run --release` on each configuration) passed on its databases, the slice (29 checks), the first stepping (30) and the second stepping (31), and `make views` wrote every view of the three configurations.
- The 1.0 GHz speed grade: its locked limits (`signoff/sf_slice_1ghz.limits.toml`, `signoff/snoop_filter_1ghz.limits.toml`) are in the tree, but no configuration uses them and no work toward that grade has started. At 1.0 ns the first stepping's paths would miss by about 93 ps (its setup slack is 18 ps at 1.111 ns).

CI (`.ci/run` on a fresh clone of `2a99baa` with an empty HOME, with `CI_JOBS=3` beside the top's routing in place of the default 8) passed locally: 13 of 13, in 30 minutes. The later commits add the reroute stage, which CI does not reach, and change the README, the run records and the documents.

Known weaknesses, which no check fails on:

- The testbench's stalled victim-window cases are paced by the probe pins and fail unless V's BINV probe takes the slot after W's with core 3's probe queued behind it. The pins cannot show why it won that slot, so an arbiter that served the queue every second slot while a slice probe waits would pass them without testing the T2 history.
- The reference model estimates when a scrub write lands, rather than following the slice's pipeline.
- Mutants 6 (one probe-FIFO entry's clock gate inverted) and 23 (`init_write` ignoring a lookup write) survive at the top. The first loads its entry at the falling edge with data that changes only at rising edges, and no legal sequence writes and reads that entry in one cycle, so zero-delay simulation cannot tell it apart; timing analysis of the mutated netlist would. The second matters only if a lookup reaches a slice while it initializes, which no legal input at the top's ports allows; a bench at the slice's own ports or a formal proof would settle it.
- The crossing bench simulates RTL with zero delays, so it checks the handshakes' logic against each reset at random phases but not metastability; the bound of 9 `pclk` cycles for a configuration write is worked out from the handshake, and a simulation shows only the shorter cases.
- The four-state check reads two internal reset names, and the scan shift check runs in Verilator, which has no unknown values.
- The build's repeatability rests on one repeat of the whole build (runs 021 and 022, equal byte for byte from synthesis to GDS) and one pair of tree steps from one placed database (run 021), all at the Makefile's thread counts on one machine. On the new machine of run 023 the slice's sign-off figures equal run 022's; the top's RTL had changed, so its build was not compared. The reroute stage lists its nets by name, which holds only while the build repeats; a missing name stops it.
- The detailed router passes some corner-spacing shapes that sign-off's routing check flags after reading the routes back (one in run 023); the reroute stage mends those listed, and a new one would show only at sign-off. Run 015 had seen 5 of 4,261 hold buffers differ before the tree step's lists were sorted by name.
- The ECO stage repairs in the flow's own mode (the stepping's budgets, test controls free), not in the two sign-off modes, since one session with both modes needed clearing a record inside the sign-off command's SDC helper. Its hold checks cover both modes, and it times both modes before it repairs.
- In `shift` the final report reads 6.1 ps more hold at FF than sign-off (runs 021 and 022: +14.6 against +8.5 ps). With `scan_en` held at 1, OpenSTA passes no clock edge through the clock gates, so the flow's mean clock arrival leaves out the gated registers and the input budgets count from another register. In `func` the two agree to 0.1 ps.
- The second stepping's held-net method converts each held wire to special wiring from its segments, vias and patches, and its check compares the wires as the router read them, but no check compares the special shapes with the wires shape by shape; a short to a missed shape is left to sign-off's drc and lvs (finding B26). Its metal remedies (M4 and above, then double spacing) ran only on gcd, since no moved net missed on the top, and it has no metal remedy for a hold miss.
- The 66 moved nets run mostly on M3 (4,567 of 5,032 um), and the worst moved port's slew is 228.6 ps at SS against 320 ps (run 023; 249.5 ps in runs 021 and 022).
- The DRC deck runs on a sample of windows (36 of 136 at the slice, 267 of 1,332 at the top).
- The ECO stage repairs on the routed top's extraction and then routes the whole top again in detail, so its repairs are judged on routing that differs from the one they were made on (run 014). Release 1.0's second stepping likewise routed the whole top again; release 1.1's routes only the 66 moved nets.
- Sign-off takes the slices' `result_type` pins into the top's result FIFOs on the stated reason alone, and the top's functional equivalence holds the slices' `scan_in` pins at 0, which rests on the slice's own equivalence run.

The functional figures come from commit `11f9f7c` (RTL) with the testbench of commit `2a99baa`; the throughput and latency figures equal those of `bba1512`. Release 1.0's layout figures come from run 020 (`make signoff` at commit `6a904f7`, from an empty build folder) and release 1.1's from run 022 (`make signoff` at commit `3e9ca2e`, from an empty build folder, equal to development run 021 in every figure); the table below names the run of each figure.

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
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (mutants 6 and 23 survive, see the weaknesses) | run 023, signoff mutants |
| clk 0.9 GHz, slice | no negative slack, SS setup and FF hold | +17.1 ps setup, +6.7 ps hold, extracted | runs 010 and 013, signoff slack |
| clk 0.9 GHz, top, first stepping | no negative slack | +18.0 ps setup, +3.2 ps hold, extracted (release 1.1: +21.7 and +8.5 ps in run 022; release 1.0: +21.7 and +2.2 ps in run 020; -31.0 and -3.7 ps in run 011) | run 023, signoff slack |
| clk 0.9 GHz, top, second stepping (610 ps request inputs, 560 ps probe outputs) | no negative slack | +18.2 ps setup, +3.2 ps hold, extracted; home-agent outputs +459.9 ps and `ha_credit` +306.0 ps after the 70 um move (release 1.1: +21.8 and +8.5 ps in run 022; release 1.0: +24.1 and +4.6 ps in run 020) | run 023, signoff slack and the stepping's final timing |
| Second stepping's changes | at most 300 cells added, 1,000 moved or resized, no register or clock cell; at most 100 nets routed again | 0 added, 0 removed, 0 moved, 0 resized, 66 nets routed again; frozen ports, netlist, logic, clock tree, placement, base layers, pin order and outline unchanged (release 1.0: 6 resized, 6,299 nets) | run 023, signoff frozen and goals |
| Flat timing across the hierarchy | no negative slack | first stepping +18.01 ps setup at SS, +3.16 ps hold at FF; second stepping +18.17 ps and +3.16 ps (release 1.1: +6.76 ps hold on both in run 022; release 1.0: +2.57 and +0.88 ps in run 020; -1.30 ps in run 018) | run 023, `checks/flat_timing.sh` |
| Slice utilization after macros and halos | 53% | 53.3% (53.6% in the flow's own count) | runs 010 and 013, `checks/utilization.tcl` |
| Plain channels between slices | at most 12 um | 10.03 um | runs 016, 018, 019 and 020, `checks/slice_channels.tcl` |
| Top outline | about square | 1.03:1 | runs 016, 018, 019 and 020, `checks/aspect_ratio.tcl` |
| Slice outline | about 2:1 | 160.272 x 73.44 um (2.18:1) | runs 010 and 013, `checks/aspect_ratio.tcl` |
| SLVT share | at most 25% of cells | slice 9.7%, top 5.9% | runs 013 (slice) and 023 (top), `checks/slvt_share.tcl` and the final report |
| Cells, slice (estimate 24,000) | synthesized at most 1.5 x 48,000 | 13,054 synthesized, 16,353 routed | runs 010 and 013 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.16%; top 2.10% VDD and 1.89% VSS with the slices' 47 mW each (6.0% and 6.5% on run 016's grid) | runs 013 and 023 (equal in 018 to 020), signoff ir |
| Clock slew at register pins, TT | at most 60 ps | slice 43.9 ps, top 44.3 ps (29.0 ps in runs 020 to 022) | runs 013 (slice) and 023 (top), signoff clocks |
| Port registers from the mean clock arrival | at most 5% of the period (55.6 ps) | slice 41.8 ps; top 51.5 ps at SS, 30.9 ps at TT, 19.6 ps at FF (41.4 ps at SS in runs 020 to 022; 72.7 ps in run 018, a miss) | runs 013 (slice) and 023 (top), signoff clocks |
| Data slew | at most 320 ps | slice 311.1 ps, top 310.3 ps (307.3 ps in run 022) | runs 013 (slice) and 023 (top), signoff electrical |
| DRC, LVS | signoff | slice clean (the deck on 36 of 136 windows), top clean (the deck on 267 of 1,332 windows); LVS traced to the cells' pins, since the kit has no LVS deck | runs 013 (slice) and 023 (top) |
| Power, sustained workload at TT | reported | slice 47.0 mW, top 210.3 mW with each slice counted at its own run's 47.0 mW | runs 013 (slice) and 023 (top), signoff power |

Figures on typical-only SRAM views are estimates, as are slack figures at placement (placement parasitics, ideal clocks).

## Tools

The project needs the tools of this machine image, used where they are installed: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, tclsh, KLayout and ImageMagick for the layout pictures, and Debian's `rumur` for the protocol models (`make model` installs nothing; `apt-get install rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (signoff lock, design, bench, coverage and mutants at both levels, the slice flow through global placement with its floorplan and scan check, `signoff --early` on the placed slice and the synthesized top, the latency and four-state checks, and the checks' self-test) |
| `make bench` | the twelve testbench runs with Verilator, with their figures |
| `make crossing` | the timing simulation of the two `pclk`-`clk` crossings through thousands of one-sided resets (Icarus, about 45 s) |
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
