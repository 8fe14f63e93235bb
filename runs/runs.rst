Runs
====

Each run that decided something, with the figures its own reports gave.
Slack is read at ``slow_1p08V_125C`` with 5% derates and uncertainty, and hold
at ``fast_1p32V_m40C``, in a fresh session on the saved database. Every figure
before routing rests on placement parasitics and on the kit's SRAM views, so
it is an estimate. The records beside this file give the cause and fix of
each run.

======= ============== ============ ========= ========== ========= ========== ========= ====================
Run     Level          Stage        WNS (ns)  TNS (ns)   Hold (ns) Overflow   DRC       Area, util.
======= ============== ============ ========= ========== ========= ========== ========= ====================
P1      partition      placement    -1.74     -274       not read  not run    not run   47.5%
P2      partition      placement    -1.41     -22.9      not read  not run    not run   47.9%
P3      partition      placement    -0.52     -10.7      not read  not run    not run   43.8%
P4      partition      placement    -0.36     -3.4       not read  not run    not run   44.3%
P5      partition      placement    -0.14     -1.1       not read  4,013 (1)  not run   460,255 um2, 46.9%
P6      partition      placement    +0.12     0          not read  not run    not run   50.9% (2)
P7      partition      placement    +0.03     0          not read  not run    not run   47.5%
P9      partition      placement    -0.01     not read   not read  not run    not run   47.4% (5)
R4      partition      clock tree   +0.013    0          +0.051    1,764 (3)  not run   950,953 um2, 50%
R6      partition      global route +0.015    0          +0.051    0 (4)      not run   scratch floorplan
R7      partition      final, GDS   +0.105    0          +0.057    0          0         953,147 um2, 50% (6)
R8      partition      final        -0.178 s  not read   +0.055    0          not run   grown core (7)
R9      partition      final, GDS   +0.160    0          +0.076    0          0 (8)     48.4%
R10     partition      ECO          +0.165    0          +0.080    0          9,770 (9) 48.4%
R11     partition      ECO          -0.209    -1.134     +0.071    0          not run   discarded (10)
R12     partition      ECO          +0.167    0          +0.081    0          not run   48.4%
R13     partition      ECO          +0.081    0          +0.077    0          see (11)  48.4%
R14     partition      ECO          +0.11     not read   -0.11     0          not run   discarded (20)
R15     partition      ECO          -0.068 s  -0.126 s   -0.0001 s 0          not run   discarded (20)
R16     partition      ECO          -0.030 s  -0.030 s   -0.011 s  0          not run   discarded (20)
T1      top            placement    -3.460    -1,452.94  -0.004    not run    not run   194,680 um2, 49.4%
T6      top            placement    -0.637    -3.73      +0.020    not run    not run   234,589 um2, 49.7%
T6c     top            placement    0.000     0          +0.020    not run    not run   234,589 um2, 49.7%
T8      top            global route not read  not read   not read  31,387     not run   50-um strips (12)
T10     top            clock tree   -2.517    -1,290.23  +0.051    290 (13)   not run   80-um strips
T10     top            final, GDS   -2.064    -544.89    -0.257    290 (13)   0 (14)    21,045 cells
T10r    top            final        -1.531    -54.53     -0.269    290        0         timed again (15)
T11     top            placement    -0.12     not read   +0.02     not run    not run   3.37 m wire (16)
T11     top            clock tree   -0.454    -11.71     +0.050    not run    not run
T11     top            global route -2.953    -72.58     -1.031    271        not run   (17)
T12     top            placement    -1.73     not read   +0.02     not run    not run   5.97 m wire (18)
T12     top            clock tree   -1.918    -146.09    +0.050    not run    not run   stopped
T13     top            placement    -0.03     not read   +0.02     not run    not run   3.30 m wire (19)
T13     top            clock tree   -0.013    -0.02      +0.049    not run    not run
T13     top            global route -0.916    -61.19     -0.561    299        not run   (17)
T13     top            final, GDS   -0.314    -2.95      -0.048    299        0         sign-off run (21)
T13b    top            ECO          -0.846    -31.49     +0.042    299        1 marker  not used (22)
T14     top            clock tree   -1.113    -7.49      +0.051    not run    not run   new grid (23)
T14     top            global route -2.643    -48.10     -1.016    264        not run
T14     top            final, GDS   -1.060    -11.76     -0.240    264        0
T14e    top            ECO          -1.814    -5.96      +0.034    264        0         sign-off subset (24)
T15     top            final, GDS   -1.044    -7.85      -0.116    264        0         T14 placement (25)
T15e    top            ECO          -1.768    -4.54      +0.024    264        0         not used (26)
T15n    top            ECO          -1.038    -7.89      +0.043    264        0         sign-off run (27)
T15m    top            ECO          -0.185    -0.56      +0.019    264        0         sign-off run (28)
R17     partition      ECO          +0.24     0          +0.01     0          see (29)  48.4%
R18     partition      ECO          +0.27     0          0.00      0          not run   discarded (30)
R19     partition      ECO          +0.24     0          +0.08     0          see (33)  48.4%
E5      top            IR trial     not read  not read   not read  not run    not run   runs/txbf_top_ir.rst
E6b     top            IR trial     not read  not read   not read  not run    not run   runs/txbf_top_ir.rst
E7      top            IR trial     not read  not read   not read  not run    not run   runs/txbf_top_ir.rst
T16     top            placement    -0.02     not read   not read  not run    not run   lanes fenced (31)
T16     top            clock tree   -0.550    -8.56      +0.046    not run    not run
T16     top            global route -1.06     not read   not read  308        not run   (32)
T16     top            route        not read  not read   not read  308        2,285     stopped (34)
T17     top            clock tree   -0.916    -39.47     +0.050    not run    not run   R19 views (35)
T17     top            route        not read  not read   not read  345        5,941     stopped (35)
T18     top            clock tree   -0.601    -15.94     +0.050    not run    not run   lane 1 free (36)
T18     top            global route not read  not read   not read  291        not run
T18     top            route        not read  not read   not read  291        2,253     stopped (37)
T19     top            placement    -1.06     not read   not read  not run    not run   SRAM 0 interface (38)
T19     top            clock tree   -3.618    -60.14     -0.149    not run    not run   stopped
T20     top            placement    -0.05     not read   not read  not run    not run   fences' own gates (39)
T20     top            clock tree   -0.739    -19.35     +0.050    not run    not run
T20     top            global route -5.782    -157.54    -0.643    284        not run
T20     top            route        not read  not read   not read  284        73        stopped (40)
T21     top            placement    -0.06     not read   not read  not run    not run   stage trees (41)
T21     top            clock tree   -0.125    -0.46      +0.051    not run    not run
T21     top            global route -5.078    -130.06    -0.353    280        not run   (42)
T22     top            placement    0.00      not read   not read  not run    not run   SRAMs turned (43)
T22     top            clock tree   -0.014    -0.01      +0.050    not run    not run
T22     top            global route -0.554    -11.84     -0.543    296        not run
T22     top            route        +0.069    0          -0.163    296        0         10 antenna nets (44)
T22     top            ECO          +0.086    0          +0.023    296        0         sign-off run (45)
E2      top            ECO          -0.055    -0.07      +0.021    296        0         not used (46)
T23     top            clock tree   -0.014    -0.01      +0.050    not run    not run   buf_2 delay (47)
T23     top            global route -1.794    -21.81     -0.467    302        not run
T23     top            route        -0.214    -2.20      -0.153    302        0         5 antenna nets
T23     top            ECO          +0.241    0          +0.015    302        0         sign-off run (48)
T24     top            placement    -0.01     not read   not read  not run    not run   1,494 hold buffers (49)
T24     top            clock tree   -0.013    -0.01      +0.021    not run    not run
T24     top            global route -0.949    -12.21     -0.622    306        not run
T24     top            route        -0.226    -2.57      -0.116    306        0         2 antenna nets
T24     top            ECO          +0.125    0          +0.025    306        0         sign-off run (50)
T25     top            placement    -0.01     not read   not read  not run    not run   no hold repair (51)
T25     top            clock tree   -0.014    -0.01      +0.034    not run    not run   512 hold buffers
T25     top            global route -1.046    -11.77     -0.619    302        not run
T25     top            ECO          +0.209    0          +0.008    302        0         sign-off run (52)
T26     top            placement    -0.01     not read   not read  not run    not run   (53)
T26     top            clock tree   -0.014    -0.01      -0.007    not run    not run   556 hold buffers
T26     top            global route -1.974    -15.15     -0.433    301        not run
T26     top            route        -0.024    -0.02      -0.140    301        0         2 antenna nets
T26     top            ECO          +0.167    0          +0.008    301        0         sign-off run (54)
T26b    top            second ECO   -0.160    -0.80      +0.021    301        0         trial, not used (55)
IR2     top            IR trial     not read  not read   not read  not run    not run   VSS 11.5 mV (56)
T26c    top            ECO          +0.24     0          +0.02     301        0         trial, sign-off slack met (57)
IR3     top            IR trial     not read  not read   not read  not run    not run   VDD_TX 12.7 mV (58)
T27     top            placement    -0.01     not read   not read  not run    not run   (59)
T27     top            clock tree   -0.014    -0.01      -0.007    not run    not run   556 hold buffers
T27     top            global route -1.974    -15.15     -0.433    301        not run
T27     top            route        not read  not read   not read  301        0         4 antenna nets
T27     top            ECO          +0.224    0          +0.021    301        0         sign-off run (60)
T28     top            ECO          +0.22     0          +0.02     301        0         sign-off run (61)
PA1     top            global route -0.583    -9.93      -0.439    59         not run   trial, pin layers (62)
R20     partition      ECO          +0.24     0          +0.08     0          0         R19 rebuilt (64)
T29     top            clock tree   -0.014    -0.01      -0.007    not run    not run   clean run (64)
T29     top            global route -1.974    -15.15     -0.433    301        not run
T29     top            route        not read  not read   not read  301        0         report rewritten by ECO
T29     top            ECO          +0.266    0          +0.021    301        0         sign-off: setup -0.056 (64)
T29e    top            second ECO   not read  not read   +0.010 s  301        not run   trial, setup -0.018 s (65)
======= ============== ============ ========= ========== ========= ========== ========= ====================

(1) A trial global route of P5's database outside the flow, all of it in the
bank column. The RTL then moved each bank's host port, slot counter and BIST
engine beside the bank and registered the fetch requests there.

(2) P6 is the revised RTL in P5's core. The floorplan check failed on
utilization, so P7 resized the core to 1,942.56 by 979.02 um.

(3) The lowest of the router's reports on the committed floorplan, which
did not converge.

(4) A scratch floorplan with a routing strip beside the banks and the gap
between the bank pairs kept empty.

(5) The committed floorplan with that corridor and gap, from ``make
ci-flow`` on commit ``12eccde``. The slack is the flow's own report after
repair, with ``scan_en`` free, rounded to 10 ps.

The records: *Partition placement at 140 MHz* (P1 to P5), *Partition clock
tree and routing at 140 MHz* (R1 to R6) and *Top level through placement*
(T1 to T6). T6c is T6's database timed with the scan input cut in
``func.sdc``. P6 is ``make ci-flow`` on commit ``dcefd35`` and P7 on
``99870bb``.

(6) ``make views`` on commit ``12eccde``: the committed floorplan through the
clock tree, global route (no overflow), detailed route (an empty DRC report,
no antenna violation), fill, GDS and the views, with the same figures as the
scratch run R6. Slack is the flow's own report on extracted parasitics at
both corners. ``signoff`` has not been run on it.

(7) The grown core, 1,988.16 x 1,001.70 um. Figures marked s are
sign-off's; the run failed electrical and slack at sign-off (record
*Partition to sign-off*).

(8) The kit's DRC decks in sign-off, not the router's count.

(9) Minimum-area faults from sign-off's routing check: the ECO extracted the wires before it
wrote the database, which drops the router's patches.

(10) Repair on global-route parasitics, which missed the detours round the
banks; the result was discarded.

(11) Sign-off of R13: 28 checks passed, with the kit's DRC and LVS clean;
slack failed on two shift-mode holds at the fast corner (-7.8 ps). Its
figures are in runs/signoff.csv, which ``signoff run --record`` wrote.

(12) The first global route of the top, with 50-um outer strips and the
stock layer reserve (record *Top level through clock tree and routing*).

(13) Overflow left after 30 rounds, all at the bottom arm's symbol pins;
detailed routing went on past it. T10 was placed and its tree built on
R12's partition views and routed on R13's, which differ only in the hold
buffers of the ECO; the abstract is the same file.

(14) The router's count after five rounds of antenna repair. The supply
links of flow/txbf_top/links.tcl were added to the routed database by
flow/txbf_top/supply_eco.tcl before the GDS was written; sign-off was not
run on it.

(15) T10's routed database timed again in a fresh session on the flow's
extraction, with the constraints of commit ``a6192c0`` (``scan_en`` and the
scan data pins out of setup repair) and the port budgets at the registers'
mean clock arrival. The worst paths: the profile SRAMs' read paths (-1.53
ns, read registers up to 900 um from the SRAM and the SRAM clocked 0.9 ns
after them), the AHB-Lite read data from the access controller (-0.89 ns
under the 7-ns crossing bound), and the partitions' outputs into the top's
logic.

(16) Commit ``2fbea71``: the profile SRAMs' interface registers beside their
pins, one clock buffer for each SRAM. Placement and tree figures are the
flow's own on placement parasitics; the T11 column for the tree is after its
repair.

(17) The flow's report on global-route parasitics, which read the clock
nets about 0.7 ns slower than the tree step and gave hold misses at the slow
corner too. T10 read -3.98 ns there and -2.06 ns once routed and
extracted.

(18) The RTL of commit ``1e0069c`` at a placement density of 0.50: the
placer's last iterations spread the corner's logic over the whole corner
(legalised wirelength 5.97 m). The run was stopped after the tree.

(19) Commit ``1e0069c``: that RTL at a placement density of 0.60.

(20) Trials to mend R13's two shift-mode hold misses in the ECO, each run
from R13's routed database and timed by sign-off's slack check alone
(figures marked s): R14 timed the control inputs' hold from 0.1 ns before
the registers' mean clock arrival, and repair then inserted nothing
(RSZ-0064); R15 added a delay cell ahead of each register pin left under
the hold margin, and the hold buffers of R14's wider margin broke setup
on ``mem_wdata[3]`` (-0.068 ns); R16, with R13's margin and the delay cells
for paths under 0.15 ns, still missed both (-0.030 ns setup on
``mem_wdata[3]``, -0.011 ns hold on ``mem_wdata[24]``). The ECO was put
back as in R13 and run again.

(21) T13 as routed, with fill and GDS, before the ECO; the figures are the
flow's final report on its own extraction. The top's sign-off run is on
this database.

(22) The top's ECO script on T13 (record *Top level through clock tree and
routing*): one marker, a short of three shapes, was left, and the nets
that repair created were timed without wire load.

(23) The top grid of the floorplan document's *Top grid* but for three items
that T14's IR reading called for, on the RTL of commit ``1e0069c``. The
route stage's own antenna loop replaced the stock repair, which stopped on
the global route's overflow (record *Top level through clock tree and
routing*, T14 and T15).

(24) The ECO with sign-off's extraction and setup repair. Sign-off's timing,
routing, antenna and IR checks on the result: setup -2.03 ns, hold and slew
met, no router marker, three nets over the antenna ratio.

(25) T14's netlist and rows with the three grid items added; placement, tree
and global route came out the same as T14's.

(26) The ECO with setup repair, as T14e: setup -2.00 ns at sign-off, hold and
slew met, VDD 0.76% and VSS 1.00%.

(27) The ECO without setup repair (ECO_SETUP_REPAIR = 0): slew and hold
repair only, 66 cells new or resized. The figures are the flow's final
report; sign-off's are in the record.

(28) The ECO of commit ``76bd54b`` with setup repair by sizing alone
(``ECO_SETUP_REPAIR = sizing``: 257 cells resized, 52 hold buffers, 269 cells
new or resized in all), and the mend of T15's two supply spacing faults
(600 TopVia2 cuts over pdngen's arrays removed, the bottom strip's VDD line
raised). This is the top's final database; sign-off's figures are in the
record.

(29) The ECO reads its constraints after extracting the wires, so that the
register from which the port budgets count is chosen on them (R13's was
chosen on placement estimates, 55 ps from sign-off's). Sign-off's slack
check: one shift-mode hold at -1.6 ps (``mem_wdata[24]`` into bank 2's host
port register); the partition's full sign-off run was not completed.

(30) R17 with a delay cell at each endpoint left within 0.15 ns of a hold
miss after repair (168 cells). Sign-off's slack check: -6.5 ps on the same
two paths. Their input buffer was sized from x1 to x4 after hold repair, by
the ECO's step that sizes up buffers near their capacitance limit, which
took 0.26 ns from both paths (the ECO had seen them at +0.34 ns). R19 sizes
before timing repair.

(31) Commit ``9c7bba6``'s flow on R17's database, with views written by the
view script of commit ``f8bb630`` (a trial, ``build/txbf_top_t16``).
Placement slack is the post-placement repair's own figure.

(32) The flow's report after global routing read -12.06 ns at the slow
corner; the same database timed in a fresh session with the saved guides
(``read_guides``, ``estimate_parasitics -global_routing``) read -1.06 ns,
so the flow's figure is not used.

(33) The ECO of commit ``c0f40a4``: near-limit buffers sized before timing
repair, and no endpoint left under the hold margin (no delay cell added).
The figures are the flow's final report on its own extraction.

(34) Detailed routing stalled at 2,285 markers after six iterations (55
minutes): shorts with VDD and VSS on Metal4 and Metal5 over both profile
SRAMs, where the global routes between the fenced lanes and the rest of the
corner crossed them. The run was stopped; global routing now leaves those
layers over the SRAMs (commit ``c0f40a4``).

(35) Commit ``c0f40a4`` on R19 and its views, with both lanes fenced and
the SRAMs' Metal4 and Metal5 kept from global routing. The views are now
never optimistic, and the partitions' outputs into the corner (``mem_ack``
into the access controller, the event results into the bridge) read
-0.92 ns after the tree, against -0.55 ns on T16's older views. Detailed
routing stalled at 5,941 markers, mostly Metal2 shorts, at the only opening
of lane 1's fenced band (31 global-route overflows there). Stopped.

(36) T17 with lane 1 free again (commit ``5fd4ab8``). Its first detailed
route reached no marker in three iterations (14,722, 4,528, 31, 0); the
first antenna round then found 435 violations and placed 726 diodes, and
the reroute crept down to 741 markers over SRAM 0 (shorts with its supply
on Metal4 and Metal5), where the diodes' new routes crossed it. Both route
attempts of that stage were stopped, and the route stage runs again from
T18's global route with those layers blocked over both SRAMs for the
detailed router as well (commit after ``f1b09d0``).

(37) The route stage again from T18's global route, with Metal4 and Metal5
blocked over both SRAMs for the detailed router (commit ``6c5d291``). The
first detailed route again reached no marker (15,047, 4,789, 38, 0); the
first antenna round found 465 violations and placed 830 diodes, and the
reroute read 11,856, 2,539 and 3,359 markers in its first three
iterations, then 2,564, 2,369 and 2,253, most of them TopMetal1 spacing
and shorts over SRAM 0 between the SRAM's own interface nets. Stopped. The
cause: lane 0's fence took the band at SRAM 0's pin edge and kept every
other cell out of it, so the placer put the SRAM's 488 interface cells on
the SRAM's far side, and each of its 344 signal nets reached its pin round
or over the SRAM.

(38) Commit ``ceb86b5``'s first form: SRAM 0's interface fenced in a 45-um
band beside its pins, and buffers ahead of the register tree until the top's
registers meet the partitions' mean arrival (4 buffers, 5.43 to 5.81 ns).
The fences held only their named registers, and detailed placement keeps
every cell without a group out of a fence, so lane 0's adders and clamp
were placed outside the band and the repair's buffers on them were
legalised up to 943 um away: -1.06 ns at placement, -7.0 ns into the tree's
repair. Stopped after the tree. A second tree with -balance_levels gave the
same arrivals to the picosecond and was stopped.

(39) Commit ``ceb86b5``: each fence also takes the gates whose every load
lies in it (lane 0: 86 registers and 885 gates), and new cells inside a
fence join it before each legalisation. Placement -0.05 ns (an AHB
read-data path). After the tree, the worst paths ran from P3's strip stage,
clocked at 7.29 to 7.95 ns through the corner's H-tree, 1.9 ns after P3's
registers, and from the partitions into the bridge.

(40) The first detailed route reached no marker (14,000, 3,705, 3,099,
115, 7, 7, 0). The first antenna round found 421 violations and placed 722
diodes; the reroute went 12,007, 1,198, 960, 230, 155, 92, 80, 73 over
eight iterations, the last ones over SRAM 0 on TopMetal1, where the event
table's loads into lane 0 crossed between the grid's straps. Stopped;
TopMetal1 is now kept clear over the SRAMs too.

(41) Commit ``8fe00c0``: each strip stage's 46 registers on a tree of their
own from the ungated trunk at the partition's clock gate, 20 or 21 buffers
ahead of its root bringing the stage to within 0.06 ns of the partition's
registers, then 6 buffers ahead of the register tree. The tree stage read
-0.125 ns (total -0.46 ns), hold met at both corners.

(42) With TopMetal1 also blocked over the SRAMs (commit after ``8fe00c0``).
The flow's report at global route read -5.08 ns (-3.40 ns with TopMetal1
open). A fresh session of the same global route showed why: the worst paths
into the event table's lane-0 entries and lane 1's sums drove up to 0.26 pF
on single x1 and x2 gates (3.8 ns on one nor2), nets between the lanes'
bands and the rest of the corner that went round an SRAM, since each
SRAM's pins faced its arm and every layer over it is kept clear. The
placer reads no detour and had left the gates on both sides.

(43) Commit after ``8fe00c0`` (two commits): SRAM 0 along the corner's upper
edge with its pins down, SRAM 1 along its lower edge with its pins up,
above the outer strip's rows (with SRAM 1 on them, pdngen could not join
the bottom arm's rails through the corner, PDN-0179), and lane 0's band on
the pin side. Placement met (0.00 ns), the tree stage read -0.014 ns.

(44) The first detailed route reached no marker (12,460, 3,526, 3,021, 43,
0). The three antenna rounds found 255, 46 and 18 violations and placed
354, 50 and 18 diodes, each reroute ending without a marker; the route
stage's own check then listed 10 nets. Setup and hold are the flow's final
report on its own extraction.

(45) The ECO on sign-off's extraction: 46 cells sized up for setup, 9 hold
buffers, 13 buffers on 2 slew nets, 2,759 nets routed again, then five
antenna rounds (138, 24, 10, 7 and 5 nets), each reroute without a
marker. Setup and hold are the flow's report after the ECO. Sign-off's run
on T22 read setup -0.168 ns on 3 endpoints (``hsel`` into the AHB-Lite
read data, ``func`` and ``txoff``) and -0.006 ns in ``shift``, two nets
over the antenna ratio, the symbol isolation register of P3's stage
0.95 ns from the registers' mean, and clock-pin slew met. It ran in a
working copy without the partition's sign-off results, so it counted the
partitions at 0 mW and could not take them as clean in LVS: its power, IR
and LVS items are not used. Flat timing on it agreed with sign-off's
setup to the picosecond.

(46) T22's ECO again with full setup repair (buffering and cloning) and
eight antenna rounds: sign-off read -0.201 ns on 15 endpoints, worse than
sizing alone, and two other nets over the antenna ratio. Not used; the
ECO keeps to sizing.

(47) Commit ``c6015e8``: the strip stages' delay chains of
``sg13g2_buf_2`` instead of ``sg13g2_buf_16`` (20 a stage), because T22's
VDD read its worst point at P3's stage in the outer strip. Placement is
T22's. The route stage's antenna rounds found 258, then fewer, violations.

(48) The ECO on sign-off's extraction: setup met by the flow's report and
by sign-off (every mode and corner), hold met. Sign-off's run, recorded in
runs/signoff.csv, ended ``SIGNOFF FAIL txbf_top (not signed off): 26
passed; failed: antenna, ir, slack, clocks``: setup +0.006 ns and hold
+0.002 ns at worst, DRC, LVS, mutants and power (368.15 mW) pass; slack
and clock slew failed only on pending rows that this run made stale;
antenna (4 nets), the symbol isolation registers' port skew, and the static
IR drop of VSS (1.97%) and of VDD_TX in the bottom arm (1.76%, listed with
a ``tool:`` reason) fail. VDD reads 1.16% (13.9 mV) against the top's 1.2%.
The project's scan, isolation, flat timing, channel, TopMetal2 and clock
checks pass on T23; the clamp check fails on 4 of P2's symbol clamps past
the ends of its edge. ``signoff run --release`` on T23 with the pending
list as committed ended ``SIGNOFF FAIL txbf_top (not signed off): 28
passed; failed: antenna, ir, clocks``: slack and record passed, and the
release refuses the antenna, port skew and IR items that the plain run
lists as open.

(49) Commits ``362dd68`` to ``e65d54f``: each strip stage's symbol
isolation register on its own branch from the register tree's root, with
a chain of ``sg13g2_buf_4`` matched to the registers' mean; the stages'
delay chains laid in rows and matched again after each legalisation; the
left arm's VSS partition straps joined to the inner strip's VSS line; the
symbol clamps kept inside their edge; the ECO's antenna rounds until clean
with a buffer ahead of any gate still over. A trial of the tree stage on
T23's placement read -0.005 ns, and a trial of twelve antenna rounds on
T23's ECO (E3) left the same two nets, each with twelve diodes joined
through Metal3 onto a long Metal2 run into a strip stage register. The
placement stage put 1,424 and 70 hold buffers on partition outputs with
ideal clocks, where the partition views' clock-to-output read up to
0.68 ns early at the fast corner.

(50) The ECO sized 69 cells, put in 57 hold buffers, routed 2,776 nets
again, and ran antenna rounds that found 5, 2 and then the same net three
times; a ``sg13g2_buf_16`` ahead of ``g_stage[1].u_stage.mem_addr[8]``'s D
pin left no net over the ratio. Sign-off's run, in a copy of the build
folder: ``SIGNOFF FAIL txbf_top (not signed off): 26 passed; failed:
antenna, slack, clocks, record; open: ir``. The antenna and the symbol
registers' port skew pass (those checks failed only on pending rows that
T24 made stale), and so do DRC, LVS, mutants, power (368.83 mW), VDD's
drop and clock-pin slew. Setup missed by 0.060 ns on ``hwdata[23]`` into
``u_ahb_slave.hrdata[23]`` in ``func`` and ``txoff`` (a hold delay cell of
0.61 ns at the port, then x1 gates at up to 0.76 ns of slew), and recovery
in ``shift`` by 0.072 ns on 8 endpoints from ``tx_rst_n`` into the event
table. In ``txoff`` lane 0's first SRAM input register,
``u_lane0.u_sram.wdata_q[0]``, was a port register through ``scan_in[16]``
and read 0.63 ns after the mean; the TX-off constraints now cut setup from
the scan inputs as the functional ones do (commit ``b0bc09d``), and the
clock checks on T24 then pass in every mode. VSS read 1.29% (15.5 mV), at a
symbol branch repeater at the low end of the left inner strip, whose rows
now read 14.3 to 15.5 mV along their whole length, the level of the
partition straps' inner ends, against 19 to 23 mV on T23. VDD_TX read
1.76% in the bottom arm (``tool:`` row). The record check failed on one
figure, 3,958 excepted endpoints against the 3,954 recorded.

A trial on T24's database with each VSS tap's TopMetal1 stub 120 um long
instead of 40 (trial IR1, sign-off's IR check alone) read VSS 1.23%
(14.7 mV) at the same point.

(51) Commit ``61b7145``: no hold repair at placement, where the clocks are
ideal, and symbol clamps moved back only when past their edge's ends.
The tree stage put in 512 hold buffers on the built tree, against 1,494 at
T24's placement and 171 at its tree stage. The route stage's own report
was overwritten by the ECO's and is not kept. The first ECO stopped at
once on a route-stage diode on a held partition output net (ODB-0372,
fixed in commit ``17062cd``); it was run again with the ECO of commit
``10d26c3`` and that fix, which also sizes up the 203 small buffers of the
``tx_rst_n`` tree.

(52) The ECO sized 57 cells, put in 13 hold buffers and one antenna buffer
(ahead of ``g_stage[0].u_stage.mem_wdata[11]``), and left no net over the
antenna ratio. Sign-off's run, in a copy of the build folder, with the
TX-off constraints of commit ``b0bc09d``: ``SIGNOFF FAIL txbf_top (not
signed off): 26 passed; failed: antenna, slack, clocks, record; open:
ir``. Antenna and port skew pass in every mode and corner (those checks
failed only on the pending rows that T24 and T25 made stale), and so do
DRC, LVS, mutants, power (368.09 mW), VDD's drop, clock-pin slew and the
recovery from ``tx_rst_n`` in ``shift``. Setup missed by 0.015 ns on two
endpoints from ``hsel`` into ``u_ahb_slave.hrdata`` (``func``, ``txoff``)
and hold by 2.7 ps on two from ``hwdata[12]`` into
``u_ahb_slave.held_wdata[12]`` at the fast corner: sign-off counted hclk's
input budgets from ``u_register_file.steer[61]`` at the fast corner and
``u_bridge.u_alive_sync.q`` at the slow one, where the ECO had counted them
from ``u_bridge.g_index_sync[1].u_sync.q``. VSS read 1.29% (15.5 mV) at a
symbol branch repeater in the left inner strip, and VDD_TX 1.76% in the
bottom arm. The record check failed on figures that differ from the T23
run recorded in runs/signoff.csv.

(53) The committed flow at commit ``17062cd`` from synthesis, on R19, with
the ECO of commit ``ca1da29``: VSS tap stubs 120 um along the spine, the
symbol branches' repeaters of ``sg13g2_buf_8``, and the ECO sizing up the
``tx_rst_n`` tree. A rebuild at the final commit runs the same steps (the
later ECO changes act only in the second pass). The first ECO stopped
with a Tcl error because its script was edited while the run was reading
it, and was run again.

(54) The ECO sized 57 cells and 203 buffers of the ``tx_rst_n`` tree, put
in 55 hold buffers, routed 3,013 nets again, and after six antenna rounds
put a ``sg13g2_buf_16`` ahead of the D pins of ``g_stage[1]``'s
``mem_addr[2]`` and ``mem_addr[8]``; the buffers' routes brought
``net20761`` into ``g_stage[1].u_stage.mem_req`` over the ratio on Metal4
(519 against 200), which the ECO's last check reports and does not
repair. Sign-off's run with the pending list as committed, recorded in
runs/signoff.csv, ended ``SIGNOFF OPEN txbf_top (not signed off): 27
passed; open: antenna, ir, slack``. Port skew, clock-pin slew, DRC, LVS, mutants, power and VDD's drop pass;
setup misses by 0.082 ns on two paths from ``hsel`` into
``u_ahb_slave.hrdata`` and hold by 0.5 ps on ``haddr[3]`` into
``u_ahb_slave.held_arm``; VSS reads 1.21% (14.5 mV) at a repeater of P0's
symbol branch (T25: 15.5 mV with ``sg13g2_buf_16`` repeaters and 40-um
stubs). After the run the TX-off cut from the scan inputs was narrowed to
the scan data pins and made conditional on their existence, because on the
synthesised netlist, before scan, it matched no path and the early check
refused it; on T26 ``--only exceptions,clocks,slack,sdc,constrained,crossings``
with the narrowed cut gave the same items (clocks, exceptions, SDC,
constraints and crossings pass; slack open on the same five items).

(55) Trial T26b: a second ECO pass (``make eco2``) on T26's result and on
sign-off's extraction of it, repairing only the paths from the ports with
a 0.10-ns margin, by buffering and sizing, then the same steps as the
first pass. Inside the pass the hsel paths went from -0.087 to -0.060 ns
with 24 buffers, but the flow's report after it read -0.160 ns (total
-0.80 ns) against +0.167 ns after the first pass: the buffers were placed
and timed on placement estimates, as in trial E2. Not used; ``make
signoff`` stops at the first pass. A pass with sizing alone (T26, second
pass of commit ``ca1da29``) left the hsel paths at -0.087 ns inside the
pass and stopped at its end on a script edited while it ran.

(56) Trial IR2: T26's final database with each VSS tap's TopMetal1 stub
started at the die edge instead of 0.5 um in, and the TopVia2 cuts under
the tap in two rows of 20 instead of one, then sign-off's IR check alone
(``--only ir``). In T26's own current file the whole 68 mA of P1's tap
crossed those 20 cuts, and the outer strip beside the tap read 8 to 10 mV.
VSS read 11.5 mV (0.956%, worst point now in the corner) against 14.5 mV;
the left inner strip 11.1 mV; VDD and VDD_TX the same as T26 (VDD_TX 21.1
mV in the bottom arm, the ``tool:`` row, on signoff 1.6d). The change went
into flow/txbf_top/straps.tcl (commit ``aca087f``).

(57) Trial T26c: the ECO of commit ``aca087f`` on T26's routed database and
sign-off's extraction of it (the ECO stage's own command in a copy of T26's
build folder). After sizing, six sg13g2_buf_4 took long wires of x1 gates
on the hsel paths (hrdata[12] from -0.059 to +0.147 ns in the ECO's
session); the port hold repair put in 5 buffers (port paths to +0.107 ns);
one antenna buffer left no net over the ratio. The flow's report after it:
+0.24 ns, hold +0.02 ns. Sign-off's parasitics, slack and antenna checks
alone on it: every slack item met (setup +0.028 ns at hsel into
hrdata[22], hold +0.010 ns) and no antenna net, so the pending rows of
slack and antenna found nothing under them. The wire buffers were then
given a 0.30-ns margin of their own (commit ``2ba7b60``): on T26c's database
and sign-off's extraction that took the worst setup path to +0.11 ns.

(58) Trial IR3: T26c's final database with a second VDD_TX strap over the
bottom arm in the middle of each gap after a VSS strap (25 straps, with
copies of the TopVia2 arrays of the strap 58.725 um before each, drawn by a
scratch script), then sign-off's IR check alone. VDD_TX read 12.7 mV
(1.055%) at u_part3 against 21.1 mV; VSS, without trial IR2's stubs, read
14.5 mV as on T26. The straps went into flow/txbf_top/straps.tcl (commit
``631f578``), where pdngen draws their via arrays; the bottom outer strip
gets no TopMetal1 strap under them.

(59) The committed flow at commit ``631f578`` from synthesis, on R19, with
the ECO of commit ``2ba7b60`` (``make BLOCK=txbf_top eco`` in
build/txbf_top). A first start at commit ``2ba7b60`` was stopped in its
route stage to take in the bottom arm's second VDD_TX straps; it decided
nothing. Placement, tree and global route gave T26's figures to the last
digit: the grid changes lie on TopMetal2 and in the outer strips' edge.
The route stage's own slack report was overwritten by the ECO's.

(60) The ECO sized 57 cells and 203 buffers of the ``tx_rst_n`` tree, put
22 sg13g2_buf_4 on long wires of gates with no larger size (of 77 found on
paths under 0.30 ns; the others gained under 5 ps or were over the margin
by then), 106 hold buffers and 7 more on the paths from the ports (port
paths to +0.10 ns), routed 3,038 nets again, ran six antenna rounds and put
3 antenna buffers ahead of gates, after which no net was over the ratio.
Its own session read +0.30 ns and hold +0.02 ns; the flow's report after it
+0.224 ns and +0.021 ns. The sign-off run with ``--record`` on it (20
figures in runs/signoff.csv) passed every design check: setup +0.091 ns
(hwdata[12] into hrdata[12], ``func`` and ``txoff``), hold +0.010 ns (fast
corner), no antenna net, VSS 0.956% (11.5 mV), VDD 1.148% (13.8 mV),
VDD_TX 1.051% (12.6 mV, bottom arm), port skew 0.285 ns, clock-pin slew
86.7 ps, DRC and LVS clean, mutants 29 of 30 and 19 of 20. That first run
ended FAIL only on the eight pending rows, under which nothing failed any
more; the rows were removed (commit ``9615954``) and the run repeated:
``SIGNOFF PASS txbf_top: 30 passed``, and ``signoff run --release`` on it
passed too (31 checks). Flat timing (``tests/flat/run.sh``) on that run's
netlists failed on one output, ``tx_sym[450]``, by 23 ps in ``func`` at the
slow corner: flat timing counts the symbols' budget from the register
nearest the mean of every ``tx_clk`` register, the partitions' included,
which was ``g_stage[1].u_stage.mem_addr[9]`` 0.21 ns before the stage's
own register that sign-off chose, and the path reached the clamp through a
nand2b_1 on 80 fF and seven levels of buf_1. T26's flat run had missed the
same output by 7 ps, which its record left out.

(61) T27's routed database with the ECO of commit ``a58e895``, which also
sizes up the 88 small cells of the four symbol isolation enables (``make
BLOCK=txbf_top eco``, the only stage whose inputs changed). The ECO put in
the same 22 wire buffers and 113 hold buffers as T27's, routed 3,128 nets
and left no net over the antenna ratio with one antenna buffer. Its
sign-off run with ``--record`` ended ``SIGNOFF PASS txbf_top: 30 passed``
(setup +0.086 ns, ``u_mbist.state[1]`` into ``u_lane1.d_sum[7]``; hold
+0.0095 ns; ``tx_sym[450]`` +1.045 ns; VSS 0.956%, VDD 1.149%, VDD_TX
1.051%; DRC and LVS clean; mutants 29 of 30 and 19 of 20), and flat timing
passed in every mode (setup +0.086 ns, hold +0.010 ns). The own checks
passed on it: scan (20 chains), isolation, clamps, channels, TopMetal2
spacing and the clock trees.

(62) Trial PA1, on the cause of the top's global-route overflow (301 on
T27). Of T27's 301, 254 lay in gcells of the row y = 2,080.8 to 2,088.0 um
with no vertical capacity at all, each carrying one symbol net: the bottom
arm's partitions stand R90 with their top edge at y = 2,088.32 um, so the
0.8-um symbol pins lie inside that row, wholly under the partition's
obstruction. The global router takes as an edge pin's access layer the
highest of the pin's layers that runs across the edge, and adds one track
on that layer out of the pin's gcell; a north pin with only a Metal3 shape
gets its track in the horizontal direction, so its way out stays blocked.
The left arm stands R0, its symbol edge faces east, and Metal3 runs across
it: no overflow there. The trial put a Metal4 box over each symbol pin's
Metal3 box in the partition master of T27's clock-tree database
(flow/trials/pin_layers.tcl) and ran the stage's own global route
(flow/txbf_top/grt.tcl, 6 threads) on it: 59 overflows against 301, slow
setup -0.583 ns against -1.974 ns, hold -0.439 ns against -0.433 ns. Of
the 59, 44 are still in the pin row (two neighbouring pins, 7.3 um apart
on 7.2-um gcells, meeting on one added track, or a net passing through a
neighbour's gcell) and 15 are horizontal, by one to three tracks, in the
inner strip's clamp rows above it (y = 2,088 to 2,117 um). Only the abstract was
changed; the partition's own layout was not drawn again, so the pin's
Metal4 shape and its via to the Metal3 pin are not in the GDS. Not taken
into the flow in this release: the change goes into the partition's pins
(flow/txbf_partition/pins.tcl), so it rebuilds both levels.

(63) The strict antenna check (tests/antenna/run.sh) on T28's merged GDS
(the top with its four partitions, 145 million shapes; 49 minutes at 4
threads). Its first run wrote no report, since the deck opens the report
path relative to the GDS's folder, and the check failed on the missing
report; the script now passes absolute paths, and the second run is the
one below. A run by hand of the same deck before it gave the same items.
The edit the kit's antenna deck at run time so that a level's
ratio counts as zero only where the net holds a diode at that level;
sign-off's antenna check reads the partitions through their abstracts.
Twelve gate shapes of four top-level cells read over the rule's 200, the
worst 200.39 (``_09181_``, an or4_1; ``u_event_table.entry_length[39]``;
the repeater ``wire20319`` in the bottom strip; the hold buffer
``hold23088``), none over the check's limit of 220, and no item of any
other rule: PASS. The judge (tests/antenna/judge.py) was seen to fail on a
copy of the report with one ratio raised to 250.5, on one with an item
renamed to the contact rule, on a truncated report and on a missing one.

(64) Run C1: ``make signoff`` in one invocation on a clean clone of commit
``bb2097b``, with an empty build folder, 282 minutes (the partition's
flow, views and sign-off 110 minutes, the top's flow and ECO 105, the top's
sign-off 38). It ended 15 of 17 steps passed. The partition (R20) came out
as R19 bit for bit: the same 6_final.odb, the same LEF and Liberty views
(its GDS differs only in the date stamps); its sign-off ended ``SIGNOFF
PASS txbf_partition: 28 passed``, with the lock comparison not applicable
because the clone had no lock folder beside it (run alone afterwards: it
passes), and the same 20 figures as R19 in runs/signoff.csv. The top (T29)
gave T27's synthesis and placement bit for bit and the same clock-tree and
global-route logs to the last digit, but its clock-tree database differed
in the order of instances, and the detailed route took another course from
track assignment on (15,312 vertical wires against 15,314). The cause is
in flow/txbf_top/stage_clocks.tcl: ``lsort -unique`` on odb handles sorts
them by their address text, so the strip stages' old leaf buffers were
removed in an order that varies from run to run. The ECO (43 minutes) put
in 5 antenna buffers over three rounds, with no net over the ratio after
them; the flow's report after it read +0.266 ns and +0.021 ns. The top's
sign-off run, recorded in runs/signoff.csv, ended ``SIGNOFF FAIL txbf_top
(not signed off): 29 passed; failed: slack``: setup -0.056 ns at the slow
corner in ``func`` and ``txoff``, ``u_mbist.state[1]`` into
``u_lane1.d_sum[9]``, 2 of 4,917 endpoints, 0.103 ns in all (T28 read the
same path into ``d_sum[7]`` at +0.086 ns). Every other check passed: hold
+0.0102 ns, VSS 0.958%, VDD 1.149%, VDD_TX 1.051%, port skew 0.284 ns,
clock-pin slew 86.9 ps, no antenna net, DRC and LVS clean, mutants 29 of 30
and 19 of 20. The ECO's own session had put a buf_4 on the 67 fF out of
``u_mbist.state[1]`` and read the path at +0.297 ns: the nets that it
changes are timed by placement estimates, and the path's chain of buf_1
fanout buffers (0.23 to 0.44 ns each on 12 to 84 fF) was left at size 1.
Flat timing failed on the same two endpoints (-0.056 ns); the other own
checks passed: the floorplan gate, channels, TopMetal2 spacing at both
levels, scan shift of 4 and 20 chains, isolation, clamps, the clock trees
and the IR figures. The strict antenna check (tests/antenna/run.sh, not
part of ``make signoff`` at that commit) on T29's GDS passed: 10 gate
shapes over 200, worst 200.39.

(65) Trial T29e: a second ECO pass on T29's ECO result, timed by sign-off's
own extraction of it (the first pass's settings, ``ECO_INPUT=6_1_fill.odb``,
in a copy of the build folder). Its repair read the worst path at -0.050
ns into ``u_lane1.d_sum[9]``, within 6 ps of sign-off, and sizing 10 cells
up took it to +0.154 ns in its session; it then put 14 buffers on long
wires of x1 gates. The first start of the trial broke in its antenna rounds
(``missing close-bracket`` at a line of flow/txbf_top/eco.tcl) because
that script was edited while the run was reading it; it decided nothing
after the sizing, and was started again on a fresh copy. The second start
did the same sizing and wire buffers, one antenna buffer (no net over the
ratio after it) and the GDS. Sign-off's parasitics, slack and antenna
checks alone on it: the ``d_sum`` paths met, but setup missed by 0.018 ns
from ``hwdata[12]`` into ``u_ahb_slave.hrdata[12]`` (1 endpoint, ``func``
and ``txoff``); hold +0.0102 ns; no antenna net. The pass's new wire
buffers are again timed by placement estimates, so a second pass that
adds cells moves the miss rather than removing it; a pass that only sizes,
which keeps every net, was not tried. Not taken into the flow.

(66) The top's clock-tree stage with the leaf buffers taken in the order of
their names (flow/txbf_top/stage_clocks.tcl; the ECO's removal of wires in
flow/txbf_top/eco.tcl likewise), run twice from T29's placement in two
scratch folders, one after the other at 8 threads: both gave the same
4_cts.odb bit for bit, and the same log as T27's and T29's tree in every
figure. Before the change, T27's and T29's tree databases differed in the
order of instances (record 64). Not run further: the routing and ECO
stages were not run on it.
