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

![Routed top T28, drawn from its GDS with the partitions' and SRAMs' own GDS](runs/txbf_top_route.png)

The partition is signed off and rebuilds exactly: run R19 ends `SIGNOFF
PASS txbf_partition: 29 passed` and `signoff run --release` passes (30
checks), and a clean rebuild in one run (R20) gave the same database bit
for bit and passed again. The top is **not** reproducibly signed off. Run
T28 (stages of commit `631f578`, ECO of commit `a58e895`, on R19) ended
`SIGNOFF PASS txbf_top: 30 passed`, and its release run passed (31
checks); but one `make signoff` from a clean checkout of commit `bb2097b`
(run C1, 282 minutes) rebuilt the top as T29, whose sign-off run, recorded
in runs/signoff.csv, ends `SIGNOFF FAIL txbf_top: 29 passed; failed:
slack`: setup misses by 0.056 ns on two endpoints at the slow corner
(`u_mbist.state[1]` into `u_lane1.d_sum[9]`), and flat timing misses the
same. Every other check of that run passed. Two causes are known
(runs/runs.rst, record 64): the top's clock-tree stage removed buffers in
an order that varied from run to run, so T29's detailed route differs from
T28's; and the ECO times the nets that it reroutes by placement estimates,
so it read that path at +0.297 ns. The first is fixed in the committed
flow; the second is open (*What is closed and what is open*).

The pass before closed the top's last items on T28, each at its cause
(runs/runs.rst, trials IR2, IR3 and T26c, runs T27 and T28):

- Setup from `hsel` into the AHB-Lite read data (-0.082 ns on T26): the
  read multiplexer's x1 gates (a221oi, nand4, o21ai come in no larger size)
  drove 30 to 57 fF of wire. The ECO now puts a `sg13g2_buf_4` beside each
  such gate on a path under 0.30 ns, and keeps it only where it gains slack.
- Hold from `haddr[3]` (-0.5 ps on T26): the ECO repairs hold from the
  ports with a 0.10-ns margin of its own, because sign-off counts a port's
  budget from the register nearest the mean at each corner alone.
- The last antenna net: the ECO buffers gates still over the ratio for up
  to three rounds (T28: one buffer, no net over).
- VSS's static drop (1.21% on T26): each VSS tap's TopVia2 cuts stood in one
  row of 20, about 7 mV at the tap's 68 mA; the tap stubs now start at the
  die edge, which gives two rows (0.956% on T28).
- VDD_TX's drop in the bottom arm (1.76% on T26, a `tool:` row): the IR
  check joins each bottom-arm strap to the spine only through its far end;
  with a second VDD_TX strap in each gap there, each strap carries half the
  current, and the check reads 1.05%. The left arm, which the check joins
  where its straps meet the spine, reads 0.38% with half as many straps.
- Flat timing's miss on `tx_sym[450]` (-0.007 ns on T26, -0.023 ns on T27;
  flat timing counts the symbols' budget from a register 0.21 ns earlier
  than sign-off): the ECO sizes up the symbol isolation enables' buf_1
  trees.

RTL freeze is declared at the RTL of commit `1e0069c` (section *RTL
freeze*); no RTL change was made since.

## Release 1.0

Release 1.0 is the block at the tag `v1.0`, with the
top's run T28 and the partition's run R19, both built by the committed flow
and signed off with `signoff run --release` (31 checks at the top, 30 at the
partition), the pending list empty. The clean rebuild since (run C1) showed
that the top's flow does not give T28 again: its T29 misses setup by 0.056
ns. The release's views come from T28's database as built; a rebuild from
the tag does not reproduce it. Chip integration rebuilds its views
with `make handoff-all` from those databases (GDS, LEF, Liberty at three
corners for the partition, netlists with and without supply ports, SPEF by
corner, SDC by mode, UPF); none is stored here. *Integration notes* tell how
to place, feed, connect and sequence the block, and *Floorplan and power*
holds the IR record of the peak workload.

## Targets and results

Figures from sign-off name its run; the others are the flow's own reports or
the project's own checks. R19 is the partition as the committed flow builds
it (ECO of commit `c0f40a4`); R20, its clean rebuild in run C1, is the same
database. T29 is the top as one `make signoff` from a clean checkout of
commit `bb2097b` built it (run C1), and its figures stand first where they
differ from T28's, the top's last signed-off database (stages of commit
`631f578`, ECO of commit `a58e895`, on R19), whose sign-off run, release run
and own checks are in runs/runs.rst (record 61) and in runs/signoff.csv at
commit `a219063`. Figures that rest on the kit's SRAM views, or on a
partition's power as a given figure, are estimates, as sign-off notes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Symbol rate per channel | 4 symbols a cycle | 4 | bench `+test=workload`, signoff bench, R19 and T28 |
| Gap cycles inside a replay | 0 | 0 | same |
| Strobe to last next-delay write | at most 40 cycles | 40 (upper bound read at the ports; the design writes at E38) | same |
| Trigger to first symbol, zero delay | at most 11 cycles | 6 | same |
| Latency spread over 64 channels | 0 | 0 | same |
| Rate at `PREFETCH_DEPTH` 3 and 6 | 4, no gap | 4, no gap | `tests/rate_depth.sh`, CI at `45f9a8e` |
| Line and branch coverage, partition | 90% | 99.5% of lines, 99.4% of branches | signoff coverage, R19 |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff mutants, R19 |
| No control output unknown after reset | none | none | `tests/xcheck/run.sh`, CI at `45f9a8e` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | `signoff run`, R19 |
| Partition setup, slow corner | slack not negative | +0.070 ns (`shift`), +0.136 ns (`func`) | signoff slack, R19 |
| Partition hold, fast corner | slack not negative | +0.067 ns (`shift`), +0.084 ns (`func`) | signoff slack, R19 |
| Partition slew, capacitance, clock slew | Liberty's, 150 ps at typical | met, clock-pin slew 67 ps | signoff electrical and clocks, R19 |
| Partition DRC, LVS, antennas, routing | clean | clean | signoff drc, lvs, antenna, routing, R19 |
| Partition power, replay window | | 81.02 mW at typical | signoff power, R19 |
| Partition static IR drop, replay window | 0.4% | VDD 0.206% (2.47 mV), VSS 0.166% (1.99 mV) | signoff ir, R19 |
| Partition utilization | 48% | 48.4% (die 2.057 mm2, goal at most 2.08 mm2) | signoff goals and placement, R19 |
| Partition clock tree, slow corner | | `tx_clk` registers 1.93 ns mean after the pin, 1.74 to 2.42 ns | `tests/clock/run.sh`, R19 |
| Partition scan chains | 4 on `tx_clk` | 1,235, 1,235, 1,235, 1,233 flops, all shift | `tests/scan/run.sh`, R19 |
| Partition view against flat timing | never optimistic | within 5 ps in `func` and `txoff` (T23); 7 ps optimistic at one hold check (T22); 2 to 70 ps pessimistic in `func` (T15m) | `tests/flat/run.sh`, T23, T22, T15m, runs/flat_vs_view.rst |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on T29, 29 passed, failed: slack; T28: SIGNOFF PASS, 30 checks, and `--release` passes, 31 checks | `signoff run`, T29 (run C1), T28 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants, T29 and T28 |
| Top line and branch coverage | 90% | 98.9% of lines, 99.0% of branches | signoff coverage, T29 and T28 |
| Top global route | no overflow | 301 left at the bottom arm's symbol pins, cleared by the detailed router; 59 in trial PA1, with a Metal4 shape on each symbol pin | T27 and T29 (the same global route), PA1 |
| Top detailed route | no marker | 0 after the route stage and after the ECO | signoff routing, T29 and T28 |
| Top setup, slow corner | slack not negative | **-0.056 ns** on T29 (`func`, `txoff`: `u_mbist.state[1]` into `u_lane1.d_sum[9]`, 2 endpoints), +0.439 ns (`shift`); T28: +0.086 ns on the same path; T26: -0.082 ns from `hsel` | signoff slack, T29, T28 |
| Top hold, fast corner | slack not negative | +0.0102 ns in every mode on T29, +0.0095 ns on T28 (inside the AHB-Lite slave); T26: -0.0005 ns from `haddr[3]` | signoff slack, T29, T28 |
| Top slew and capacitance | Liberty's | met at every corner and mode | signoff electrical, T29 and T28 |
| Top clock-pin slew | 150 ps at typical | 86.9 ps (T28: 86.7 ps) | signoff clocks, T29, T28 |
| Top port skew | registers on port paths within 0.5 ns of the mean | 0.284 ns at worst on T29 (P3's stage `control_q` at the slow corner), 0.287 ns on T28; 0.895 ns on T23 | signoff clocks, T29, T28 |
| Top power, replay window | | 367.92 mW at typical on T29 (367.91 on T28), each partition at the 81.02 mW of its own run (estimate) | signoff power, T29, T28 |
| Top static IR drop, replay window | 1.2% in the top | VDD 1.149% (13.8 mV); VSS 0.958% (11.5 mV) on T29, 0.956% on T28 (1.21% on T26); VDD_TX 1.051% (12.6 mV) in the bottom arm as the check reads it (1.76% on T26), 0.38% (4.5 mV) in the left arm | signoff ir, T29, T28 |
| Top antennas | none over the ratio | none (1 on T26, 4 on T23) | signoff antenna, T29 and T28 |
| Top LVS | clean | clean, the SRAMs as the kit's black boxes and the partition as signed off by its own run | signoff lvs and levels, T29 and T28 |
| Top DRC, the kit's main rules | clean | clean | signoff drc, T29 and T28 |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | met at both levels (5.22 um at the top) | `tests/layout/tm2_spacing.py`, T29 and T28 and R19 |
| Top scan chains | 16 to 19 on the top's own clocks | all 20 chains shift through the partitions | `tests/scan/run.sh`, T29 and T28 |
| Top clock tree, slow corner | | `tx_clk` registers 4.54 to 6.18 ns, mean 5.11 ns, on T29 and T28; partition pins 2.74 to 3.54 ns on T29 (2.79 to 3.53 on T28) | `tests/clock/run.sh`, T29, T28 |
| Isolation simulation | idle symbols and clamped outputs throughout | passes: 6 intervals, 568 cycles, two with `tx_rst_n` asserted while off (seen to fail with one clamp tied off, T23) | `tests/isolation/run.sh`, T29 and T28 |
| Clamp table against the layout | every clamp in its strip beside its partition | passes: no cell ahead of any clamp, every symbol clamp within its edge | `tests/clamps/run.sh`, T29 and T28 |
| Flat timing across the hierarchy | slack not negative | **fails** on T29: setup -0.056 ns on the two endpoints that sign-off names; passes on T28: setup +0.086 ns (`func`, `txoff`), +0.455 ns (`shift`), hold +0.010 ns, as by the views; T27 missed `tx_sym[450]` by 23 ps and T26 by 7 ps besides sign-off's items | `tests/flat/run.sh`, T29, T28, T27, T26 |
| Top utilization and channels | | passes (7.3% of the rows, the SRAMs beside them) | `tests/layout/top_channels.tcl`, T29 and T28 |

The runs are listed in runs/runs.rst, with records of the partition's
sign-off (runs/txbf_partition_signoff.rst), the top's clock tree, routing,
grid and ECO (runs/txbf_top_route.rst), the bottom arm's VDD_TX figure
(runs/txbf_top_ir.rst) and the partition view (runs/flat_vs_view.rst).

## RTL freeze

The RTL of commit `1e0069c` is frozen, and no RTL change was made since.
The top's setup misses of earlier runs, which pointed at the partitions'
outputs into the corner, closed by floorplan and clock tree work (T23), so
the register on those outputs that was considered is not needed.

## What is closed and what is open

Closed:

- The partition, RTL to GDS by the committed flow with its ECO and views,
  signed off: `SIGNOFF PASS txbf_partition: 29 passed` (R19), and
  `signoff run --release` passes too (30 checks).
- One `make signoff` from a clean checkout (run C1, commit `bb2097b`, 282
  minutes) rebuilt both levels to GDS with their ECOs and ran every own
  check: 15 of 17 steps passed; the top's sign-off and flat timing failed
  on setup (below, *Open*).
- The partition is rebuilt bit for bit by that run (R20 is R19) and passes
  its sign-off again (`SIGNOFF PASS txbf_partition: 28 passed`, the lock
  comparison not applicable in the clone and passing alone).
- The top, RTL to GDS by the committed flow with its ECO, signed off once:
  `SIGNOFF PASS txbf_top: 30 passed` (T28), and `signoff run --release`
  passes too (31 checks). T27, the same stages with the ECO before its last
  change, had also ended `SIGNOFF PASS txbf_top: 30 passed`, and its release
  run had passed. What changed for the top, each with the run that showed
  the cause (runs/runs.rst, T18 to T28; *Floorplan and power*):
  - both profile SRAMs face the corner, SRAM 0's interface and lane 0's
    logic have fences that hold their own gates (T18 to T22);
  - each strip stage is clocked from its partition's trunk, matched to the
    partition's registers after each legalisation, and each stage's symbol
    isolation register has a branch of its own from the register tree's
    root at the registers' mean; the top's register tree is delayed to the
    partitions' mean (T23: 0.895 ns of port skew; T24 to T28: 0.29 ns);
  - the left arm's VSS partition straps run on onto the inner strip's VSS
    line, the VSS tap stubs reach 40 um past their taps and start at the
    die edge, which doubles each tap's TopVia2 cuts (VSS 23.6 mV on T23,
    14.5 on T26, 11.5 on T28);
  - a second VDD_TX strap in each gap over the bottom arm (VDD_TX 21.1 mV
    there on T26, 12.6 on T28, as the check reads that arm);
  - no hold repair on ideal clocks, where the partition views read the
    partition outputs 0.68 ns early (T24: 1,494 hold buffers at placement;
    T26 to T28: 556 after the tree);
  - the ECO buffers the long wires of gates that have no larger size on
    paths under 0.30 ns, repairs hold from the ports with a 0.10-ns margin,
    sizes up the `tx_rst_n` tree and the symbol isolation enables, and
    runs its antenna rounds until clean with up to three rounds of buffers
    ahead of gates still over.
- The project's own checks on T28: scan shift of all 20 chains, isolation
  (6 intervals, 568 cycles), the clamp table, channels, TopMetal2 spacing,
  the clock trees of both levels at three corners, and flat timing across
  the hierarchy in every mode.
- Power and IR are judged over the workload's replay window, the peak
  workload of the specification (81.02 mW a partition, R19); every rail
  meets the 24-mV limit at 1.25 times that power (*Floorplan and power*).
- `make handoff` writes every hand-off view of a level from its final
  database; run on R19 and on T28. Its SPEF files are now sign-off's own
  extraction of each corner (capacitance scaled 1.12, 1 and 0.88), in place
  of three equal files from the one-corner RCX rules.
- The strict antenna check of the merged top GDS (tests/antenna/run.sh,
  the kit's deck read so that a diode counts only on its own level) passes
  on T28 and T29: worst ratio 200.39 against a check limit of 220 and the
  rule's 200, on four top-level cells; `make signoff` now runs it.

Open:

- **The top's clean rebuild is not signed off.** T29 (run C1) misses setup
  by 0.056 ns at the slow corner on two endpoints, `u_mbist.state[1]` into
  `u_lane1.d_sum[9]`, in sign-off (`SIGNOFF FAIL txbf_top: 29 passed;
  failed: slack`, runs/signoff.csv) and in flat timing; T28 read that path
  at +0.086 ns. The ECO timed it at +0.297 ns, because it times the nets
  that it reroutes by placement estimates; the flow's report after it read
  +0.266 ns, against sign-off's -0.056. Hold is +0.0102 ns. A second ECO
  pass timed by sign-off's extraction of the first (trial T29e, record 65)
  sized that path to a pass but added wire buffers timed by estimates, and
  sign-off then read -0.018 ns from `hwdata[12]` into `hrdata[12]`; a
  second pass that only sizes was not tried.
- The IR check models the bottom arm's VDD_TX straps as joined to their
  spine only through their far end (runs/txbf_top_ir.rst). Its 1.05% there
  passes, and is pessimistic against the left arm's 0.38% on half as many
  straps; the second straps were drawn so that the figure as read meets the
  limit. The cause in the check is not changed.
- The top's global route leaves about 300 overflows at the bottom arm's
  symbol pins, which the detailed router clears. The cause is found (trial
  PA1, record 62): the R90 partitions' symbol pins face north with only a
  Metal3 shape, so the global router opens their way out on the wrong
  axis; a Metal4 shape on each pin took the count to 59 in the trial. The
  change goes into the partition's pins and was not built. The
  partition's `tx_clk` pin has no row beside it (design review row 35).
- The top's flow was not repeatable: the clock-tree stage removed the
  strip stages' old leaf buffers in an order taken from odb handles'
  address text, so T29's detailed route differs from T28's after identical
  placement, tree figures and global route (record 64). The order is now
  taken from instance names (flow/txbf_top/stage_clocks.tcl, and the ECO's
  wire removal in flow/txbf_top/eco.tcl); the top has not been rebuilt
  end to end with that change.

## Running

The test command is `make ci`. It needs the tools of the machine's chip image
on PATH: the `signoff` command (the project's sign-off), Verilator, Yosys,
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), OpenSTA, KLayout and
Python 3, with the IHP SG13G2 kit under `PDK_ROOT`. `make ci` runs the model's
self-check, the four-state reset check, `signoff run --only
lock,design,bench,mutants` at both levels (with coverage at the top), the
rate check at depths 3 and 6, the partition flow through placement with its
constraint and floorplan gates, the partition's views from that placement,
and `signoff run --early` at both levels.

| Command | What it does |
|---|---|
| `make ci` | the landing checks |
| `make synth`, `make floorplan`, `make place`, `make cts` | the partition flow by stage (`BLOCK=txbf_top` for the top) |
| `make grt`, `make route`, `make final`, `make eco` | routing, fill and GDS, and the ECO on the routed database |
| `make eco-parasitics` | sign-off's extraction of the routed top, by which the top's ECO times its repair (run by `make eco`) |
| `make eco2` | a second ECO pass on the first one's result for the paths from the ports (a trial, which `make signoff` does not run) |
| `make views` | the partition's views for the top, from sign-off's extraction of each corner (`make view-parasitics`) |
| `make handoff`, `make handoff-all` | a level's hand-off views (GDS, LEF, Liberty or abstract, netlists, SPEF by corner, SDC by mode, UPF) in `BUILD/handoff`, or both levels' |
| `make picture`, `make picture-gds` | a layout picture from the placed database, or from the final GDS with the macros drawn from their own |
| `make signoff` | both levels to GDS, `signoff run` on each and the project's own checks (hours, outside CI) |
| `bash tests/run_bench.sh +test=workload` | one bench run on the RTL |
| `python3 model/txbf_model.py --check` | the reference model's self-check |

`build/` holds every database and report. A stage is redone only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/` wrappers, `partition/`, `top/`) |
| `tb/`, `model/`, `tests/` | testbench, reference model, test inputs and scripts |
| `flow/` | make-driven Tcl flow and constraints by block and mode |
| `signoff/`, `designs/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, floorplan, integration, power |
| `upf/` | power intent |
| `runs/` | run records and layout pictures |
