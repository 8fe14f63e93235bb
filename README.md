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

![Routed top T34, drawn from its GDS with the partitions' and SRAMs' own GDS](runs/txbf_top_route.png)

Both levels are signed off from a clean checkout at commit `6da2b5a`. One
`make signoff` in one invocation on a clean clone with an empty build folder
(run C7, 147 minutes) rebuilt the partition (R26) and the top (T34) to
GDS with their ECOs and passed every step: `SIGNOFF PASS txbf_partition: 29
passed` and `SIGNOFF PASS txbf_top: 30 passed`, both recorded in
runs/signoff.csv, and every own check (scan shift of all chains at both
levels, the four-state reset check, isolation, the clamp table, flat timing
across the hierarchy, the clock trees at every corner, TopMetal2 spacing,
utilization and channels, the IR figures and the strict antenna check).
The run began on a clone of commit `90bcf61`, and before its flat timing
step the clone was moved to `6da2b5a`, which changes only that test and a
run record (runs/runs.rst, record 72). The commits after `6da2b5a` change
only this file, the run records, runs/signoff.csv and the layout pictures. R26 is the partition R24 and R25 of
record 72 bit for bit.

What closed after run C2 (commit `a8f20cc`, whose R21 and T31 were the
signed-off block until C7), each at its cause (records 70 to 72):

- The top's global route now ends with no overflow (T31: 301 at the
  bottom arm's symbol pins, which only the detailed router cleared). The
  partition's symbol pins are 0.30 um deep, so that they lie in the top's
  own gcells past the partition's edge (the top's global route fails on
  any partition pin in a gcell wholly under its partition), and the top's
  placement moves each symbol clamp level with its pin, as the floorplan has
  it (the clamp check again holds every clamp within its strip's width).
  The top's detailed route took 16.2 minutes (T31: 32.7).
- The partition's ECO frees every cell that it resized before legalising,
  as the top's does: two resized buffers left locked over their neighbours
  had kept 4 route markers for 60 rounds (run C3).
- The partition's tree stage moves each register that the tree builder hung
  on an upper tree net to the nearest leaf net (R22: 183 ps of clock-pin
  slew at one, against 150).
- The partition's ECO sizes up the driver of each SRAM input pin whose
  slew on the extracted wires lies within its 20% margin of the SRAM's
  Liberty limit, which `repair_design` there did not repair (R23: bank 1's
  memory enable at 0.655 ns against 0.5952).
- The top's placement and tree stages split each net over the Liberty
  fanout limit of 8, which `repair_design` reported repaired and left (T33:
  11 repeaters of 16 and 17 loads on the symbol isolation enables, once the
  clamps stood in a row).
- The flat timing test takes the budget reference's latency out of a top
  output's slack on the path's own side, as OpenSTA times it (it had read
  a 14-ps optimism that was not there).

## Release 1.0

Release 1.0 is the block at the tag `v1.0`, with the top's run T28 and the
partition's run R19, signed off with `signoff run --release` (31 checks at
the top, 30 at the partition), the pending list empty. A rebuild from that
tag does not give T28 again (run C1). The committed flow now rebuilds both
levels exactly (run C2), and the release bars were run on its databases
(R21 and T31, record 69), and again on those of run C7: `signoff run
--release` gives `SIGNOFF PASS txbf_partition: 30 passed` on R26 and
`SIGNOFF PASS txbf_top: 31 passed` on T34 (record 72); no new release is
tagged. Chip integration
rebuilds its views with `make handoff-all` from the databases of `make
signoff` (GDS, LEF, Liberty at three corners for the partition, netlists
with and without supply ports, SPEF by corner, SDC by mode, UPF); none is
stored here. *Integration notes* tell how to place, feed, connect and
sequence the block, and *Floorplan and power* holds the IR record of the
peak workload.

## Targets and results

Figures from sign-off name its run; the others are the flow's own reports or
the project's own checks. R26 and T34 are the partition and the top as one
`make signoff` from a clean checkout built them (run C7, record 72), whose
sign-off runs are in runs/signoff.csv; R26 is R24 and R25 bit for bit.
T31 is the top of run C2 (commit `a8f20cc`), the signed-off top before C7,
named where a figure changed. Figures that rest on the kit's SRAM views, or
on a partition's power as a given figure, are estimates, as sign-off notes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Symbol rate per channel | 4 symbols a cycle | 4 | bench `+test=workload`, signoff bench, R26 and T34 |
| Gap cycles inside a replay | 0 | 0 | same |
| Strobe to last next-delay write | at most 40 cycles | 40 (upper bound read at the ports; the design writes at E38) | same |
| Trigger to first symbol, zero delay | at most 11 cycles | 6 | same |
| Latency spread over 64 channels | 0 | 0 | same |
| Rate at `PREFETCH_DEPTH` 3 and 6 | 4, no gap | 4, no gap | `tests/rate_depth.sh`, CI at `b96d3c7` |
| Line and branch coverage, partition | 90% | 99.5% of lines, 99.4% of branches | signoff coverage, R26 |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff mutants, R26 |
| No control output unknown after reset | none | none | `tests/xcheck/run.sh`, run C7 |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | `signoff run`, R26 (run C7) |
| Partition setup, slow corner | slack not negative | +0.0115 ns (`func`: `mem_wdata[27]` into bank 3's host port register), +0.960 ns (`shift`); R21: +0.136 and +0.070 ns | signoff slack, R26 |
| Partition hold, fast corner | slack not negative | +0.0926 ns (`func`, `shift`) | signoff slack, R26 |
| Partition slew, capacitance, clock slew | Liberty's, 150 ps at typical | met; clock-pin slew 87.0 ps; SRAM pins at most 0.519 ns against 0.5952 at the slow corner | signoff electrical and clocks, R26 |
| Partition DRC, LVS, antennas, routing | clean | clean | signoff drc, lvs, antenna, routing, R26 |
| Partition power, replay window | | 80.97 mW at typical | signoff power, R26 |
| Partition static IR drop, replay window | 0.4% | VDD 0.160% (1.91 mV), VSS 0.147% (1.77 mV) | signoff ir, R26 |
| Partition utilization | 48% | 48.4% (die 2.057 mm2, goal at most 2.08 mm2) | signoff goals and placement, R26 |
| Partition clock tree, slow corner | | `tx_clk` registers 1.93 ns mean after the pin, 1.75 to 2.42 ns | `tests/clock/run.sh`, R26 |
| Partition scan chains | 4 on `tx_clk` | 1,235, 1,235, 1,235, 1,233 flops, all shift | `tests/scan/run.sh`, R26 |
| Partition view against flat timing | never optimistic | never optimistic in `func` at either corner: 3 to 53 ps pessimistic at every port (T34); the check's own fault on outputs mended (runs/flat_vs_view.rst) | `tests/flat/run.sh`, T34, runs/flat_vs_view.rst |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks (T33 of run C6: SIGNOFF FAIL on fanout alone) | `signoff run`, T34 (run C7), T33 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants, T34 |
| Top line and branch coverage | 90% | 98.9% of lines, 99.0% of branches | signoff coverage, T34 |
| Top global route | no overflow | **0** (T31: 301, at the bottom arm's symbol pins), 3.711 m of wire (T31: 3.796 m) | T34 |
| Top detailed route | no marker | 0 after the route stage (16.2 minutes; T31: 32.7) and after both ECO passes | signoff routing, T34 |
| Top setup, slow corner | slack not negative | +0.156 ns (`func`, `txoff`: `u_lane1.d_sum[4]` into `u_lane1.t_sum[29]`), +0.527 ns (`shift`); T31: +0.133 ns | signoff slack, T34 |
| Top hold, fast corner | slack not negative | +0.0499 ns in every mode (`u_mbist.fail_q[6]` into `u_lane0.arm_delay[6]`); T31: +0.0506 ns | signoff slack, T34 |
| Top slew, capacitance and fanout | Liberty's | met at every corner and mode, fanout at most 8 (T33: 11 pins at 16 and 17) | signoff electrical, T34 |
| Top clock-pin slew | 150 ps at typical | 71.7 ps (T31: 85.2 ps) | signoff clocks, T34 |
| Top port skew | registers on port paths within 0.5 ns of the mean | 0.402 ns at worst (P3's stage `control_q` at the slow corner); T31: 0.296 ns | signoff clocks, T34 |
| Top power, replay window | | 366.84 mW at typical, each partition at the 80.97 mW of its own run (estimate) | signoff power, T34 |
| Top static IR drop, replay window | 1.2% in the top | VDD 1.054% (12.7 mV); VSS 0.928% (11.1 mV); VDD_TX 1.050% (12.6 mV) in the bottom arm as the check reads it | signoff ir, T34 |
| Top antennas | none over the ratio | none; the strict check of the merged GDS: no gate shape over the rule's 200 (T31: worst 200.23, against the check's limit of 220) | signoff antenna and `tests/antenna/run.sh`, T34 |
| Top LVS | clean | clean, the SRAMs as the kit's black boxes and the partition as signed off by its own run | signoff lvs and levels, T34 |
| Top DRC, the kit's main rules | clean | clean | signoff drc, T34 |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | met at both levels (5.22 um at the top; no TopMetal2 in the partition) | `tests/layout/tm2_spacing.py`, T34 and R26 |
| Top scan chains | 16 to 19 on the top's own clocks | all 20 chains shift through the partitions | `tests/scan/run.sh`, T34 |
| Top clock tree, slow corner | | `tx_clk` registers 4.41 to 6.00 ns, mean 5.05 ns; partition pins 2.66 to 3.48 ns | `tests/clock/run.sh`, T34 |
| Isolation simulation | idle symbols and clamped outputs throughout | passes: 6 intervals, 568 cycles, two with `tx_rst_n` asserted while off (seen to fail with one clamp tied off, T23) | `tests/isolation/run.sh`, T34 |
| Clamp table against the layout | every clamp in its strip beside its partition | passes: no cell ahead of any clamp, every symbol clamp within its strip's width along the edge | `tests/clamps/run.sh`, T34 |
| Flat timing across the hierarchy | slack not negative | passes: setup +0.156 ns (`func`, `txoff`), +0.527 ns (`shift`), hold +0.050 ns, as by the views | `tests/flat/run.sh`, T34 |
| Top utilization and channels | | passes (7.4% of the rows, the SRAMs beside them) | `tests/layout/top_channels.tcl`, T34 |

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

- Both levels, RTL to GDS by the committed flow from a clean checkout in
  one `make signoff` (run C7, 147 minutes), signed off: `SIGNOFF PASS
  txbf_partition: 29 passed` (R26) and `SIGNOFF PASS txbf_top: 30 passed`
  (T34), recorded in runs/signoff.csv. Every own step of the run passed:
  the reference model's check, the four-state reset check, the partition's
  floorplan gate, channels, TopMetal2 spacing at both levels, scan shift of
  4 and 20 chains, isolation, the clamp table, flat timing in every mode at
  both corners, the clock trees of both levels at three corners, the IR
  figures and the strict antenna check.
- The top's global-route overflow, at its cause: 0 on T34 (301 on T31),
  with the partition's symbol pins 0.30 um deep and the symbol clamps level
  with their pins (records 70 to 72). The global route fails on any
  partition pin in a gcell wholly under its partition, and the clamp check
  holds every clamp within its strip's width.
- Repeatable builds: R26 is R24 and R25 bit for bit (three builds of the
  same flow, two of them from clean checkouts), as R21 was R19; the top's
  clock-tree stage and ECO take instances and nets in name order.
- The top's setup at the slow corner, closed at its cause in run C2: the
  second ECO pass times the first pass's result by sign-off's extraction
  and only sizes and repairs hold.
- What changed for the top before, each with the run that showed the cause
  (runs/runs.rst, T18 to T28; *Floorplan and power*):
  - both profile SRAMs face the corner, SRAM 0's interface and lane 0's
    logic have fences that hold their own gates (T18 to T22);
  - each strip stage is clocked from its partition's trunk, matched to the
    partition's registers after each legalisation, and each stage's symbol
    isolation register has a branch of its own from the register tree's
    root at the registers' mean; the top's register tree is delayed to the
    partitions' mean (T23: 0.895 ns of port skew; since T24 0.28 to
    0.37 ns);
  - the left arm's VSS partition straps run on onto the inner strip's VSS
    line, the VSS tap stubs reach 40 um past their taps and start at the
    die edge, which doubles each tap's TopVia2 cuts (VSS 23.6 mV on T23,
    14.5 on T26, 11.5 on T28 and T31, 11.1 on T34);
  - a second VDD_TX strap in each gap over the bottom arm (VDD_TX 21.1 mV
    there on T26, 12.6 on T28 to T34, as the check reads that arm);
  - no hold repair on ideal clocks, where the partition views read the
    partition outputs 0.68 ns early (T24: 1,494 hold buffers at placement;
    T26 to T31: 556 after the tree);
  - the ECO buffers the long wires of gates that have no larger size on
    paths under 0.30 ns, repairs hold from the ports with a 0.10-ns margin,
    sizes up the `tx_rst_n` tree and the symbol isolation enables, and
    runs its antenna rounds until clean with up to three rounds of buffers
    ahead of gates still over.
- Power and IR are judged over the workload's replay window, the peak
  workload of the specification (80.97 mW a partition, R26); every rail
  met the 24-mV limit at 1.25 times that power on T31 (*Floorplan and
  power*); that margin study was not run again on T34.
- `make handoff` writes every hand-off view of a level from its final
  database; its SPEF files are sign-off's own extraction of each corner
  (capacitance scaled 1.12, 1 and 0.88). It was run on R19 (R21's
  database) at commit `004feb6` and on T30 (T31's) at commit `a8f20cc`,
  and not on R26 or T34.

Open:

- No release after 1.0 is tagged, though the release bars pass on R26
  and T34, and `make handoff` was not run on them.
- The partition's setup margin at the slow corner is +0.0115 ns, on the
  port path from `mem_wdata[27]` into bank 3's host port register, which
  counts from the port budget (R21: +0.136 ns on another path). Flat timing
  across the hierarchy reads that path with the top's real drivers at
  +2.75 ns (`u_part3`, slow corner).
- The partition's `tx_clk` pin has no row beside it (design review row 35).
- The IR check models the bottom arm's VDD_TX straps as joined to their
  spine only through their far end (runs/txbf_top_ir.rst). Its 1.050%
  there passes, and is pessimistic against the left arm's figure on half as
  many straps; the second straps were drawn so that the figure as read
  meets the limit. The cause in the check is not changed.
- Each top ECO pass routes again every net on a port or a macro pin,
  timed by the extraction of the wires it drops; the second pass's report
  after routing (+0.38 ns on the flow's own extraction) and sign-off
  (+0.156 ns) differ, and how much of that those routes make was not
  measured.
- The partition ECO's route mend (cap the router at 20 rounds, then move
  and pad the cells at any markers left and route their nets again) has
  cleared no case; every ECO since commit `464767e` routed clean without
  it.
- The message numbers FLW 984 to 988 are each used by two steps (the
  partition ECO's SRAM slew step and the top's fanout split beside older
  top steps). The messages differ in text; renumbering changes the flow's
  files, so it waits for the next change to those stages.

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
| `make eco2` | the top's second ECO pass: sizing and hold repair on sign-off's extraction of the first pass's result |
| `make layout` | a level's final layout: `make eco`, and for the top `make eco2` after it (what `make views`, the hand-off and `make signoff` take) |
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
