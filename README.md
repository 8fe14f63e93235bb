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

![Routed top, run T13](runs/txbf_top_route.png)

The design is **not signed off**. The partition (run R13) passes every check
of `signoff` but one: two hold paths in shift mode at the fast corner miss
by 7.8 ps (listed in signoff/pending, so its verdict is OPEN). The top (run
T13, routed to GDS on that partition) has had a sign-off run of every check
but DRC: LVS, routing, antennas and the function checks pass; its slack,
slew, clock-slew and IR checks fail, on a routed database that no repair
has seen since global routing and on a grid too thin at the bottom arm.
The top's ECO stage does not yet converge (below). The picture shows T13's routed top (the flow's
own rendering; the partitions are drawn as their abstracts).

## Targets and results

Figures from sign-off name its run; the others are the flow's own reports.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Symbol rate per channel | 4 symbols a cycle | 4 | bench `+test=workload`, signoff bench, R13 |
| Gap cycles inside a replay | 0 | 0 | same |
| Strobe to last next-delay write | at most 40 cycles | 40 (upper bound read at the ports; the design writes at E38) | same |
| Trigger to first symbol, zero delay | at most 11 cycles | 6 | same |
| Latency spread over 64 channels | 0 | 0 | same |
| Rate at `PREFETCH_DEPTH` 3 and 6 | 4, no gap | 4, no gap | `tests/rate_depth.sh` |
| Line and branch coverage | 90% | 98.7%, 98.7% | signoff coverage (CI) |
| Mutants, partition | 26 of 30, 14 of 20 | met | signoff mutants, R13 |
| Mutants, top | 26 of 30, 14 of 20 | 25 of 30 (pending), control met | signoff mutants, `8ef8a7f` |
| No control output unknown after reset | none | none | `tests/xcheck/run.sh` |
| Partition setup, slow corner, sign-off | slack not negative | +0.004 ns, `func` and `shift` | signoff slack, R13 |
| Partition hold, fast corner, sign-off | slack not negative | `func` met; `shift` -7.8 ps on 2 endpoints (pending) | signoff slack, R13 |
| Partition slew, capacitance, clock slew | Liberty's, 150 ps at typical | met | signoff electrical and clocks, R13 |
| Partition DRC, LVS, antennas, routing | clean | clean | signoff drc, lvs, antenna, routing, R13 (run again on the rebuilt R13) |
| Partition static IR drop | 0.4% | VDD 0.204% (2.45 mV), VSS 0.162% (1.95 mV) | signoff ir, R13 |
| Partition utilization | 48% | 48.4% final, 45.8% at placement | `tests/check_floorplan.tcl`, R13 |
| Partition clock tree, slow corner | | `tx_clk` registers 1.93 ns mean, skew 0.67 ns (0.54 ns among rising-edge registers) | `tests/clock/run.sh`, R13 |
| Partition scan chains | 4 on `tx_clk` | 1,235, 1,235, 1,235, 1,233 flops, all shift | `tests/scan/run.sh`, R13 |
| Partition cells (planned 18,000) | ceiling 36,000 | 23,464 at synthesis | signoff size, R13 |
| Top cells of its own (planned 13,000) | ceiling 26,000 | 19,059 placed, with buffers and the clock tree | signoff size; `tests/layout/top_channels.tcl`, T13 |
| Top global route | no overflow | 299 left at the bottom arm's symbol pins, routed on | run T13 |
| Top detailed route | no violation | 0, no antenna violation | run T13; signoff routing and antenna pass |
| Top setup, slow corner, sign-off | slack not negative | -0.774 ns, 168 endpoints (event table and lane terms, BIST state into the lanes) | signoff slack, T13 |
| Top hold, fast corner, sign-off | slack not negative | -0.039 ns, 17 endpoints (scan data pins) | signoff slack, T13 |
| Top slew and clock slew | Liberty's; 150 ps at typical | slew over at 66 pins (up to 5.2 ns, slow); clock slew 380 ps at 9 strip registers (typical) | signoff electrical and clocks, T13 |
| Top static IR drop | 1.2% in the top | VDD 4.21% (50.5 mV), VSS 4.00% (48.0 mV), VDD_TX 5.84% (70 mV) | signoff ir, T13; `tests/ir_figures.py` |
| Top supply nets | connected | VDD, VSS, VDD_TX each pass the grid check | signoff grid, T13 |
| Top LVS | clean | clean, with the partition and the SRAMs as black boxes (the partition by its own run) | signoff lvs, T13 |
| Top DRC | clean | not run on T13; on T11's GDS it had not finished after 2 h 45 min | |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | met at both levels | `tests/layout/tm2_spacing.py`, T13 and R13 GDS |
| Top scan chains | 16 to 19 on the top's own clocks | all 20 chains shift through the partitions on the final netlist | `tests/scan/run.sh`, T13 |
| Top clock tree, slow corner | | `tx_clk` registers 4.31 ns mean, skew 1.34 ns; partition clock pins 2.24 to 2.60 ns (1.82 ns more inside) | `tests/clock/run.sh`, T13 |
| Top function checks at sign-off | bench, coverage, size, equiv, gatesim, crossings | pass (mutants 25 of 30, pending) | signoff, T13 |
| Isolation simulation | idle symbols throughout | fails: `tx_sym` holds idle in every cycle, but `scan_out[17]`, the end of top chain 17 (`u_lane1.arm_delay[13]`), is unknown from the 12th clock edge on (11,420 samples). That register's data comes from the profile SRAM, which this run does not write (a likely cause, not yet confirmed); on T10 after the tree the chain ended elsewhere and the run passed | `tests/isolation/run.sh`, T13 |
| Flat timing across the hierarchy | slack not negative | fails: setup -0.937 ns (`func`, slow), hold -0.074 ns (fast); partition outputs read up to 0.52 ns worse flat than by the view (`u_part0/underrun` -0.106 ns flat, +0.334 ns by the view) | `tests/flat/run.sh`, T13 on R13 |

The runs are listed in runs/runs.rst, with records of the partition's
sign-off (runs/txbf_partition_signoff.rst) and of the top's clock tree and
routing (runs/txbf_top_route.rst).

## What is closed and what is open

Figures come from the runs named. R13 is the partition as the committed flow
builds it (its stages are up to date; it was rebuilt after the trials R14 to
R16 to the same figures and signed off again). T13 is the top on the RTL and
flow of commit `1e0069c`, routed on R13's views and GDS (the abstract is the
same file); its sign-off ran on this commit's configuration. The top's ECO
script of commit `6ceb4c8` was tried on T13 (T13b) and not used.

Closed:

- Specification, interface description, design review table, floorplan and
  power derivations, integration notes and power intent with the clamp
  table (doc/, upf/).
- RTL of both levels at full size, with `PREFETCH_DEPTH` fixed at 3; the
  self-checking testbench (twelve runs, all passing), the reference model
  and the four-state reset check.
- The partition from RTL to GDS by the committed flow, with scan, its ECO
  stage and its views, and its sign-off (29 checks pass, slack open).
- The top from RTL to a routed, DRC-marker-free GDS by the committed flow
  (run T13), with its scan chains, a clock tree balanced to the partitions'
  views, the profile SRAMs' interface registers beside their pins and an
  own clock buffer per SRAM.
- The top's TopMetal2 spacing (the corner's supply lines moved clear of the
  regular lines).
- The project's own scripts, each run on the final databases of R13 and
  T13: scan shift of every chain (passes), TopMetal2 spacing (passes), the
  top's channels (pass), clock trees at three corners, isolation and flat
  timing (both fail, below), and `make signoff`, which runs them all.

Open:

- The partition's two shift-mode hold misses, -7.8 ps (signoff/pending).
  Three ECO trials to mend them made the partition worse (runs R14 to R16)
  and were put back.
- The top's timing: on T13 as routed, sign-off reads -0.774 ns of setup at
  the slow corner (168 endpoints), -0.039 ns of hold at the fast corner (17
  scan data pins), slew over its limit at 66 pins and clock slew of 380 ps
  at 9 strip registers. No repair has seen the routed wires: the stock
  repair after global routing is skipped at the top, and the top's ECO
  script (flow/txbf_top/eco.tcl) does not yet converge. Its last try left a
  short of three shapes that three reroutes did not clear, and it timed the
  nets it created without wire load, so it ended at -0.846 ns (T13b, runs
  record *Top level through clock tree and routing*).
- The top's static IR drop: VDD 4.21%, VSS 4.00% and VDD_TX 5.84% against
  1.2%, worst beside the corner, at the far end of the bottom arm, where
  the arm's VSS return runs on one 5-um TopMetal1 line and the outer strip's
  Metal1 rails are fed only from the corner (design review rows 24 and 25),
  and inside u_part1, whose VDD_TX enters at one 40-um tap.
- The top's DRC has not run on T13 (on T11's GDS it had not finished after
  2 h 45 min on four cores), and its sign-off's levels check stays open
  while the partition's own run is open.
- The top's mutant score, 25 of 30 against 26 (signoff/pending).
- The isolation run on T13's final netlist: every `tx_sym` bit holds idle
  throughout, but `scan_out[17]` (the end of top chain 17,
  `u_lane1.arm_delay[13]`) is unknown from the 12th clock edge on, likely
  from the profile SRAM that the run leaves unwritten; not yet confirmed.
- Flat timing of T13 on R13 misses setup by 0.937 ns and hold by 0.074 ns,
  and reads the partitions' outputs up to 0.52 ns worse than their views
  do.
- The top's clock tree: 1.34 ns of skew among `tx_clk` registers at the slow
  corner.
- RTL freeze is not declared: the top's sign-off has not yet run in full,
  and its IR and timing fixes may still reach the RTL.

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
| `make views`, `make handoff` | the partition's views for the top, and each level's hand-off views |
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
