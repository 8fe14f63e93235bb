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

![Routed top T26, drawn from its GDS with the partitions' and SRAMs' own GDS](runs/txbf_top_route.png)

The design is **not signed off**. The partition is: run R19, built by the
committed flow, ends `SIGNOFF PASS txbf_partition: 29 passed`, and `signoff
run --release` passes as well (30 checks). The top is routed to GDS by the
committed flow (run T26: stages of commit `17062cd`, ECO of commit
`ca1da29`, on R19; the later commits change only the optional second ECO
pass, the TX-off mode's constraints, which the flow does not read, and the
documents, so a rebuild at the final commit runs the same steps). Its full sign-off run, recorded in runs/signoff.csv, ends
`SIGNOFF OPEN txbf_top (not signed off): 27 passed; open: antenna, ir,
slack`, every failure being on the pending list. Everything else passes
there: port skew and clock-pin slew, DRC, LVS, mutants, power, VDD's static
drop, antennas but one net, and every timing check but five items on three
AHB-Lite input paths. What still fails is listed in signoff/pending and below: setup from
`hsel` into the AHB-Lite read data (-0.082 ns), hold from `haddr[3]`
(-0.5 ps), one net over the antenna ratio, VSS's static drop by 0.1 mV
(1.21% against 1.2%), and VDD_TX's drop in the bottom arm (with a `tool:`
reason).

This pass gave each strip stage's symbol isolation register a clock branch
of its own at the registers' mean arrival and laid the stage delay chains
in rows (port skew from 0.895 ns to 0.288 ns), joined the left arm's VSS
partition straps to the inner strip's VSS line and lengthened the VSS tap
stubs (VSS from 1.97% to 1.21%), ran the ECO's antenna rounds until clean
with a buffer ahead of any gate still over (4 nets to 1), kept the symbol
clamps inside their edges (the clamp check passes), dropped hold repair on
ideal clocks (1,494 hold buffers at placement to 556 after the tree), cut
setup from the scan inputs in the TX-off mode as in the functional one,
and sized up the `tx_rst_n` tree for its test-mode bound.

RTL freeze is declared at the RTL of commit `1e0069c` (section *RTL
freeze*); no RTL change was made since.

## Targets and results

Figures from sign-off name its run; the others are the flow's own reports or
the project's own checks. R19 is the partition as the committed flow builds
it (ECO of commit `c0f40a4`). T26 is the top as the committed flow builds it
(stages of commit `17062cd`, ECO of commit `ca1da29`, on R19); its sign-off
run and own checks were made on that database. Figures that rest on the
kit's SRAM views, or on a partition's power as a given figure, are
estimates, as sign-off notes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Symbol rate per channel | 4 symbols a cycle | 4 | bench `+test=workload`, signoff bench, R19 and T26 |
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
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; open: antenna (1 net), ir (VSS; VDD_TX with a `tool:` row), slack (5 AHB-Lite items) | `signoff run`, T26 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants, T26 |
| Top line and branch coverage | 90% | 98.9% of lines, 99.0% of branches | signoff coverage, T26 |
| Top global route | no overflow | 301 left at the bottom arm's symbol pins, cleared by the detailed router | T26 |
| Top detailed route | no marker | 0 after the route stage and after the ECO | signoff routing, T26 |
| Top setup, slow corner | slack not negative | -0.082 ns on 2 endpoints from `hsel` into `u_ahb_slave.hrdata` in `func` and `txoff` (pending); `shift` met | signoff slack, T26 |
| Top hold, fast corner | slack not negative | -0.0005 ns on 1 endpoint from `haddr[3]` in `func`, `txoff` and `shift` (pending); every other path met | signoff slack, T26 |
| Top slew and capacitance | Liberty's | met at every corner and mode | signoff electrical, T26 |
| Top clock-pin slew | 150 ps at typical | 85.6 ps | signoff clocks, T26 |
| Top port skew | registers on port paths within 0.5 ns of the mean | 0.288 ns at worst (P3's stage `control_q` at the slow corner); 0.895 ns on T23 | signoff clocks, T26 |
| Top power, replay window | | 367.91 mW at typical, each partition at the 81.02 mW of its own run (estimate) | signoff power, T26 |
| Top static IR drop, replay window | 1.2% in the top | VDD 1.149% (13.8 mV); VSS 1.21% (14.5 mV, pending; 1.97% on T23); VDD_TX 1.76% in the bottom arm (pending, `tool:`), 0.38% (4.5 mV) in the left arm (T23) | signoff ir, T26 |
| Top antennas | none over the ratio | 1 net, into a strip stage register's D pin on Metal4, 519 against 200 (pending); 4 on T23 | signoff antenna, T26 |
| Top LVS | clean | clean, the SRAMs as the kit's black boxes and the partition as signed off by its own run | signoff lvs and levels, T26 |
| Top DRC, the kit's main rules | clean | clean | signoff drc, T26 |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | met at both levels (5.22 um at the top) | `tests/layout/tm2_spacing.py`, T26 and R19 |
| Top scan chains | 16 to 19 on the top's own clocks | all 20 chains shift through the partitions | `tests/scan/run.sh`, T26 |
| Top clock tree, slow corner | | `tx_clk` registers 4.54 to 6.17 ns, mean 5.11 ns; partition pins 2.73 to 3.53 ns | `tests/clock/run.sh`, T26 |
| Isolation simulation | idle symbols and clamped outputs throughout | passes: 6 intervals, 568 cycles, two with `tx_rst_n` asserted while off (seen to fail with one clamp tied off, T23) | `tests/isolation/run.sh`, T26 |
| Clamp table against the layout | every clamp in its strip beside its partition | passes: no cell ahead of any clamp, every symbol clamp within its edge | `tests/clamps/run.sh`, T26 |
| Flat timing across the hierarchy | slack not negative | fails on the same five items as sign-off (setup -0.082 ns in `func` and `txoff`, hold -0.001 ns at the fast corner); the view is not optimistic by over 5 ps in the modes it is written for | `tests/flat/run.sh`, T26 |
| Top utilization and channels | | passes (7.2% of the rows, the SRAMs beside them) | `tests/layout/top_channels.tcl`, T26 |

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
- The top, RTL to GDS by the committed flow with its ECO (T26): placement,
  clock tree, routing without a marker, every timing check but the five
  AHB-Lite items below, slew, capacitance, clock-pin slew, port skew, DRC,
  LVS, mutants, power, VDD's static drop, and the project's own scan,
  isolation, clamp, channel, TopMetal2 and clock-tree checks. What changed for it, each with the
  run that showed the cause (runs/runs.rst, T18 to T26; *Floorplan and
  power*):
  - both profile SRAMs face the corner, SRAM 0's interface and lane 0's
    logic have fences that hold their own gates (T18 to T22);
  - each strip stage is clocked from its partition's trunk, matched to the
    partition's registers after each legalisation, and each stage's symbol
    isolation register has a branch of its own from the register tree's
    root at the registers' mean; the top's register tree is delayed to the
    partitions' mean (T20, T21, T23: 0.895 ns of port skew; T24 to T26:
    0.29 ns);
  - the left arm's VSS partition straps run on onto the inner strip's VSS
    line, and the VSS tap stubs reach 40 um past their taps (VSS 23.6 mV on
    T23, 15.5 on T24 and T25, 14.5 on T26);
  - no hold repair on ideal clocks, where the partition views read the
    partition outputs 0.68 ns early (T24: 1,494 hold buffers at placement,
    most in the inner strips; T26: 556 after the tree);
  - the ECO's antenna rounds run until clean, then put a buffer ahead of
    any gate still over (T23: 4 nets; T26: 1);
  - the ECO sizes up the `tx_rst_n` tree, whose test-mode path missed its
    7.0-ns bound by 0.072 ns on T24.
- Power and IR are judged over the workload's replay window, the peak
  workload of the specification (81.02 mW a partition, R19).
- `make handoff` writes every hand-off view of a level from its final
  database; run on R19 and on T23 (not yet on T26).

Open (signoff/pending):

- Setup from `hsel` into `u_ahb_slave.hrdata[12]` and `[19]`: -0.082 ns in
  `func` and `txoff` (T26), through x1 gates after the 5.0-ns input budget.
  The ECO sizes only; a second ECO pass with buffering on the ports' paths
  (trial T26b, `make eco2`) made setup worse (-0.160 ns on the flow's
  extraction) and is not used. T23 met this path by 6 ps and T25 missed it
  by 15 ps.
- Hold from `haddr[3]` into `u_ahb_slave.held_arm`: -0.5 ps at the fast
  corner in all three modes. Sign-off counts a port's budget from the
  register nearest the mean arrival at each corner alone, and the ECO,
  with both corners loaded, from one register for both.
- Antenna: `net20761` into `g_stage[1].u_stage.mem_req`'s D pin, 519 against
  200 on Metal4, which the routes of the ECO's two antenna buffers brought
  over; the ECO checks once after the buffers and does not repeat them.
- Static IR drop over the replay window: VSS reads 1.21% (14.5 mV) at a
  repeater of P0's symbol branch in the left inner strip, 0.1 mV over the
  top's 1.2% share; the strip now sits at the level of the partition
  straps' inner ends, and more or wider VSS straps over the left arm would
  lower it. VDD_TX in the bottom arm reads 1.76% and stays pending with a
  `tool:` reason: the check's current file joins each strap to the spine
  only through a single 2,070-um resistor from its far end
  (runs/txbf_top_ir.rst; run again on signoff 1.6d with the same figure);
  the left arm, the same layout turned about the diagonal, reads 0.38%.
- The partition's `tx_clk` pin has no row beside it (design review row
  35), and the top's global route leaves about 300 overflows at the bottom
  arm's symbol pins, which the detailed router clears; the pin access of the
  rotated partitions was not changed.
- Release 1.0 is not made: `signoff run --release` passes at the partition
  (R19) and was not run at the top on T26, whose plain run already fails or
  lists open items. `make handoff` was not run on T26.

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
