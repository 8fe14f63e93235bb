# Batfish-TXBF transmit beamformer

Batfish-TXBF is the 64-channel transmit beamformer of a portable ultrasound
chip in IHP SG13G2. For each transmit event it computes every element's start
delay from a stored reference profile plus linear and quadratic steering
terms, and each channel then replays its tri-level excitation, four 2-bit
symbols per cycle of `tx_clk` at 140 MHz. The always-on top level
`txbf_top` (VDD) holds the AHB-Lite register file, event table, two-lane
steering unit with its profile SRAMs, the power sequencer and the clamps. Four
copies of the hardened 16-channel partition `txbf_partition` sit on the
switched rail VDD_TX, each with four sequence SRAMs.

<img src="runs/txbf_top_route.png" width="480" alt="Routed top T38 (run C9), drawn from its GDS with the partitions' and SRAMs' own GDS">

## Status

Both levels pass sign-off on the RTL with the reset and host-port mends,
but the design is not signed off, because one of the project's own tests
fails (signoff/pending): run C9, `make signoff` of commit `6e25604` from a
clean clone, gave
`SIGNOFF PASS txbf_partition: 29 passed` (R31) and `SIGNOFF PASS txbf_top:
30 passed` (T38) in 124 minutes. Twenty of its 21 steps passed; the clamp
table test failed (see Open). runs/signoff.csv is C9's record, and runs/runs.rst
(record 74) has the run, its trials and a table of C8 against C9. Rows of
the targets table name their run; rows that still name C7 were not read
again on C9.

| Release | Commit | Runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | `56cb35d` | partition R19, top T28 | SIGNOFF PASS and `signoff run --release` on those databases; does not rebuild (run C1: the top missed setup by 0.056 ns) | first sign-off of both levels |
| not released | `a8f20cc` | run C2: R21, T31 | SIGNOFF PASS at both levels from a clean checkout, `--release` passes | the top's second ECO pass on sign-off's extraction; tree and ECO in name order |
| not released | `6da2b5a` | run C7: R26, T34 | SIGNOFF PASS at both levels from a clean checkout, `--release` passes (30 and 31 checks) | top global route without overflow; partition ECO and tree mends; fanout split; flat timing test mended |
| not released | `5720bb9` | run C8: R28, T36 | SIGNOFF FAIL: partition setup -0.195 ns; top fails only `levels` | spare cells at both levels, partition clock entry buffer, SRAM clock buffers, wire check in the ECOs, route mend taken out, message numbers |
| not released | `6e25604` | run C9: R31, T38 | SIGNOFF PASS at both levels from a clean checkout; `--release` not run; own clamp table test fails | reset and host-port mends of the RTL, arm state crossing as one word, partition ECO sizes no gate down, placement retried past RSZ-2008 |

Release 1.0 was declared at commit `56cb35d` on T28 and R19, and it does not
rebuild. Its README named it by a tag `v1.0`, which is not in the
repository. T28 was built in two invocations of the flow at two commits, and
the clean rebuild of `bb2097b`, which is `56cb35d`'s flow with two more own
checks, gave a top (T29) that missed setup by 0.056 ns. The first commit
that rebuilt to SIGNOFF PASS at both levels is `a8f20cc` (run C2), and the
first whose clean rebuild also passes every check of the current flow and
`make signoff` is `6da2b5a` (run C7); T31 fails two of them. No release has
been declared since 1.0. runs/history.rst has the details and what changed
between these commits.

## Targets and results

Each figure below names its run and commit; those of run C7 at commit `6da2b5a` were read from the sign-off
runs of R26 and T34, from the flow's own reports or from the project's own
checks in that run. Figures that rest on the kit's SRAM views, or on a
partition's power as a given figure, are estimates, as sign-off notes.

| Target | Specification | Measured | Check | Run, commit |
|---|---|---|---|---|
| Symbol rate per channel | 4 symbols a cycle | 4 | signoff bench, `+test=workload` | R26 and T34, `6da2b5a` |
| Gap cycles inside a replay | 0 | 0 | same | same |
| Strobe to last next-delay write | at most 40 cycles | 40 (upper bound read at the ports, STATUS allowance three `hclk` cycles; the design writes at E38) | same | R31 and T38, `6e25604` |
| Trigger to first symbol, zero delay | at most 11 cycles | 6 | same | same |
| Latency spread over 64 channels | 0 | 0 | same | same |
| Rate at `PREFETCH_DEPTH` 3 and 6 | 4, no gap | 4, no gap | `tests/rate_depth.sh` | CI dry run, `2589968` (record 72) |
| Line and branch coverage, partition | 90% | 99.5% of lines, 99.4% of branches | signoff coverage | R26, `6da2b5a` |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff mutants | R26, `6da2b5a` |
| No control output unknown after reset | none | none | `tests/xcheck/run.sh` | C7, `6da2b5a` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | `signoff run` | R31, `6e25604` |
| Partition setup, slow corner | slack not negative | +0.293 ns | signoff slack | R31, `6e25604` |
| Partition hold, fast corner | slack not negative | +0.0559 ns | signoff slack | R31, `6e25604` |
| Partition slew, capacitance, clock slew | Liberty's, 150 ps at typical | met; clock-pin slew 87.0 ps; SRAM pins at most 0.519 ns against 0.5952 at the slow corner | signoff electrical and clocks | R26, `6da2b5a` |
| Partition DRC, LVS, antennas, routing | clean | clean | signoff drc, lvs, antenna, routing | R26, `6da2b5a` |
| Partition power, replay window | | 81.54 mW at typical | signoff power | R31, `6e25604` |
| Partition static IR drop, replay window | 0.4% | VDD 0.172% (2.06 mV), VSS 0.166% (1.99 mV) | signoff ir | R31, `6e25604` |
| Partition utilization | 48% | 48.4% (die 2.057 mm2, goal at most 2.08 mm2) | signoff goals and placement | R26, `6da2b5a` |
| Partition clock tree, slow corner | | `tx_clk` registers 1.93 ns mean after the pin, 1.75 to 2.42 ns | `tests/clock/run.sh` | R26, `6da2b5a` |
| Partition scan chains | 4 on `tx_clk` | 1,235, 1,235, 1,235, 1,233 flops, all shift | `tests/scan/run.sh` | R26, `6da2b5a` |
| Partition view against flat timing | never optimistic | never optimistic in `func` at either corner: 3 to 53 ps pessimistic at every timed port (runs/flat_vs_view.rst) | `tests/flat/run.sh` | T34 with R26, `6da2b5a` |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | `signoff run` | T38, `6e25604` |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants | T34, `6da2b5a` |
| Top line and branch coverage | 90% | 98.9% of lines, 99.0% of branches | signoff coverage | T34, `6da2b5a` |
| Top global route | no overflow | 0, 3.711 m of wire | the flow's global route | T34, `6da2b5a` |
| Top detailed route | no marker | 0 after the route stage (16.2 minutes) and after both ECO passes | the flow's route stage, signoff routing | T34, `6da2b5a` |
| Top setup, slow corner | slack not negative | +0.143 ns | signoff slack | T38, `6e25604` |
| Top hold, fast corner | slack not negative | +0.0502 ns | signoff slack | T38, `6e25604` |
| Top slew, capacitance and fanout | Liberty's | met at every corner and mode, fanout at most 8 | signoff electrical | T34, `6da2b5a` |
| Top clock-pin slew | 150 ps at typical | 109.2 ps | signoff clocks | T38, `6e25604` |
| Top port skew | registers on port paths within 0.5 ns of the mean | 0.402 ns at worst (P3's stage `control_q` at the slow corner) | signoff clocks | T34, `6da2b5a` |
| Top power, replay window | | 368.92 mW at typical, each partition at the 81.54 mW of its own run (estimate) | signoff power | T38, `6e25604` |
| Top static IR drop, replay window | 1.2% in the top | VDD 1.004% (12.0 mV); VSS 1.008% (12.1 mV); VDD_TX 1.058% (12.7 mV) in the bottom arm as the check reads it | signoff ir | T38, `6e25604` |
| Static IR drop, both levels at 1.25 times the workload | 24 mV | 18.1 mV at worst (VDD_TX, bottom arm) | sum of the two levels' figures (*Power intent*) | R26 and T34, `6da2b5a` |
| Top antennas | none over the ratio | none; the strict check of the merged GDS: no gate shape over the rule's 200 | signoff antenna and `tests/antenna/run.sh` | T34, `6da2b5a` |
| Top LVS | clean | clean, the SRAMs as the kit's black boxes and the partition as signed off by its own run | signoff lvs and levels | T34, `6da2b5a` |
| Top DRC, the kit's main rules | clean | clean | signoff drc | T34, `6da2b5a` |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | met at both levels (5.22 um at the top; no TopMetal2 in the partition) | `tests/layout/tm2_spacing.py` | T34 and R26, `6da2b5a` |
| Top scan chains | 16 to 19 on the top's own clocks | all 20 chains shift through the partitions | `tests/scan/run.sh` | T34, `6da2b5a` |
| Top clock tree, slow corner | | `tx_clk` registers 4.41 to 6.00 ns, mean 5.05 ns; partition pins 2.66 to 3.48 ns | `tests/clock/run.sh` | T34, `6da2b5a` |
| Isolation simulation | idle symbols and clamped outputs throughout | passes: 6 intervals, 568 cycles, two with `tx_rst_n` asserted while off | `tests/isolation/run.sh` | T34, `6da2b5a` |
| Clamp table against the layout | every clamp in its strip beside its partition | **fails**: the clamp of `u_part0/underrun` takes the output on its B input, not A (3 failures from that one gate) | `tests/clamps/run.sh` | T38, `6e25604` |
| Flat timing across the hierarchy | slack not negative | passes in every mode at both corners | `tests/flat/run.sh` | T38 with R31, `6e25604` |
| Top utilization and channels | | passes (7.4% of the rows, the SRAMs beside them) | `tests/layout/top_channels.tcl` | T34, `6da2b5a` |

The records beside the runs table (runs/runs.rst) give the partition's
sign-off (runs/txbf_partition_signoff.rst), the top's clock tree, routing,
grid and ECO (runs/txbf_top_route.rst), the bottom arm's VDD_TX figure
(runs/txbf_top_ir.rst), the partition view (runs/flat_vs_view.rst) and the
power and IR figures of earlier runs (runs/power_history.rst). The
specification, interface, design review, floorplan, integration notes and
power intent are in doc/.

## Building and testing

The test command is `make ci`. CI runs it through `.ci/run`, and it needs
the tools of the machine's chip image on PATH: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Verilator, Icarus
Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), OpenSTA,
KLayout and Python 3, with the IHP SG13G2 kit under `PDK_ROOT`. `make ci`
runs the model's self-check, the four-state reset check, `signoff run
--only lock,design,bench,mutants` at both levels (with coverage at the top),
the rate check at depths 3 and 6, the partition flow through placement with
its constraint and floorplan gates, the partition's views from that
placement, and `signoff run --early` at both levels.

| Command | What it does |
|---|---|
| `make ci` | the landing checks |
| `make synth`, `make floorplan`, `make place`, `make cts` | the partition flow by stage (`BLOCK=txbf_top` for the top) |
| `make grt`, `make route`, `make final`, `make eco` | routing, fill and GDS, and the ECO on the routed database |
| `make eco-parasitics` | sign-off's extraction of the routed top, by which the top's ECO times its repair (run by `make eco`) |
| `make eco2` | the top's second ECO pass: sizing and hold repair on sign-off's extraction of the first pass's result |
| `make eco3` | the top's third ECO pass: setup repair with buffering and cloning at a 0.05-ns margin, and hold repair, on sign-off's extraction of the second pass's result |
| `make layout` | a level's final layout: `make eco`, and for the top `make eco2` and `make eco3` after it (what `make views`, the hand-off and `make signoff` take) |
| `make views` | the partition's views for the top, from sign-off's extraction of each corner (`make view-parasitics`) |
| `make handoff`, `make handoff-all` | a level's hand-off views (GDS, LEF, Liberty or abstract, netlists, SPEF by corner, SDC by mode, UPF) in `BUILD/handoff`, or both levels' |
| `make picture`, `make picture-gds` | a layout picture from the placed database, or from the final GDS with the macros drawn from their own |
| `make signoff` | both levels to GDS, `signoff run` on each and the project's own checks (hours, outside CI) |
| `bash tests/run_bench.sh +test=workload` | one bench run on the RTL |
| `python3 model/txbf_model.py --check` | the reference model's self-check |

`build/` holds every database and report. A stage is redone only when the
content of its inputs changes. Chip integration rebuilds its views with
`make handoff-all` from the databases of `make signoff` (GDS, LEF, Liberty
at three corners for the partition, netlists with and without supply ports,
SPEF by corner, SDC by mode, UPF); none is stored here. *Integration notes*
tell how to place, feed, connect and sequence the block.

## What is closed and what is open

Closed:

- Both levels, RTL to GDS by the committed flow from a clean checkout in
  one `make signoff` (run C9, 124 minutes), with `SIGNOFF PASS
  txbf_partition: 29 passed` (R31) and `SIGNOFF PASS txbf_top: 30 passed`
  (T38), recorded in runs/signoff.csv. Every own step of the run passed but
  the clamp table test (see Open): the reference model's check, the
  four-state reset check, the crossing structure check, the partition's
  floorplan gate, spares at both levels, channels, TopMetal2 spacing at
  both levels, scan shift of 4 and 20 chains, isolation, flat timing in
  every mode at both corners, the clock trees, the IR figures and the strict
  antenna check.
- The RTL of commit `1e0069c` had five faults at the resets and the
  partition's host port, mended since: the host port serves an access
  once; `tx_rst_n` reaches `hclk` only through the alive flag's
  synchronizer; the access controller's result, the bridge's event report
  and the held `EVENT_CFG` word have no reset; `POWER` is raised on `hclk`
  from every change of `TX_READY`; `ARMED`, `ARMING` and `ARMED_INDEX`
  cross as one word. Each has a bench case that fails on `1e0069c`
  (faults 1, 2a, 3 and 4) or a check of the RTL's structure
  (`tests/structure/run.sh`, for the reset crossing and the arm word) that
  fails on it, and the sign-off crossing entries give reasons true of the
  mended RTL.
- The partition's slew miss of trial R29, at its cause: the ECO's setup
  repair no longer sizes a gate down on a routed wire (R31 meets slew at
  every corner and mode); signoff/pending holds only the clamp test's row.
- The top's global-route overflow: 0 on T38. Repeatable builds: the tree
  stage and ECOs take instances and nets in name order.
- Every rail met the 24-mV static IR limit at 1.25 times the peak workload
  on C7's layouts, at 18.1 mV on the worst rail (*Power intent*).
- `make handoff` writes every hand-off view of a level from its final
  database; its SPEF files are sign-off's own extraction of each corner.

How each of these closed, and what changed for the top from T18 on, is in
runs/history.rst and runs/runs.rst.

Open:

- The clamp table test fails on T38 (its row in signoff/pending), so the
  design is not signed off: the clamp gate of
  `u_part0/underrun` takes the partition's output on input B and the
  isolation control on A, the other way round from every other clamp. The
  function is the same, but the test holds the table to the pins and
  fails; the swap was made by a repair step of the top's flow and was not
  traced further. It passed on C7 and C8.
- Release 1.1 was not made: `signoff run --release` and `make handoff-all`
  were not run on C9, and the 1.25-times IR table of *Power intent* and
  runs/flat_vs_view.rst still give C7's layouts.
- The top's placement stopped once on RSZ-2008 in the placer's rebuffering
  (trial T37); the stage now holds that pin's net and places again
  (`flow/common/global_place.sh`), which C9 needed once.
- The IR check models the bottom arm's VDD_TX straps as joined to their
  spine only through their far end (runs/txbf_top_ir.rst); its figure there
  passes and is pessimistic against the left arm.
- The spare clusters' reach at the top is met with no room (farthest row
  point 780 um against 780 on T36).
- The flow's closing ECO reports time the slow corner on nominal
  capacitance and read about 0.2 ns better than sign-off
  (runs/eco_extraction.rst); the repairs themselves read sign-off's
  extraction.
- flow/trials/ holds trial scripts outside the build and CI: `eco_overlap.tcl`
  runs with the partition ECO of commit `6485f8f` (runs/route_mend.rst),
  `eco_extraction.tcl` and `clock_entry.tcl` on the routed databases of
  commit `5720bb9` (run C8) or later, and `pin_layers.tcl` on a top
  database of commit `6da2b5a` (run C7).
