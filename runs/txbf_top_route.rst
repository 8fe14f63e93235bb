Top level through clock tree and routing
========================================

The top was rerun on the grown partition (2,008.32 x 1,024.38 um) with its
own scan chains, a clock tree and routing stages. The trials below ran in a
scratch build on early partition views; T8 onward ran in the committed
flow.

Scan stitching
--------------

Chains 16 to 19 were first stitched after the placer's skip-IO step, which
this flow does not run, so every cell still stood at (0, 0) and the chains
took an arbitrary order. Placement then reached -8.96 ns before repair,
with corner gates dragged into the far end of the bottom arm. Stitching now
follows global placement. That run also showed 29 gates left in the notch,
which has no rows and no blockage, and legalised 3 mm away; they are now
moved to the centre of their neighbours first::

    [INFO FLW-0902] scan chain 16: 841 flops, 150 falling-edge first
    [INFO FLW-0902] scan chain 18: 184 flops, 0 falling-edge first
    [INFO FLW-0979] moved 27 cells out of the notch

Clock tree
----------

The first tree put the top's own registers behind a delay line, so that
they would meet the partitions' registers about 1.8 ns inside each
partition. The tree builder's latency balancer then saw the delay line's
branch as the slow one and put 17 delay buffers ahead of every partition
clock gate, for 7.1 ns of insertion delay. Without the delay line, the
balancer weighs each partition pin with the clock tree delay of its Liberty
view and delays the registers' branch instead (10 delay buffers)::

    [INFO CTS-0036]  inserted 10 delay buffers
    [INFO FLW-0985] slow corner: partition registers 5.506 ns (1.820 inside the partition), top registers 5.199 ns

First global route (T8)
-----------------------

T8 overflowed by 31,387, nearly all of it on Metal2 and Metal3 over the
partitions beside the outer strips, where the control buses had spilled::

    Metal2          433740        146882           33.86%             1 /  4 / 8479
    Metal3          729830        215515           29.53%             4 /  2 / 20565
    [ERROR GRT-0116] Global routing finished with congestion.

The outer strip's supply lines and their via stacks take 10 of its 50 um
on Metal2 to Metal5, and the flow's stock reserve took 65% of Metal2 and
50% of Metal3. The outer strip is now 80 um, and the top reserves 25% of
Metal2 and Metal3 and 10% above. T8 also showed ``scan_en`` on one net of
2,054 loads: the placement constraints held it at 0, so the flow gave its
port no buffer. The top now places and repairs with scan_en free, as the
partition does. Its corner straps reached 0.63 um below the die, so the
rows now start one row up and the straps are clipped to the die.

After the clock tree, the partitions' ``bist_done`` reached the BIST
controller through 3 mm of arm and the controller's logic in one cycle
(-1.86 ns). The controller now registers the partitions' done and fail
flags where they arrive.

Routed top (T10)
----------------

T10 is the first top on the 80-um strips, placed and given its tree on the
R12 partition views and routed on R13's (the same abstract). Its global
route left 290 overflows, all in the gcells of the bottom arm's symbol pins,
which lie inside the partitions' obstruction. The stock step stops on them
in its closing incremental route, and the repair after global routing
raised the congestion past the router's limit (GRT-0232), as did antenna
repair on the global routes. The top now routes globally in one step with
overflow allowed (grt.tcl) and leaves repair to the ECO on the routed
database. The detailed router cleared every violation::

    [INFO DRT-0199]   Number of violations = 13818.
    [INFO DRT-0199]   Number of violations = 3962.
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 0.

Timing after the tree was far from closed, and without the repair at global
route it stayed so (flow's report on global-route parasitics)::

    [INFO FLW-0989] slow corner, setup: worst slack -3.983 ns, total -1442.913 ns
    [INFO FLW-0989] fast corner, hold: worst slack -0.997 ns, total -157.222 ns

The worst paths were the isolation enables' fanout from the strip registers
to 128 symbol clamps through x1 buffers, hold buffers that repair put on the
``tx_sym`` outputs, ``scan_en`` timed at 140 MHz into the falling-edge SRAM
input registers (now left out of setup repair), long AHB and lane paths, and
after global routing the hold of paths whose repair was skipped.

Detailed routing ended with no violation after five rounds of antenna
repair. The final report on the flow's extraction::

    [INFO FLW-0989] slow corner, setup: worst slack -2.064 ns, total -544.894 ns
    [INFO FLW-0989] fast corner, hold: worst slack -0.257 ns, total -11.021 ns

The supply links were then added to the routed database
(flow/txbf_top/supply_eco.tcl), after which ``check_power_grid`` finds VDD,
VSS and VDD_TX each connected, and the GDS was written again. The project's
TopMetal2 check on that GDS finds one TM2.bR miss: the corner's VSS line at
half of n runs 4.36 um from a regular strap over 2,057 um. The top's own
sign-off was not run on this GDS, nor its ECO, flat timing or clock tree
report.

T10 timed again, and its causes
-------------------------------

T10's routed database was timed again in a fresh session with the
constraints of commit ``a6192c0`` and the port budgets at the registers'
mean clock arrival (run T10r). The flow's own final report had read -2.06
ns; the session read -1.53 ns, TNS -54.5 ns, and -0.27 ns of hold at the
fast corner. By endpoint:

- The profile SRAMs' read paths (-1.53 ns). The placer had spread each
  SRAM's 64 read registers over up to 900 um, so ``A_DOUT`` drove up to
  0.33 pF through four buffers (its limit is 64 fF), and the tree builder
  put them on as many leaves as there were registers; the SRAM hung below
  the leaf that held two of them and was clocked 0.9 ns after the register
  of its worst path::

      4.934 ^ u_lane0.u_sram.u_macro/A_CLK
      6.022  10.956 ^ u_lane0.u_sram.u_macro/A_DOUT[16]
      ...    12.350 ^ u_lane0.u_sram.rdata[16]$_DFF_P_/D
             -1.531   slack (VIOLATED)

- The AHB-Lite read data from the access controller (-0.89 ns against the
  7-ns crossing bound), through x1 cells at 0.5 to 1.0 ns of slew that no
  repair had seen after routing.
- The partitions' outputs (``busy``, ``mem_ack``) into the top's logic, up
  to 1.5 mm across the arm.

A trial of the ECO stage on T10 (repair on the extracted wires) took setup
from -1.53 to -1.23 ns, all on the SRAM read paths, with 153 hold buffers;
the rebuffering moves found no place for their buffers (RSZ-0075). The
trial was stopped in its detailed route.

T11 to T13
----------

T11 (commit ``2fbea71``) moves every register on a profile SRAM pin beside
that pin after global placement, as the partition does, and gives each
SRAM a clock buffer of its own beside its clock pins, fed two levels above
the leaves that clock most of its read registers::

    [INFO FLW-0956] moved 428 profile SRAM interface registers beside their pins
    [INFO FLW-0982] u_lane0.u_sram.u_macro clocked by clkbuf_sram_u_lane0_u_sram_u_macro from clknet_6_22_0_tx_clk_regs, which feeds 13 of its 64 read registers

A first form hung each SRAM on the deepest clock net above all its read
registers' leaves; one SRAM then landed on the tree's root net, 1.5 ns
early and at 0.6 ns of slew, so it was replaced before routing. After the
tree the read paths had +1.25 and +0.85 ns, and the worst paths were the
partitions' ``busy`` and ``mem_ack`` into the BIST start decision and the
access controller's read-data enables (-0.45 ns). The RTL of commit
``1e0069c`` registers the busy flags before the BIST controller's decision
and loads the read data in every cycle of the wait, so that the
acknowledge steers only the state.

T12 built that RTL with the same flow. Its placer spread the corner's logic
over the whole corner in its last iterations (the wirelength went from 3.18
to 5.95 m in nine iterations; 3.37 m in T11), and the tree ended at -1.92
ns, so it was stopped. At a placement density of 0.60 (T13) the logic stays
together (3.30 m) and the tree ended at -0.013 ns, TNS -0.02 ns.

T11 was also taken through detailed routing and fill, for an early trial of
the layout checks. Its routed timing on the flow's extraction was -2.70 ns,
on two SRAM BIST inputs: ``bist_write_q`` sat beside its SRAM pin, but the
inverter it drives towards ``A_BIST_REN`` stayed where global placement had
put it, so an x1 register drove 0.27 pF and the inverter 0.21 pF, at 1.7 ns
of slew. The other paths were within -0.38 ns.

T13 through routing, and its ECO
--------------------------------

T13's global route left 299 overflows at the bottom arm's symbol pins, as
before, and the detailed router cleared every marker in three iterations,
with no antenna violation left. The final report on the flow's extraction::

    [INFO FLW-0989] slow corner, setup: worst slack -0.314 ns, total -2.952 ns
    [INFO FLW-0989] fast corner, hold: worst slack -0.048 ns, total -0.413 ns

The setup misses are in the event table's term logic and a lane's delay
sums, fed from the bridge's write data (-0.31 to -0.14 ns, 9 endpoints);
the hold misses are scan data pins (-0.05 ns).

The partition's ECO stage routes the whole block again. At the top that
detailed route stalled on two or three markers, the later iterations
taking over 15 minutes each, so it was stopped after 90 minutes. The top's
own ECO script (flow/txbf_top/eco.tcl) keeps the wires of nets whose pins
did not change. A first try stopped at once: the router reads back its own
off-grid access to port and macro pins as non-orthogonal wires (DRT-1010,
on ``tx_sym`` ports and SRAM inputs), so it now also routes every net on a
port or macro pin again (2,666 nets). A second try began with 429,000
markers, because the extraction at the start of the script dropped the
router's patches from every kept wire; it now reads the final stage's SPEF
instead. The third (T13b) left one marker of three shapes, a short between
``_06687_`` and ``net6301`` at (988.22, 375.86) on Metal2 and Via1, at the
B1 pin of ``_13442_``; it outlived two further routes of the nets, with the
buffer on ``net6301`` moved two rows up, in each of three antenna rounds.
Its timing was worse than before the ECO::

    [INFO FLW-0989] slow corner, setup: worst slack -0.846 ns, total -31.494 ns
    [INFO FLW-0989] fast corner, hold: worst slack 0.042 ns, total 0.000 ns

The worst path runs through ``fanout12064``, an x1 buffer that the ECO's
fanout repair put on 0.16 pF (0.87 ns): the ECO times the nets it creates
without wire load, since only the final stage's SPEF is read, so repair
saw +0.2 ns where the routed result is -0.85 ns. T13b was not taken further,
and the top's sign-off runs on T13 as routed, before the ECO.

T11's layout trial
------------------

The layout checks of sign-off ran on T11's routed GDS (before T13 existed):
placement, grid, routing and macros passed; antenna failed on two nets
(ratios 356 and 314 against 200; T11 had no antenna repair after its last
route); LVS ended in an error, since the partition's own sign-off run is not
a pass (``inside/txbf_partition: nothing shows that this macro is clean``).
Its DRC had not finished after 2 h 45 min on four cores and was stopped.

T13's sign-off
--------------

``signoff run`` on T13 as routed, every check but DRC (``--only``, so the
verdict is PARTIAL at best). After the first run, three items of the
configuration were corrected (``htrans[0]`` listed as unread, the merged
replay register named in the synchronizer entry, ``hresetn`` declared an
asynchronous reset) and the top's GDS was merged again with the rebuilt
R13 partition GDS, which the partition's own run had judged. The second
run (``--record``) ended ``SIGNOFF FAIL txbf_top (not signed off): 23
passed; failed: ir; open: mutants, slack, clocks, electrical, levels; not
run: drc``, the open items being those of signoff/pending::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.77421 ns, u_mbist.state[0]$_DFFE_PN0P_/Q to u_lane0.d_sum[12]$_DFFE_PN0P_/D; 168 of 4917 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.039069 ns, u_lane0.arm_delay[1]$_DFF_PN0_/Q to u_lane0.arm_delay[3]$_DFF_PN0_/SCD; 17 of 4923 endpoints miss
    OPEN  electrical   slew/func/slow_1p08V_125C: 66 pins over; worst _09112_/B 5.246 ns (at most 2.507)
    OPEN  clocks       slew/func/typ_1p20V_25C: 380.44 ps (at most 150), g_stage[3].u_stage.control_q$_DFF_PN1_/CLK; 9 of 2071 pins over
    FAIL  ir           drop/VSS: 3.9964 % (at most 1.2), 48 mV at diode_g_clamp__3___u_clamps_u_control_g_bit__38___g_low_u_gate_A (4011.6, 49.14)
                       drop/VDD_TX: 5.8371 % (at most 1.2), 70 mV at u_part1 (1044.21, 2660.91)
                       drop/VDD: 4.2079 % (at most 1.2), 50.5 mV at clkload13 (746.86, 2138.98)
    OPEN  mutants      25 of 30 caught

LVS passed, with the partition and the SRAMs as black boxes (the partition
by its own run's LVS). VDD_TX passed in the first run and fails in this
one, whose partition GDS the partition's own run had judged, likely because
only now the partitions' own current is counted; it has a pending row
since; levels is open because the partition's run is. Routing and antenna passed, as did bench, coverage,
equivalence, gate-level simulation, crossings, structure, placement, grid,
power, macros and the constraint checks.

The project's own scripts on T13: all 20 scan chains shift; TopMetal2
spacing passes at both levels; the top's channels pass (19,059 cells);
flat timing fails (setup -0.937 ns, hold -0.074 ns; the partitions' outputs
read up to 0.52 ns worse flat than by their views); the isolation run
fails on ``scan_out[17]``, the end of top chain 17 (``u_lane1.arm_delay[13]``, whose data likely comes from the profile SRAM that the run leaves unwritten; not confirmed), unknown from the 12th clock edge on, while every
``tx_sym`` bit holds idle throughout. Clock trees at the slow corner:
``tx_clk`` registers 3.74 to 5.08 ns (mean 4.31 ns), partition clock pins
2.24 to 2.60 ns with 1.82 ns more inside, ``hclk`` registers 0.65 to 0.89
ns.

T13's DRC
---------

With the kit's extra rules left out, as a release leaves them out of a
design of over 10,000 cells (``[decks] extra_rules = false``), the top's
DRC on T13's GDS ran in 17.5 minutes at six cores (the T11 run with them
had not ended after 2 h 45 min). It failed on the 5-nm drawing grid only::

    FAIL  drc          3 of 7 items passed, 1049 s
            fail rule/topmetal1_drw_Offgrid: 16 of '3.1 ...' at (31.50, 2743.35) ...
            fail rule/topmetal2_drw_Offgrid: 32 of '3.1 ...' at (2743.35, 0.00) ...
            fail rule/topmetal2_pin_Offgrid: 32 of '3.1 ...' at (2743.35, 0.00) ...
            fail rule/topvia2_drw_Offgrid: 320 of '3.1 ...' at (1.05, 3846.18) ...

Every marker lies on a partition's VDD_TX or VSS tap, its stub or the
TopVia2 cuts over them: the taps sit at 40% and 60% of a partition's edge,
which fall between grid points. The top's scripts now snap every coordinate
they draw to 5 nm.

T13's grid under the IR solver
------------------------------

The IR check feeds each net at its pins and models each merged supply
shape as slices with nodes on them, each node joined to its nearest
unjoined neighbour. Read from the check's current files, T13's figures
came mostly from four layout causes:

- VDD, 50 mV: the seven rows between the corner and u_part1 had no
  TopMetal1 over them. pdngen stopped the corner's lines at the left arm's
  blockage, which started at the corner's edge, so those rails were fed
  from their ends, 2 mm apart.
- VDD_TX, 70 mV at u_part1: the left arm's 20-um TopMetal2 spine runs across
  the layer's preferred direction, and the solver joined its centre nodes
  to the straps only at the spine's far end. u_part1's tap then carried
  9 uA and u_part0's tap both partitions' 100 mA.
- VSS, 48 mV, and VDD, 44 mV, at the bottom strip's far end: its rails run
  parallel to the strip's lines and were fed only from the corner.
- VSS, 19 to 22 mV at the partitions: the 5-um VSS line under 2.5 um of
  each strap.

Trials on T13's database with shapes edited (``signoff run --only ir`` on
each, pins reduced to the plan's taps first, since pdngen had also made
pins of every rail and strap at the die edge)::

    trial                                       VDD     VSS      VDD_TX  left   VDD_TX  bottom
    taps only (e1)                              53.2    55.0     70.0            15.4
    + 16-um left spine, 28-um VSS spines (e3)   53.2    62.5     7.4             15.4
    + 10-um bottom straps (e4)                  53.2    62.7     7.4             3.5

The wide VSS spine helped the left arm (partitions 22 to 11 mV) and hurt the
bottom arm (19 to 47 mV): the bottom spine was cut into three long slices
by the old line's edges, and slices that share a long edge join at one node
in its middle. T14 carries the fixes: the left arm's TopMetal1 blockage
starts at u_part1, so that the corner's lines cross those seven rows; the
left VDD_TX spine is 16 um wide; the straps are 10 um wide every 39.15 um
(TopMetal2 stays at 25.5% over the partitions); the VSS spines span 12 to
40 um and every shape that meets them ends on their edges; the bottom strip
keeps its rows between the spine and a TopMetal1 VDD line, with a TopMetal1
strap under each partition strap and a via stack at each rail; and only the
taps are supply pins.

T14 and T15: the new grid
-------------------------

T14 built the grid described in the floorplan document (*Top grid*), less
three items that its first IR reading called for, and T15 added them. Both
start from the same netlist and rows, so their placement, tree and timing
before the ECO are the same::

    [INFO FLW-0989] slow corner, setup: worst slack -1.113 ns, total -7.490 ns    (T14 and T15, after the tree)
    [INFO FLW-0989] slow corner, setup: worst slack -1.060 ns, total -11.755 ns   (T14, final, flow's extraction)
    [INFO FLW-0989] fast corner, hold: worst slack -0.240 ns, total -1.981 ns     (T14, final)

The worst paths are lane 0's delay sums into its ``arm_delay`` registers
(-1.11 ns after the tree, against +0.12 ns in T13). The lane's logic sits
600 to 1,200 um below profile SRAM 0, between the event table and the arm,
and its 16 output registers are spread over 1 mm between that logic and the
left strip; T13 had the same spread but buffered the wire better. The
global route again left 264 overflows at the bottom arm's symbol pins.

After detailed routing the stock antenna repair stopped on those overflows
(GRT-0232: 227 violations, 382 diodes). The top now repairs antennas in its
own loop with the overflow allowed (antennas.tcl): 227, 25 and 3 violations
in three rounds, and none left in T15.

T14's IR before the ECO (``signoff run --only ir``): VDD 14.4 mV (1.202%),
worst at the clock trunk's buffers beside u_part1, 25 um of rail from the
left strip's VDD line; VSS 45.3 mV at the bottom strip's last rail, which
the strip's VSS teeth missed by 0.02 um; VSS 28 mV in the bottom arm's inner
strip, fed along a 5-um TopMetal2 line; VDD_TX 3.5 mV in the left arm and
16.3 mV in the bottom arm. T15 adds a second VDD line in the left strip at
70 um, stacks on that last rail, and a VSS strap under the end of each VSS
partition strap in the bottom arm's inner strip.

The two arms are the same layout turned about the diagonal, and their VSS
figures agree (10.5 and 9.2 mV at the partitions). Their VDD_TX figures do
not: in the bottom arm the straps leave the spine upwards on TopMetal2,
across the layer's preferred direction, and the solver cuts each strap with
the spine beneath it into one slice, whose nodes it joins to the spine only
through the strap's far end. The left arm's straps run along TopMetal2's
preferred direction and read 3.5 mV.

The ECO, reworked on T14
------------------------

The ECO script now times the routed wires by sign-off's own extraction of
each corner (``make eco-parasitics`` runs ``signoff run --only parasitics``
on the routed database), read as reduced models over placement estimates,
so that repair estimates the nets it creates. On T13's database that read
-0.77 ns of setup and -0.04 ns of hold, as sign-off does. It buffers
``test_mode`` at its port and repairs slew with the port's case analysis
lifted; the 66 slew misses of T13 were all on that net and its inverter's
net, which repair left alone as a port net and as a constant. Three faults
found on T14 were fixed in turn:

- Repair moved the route stage's diodes, 32 of them in a heap on
  ``test_mode``, onto new nets whose pins the router could not reach
  (DRT-0206). The ECO removes those diodes first and places diodes again in
  its own antenna rounds.
- Resized cells stayed locked, so legalisation left their larger masters
  over their neighbours, and the router's markers there outlived every
  reroute (15 to 26 markers). Resized cells are now legalised with the new
  ones, a site apart from their neighbours: the first detailed route then
  ended with no marker.
- Legalisation took cells that the marker loop had moved straight back to
  the places they had left; those places are now blocked meanwhile.

T14 after the ECO, sign-off's checks of timing, routing and IR::

    PASS  routing      6 of 6 items passed
    FAIL  antenna      3 nets break an antenna rule: net8558 on Metal2 at g_stage[0].u_stage.mem_addr[2]$_DFF_P_/D (ratio 767.22, at most 200.00) ...
    FAIL  slack        setup/func/slow_1p08V_125C: -2.0258 ns, u_lane0.stage_steer[1]$_DFF_PN0_/Q to u_lane0.arm_delay[2]$_DFF_PN0_/D; 44 of 4917 endpoints miss
                       setup/shift/slow_1p08V_125C: -0.10696 ns, u_access.command_error$_DFFE_PN0P_/Q to u_ahb_slave.hrdata[1]$_DFFE_PN0P_/D; 2 endpoints
    FAIL  clocks       slew/func/typ_1p20V_25C: 472.95 ps (at most 150), g_stage[2].u_stage.control_q$_DFF_PN1_/CLK; 5 of 2071 pins over
                       port_skew/txoff/slow_1p08V_125C/tx_clk: 0.5274 ns (at most 0.5)

Slew and hold passed at every corner and mode. Setup got worse: repair,
which times the nets it creates by placement estimates, buffered lane 0's
long wires and saw -0.78 ns, and the routed result read -2.03 ns. Three
antenna rounds left three nets over the ratio; the ECO now runs up to five.

T15: the grid closed, and the ECO by sizing
-------------------------------------------

T15 is T14's netlist and rows with the three grid items of its IR reading.
Its placement, tree and global route came out as T14's (-1.113 ns after the
tree). Three ECO variants were routed from T15's database, each with no
router marker:

=========== ============================== =========== ======== ====== ==============
Run         Setup repair                   Flow setup  Sign-off Hold   Antenna nets
=========== ============================== =========== ======== ====== ==============
T15e        full (buffers and sizing)      -1.768 ns   -2.00 ns met    4 over
T15n        none                           -1.038 ns   -1.48 ns met    3 over
T15m        sizing and pin swaps only      -0.185 ns   -0.52 ns met    none
=========== ============================== =========== ======== ====== ==============

Sizing keeps every net, so the repair is timed by sign-off's own extraction
throughout; buffering times its new nets by placement estimates and
underestimated lane 0's long wires. T15m is the top's final database. Its
ECO also mends two spacing faults that T15n's DRC found in the new supply
shapes (TM1.b, 24 markers; TV2.a and TV2.b, 768), which the committed
floorplan no longer draws.

T15n's sign-off (``--record``) ended ``SIGNOFF FAIL txbf_top (not signed
off): 23 passed; failed: drc; open: mutants, antenna, ir, slack, clocks,
levels``, with VDD 0.76% and VSS 1.00% of IR drop, LVS clean, and the DRC
failing only on those two faults.

T15m's sign-off
---------------

``signoff run signoff/txbf_top.toml --record`` on T15m, every check::

    SIGNOFF FAIL txbf_top (not signed off): 23 passed; failed: antenna, drc; open: mutants, ir, slack, clocks, levels
    OPEN  slack        setup/func/slow_1p08V_125C: -0.52158 ns, u_lane0.stage_steer[1]$_DFF_PN0_/Q to u_lane0.arm_delay[0]$_DFF_PN0_/D; 45 of 4917 endpoints miss
                       setup/shift/slow_1p08V_125C: -0.086945 ns, u_access.command_error$_DFFE_PN0P_/Q to u_ahb_slave.hrdata[1]$_DFFE_PN0P_/D; 2 of 4940 endpoints miss
    PASS  electrical   28 of 28 items passed
    OPEN  clocks       slew/func/typ_1p20V_25C: 380.73 ps (at most 150), g_stage[2].u_stage.control_q$_DFF_PN1_/CLK; 4 of 2071 pins over
    OPEN  ir           drop/VDD_TX: 1.36 % (at most 1.2), 16.3 mV at u_part3 (3725.19, 1044.21)
    FAIL  antenna      fail pending/nets: nothing fails under the pending row txbf_top:antenna:nets: remove the row
    FAIL  drc          fail rule/TM1.b: 4 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at (2120.00, 74.12) ...
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed

Hold is met at every corner and mode, as are slew and capacitance; VDD
(0.78%) and VSS (1.02%) meet the top's IR budget. The antenna check failed
only on the pending row for T15's antenna nets, which this run had already
made stale; the row was removed and ``--only antenna`` then passed. The four
DRC markers are notches where the ECO's mend raised the bottom strip's VDD
line above the pads of the TopVia2 hook that joins it to the corner; the
mend now also takes those cuts out, and a floorplan drawn by the committed
scripts has neither fault. Both are left as they are in T15m's database,
which was not rebuilt.

Own scripts on T15m: all 20 scan chains shift; the isolation run passes (4
intervals, 343 cycles, every ``tx_sym`` bit idle, every clamp at its value,
the partition chains at 0, no control output unknown); TopMetal2 spacing
and the top's channels pass; the clock trees were measured at three
corners (slow: ``tx_clk`` registers 3.66 to 5.05 ns, mean 4.22 ns, skew
1.39 ns; partition clock pins 2.11 to 2.52 ns); flat timing fails, setup
-0.724 ns at the slow corner (92 endpoints, the same as by the views) and
hold -0.011 ns at the fast corner, on ``u_lane1.stage_steer[1]``.

Routed top of the committed flow (T23)
--------------------------------------

T23 is commit ``c6015e8``'s flow on the partition R19, from synthesis to
the ECO, with both profile SRAMs facing the corner (runs/runs.rst, T18 to
T23, and *Floorplan and power*). Its tree stage read -0.014 ns, the route
stage cleared every marker after three antenna rounds, and the ECO on
sign-off's extraction closed setup. Excerpt of its sign-off run::

    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    FAIL  antenna      0 of 1 items passed
            fail nets: 4 nets break an antenna rule: lane0_length[7] on Metal2 at
            u_event_table.entry_length[17]$_DFFE_PN0P_/SCD (ratio 406.06, at most 200.00), ...
    PASS  electrical   28 of 28 items passed
    FAIL  slack        63 of 66 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  clocks       20 of 27 items passed
            fail port_skew/func/slow_1p08V_125C/tx_clk: 0.8947 ns (at most 0.5),
            g_stage[3].u_stage.symbol_q$_DFF_PN1_/CLK at 6.043, mean 5.148; 3 of 13 port registers over
            fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
    PASS  power        4 of 4 items passed
    FAIL  ir           1 of 4 items passed
            fail drop/VSS: 1.9663 % (at most 1.2), 23.6 mV at hold22600 (2116.04, 2415.63)
            fail drop/VDD_TX: 1.7585 % (at most 1.2), 21.1 mV at u_part3 (3725.19, 1044.21)
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL txbf_top (not signed off): 26 passed; failed: antenna, ir, slack, clocks

The stale slack and clock-slew rows and the VDD row are removed from
signoff/pending, and rows for the antenna nets and the symbol isolation
registers' port skew are added, each with its cause.
