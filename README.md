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

![Routed top T23, drawn from its GDS with the partitions' and SRAMs' own GDS](runs/txbf_top_route.png)

The design is **not signed off**. The partition is: run R19, built by the
committed flow, ends `SIGNOFF PASS txbf_partition: 29 passed`, and `signoff
run --release` passes as well (30 checks). The top is routed to GDS by the
committed flow (run T23, commit `c6015e8`, on R19), and its full sign-off run
ends `SIGNOFF FAIL txbf_top (not signed off): 26 passed; failed: antenna, ir,
slack, clocks`. Setup and hold (+0.006 ns and +0.002 ns at their worst),
every other timing check, DRC, LVS, mutants, power and VDD's static drop
pass there; slack failed only on pending rows that T23 made stale, which are
now removed. What still fails is listed in signoff/pending and below: four
nets over the antenna ratio, the clock arrival of the strip stages' symbol
isolation registers (port skew), and the static drop of VSS and of VDD_TX
in the bottom arm (the latter with a `tool:` reason). The figures of T23's
sign-off run are in runs/signoff.csv.

This pass turned both profile SRAMs to face the corner, gave the SRAM's
interface and lane 0's logic fences that hold their own gates, clocked each
strip stage from its partition's trunk at the partition registers' arrival,
and delayed the top's register tree to the partitions'. The top's setup
went from -0.52 ns (T15m) to met, and its clock-pin slew from 381 ps to
within 150 ps.

RTL freeze is declared at the RTL of commit `1e0069c` (section *RTL
freeze*); no RTL change was made since.

## Targets and results

Figures from sign-off name its run; the others are the flow's own reports or
the project's own checks. R19 is the partition as the committed flow builds
it (ECO of commit `c0f40a4`). T23 is the top as the committed flow builds it
(commit `c6015e8`, on R19); its sign-off run and own checks were made on
that database. Figures that rest on the kit's SRAM views, or on a
partition's power as a given figure, are estimates, as sign-off notes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Symbol rate per channel | 4 symbols a cycle | 4 | bench `+test=workload`, signoff bench, R19 and T23 |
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
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 passed: antenna, clocks (port skew), ir (VSS; VDD_TX with a `tool:` row), and slack and clocks on stale pending rows since removed | `signoff run`, T23 |
| Mutants, top | 26 of 30, 14 of 20 | passed | signoff mutants, T23 |
| Top line and branch coverage | 90% | passed | signoff coverage, T23 |
| Top global route | no overflow | 302 left at the bottom arm's symbol pins, cleared by the detailed router | T23 |
| Top detailed route | no marker | 0 after the route stage and after the ECO | signoff routing, T23 |
| Top setup, slow corner | slack not negative | +0.006 ns at worst, met in `func`, `txoff` and `shift` | signoff slack, T23 |
| Top hold, fast corner | slack not negative | +0.002 ns at worst, met at every corner and mode | signoff slack, T23 |
| Top slew and capacitance | Liberty's | met at every corner and mode | signoff electrical, T23 |
| Top clock-pin slew | 150 ps at typical | met | signoff clocks, T23 |
| Top port skew | registers on port paths within 0.5 ns of the mean | 0.895 ns at slow, 0.590 ns at typical: the symbol isolation register of P3's stage (pending) | signoff clocks, T23 |
| Top power, replay window | | 368.15 mW at typical, each partition at the 81.02 mW of its own run (estimate) | signoff power, T23 |
| Top static IR drop, replay window | 1.2% in the top | VDD 1.16% (13.9 mV); VSS 1.97% (23.6 mV, pending); VDD_TX 1.76% in the bottom arm (pending, `tool:`), 0.38% (4.5 mV) in the left arm | signoff ir, T23 |
| Top antennas | none over the ratio | 4 nets on Metal2 at register inputs, 406 to 768 against 200 (pending) | signoff antenna, T23 |
| Top LVS | clean | clean, the SRAMs as the kit's black boxes and the partition as signed off by its own run | signoff lvs and levels, T23 |
| Top DRC, the kit's main rules | clean | clean | signoff drc, T23 |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | met at both levels | `tests/layout/tm2_spacing.py`, T23 and R19 |
| Top scan chains | 16 to 19 on the top's own clocks | all 20 chains shift through the partitions | `tests/scan/run.sh`, T23 |
| Top clock tree, slow corner | | `tx_clk` registers 4.41 to 6.26 ns, mean 5.05 ns; partition pins 2.71 to 3.55 ns | `tests/clock/run.sh`, T23 |
| Isolation simulation | idle symbols and clamped outputs throughout | passes: 6 intervals, 568 cycles, two with `tx_rst_n` asserted while off; fails with one clamp tied off | `tests/isolation/run.sh`, T23 |
| Clamp table against the layout | every clamp in its strip beside its partition | no cell ahead of any clamp; 4 of P2's symbol clamps lie past the ends of its edge (fails) | `tests/clamps/run.sh`, T23 |
| Flat timing across the hierarchy | slack not negative | passes in `func`, `txoff` and `shift` at slow and fast; the view never over 5 ps optimistic in the modes it was written for | `tests/flat/run.sh`, T23 |
| Top utilization and channels | | passes | `tests/layout/top_channels.tcl`, T23 |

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
- The top, RTL to GDS by the committed flow with its ECO (T23): placement,
  clock tree, routing without a marker, setup and hold in every mode and
  corner, slew, capacitance, clock-pin slew, DRC, LVS, mutants, power,
  VDD's static drop, and
  the project's own scan, isolation, flat timing, channel, TopMetal2 and
  clock checks.
  What changed for it, each with the run that showed the cause
  (runs/runs.rst, T18 to T23; *Floorplan and power*):
  - both profile SRAMs face the corner, so no net between a lane and the
    rest of the corner goes round an SRAM (T21: -5.08 ns at global route
    from such detours; T22: -0.55 ns);
  - SRAM 0's interface has its own fence beside its pins, and each fence
    holds the gates that serve only its registers, with new cells joining
    the fence they land in (T18's reroute stalled on nets round SRAM 0; T19
    read -1.06 ns at placement without the gates);
  - each strip stage is clocked from its partition's trunk and matched to
    the partition's registers, and the top's register tree is delayed to
    the partitions' mean arrival (T20: -0.739 ns after the tree; T21:
    -0.125 ns);
  - TopMetal1 is kept clear over the SRAMs for both routers, and the stage
    delay chains use small buffers (T22's VDD hot spot).
- Flat timing across the hierarchy passes on T23 in every mode, and the
  partition's view is never more than 5 ps optimistic there in the modes it
  is written for (runs/flat_vs_view.rst).
- Power and IR are judged over the workload's replay window, the peak
  workload of the specification (81.02 mW a partition, R19).
- `make handoff` writes every hand-off view of a level from its final
  database; run on R19 and T23.

Open:

- Antenna: 4 nets over the ratio on Metal2 at register inputs in T23
  (406 to 768 against 200), which the flow's own antenna check passes after
  the route stage's and the ECO's repair rounds. Why the two checks differ
  on these nets was not found (pending).
- Port skew: the strip stages' symbol isolation registers sit in the inner
  strips, up to 2 mm from the corner, on the register tree's farthest
  branches; P3's is clocked 0.895 ns after the registers' mean at the slow
  corner (limit 0.5 ns). They need a branch of their own at the mean, as
  the stages' other registers now have (pending).
- Static IR drop over the replay window: VSS reads 1.97% (23.6 mV) in the
  left arm's inner strip beside u_part1, against the top's 1.2% share
  (pending); the strip's grid needs strengthening there. VDD_TX in the
  bottom arm reads 1.76% and stays pending with a `tool:` reason: T23's
  current file again joins each strap to the spine only through a single
  2,070-um resistor from its far end (runs/txbf_top_ir.rst); the left arm,
  the same layout turned about the diagonal, reads 0.38%.
- The clamp check fails on 4 of P2's symbol clamps placed past the ends of
  its edge in the inner strip (T23).
- The partition's `tx_clk` pin has no row beside it (design review row
  35), and the top's global route leaves about 300 overflows at the bottom
  arm's symbol pins, which the detailed router clears; the pin access of the
  rotated partitions was not changed.
- Release 1.0 is not made: `signoff run --release` passes at the partition
  (R19); at the top, on T23 with the pending list as committed, it ends
  `SIGNOFF FAIL txbf_top (not signed off): 28 passed; failed: antenna, ir,
  clocks`, refusing the open items above. `make handoff` ran at both levels (R19,
  T23): GDS, LEF, netlists with and without supply ports, SPEF at three
  corners, SDC for each mode and the UPF.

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
