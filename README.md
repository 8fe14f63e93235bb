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

![Routed top T15m, drawn from its GDS with the partitions' and SRAMs' own GDS](runs/txbf_top_route.png)

The design is **not signed off**. The partition is: run R19, built by the
committed flow, ends `SIGNOFF PASS txbf_partition: 29 passed`, and `signoff
run --release` passes as well (30 checks). The top is not. Its last routed
database is still T15m, on the earlier partition R13, whose full sign-off
run ended `SIGNOFF FAIL txbf_top: 23 passed; failed: antenna, drc; open:
mutants, ir, slack, clocks, levels`. Since then the top's flow gained a
fenced band for lane 0, buffered partition clock pins and repeated long
clock wires, clamp nets kept free of repair cells, an ECO that reads its
constraints on sign-off's extraction, and routing kept off the profile
SRAMs. Its run on R19 (T18) placed, built its tree and routed without a
marker, but the first antenna round placed 830 diodes and the reroute did
not converge (3,359 markers when this was written), so no top database of
the committed flow has reached sign-off. Mutants now pass at the top (the
bench's SRAM model), and power and IR are now judged over the workload's
replay window, where T15m's VSS and VDD drops exceed the top's share
(signoff/pending).

RTL freeze is declared at the RTL of commit `1e0069c` (section *RTL
freeze*); no RTL change was made since.

## Targets and results

Figures from sign-off name its run; the others are the flow's own reports.
R19 is the partition as the committed flow builds it (ECO of commit
`c0f40a4`). T15m is the top's last routed database (commit `4a694a9`'s
records, on R13); T18 is the committed top flow on R19 (commit `6c5d291`),
which has not reached the end of routing.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Symbol rate per channel | 4 symbols a cycle | 4 | bench `+test=workload`, signoff bench, R19 |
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
| Partition clock tree, slow corner | | `tx_clk` registers 1.97 ns mean, port skew 0.24 ns | signoff clocks, R19 |
| Partition scan chains | 4 on `tx_clk` | 1,235, 1,235, 1,235, 1,233 flops, all shift | `tests/scan/run.sh`, R19 |
| Partition view against flat timing | never optimistic | 2 to 70 ps pessimistic in `func` (T15m on R13) | `tests/flat/run.sh`, runs/flat_vs_view.rst |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, control 19 of 20 | signoff mutants (CI subset), `45f9a8e` |
| Top line and branch coverage | 90% | 98.9% of lines and branches | signoff coverage (CI subset), `45f9a8e` |
| Top cells of its own (planned 13,000) | ceiling 26,000 | 18,991 placed, with buffers and the clock tree | `tests/layout/top_channels.tcl`, T15m |
| Top global route | no overflow | 291 left at the bottom arm's symbol pins | T18 |
| Top detailed route | no marker | 0 before antenna repair (T18); 0 after it (T15m); T18's reroute after 830 diodes did not converge | signoff routing, T15m; flow log, T18 |
| Top setup, slow corner, sign-off | slack not negative | -0.52 ns on 45 endpoints (T15m); -0.60 ns after T18's tree on the new views, the partitions' outputs into the access controller and bridge (pending) | signoff slack, T15m; flow report, T18 |
| Top hold, fast corner, sign-off | slack not negative | met at every corner and mode | signoff slack, T15m |
| Top slew and capacitance | Liberty's | met at every corner and mode | signoff electrical, T15m |
| Top clock-pin slew | 150 ps at typical | 381 ps on 4 strip registers (T15m, pending); the repairs now in the flow took T15m's tree from 1.20 ns to 0.14 ns at slow on placement estimates | signoff clocks, T15m; trial on T15m's tree |
| Top static IR drop, replay window | 1.2% in the top | VSS 2.25% and VDD 1.35% (pending); VDD_TX 1.76% in the bottom arm (pending, `tool:`), 0.38% in the left arm | trial ir runs on T15m, doc/power.rst |
| Top antennas | none over the ratio | none (the check failed only on a stale pending row) | signoff antenna, T15m |
| Top LVS | clean | clean, partitions and SRAMs as black boxes | signoff lvs, T15m |
| Top DRC, the kit's main rules | clean | 4 TM1.b notches at the bottom strip's VDD hook, which the committed scripts no longer draw | signoff drc, T15m |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | met at both levels | `tests/layout/tm2_spacing.py`, T15m and R19 |
| Top scan chains | 16 to 19 on the top's own clocks | all 20 chains shift through the partitions | `tests/scan/run.sh`, T15m |
| Top clock tree, slow corner | | `tx_clk` registers 4.22 ns mean, skew 1.39 ns (T15m); partition registers 5.85 ns and top registers 5.37 ns after T18's tree | `tests/clock/run.sh`, T15m; flow report, T18 |
| Isolation simulation | idle symbols and clamped outputs throughout | passes: 6 intervals, 568 cycles, two with `tx_rst_n` asserted while off; fails with one clamp tied off | `tests/isolation/run.sh`, T15m |
| Clamp table against the layout | no cell ahead of a clamp | fails on T15m: 540 hold delay cells ahead of 497 symbol clamps, 18 clamps past their partition's edge (the committed flow holds those nets) | `tests/clamps/run.sh`, T15m |
| Flat timing across the hierarchy | slack not negative | setup -0.522 ns (`func`, `txoff`), -0.087 ns (`shift`), hold +0.023 ns at fast, the same as by the views | `tests/flat/run.sh`, T15m on R13 |

The runs are listed in runs/runs.rst, with records of the partition's
sign-off (runs/txbf_partition_signoff.rst), the top's clock tree, routing,
grid and ECO (runs/txbf_top_route.rst), the bottom arm's VDD_TX figure
(runs/txbf_top_ir.rst) and the partition view (runs/flat_vs_view.rst).

## RTL freeze

The RTL of commit `1e0069c` is frozen, and no RTL change was made since.
The top's remaining setup misses trace to the partition outputs' long
wires into the corner (below); closing them calls for a register on those
outputs in the strips, which is an RTL change and has not been made.

## What is closed and what is open

Closed:

- The partition, RTL to GDS by the committed flow with its ECO and views,
  signed off: `SIGNOFF PASS txbf_partition: 29 passed` (R19), and
  `signoff run --release` passes too (30 checks). Its shift-mode hold miss
  came from the ECO sizing an input buffer up after hold repair (record
  *Partition to sign-off*, R17 to R19).
- The partition's timing view agrees with flat timing and is never
  optimistic (runs/flat_vs_view.rst): it is characterized over port slews,
  with the checks' derates, an earliest clock-to-output arc and sign-off's
  extraction of each corner.
- Power and IR are judged over the workload's replay window, the peak
  workload of the specification (81.02 mW a partition, R19).
- The top's mutant score (29 of 30, now met): a bench SRAM
  model checks the macro's BIST port protocol, the clock stop while VDD_TX is
  off, and a stuck read bit during BIST.
- The isolation simulation covers `tx_rst_n` during the off state, and the
  clamp table is checked against the layout (tests/clamps).
- The bank corridor's review (design review rows 33 to 37), the lane
  placement and the top's clock budget (*Floorplan and power*), and the
  integration notes with every figure's run.
- `make handoff` writes every hand-off view of a level from its final
  database; run on R19.


Open:

- The top has no routed database of the committed flow. T18 routed without
  a marker before antenna repair, and the first antenna round's 830 diodes
  left a reroute that did not converge. Two causes were found and fixed on
  the way (the routes between the fenced lanes and the corner crossed the
  SRAMs, T16; lane 1's fenced band had one opening, T17), and the SRAMs'
  Metal4 and Metal5 are now blocked for both routers. Why T18 needs 830
  diodes, against 382 in T14, is not known.
- Top setup: -0.52 ns on T15m, and about -0.6 ns after T18's tree. With the
  partition's view no longer optimistic, the worst paths are the partitions'
  outputs (`mem_ack`, the event results) over up to 3.5 mm into the access
  controller and the bridge, with the corner's logic behind them. A register
  on those outputs in the strips would close them; that is an RTL change and
  has not been made. The AHB-Lite read-data paths (-0.087 ns against the
  7-ns crossing bound on T15m) are listed too.
- IR over the replay window: the top's VSS (2.25%) and VDD (1.35%) exceed
  its 1.2% share on T15m, worst in the left arm's inner strip, and the
  bottom arm's VDD_TX figure stays pending with a `tool:` reason: the
  solver joins each of its straps to the spine only through the strap's far
  end (runs/txbf_top_ir.rst, three spine shapes tried). The left arm's
  VDD_TX figure, 0.38% over the replay window (3.5 mV at whole-run power),
  is the own figure that stands for both arms.
- Clock-pin slew (381 ps on T15m, 4 registers) and the top tree's skew
  (1.39 ns): the repairs are in the flow but not measured on a routed top.
- The top's DRC notches and the clamp check's failures are fixed in the
  committed scripts, which have not produced a routed top.
- The partition's `tx_clk` pin has no row beside it (design review row
  35), and the top's global route leaves about 290 overflows at the bottom
  arm's symbol pins, which the detailed router clears; the pin access of the
  rotated partitions was not changed.
- Release 1.0 is not made: `signoff run --release` passes at the partition
  and has not been run at the top, and `make handoff` has run at the
  partition only.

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
