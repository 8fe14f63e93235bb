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

<img src="runs/txbf_top_route.png" width="480" alt="Routed top T48 (run C17, release 1.2), drawn from its GDS with the partitions' and SRAMs' own GDS">

## Status

Release 1.2 is commit `5c28de5`. Run C17 is `make signoff` of that commit
in a clean clone, in one invocation, and every one of its 23 steps passed
(`signoff: 23 passed, 0 failed, 139 min`). The partition gave
`SIGNOFF PASS txbf_partition: 29 passed` (R35 again: setup +0.247 ns,
hold +0.077 ns, 81.70 mW) and the top `SIGNOFF PASS txbf_top: 30 passed`
(T48: setup +0.149 ns, hold +0.036 ns, 370.20 mW). The strict antenna
check of the top's merged GDS passes (worst gate 201.66, none over the
220 that may stand), as does the flat timing test with its view
comparison. signoff/pending is empty. On the same databases
`signoff run --release` passed at both levels (30 and 31 checks), and
`make handoff-all` wrote both levels' hand-off views.

The fourth ECO pass of the top (`make eco4`) closed C15's 9.4-ps setup
miss, and since `1325249` it keeps the wires of unchanged nets on ports
and macro pins. Run C16 (`b84d67a`) had routed every such net again and
failed the strict antenna check at one scan input (220.61). runs/runs.rst
(records 78 and 79) has the runs. The commits after `5c28de5` add two
bench cases for surviving mutants and change comments and documents, and
no input of the layouts; a CI dry run of `.ci/run` on a clean clone of
`d085262` with an empty HOME passed its 12 checks.

| Release | Commit | Runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | `56cb35d` | partition R19, top T28 | SIGNOFF PASS and `signoff run --release` on those databases; does not rebuild (run C1: the top missed setup by 0.056 ns) | first sign-off of both levels |
| not released | `a8f20cc` | run C2: R21, T31 | SIGNOFF PASS at both levels from a clean checkout, `--release` passes | the top's second ECO pass on sign-off's extraction; tree and ECO in name order |
| not released | `6da2b5a` | run C7: R26, T34 | SIGNOFF PASS at both levels from a clean checkout, `--release` passes (30 and 31 checks) | top global route without overflow; partition ECO and tree mends; fanout split; flat timing test mended |
| not released | `5720bb9` | run C8: R28, T36 | SIGNOFF FAIL: partition setup -0.195 ns; top fails only `levels` | spare cells at both levels, partition clock entry buffer, SRAM clock buffers, wire check in the ECOs, route mend taken out, message numbers |
| not released | `6e25604` | run C9: R31, T38 | SIGNOFF PASS at both levels from a clean checkout; `--release` not run; own clamp table test fails | reset and host-port mends of the RTL, arm state crossing as one word, partition ECO sizes no gate down, placement retried past RSZ-2008 |
| 1.1 | `9f6616c` | run C12: R33, T42 | SIGNOFF PASS at both levels from a clean checkout, every own check of `make signoff` passes, `--release` passes (30 and 31 checks), `make handoff-all` writes both levels' views | `POWER` set for every change of `TX_READY` after `hresetn`, clamp gates held through the placement repair, the top's third ECO pass |
| not released | `629b84c` | run C13: R34, T44 | SIGNOFF PASS at both levels, the top in three invocations in one clone; the strict antenna check and the view comparison of flat timing fail; `--release` not run | antenna diodes at every SRAM input and on every net across a partition's edge, VSS tap stubs joined by bridges (TopMetal1 slit rule), the kit's extra rules on the upper layers, the stage clock chain step in the third ECO pass |
| not released | `0038852` | run C14: R35, T45 | stopped in the top's detailed routing (1,455 violations after seven passes, in one spot) | the partition's output drivers beside their pins, the flat test's port couplings |
| not released | `d2c9f62` | run C15: R35, T46 | partition SIGNOFF PASS; top SIGNOFF FAIL on setup alone, -0.0094 ns on 2 endpoints; every own check of `make signoff` passes, the strict antenna check and the flat test's view comparison among them; `--release` not run | the top's global placement pads each cell by a site |
| not released | `b84d67a` | run C16: R35, T47 | SIGNOFF PASS at both levels from a clean checkout in one invocation; every own check of `make signoff` passes but the strict antenna check (2 gate shapes at 220.61, over 220); `--release` and `make handoff-all` not run | the top's fourth ECO pass |
| 1.2 | `5c28de5` | run C17: R35, T48 | SIGNOFF PASS at both levels from a clean checkout in one invocation, every own check of `make signoff` passes, `--release` passes (30 and 31 checks), `make handoff-all` writes both levels' views | the fourth ECO pass keeps the wires of unchanged nets on ports and macro pins |

Release 1.2 is commit `5c28de5`, as run C17 built it from a clean clone.
Release 1.1 is commit `9f6616c`, as run C12 built it from a clean clone:
`signoff run --release` passed on its databases at both levels (`SIGNOFF
PASS txbf_partition: 30 passed`, `SIGNOFF PASS txbf_top: 31 passed`), and
`make handoff-all` wrote every hand-off view of both levels from them.
Since then the bench has new checks, and the flow places more antenna
diodes, draws the VSS tap stubs in pieces and adds a step to the top's
third ECO pass, so release 1.1's layouts hold the antenna and slit faults
that run C13 mends.

Release 1.0 was declared at commit `56cb35d` on T28 and R19, and it does not
rebuild. Its README named it by a tag `v1.0`, which is not in the
repository. T28 was built in two invocations of the flow at two commits, and
the clean rebuild of `bb2097b`, which is `56cb35d`'s flow with two more own
checks, gave a top (T29) that missed setup by 0.056 ns. The first commit
that rebuilt to SIGNOFF PASS at both levels is `a8f20cc` (run C2), and the
first whose clean rebuild also passes every check of the current flow and
`make signoff` is `6da2b5a` (run C7); T31 fails two of them. No release has
been declared between 1.0 and 1.1. runs/history.rst has the details and
what changed between these commits.

## Targets and results

Each figure below names its run and commit. Those of run C17 (R35 and
T48, commit `5c28de5`, release 1.2) were read from its sign-off runs, the
flow's reports and its own checks. The one row not read again on C17, the
IR drop of both levels at 1.25 times the workload, keeps run C13's figure
(R34 and T44, commit `629b84c`), a layout that C17 replaces. Figures that rest
on the kit's SRAM views, or on a partition's power as a given figure, are
estimates, as sign-off notes.

| Target | Specification | Measured | Check | Run, commit |
|---|---|---|---|---|
| Symbol rate per channel | 4 symbols a cycle | 4 | signoff bench, `+test=workload` | R35 and T48, `5c28de5` |
| Gap cycles inside a replay | 0 | 0 | same | same |
| Strobe to last next-delay write | at most 40 cycles | 40 (upper bound read at the ports, STATUS allowance three `hclk` cycles; the design writes at E38) | same | same |
| Trigger to first symbol, zero delay | at most 11 cycles | 6 | same | same |
| Latency spread over 64 channels | 0 | 0 | same | same |
| Rate at `PREFETCH_DEPTH` 3 and 6 | 4, no gap | 4, no gap | `tests/rate_depth.sh` | CI dry run on a clean clone, `e0d90ed` (the RTL of `629b84c`) |
| Line and branch coverage, partition | 90% | 99.5% of lines, 99.4% of branches | signoff coverage | R35, `5c28de5` |
| Mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (26 of 30 on the bench of R35; survivors listed under Open) | signoff mutants (`--only mutants`) | bench of `2d5bf35` |
| No control output unknown after reset | none | none, with `hresetn` held long and with it held for two `hclk` cycles | `tests/xcheck/run.sh` | C13, `629b84c` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | `signoff run` | R35, `5c28de5` |
| Partition setup, slow corner | slack not negative | +0.247 ns | signoff slack | R35, `5c28de5` |
| Partition hold, fast corner | slack not negative | +0.077 ns | signoff slack | R35, `5c28de5` |
| Partition slew, capacitance, clock slew | Liberty's, 150 ps at typical | met; clock-pin slew 82.8 ps; SRAM pins at most 0.547 ns against 0.5952 at the slow corner | signoff electrical and clocks | R35, `5c28de5` |
| Partition port skew | registers on port paths within 0.5 ns of the mean | 0.258 ns at the slow corner | signoff clocks | R35, `5c28de5` |
| Partition DRC, LVS, antennas, routing | clean | clean (the strict antenna check reads the partition inside the top's merged GDS) | signoff drc, lvs, antenna, routing | R35, `5c28de5` |
| Partition power, replay window | | 81.70 mW at typical | signoff power | R35, `5c28de5` |
| Partition static IR drop, replay window | 0.4% | VDD 0.182% (2.19 mV), VSS 0.164% (1.96 mV) | signoff ir | R35, `5c28de5` |
| Partition utilization | 48% | 49.1% (die 2.057 mm2, goal at most 2.08 mm2) | signoff goals and placement | R35, `5c28de5` |
| Partition clock tree, slow corner | | `tx_clk` registers 1.88 ns mean after the pin, 1.61 to 2.40 ns | `tests/clock/run.sh` | R35, `5c28de5` |
| Partition scan chains | 4 on `tx_clk` | 1,236, 1,236, 1,236, 1,234 flops, all shift | `tests/scan/run.sh` | R35, `5c28de5` |
| Partition view against flat timing | never optimistic | met: in `func` the view is pessimistic at every timed port, by 4 to 48 ps at the slow corner and 8 to 31 ps at the fast one; in `shift`, which the test does not judge, optimistic by up to 211 ps on `rst_n` | `tests/flat/run.sh` | T48 with R35, `5c28de5` |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | `signoff run` | T48, `5c28de5` |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors listed under Open) | signoff mutants | T48, `5c28de5`, and the bench of `2d5bf35` |
| Top line and branch coverage | 90% | 99.0% of lines, 99.0% of branches | signoff coverage | T48, `5c28de5` |
| Top global route | no overflow | 0, 3.677 m of wire | the flow's global route | T48, `5c28de5` |
| Top detailed route | no marker | 0 after the route stage (14.1 minutes) and after each of the four ECO passes | the flow's route stage, signoff routing | T48, `5c28de5` |
| Top setup, slow corner | slack not negative | +0.149 ns (-0.665 ns at global route; the four ECO passes closed the rest) | signoff slack | T48, `5c28de5` |
| Top hold, fast corner | slack not negative | +0.036 ns | signoff slack | T48, `5c28de5` |
| Top slew, capacitance and fanout | Liberty's | met at every corner and mode, fanout at most 8 | signoff electrical | T48, `5c28de5` |
| Top clock-pin slew | 150 ps at typical | 97.5 ps | signoff clocks | T48, `5c28de5` |
| Top port skew | registers on port paths within 0.5 ns of the mean | 0.341 ns at worst in `func` (`u_lane1.arm_delay[1]`, early, at the slow corner); T43 missed by 1.7 ps on P3's stage `control_q` before the ECO step | signoff clocks | T48, `5c28de5` |
| Top power, replay window | | 370.20 mW at typical, each partition at the 81.70 mW of its own run (estimate) | signoff power | T48, `5c28de5` |
| Top static IR drop, replay window | 1.2% in the top | VDD 1.019% (12.2 mV); VSS 0.931% (11.2 mV); VDD_TX 1.060% (12.7 mV) in the bottom arm as the check reads it | signoff ir | T48, `5c28de5` |
| Static IR drop, both levels at 1.25 times the workload | 24 mV | 18.3 mV at worst (VDD_TX, bottom arm) | sum of the two levels' figures (*Power intent*) | R34 and T44, `629b84c` |
| Top antennas | none over the ratio | met. signoff: none. The strict check of the merged GDS finds 22 gate shapes over the rule's 200, at 200.1 to 201.66, and none over the 220 that may stand | signoff antenna and `tests/antenna/run.sh` | T48, `5c28de5` |
| Top LVS | clean | clean, the SRAMs as the kit's black boxes and the partition as signed off by its own run | signoff lvs and levels | T48, `5c28de5` |
| Top DRC, the kit's main rules | clean | clean | signoff drc | T48, `5c28de5` |
| The kit's extra rules on Metal5 to TopMetal2, slits among them | clean | clean at both levels (272 rules, 0 markers) | `tests/drc/extra_rules.sh` | T48 and R35, `5c28de5` |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | met at both levels (5.22 um at the top; no TopMetal2 in the partition) | `tests/layout/tm2_spacing.py` | T48 and R35, `5c28de5` |
| Top scan chains | 16 to 19 on the top's own clocks | all 20 chains shift through the partitions | `tests/scan/run.sh` | T48, `5c28de5` |
| Top clock tree, slow corner | | `tx_clk` registers 4.49 to 6.41 ns, mean 5.14 ns; partition pins 2.63 to 3.49 ns | `tests/clock/run.sh` | T48, `5c28de5` |
| Isolation simulation | idle symbols and clamped outputs throughout | passes: 6 intervals, 568 cycles, two with `tx_rst_n` asserted while off | `tests/isolation/run.sh` | T48, `5c28de5` |
| Clamp table against the layout | every clamp in its strip beside its partition | passes: 692 partition outputs and 8 isolation registers, the farthest clamp 58.2 um from its pin | `tests/clamps/run.sh` | T48, `5c28de5` |
| Flat timing across the hierarchy | slack not negative | passes in every mode at both corners (setup +0.149 ns in `func` at the slow corner, hold +0.036 ns) | `tests/flat/run.sh` | T48 with R35, `5c28de5` |
| Top utilization and channels | | passes (7.8% of the rows, the SRAMs beside them) | `tests/layout/top_channels.tcl` | T48, `5c28de5` |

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
| `make eco4` | the top's fourth ECO pass: sizing of the stages' clamp enable buffers, wire buffers of a chosen size beside gates with no larger size, setup repair at a 0.10-ns margin and hold repair, on sign-off's extraction of the third pass's result |
| `make layout` | a level's final layout: `make eco`, and for the top `make eco2`, `make eco3` and `make eco4` after it (what `make views`, the hand-off and `make signoff` take) |
| `make views` | the partition's views for the top, from sign-off's extraction of each corner (`make view-parasitics`) |
| `make handoff`, `make handoff-all` | a level's hand-off views (GDS, LEF, Liberty or abstract, netlists, SPEF by corner, SDC by mode, UPF) in `BUILD/handoff`, or both levels' |
| `make picture`, `make picture-gds` | a layout picture from the placed database, or from the final GDS with the macros drawn from their own |
| `make signoff` | both levels to GDS, `signoff run` on each and the project's own checks (hours, outside CI) |
| `bash tests/run_bench.sh +test=workload` | one bench run on the RTL |
| `python3 model/txbf_model.py --check` | the reference model's self-check |
| `EXTRA_GDS=... EXTRA_CELL=... bash tests/drc/extra_rules.sh` | the kit's maximal deck on a GDS's Metal5 to TopMetal2 (`python3 tests/drc/slit_cases.py` runs it on four drawn cases) |

`build/` holds every database and report. A stage is redone only when the
content of its inputs changes. Chip integration rebuilds its views with
`make handoff-all` from the databases of `make signoff` (GDS, LEF, Liberty
at three corners for the partition, netlists with and without supply ports,
SPEF by corner, SDC by mode, UPF); none is stored here. *Integration notes*
tell how to place, feed, connect and sequence the block.

## What is closed and what is open

Closed:

- Release 1.2: one `make signoff` of commit `5c28de5` from a clean
  checkout (run C17) passes every step: `SIGNOFF PASS txbf_partition: 29
  passed` (R35), `SIGNOFF PASS txbf_top: 30 passed` (T48) and every own
  check. `signoff run --release` passes on its databases at both levels,
  and `make handoff-all` writes both levels' views from them.
  runs/signoff.csv holds C17's records of both.
- The strict antenna check of the top's merged GDS: run C16's fourth ECO
  pass routed again every net on a port or macro pin, and one scan input
  of P2's stage register `mem_wdata[20]` read 220.61, over the 220 that
  may stand. The pass now keeps the wires of unchanged nets on ports and
  macro pins (38 nets routed again on T48, against 2,365), and T48 reads
  201.66 at worst.
- The top's setup: T46 (run C15) missed by 9.4 ps from `u_part0`'s
  `underrun` into `u_bridge.event_result[9]`, a path across 3.5 mm of the
  die whose gates are all at their largest size. The fourth ECO pass
  (`make eco4`) sizes up the buffers of the stages' clamp enables and
  buffers such gates' long wires with a buffer of the size that gains
  most; T48 reads +0.149 ns.
- Every partition output is driven from its port buffer beside its pin,
  so a top gate no longer counts the partition's wire to the pin as its
  own antenna metal (on T44 the clamp gate for P2's `bist_fail[0]` read
  286.8 with a 246-um partition wire; T46 to T48 read no such gate).
- The flat timing test passes on T48 with R35 in every mode at both
  corners, and in `func` the partition's view is pessimistic at every
  timed port by 4 to 48 ps. The test now counts the partition's coupling
  capacitors at its port nodes, which `read_spef -path` left out; on T44
  with R34 that loss read the view 22 ps optimistic at `u_part3`'s
  `mem_rdata` (runs/flat_vs_view.rst).
- Antenna diodes across the hardened edges: the partition puts an
  `sg13g2_antennanp` beside each input of its four SRAMs (1,120), and the
  top beside each input of its two profile SRAMs (560) and beside every
  input on a net that reaches a partition pin (1,394). The scan input of
  P2's stage register `mem_wdata[23]`, which read 221 on Metal4 in the
  strict reading of T42's GDS, has its own diode, and the strict check of
  R34's GDS finds no gate over 200.
- TopMetal1 slits: each VSS tap stub ends 2 um short of its spine and joins
  it by six 16-um bridges; in one piece with the spine it was 40 um wide at
  the four partition VSS taps, over the kit's 30 um without slits
  (Slt.c.TM1). `tests/drc/extra_rules.sh` runs the kit's maximal deck on
  Metal5 to TopMetal2 of each level's GDS (0 markers on R34 and T44), and
  `tests/drc/slit_cases.py` shows it failing on the old stub and on a 31-um
  plate.
- Two one-line faults that passed every bench run now fail it: the
  steering word's reset value of 1 in the register file (the `ahb` and
  `reset_hclk` runs read every `EVENT_CFG` and `EVENT_STEER` word after
  reset), and `arm_last` inverted in the partition's next-valid register
  (the `strobe` run strobes at E40 and E41 after a zero-length event).
  Each was applied to a copy of the RTL and seen to fail its run.
- The top's port skew: the third ECO pass takes delay buffers off a strip
  stage's clock chain while its isolation control register reads over
  0.35 ns after the `tx_clk` registers' mean (P3 on T44, two buffers).
- `POWER` is set for every change of `TX_READY` after `hresetn` ends:
  `TX_READY`'s synchronizer and the change detector's last value have no
  reset, and the detector skips only the first cycle after `hresetn`. The
  bench's case in `+test=reset_hclk` places a rise and a fall of
  `TX_READY` in each `hclk` cycle from six before the release of `hresetn`
  to three after it, at two phases, and fails on the RTL before the mend (`41e873f`); the
  four-state reset check also runs with `hresetn` held for two cycles.
  `STATUS.TX_READY` reads its value from the first cycle after `hresetn`,
  as the interface says.
- The clamp table test: the stock placement repair's `repair_timing`
  swapped the inputs of a clamp gate (it swaps pins whatever
  `SKIP_PIN_SWAP` says); the clamp gates are now held while the placement
  and tree stages' setup repair runs (flow/txbf_top/clamp_nets.tcl), and
  the test passes on T44.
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
- The top's global-route overflow: 0 on T44. Repeatable builds: R33 is R31
  and R32 again, and T42 repeated the top of the flow built at `cbd025d`.
- Every rail meets the 24-mV static IR limit at 1.25 times the peak
  workload on C13's layouts, at 18.3 mV on the worst rail (*Power intent*).
- `make handoff` writes every hand-off view of a level from its final
  database; its SPEF files are sign-off's own extraction of each corner.

How each of these closed, and what changed for the top from T18 on, is in
runs/history.rst and runs/runs.rst.

Open:

- In `shift`, which the flat timing test does not judge, the partition's
  view reads `rst_n`'s recovery up to 211 ps better than flat timing (T48
  with R35); the view holds `test_mode` at 0.
- Neither level's GDS holds metal fill (the flow leaves `USE_FILL` off),
  and sign-off leaves density and the kit's extra rules out above 10,000
  cells. `tests/drc/extra_rules.sh` covers the extra rules on Metal5 to
  TopMetal2 only; the lower layers' extra rules and density are not
  checked. Chip assembly must fill and check density.
- The top reaches routing short of its clock and relies on its four
  ECO passes: setup read -0.665 ns at global route on T46 to T48,
  -0.0094 ns at sign-off after three passes (T46) and +0.149 ns after
  four (T47 and T48). The fourth pass's wire buffers and sizing answer one
  structural path, P0's `underrun` across 3.5 mm into the event load
  enable, which registering the partitions' `underrun` at the top would
  shorten. The stage clock chains are
  matched on placement estimates and read 0.25 to 0.53 ns late on the
  routed wires; the ECO step corrects only the worst.
- Mutants that survive. Two of the partition's draw are now caught by new
  bench cases: a lost reset of `g_channel[15].u_channel.drain` (the
  `power` run leaves test mode after a power-down, so that the partitions
  are reset with their clocks stopped, and reads STATUS for BUSY), and
  `!discard` stuck at 1 in `fetch_last_two` (the `rearm` run replaces the
  armed event in the cycle in which each channel moves to it). Each was
  applied to a copy of the RTL and seen to fail its run. Six survive, with
  no test, for reasons worked out from the RTL and not proved:
  - Partition: `g_bank[3].u_bank.u_host_access.stage` never reset (every
    clocked reset is long enough to flush it, and no access can be pending
    at a reset without clock edges); `g_bank[2].u_bank.read_valid` never
    reset (one clock edge clears it, and it counts only with `inflight`,
    which the reset clears); bit 2 of the prefetch buffer's second pointer
    stuck at 0 (the pointer never exceeds 2 at `PREFETCH_DEPTH` 3);
    `u_buffer.pop` stuck at 1 in `replaying` (it differs only at an
    underrun, which no legal input causes at depth 3).
  - Top: `fetch_left[3]` stuck at 0 in `head_ready` of `u_part1`'s channel
    13 (the false head lasts at most 4 cycles, while the other heads land
    6 or more cycles after the move); `fire_accept || fire_go` stuck at 0
    in `u_part0.busy` (the top reads only the OR of the four partitions'
    `busy`, and all four take each fire in the same cycle).

  The gate-level runs of the new bench pass on run C17's netlists at both
  levels (`signoff run --only gatesim`, 24 of 24 items each); the layouts
  of release 1.2 were signed off with the bench before these cases.
- The strobe-to-write figure is exactly the specification's 40 cycles,
  with no room.
- The top's placement stopped once on RSZ-2008 in the placer's rebuffering
  (trial T37); the stage now holds that pin's net and places again
  (`flow/common/global_place.sh`).
- The IR check models the bottom arm's VDD_TX straps as joined to their
  spine only through their far end (runs/txbf_top_ir.rst); its figure there
  passes and is pessimistic against the left arm.
- The spare clusters' reach at the top is met with no room (farthest row
  point 780 um against 780 on T48).
- The flow's closing ECO reports time the slow corner on nominal
  capacitance and read about 0.2 ns better than sign-off
  (runs/eco_extraction.rst); the repairs themselves read sign-off's
  extraction.
- flow/trials/ holds trial scripts outside the build and CI: `eco_overlap.tcl`
  runs with the partition ECO of commit `6485f8f` (runs/route_mend.rst),
  `eco_extraction.tcl` and `clock_entry.tcl` on the routed databases of
  commit `5720bb9` (run C8) or later, and `pin_layers.tcl` on a top
  database of commit `6da2b5a` (run C7).
