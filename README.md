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

![Routed top T31, drawn from its GDS with the partitions' and SRAMs' own GDS](runs/txbf_top_route.png)

**State of the flow at the head of main.** The signed-off databases are
those of commit `a8f20cc` (run C2, below). The commits since change the
flow to clear the top's global-route overflow at its cause: the partition's
symbol pins are 0.30 um deep so that the top's global router reaches them
from its own gcells, and the top's placement moves each symbol clamp level
with its pin, as the floorplan has it. With both, the top routed globally
with no overflow and in detail with no marker (trial T32t, on an abstract of
the new partition; records 70 and 71). The head has not been through
sign-off. Its clean run C3 found two faults in the partition's flow, both
mended since: the ECO left resized buffers locked where they overlapped
their neighbours (4 route markers; commit `464767e` frees them), and the
tree builder hung 3 registers on upper tree nets (183 ps of clock-pin slew
at one, against 150; commit `63f38d2` moves them to leaf nets). R22, the
partition with the first mend, ends `SIGNOFF FAIL txbf_partition (not signed off): 29
passed; failed: clocks` on that one pin. R23, the partition of commit
`63f38d2` built from its tree stage on, routed and passed its ECO with no
route marker and no register on an upper tree net, but has not been through
sign-off. The head's top was not built past trial T32t. Until a run of the head passes, R21 and T31 of commit `a8f20cc`
are the signed-off block.

Both levels are signed off from a clean checkout at commit `a8f20cc`. One
`make signoff` in one invocation on a clean clone of commit `a8f20cc`, with an empty build folder
(run C2, 259 minutes), rebuilt the partition (R21) and the top (T31) to GDS
with their ECOs and passed every step: `SIGNOFF PASS txbf_partition: 29
passed` and `SIGNOFF PASS txbf_top: 30 passed`, both recorded in
runs/signoff.csv, and every own check (scan shift of all chains at both
levels, the four-state reset check, isolation, the clamp table, flat timing
across the hierarchy, the clock trees at every corner, TopMetal2 spacing,
utilization and channels, the IR figures and the strict antenna check).
R21 is R19 bit for bit, and T31 is bit for bit the top database T30 that
the same commit built in the working build folder, so both levels now
rebuild exactly (runs/runs.rst, records 67 and 69).

What closed the top after run C1, whose T29 had missed setup by 0.056 ns:

- Repeatability: the top's clock-tree stage took the strip stages' old leaf
  buffers in the order of odb handles' address text, so the detailed route
  varied from run to run; it now takes them, and the ECO its wires, in name
  order (four runs of the stage since gave the same database).
- Setup: the first ECO pass times the nets that it changes by placement
  estimates, and those that it routes again by the extraction of their old
  wires, and it read T29's worst path 0.35 ns better than sign-off. A second ECO pass (`make eco2`, part of `make layout`) now times
  the first pass's result by sign-off's own extraction, and only sizes and
  repairs hold, so that the nets it times keep their extracted wires. On
  T30 and T31 it read the first pass's result at +0.06 ns, sized 33 cells,
  and sign-off reads setup +0.133 ns and hold +0.0506 ns.

RTL freeze is declared at the RTL of commit `1e0069c` (section *RTL
freeze*); no RTL change was made since.

## Release 1.0

Release 1.0 is the block at the tag `v1.0`, with the top's run T28 and the
partition's run R19, signed off with `signoff run --release` (31 checks at
the top, 30 at the partition), the pending list empty. A rebuild from that
tag does not give T28 again (run C1). The committed flow now rebuilds both
levels exactly (run C2), and the release bars were run on its databases
(R21 and T31, record 69); no new release is tagged. Chip integration
rebuilds its views with `make handoff-all` from the databases of `make
signoff` (GDS, LEF, Liberty at three corners for the partition, netlists
with and without supply ports, SPEF by corner, SDC by mode, UPF); none is
stored here. *Integration notes* tell how to place, feed, connect and
sequence the block, and *Floorplan and power* holds the IR record of the
peak workload.

## Targets and results

Figures from sign-off name its run; the others are the flow's own reports or
the project's own checks. R21 and T31 are the partition and the top as one
`make signoff` from a clean checkout of commit `a8f20cc` built them (run
C2, record 69), whose sign-off runs are in runs/signoff.csv; R21 is R19
(ECO of commit `c0f40a4`) bit for bit, so R19's figures are R21's. T29 is
run C1's top (commit `bb2097b`) and T28 the top's first signed-off database
(record 61, runs/signoff.csv at commit `a219063`), named where a figure
changed. Figures that rest on the kit's SRAM views, or on a partition's
power as a given figure, are estimates, as sign-off notes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Symbol rate per channel | 4 symbols a cycle | 4 | bench `+test=workload`, signoff bench, R21 and T31 |
| Gap cycles inside a replay | 0 | 0 | same |
| Strobe to last next-delay write | at most 40 cycles | 40 (upper bound read at the ports; the design writes at E38) | same |
| Trigger to first symbol, zero delay | at most 11 cycles | 6 | same |
| Latency spread over 64 channels | 0 | 0 | same |
| Rate at `PREFETCH_DEPTH` 3 and 6 | 4, no gap | 4, no gap | `tests/rate_depth.sh`, CI at `45f9a8e` |
| Line and branch coverage, partition | 90% | 99.5% of lines, 99.4% of branches | signoff coverage, R19 |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff mutants, R19 |
| No control output unknown after reset | none | none | `tests/xcheck/run.sh`, CI at `45f9a8e` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks (R19, R21); R22 of the head's flow before `63f38d2`: SIGNOFF FAIL, clock-pin slew 183.32 ps at one register (record 71) | `signoff run`, R19; R22 at `464767e` |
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
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, and `--release` passes (record 69); T29: SIGNOFF FAIL on slack | `signoff run`, T31 (run C2), T29 (run C1) |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants, T31 |
| Top line and branch coverage | 90% | 98.9% of lines, 99.0% of branches | signoff coverage, T31 |
| Top global route | no overflow | **301** on T31, at the bottom arm's symbol pins, cleared by the detailed router; **0** on trial T32t of the head's flow (0.30-um symbol pins, symbol clamps level with their pins), which then routed in detail with no marker in 16.7 minutes (T31: 32.7) and 6.4% less wire; not signed off | T31 (the global route of T27 to T31); T32t at `8bb0e5f` (records 70, 71) |
| Top detailed route | no marker | 0 after the route stage and after both ECO passes | signoff routing, T31 |
| Top setup, slow corner | slack not negative | +0.133 ns (`func`, `txoff`: `u_bridge.command_wdata[21]` into `u_event_table.entry_lane0_t[88]`), +0.464 ns (`shift`); T29: -0.056 ns | signoff slack, T31, T29 |
| Top hold, fast corner | slack not negative | +0.0506 ns in every mode (`u_register_file.steer[89]`); T29: +0.0102 ns | signoff slack, T31, T29 |
| Top slew and capacitance | Liberty's | met at every corner and mode | signoff electrical, T31 |
| Top clock-pin slew | 150 ps at typical | 85.2 ps (T29: 86.9 ps) | signoff clocks, T31, T29 |
| Top port skew | registers on port paths within 0.5 ns of the mean | 0.296 ns at worst (P3's stage `control_q` at the slow corner); 0.895 ns on T23 | signoff clocks, T31 |
| Top power, replay window | | 367.90 mW at typical, each partition at the 81.02 mW of its own run (estimate) | signoff power, T31 |
| Top static IR drop, replay window | 1.2% in the top | VDD 1.147% (13.8 mV); VSS 0.956% (11.5 mV) (1.21% on T26); VDD_TX 1.051% (12.6 mV) in the bottom arm as the check reads it (1.76% on T26), 0.38% (4.5 mV) in the left arm | signoff ir, T31 |
| Top antennas | none over the ratio | none (1 on T26, 4 on T23); the strict check of the merged GDS: worst ratio 200.23 against its limit of 220 (run C2, record 69) | signoff antenna and `tests/antenna/run.sh`, T31 |
| Top LVS | clean | clean, the SRAMs as the kit's black boxes and the partition as signed off by its own run | signoff lvs and levels, T31 |
| Top DRC, the kit's main rules | clean | clean | signoff drc, T31 |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | met at both levels (5.22 um at the top) | `tests/layout/tm2_spacing.py`, T31 and R21 |
| Top scan chains | 16 to 19 on the top's own clocks | all 20 chains shift through the partitions | `tests/scan/run.sh`, T31 |
| Top clock tree, slow corner | | `tx_clk` registers 4.52 to 6.16 ns, mean 5.09 ns; partition pins 2.72 to 3.49 ns | `tests/clock/run.sh`, T31 |
| Isolation simulation | idle symbols and clamped outputs throughout | passes: 6 intervals, 568 cycles, two with `tx_rst_n` asserted while off (seen to fail with one clamp tied off, T23) | `tests/isolation/run.sh`, T31 |
| Clamp table against the layout | every clamp in its strip beside its partition | passes: no cell ahead of any clamp, every symbol clamp within its edge | `tests/clamps/run.sh`, T31 |
| Flat timing across the hierarchy | slack not negative | passes: setup +0.133 ns (`func`, `txoff`), +0.464 ns (`shift`), hold +0.051 ns, as by the views; T29 failed by 0.056 ns on sign-off's items | `tests/flat/run.sh`, T31, T29 |
| Top utilization and channels | | passes (7.3% of the rows, the SRAMs beside them) | `tests/layout/top_channels.tcl`, T31 |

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

- Both levels, RTL to GDS by the flow of commit `a8f20cc` from a clean
  checkout in one `make signoff` (run C2, 259 minutes), signed off:
  `SIGNOFF PASS txbf_partition: 29 passed` (R21) and `SIGNOFF PASS
  txbf_top: 30 passed` (T31), recorded in runs/signoff.csv, and
  `signoff run --release` passes on both (record 69). Every own step of
  the run passed: the reference model's check, the four-state reset check,
  the partition's floorplan gate, channels, TopMetal2 spacing at both
  levels, scan shift of 4 and 20 chains, isolation, the clamp table, flat
  timing in every mode at both corners, the clock trees of both levels at
  three corners, the IR figures and the strict antenna check.
- Repeatable builds: R21 is R19 and R20 bit for bit; T31 is T30, built by
  the same commit in another build folder, bit for bit (its GDS differs
  only in date stamps). The top's clock-tree stage and ECO take instances
  and nets in name order.
- The top's setup at the slow corner, closed at its cause: the second ECO
  pass times the first pass's result by sign-off's extraction and only
  sizes and repairs hold (+0.133 ns on T31, against -0.056 ns on T29).
- What changed for the top before, each with the run that showed the cause
  (runs/runs.rst, T18 to T28; *Floorplan and power*):
  - both profile SRAMs face the corner, SRAM 0's interface and lane 0's
    logic have fences that hold their own gates (T18 to T22);
  - each strip stage is clocked from its partition's trunk, matched to the
    partition's registers after each legalisation, and each stage's symbol
    isolation register has a branch of its own from the register tree's
    root at the registers' mean; the top's register tree is delayed to the
    partitions' mean (T23: 0.895 ns of port skew; T24 to T31: 0.28 to
    0.30 ns);
  - the left arm's VSS partition straps run on onto the inner strip's VSS
    line, the VSS tap stubs reach 40 um past their taps and start at the
    die edge, which doubles each tap's TopVia2 cuts (VSS 23.6 mV on T23,
    14.5 on T26, 11.5 on T28 and T31);
  - a second VDD_TX strap in each gap over the bottom arm (VDD_TX 21.1 mV
    there on T26, 12.6 on T28 and T31, as the check reads that arm);
  - no hold repair on ideal clocks, where the partition views read the
    partition outputs 0.68 ns early (T24: 1,494 hold buffers at placement;
    T26 to T31: 556 after the tree);
  - the ECO buffers the long wires of gates that have no larger size on
    paths under 0.30 ns, repairs hold from the ports with a 0.10-ns margin,
    sizes up the `tx_rst_n` tree and the symbol isolation enables, and
    runs its antenna rounds until clean with up to three rounds of buffers
    ahead of gates still over.
- Power and IR are judged over the workload's replay window, the peak
  workload of the specification (81.02 mW a partition, R19 and R21); every
  rail meets the 24-mV limit at 1.25 times that power (*Floorplan and
  power*).
- `make handoff` writes every hand-off view of a level from its final
  database; its SPEF files are sign-off's own extraction of each corner
  (capacitance scaled 1.12, 1 and 0.88). It was run on R19 (R21's
  database) at commit `004feb6`, and on T30 (T31's database) at commit
  `a8f20cc`.

Open:

- The head of main is not signed off (see the start of this file). The
  top's global-route overflow (301 on T31, at the bottom arm's symbol pins)
  had two causes, both found and changed in the flow: symbol pins 0.8 um
  deep, which lay in gcells wholly under the R90 partitions' obstruction
  (record 70: trials PA3 to PA3c after PA1 of record 62 and PA2 of record
  68; the top's global route now fails on any partition pin in such a
  gcell), and symbol clamps left up to 508 um along the strip from their
  pins, whose nets then ran along it (record 70; the clamp check holds them
  within the strip's width again and fails on T31). Trial T32t of the
  head's top routed with no overflow and no marker, but on a partition
  abstract taken before the partition's ECO (record 71). A full `make
  signoff` of the head has not been run.
- R22 (the head's partition before commit `63f38d2`) fails sign-off's
  clock check at one register pin (183.32 ps against 150 at the typical
  corner), which the tree builder had hung on an upper tree net; the tree
  stage of `63f38d2` moves such registers to leaf nets (none left when run
  again on R22's placement); R23, the partition built with it, routed
  clean through its ECO (record 71) and has not been through sign-off. The ECO's new route mend (cap the router at 20 rounds,
  then move and pad the cells at any markers left and route their nets
  again) has cleared no case: it did not clear R22's first 4 markers, whose
  cause was the locked resized buffers.
- The partition's `tx_clk` pin has no row beside it (design review row 35).
- The IR check models the bottom arm's VDD_TX straps as joined to their
  spine only through their far end (runs/txbf_top_ir.rst). Its 1.051%
  there passes, and is pessimistic against the left arm's 0.38% on half as
  many straps; the second straps were drawn so that the figure as read
  meets the limit. The cause in the check is not changed.
- Each top ECO pass routes again every net on a port or a macro pin (2,369
  nets in the second pass), timed by the extraction of the wires it drops;
  the second pass's report after routing (+0.36 ns on the flow's own
  extraction) and sign-off (+0.133 ns) differ by 0.23 ns, and how much of
  that those routes make was not measured.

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
