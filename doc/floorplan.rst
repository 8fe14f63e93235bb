Floorplan and power
===================

The block is an L in a square bounding box of side 2n. The upper right
quadrant, n by n, is the notch, and the chip's serializer and pulser drivers
fill it. The left arm holds partitions ``u_part0`` (P0) and ``u_part1`` (P1)
unrotated, and the bottom arm holds ``u_part2`` (P2) and ``u_part3`` (P3)
rotated 90 degrees counter-clockwise. The lower left quadrant (the corner)
holds the shared top logic and both profile SRAMs. Every partition has its
control pins toward the outer edge of its arm and its symbol pins toward the
inner edge, so channel 0 lies at the tip of the left arm and the channel
number runs down to the inner corner and out to channel 63 at the tip of the
bottom arm.

::

    2n +--+----------------+--+
       |  |  P0 (ch 0-15)  |  |
       |S +----------------+ C|
       |  |  P1 (ch 16-31) |  |          notch (serializer)
     n +--+----------------+--+-------------------------------+
       |                      |             C strip           |
       |  corner              |  P2 (ch 32-47)  P3 (ch 48-63) |
       |  shared logic and    |  R90            R90           |
       |  profile SRAMs       |             S strip           |
     0 +----------------------+-------------------------------+
       0                      n                               2n

Coordinates in this section have their origin at the outer corner of the L,
where the two outer long edges meet, with x to the right and y up. Figures
that rest on the cell-area estimate or on an assumed wire delay are marked
as estimates. The outline is fixed from the first full pass, with the
synthesized cell area in place of the estimate.

Sizes as built
--------------

The first full passes replaced the plan's estimate with placed figures, and
the flow now uses the sizes below. They are read from the partition R26 and
the top T34 of run C7 (commit ``6da2b5a``), as are the tables of the bank
column, the top outline, the pins, the port budgets' wires and the grid's
lengths below. The section *Partition core* keeps the plan's derivation from
the estimate, which is how you size the core again.

=============================================== ==========================================
Item                                            As built
=============================================== ==========================================
Partition standard cells, final                 29,596 cells, 590,829 um2 (``PREFETCH_DEPTH`` 3)
Partition core                                  1,988.16 x 1,001.70 um (4,142 sites, 265 rows)
Partition die, with 10.08 and 11.34 um margins  2,008.32 x 1,024.38 um
Partition utilization, final placement          48.4%
Bank column                                     x = 58.50 to 842.98 um, 48.42 um from the core's left edge
Pin channels between the banks of a pair        120.96 um (32 rows)
Space above bank 0 and below bank 3             70.22 um
Gap between the pairs                           144.22 um
Channel array                                   x = 852.98 to 1,998.24 um (1,145.26 um)
Control pins, three groups on the left edge     pitch 2.10 to 3.36 um
TopMetal1 supply straps                         10 um wide, VDD and VSS alternating every 37.8 um
Top n                                           2,118.72 um (die 4,237.44 um square)
Plain channels                                  39.90 um (whole Metal3 tracks under 40 um)
Strips                                          S 80 um, C 30.40 um
=============================================== ==========================================

The core keeps each arm about square: for a die of width w and height h the
left arm needs S + w + 30 um across and 2h + 39.90 um up. The first
outline was solved from the placed area of the revised RTL at 47.5%, and the
clock tree and its repair then raised utilization to 50.1% (partition run
R7). The core grew by 4.7%, six rows in height and twice that in width to
keep the arm square, which brings the same placed area to 47.9%. The outer
strip then grew from 50 to 80 um (see Strips), so the arm is 2,118.32 um
across and 2,088.66 um up, and n is the larger rounded up to a whole site.
The 30 um left over in height lies between P1 and the corner. The outline is
fixed from this pass.

Partition core
--------------

Utilization is the area of placed standard cells and macros over the core
area, at the final placement before fill, and the partition is sized for
48%. The core is rounded to whole rows (3.78 um) and sites (0.48 um), and the
floorplan script adds its core margin around it.

====================================================== ==================
Item                                                   Value
====================================================== ==================
Sequence SRAMs, 4 x 784.48 x 118.78 um                 372,722 um2
Standard cells after scan and repair (estimate)        440,000 um2
Placed area                                            812,722 um2
Core area at 48%                                       1.693 mm2
Width d at d = 2l                                      1,840 um
Height l from the square arm, (50 + 1,840 + 30 - 40)/2 940 um
Core, d x l                                            1.730 mm2
Utilization with the estimate                          47.0%
====================================================== ==================

The width comes from the aspect ratio d = 2l, which gives 1,840 by 920 um at
exactly 48%. The height is then set by the arm, which must be as tall as it
is wide (see below), and that adds 20 um. Solving both conditions at once
gives 1,820 by 930 um at exactly 48%. The rounded core leaves one point of
utilization against growth of the cell area in repair. When the first
synthesis gives the real cell area, you re-derive d from it in the same way
and keep l tied to the arm.

Bank column
~~~~~~~~~~~

The four banks form a column at the left of the partition (its control side),
in two pairs. Bank 0 is placed unmirrored over bank 1 mirrored about x, so
both pin edges face the 120.96-um channel between them, and banks 2 and 3
repeat the pattern. The channel array fills the 1,145.26 um to the right of
the column, and quad q's four channels take the band of the array level with
bank q.

The column stands 48.42 um from the core's left edge. Nothing is placed in
that corridor or in the gap between the two pairs, because the banks block
Metal1 to Metal4 and Metal5 runs across them. The corridor carries the vertical
wires between the pin channels and the control pins, which the first global
routes could not fit over the banks.

The figures below are R26's, in the partition's own frame (origin at the
die's lower left corner, core from y = 11.34 to 1,013.04 um). The core's
height is the column plus equal spaces above and below it.

================================================= =====================================
Item                                              Value
================================================= =====================================
Column, 4 x 118.78 + 2 x 120.96 + 144.22          861.26 um, y = 81.56 to 942.82
Space above bank 0 and below bank 3               (1,001.70 - 861.26) / 2 = 70.22 um
Band height, 1,001.70 / 4                         250.43 um
Band boundaries                                   y = 261.77, 512.19, 762.62
Pin channel centres, banks 2 and 3, banks 0 and 1 y = 260.82, 763.56
Gap between the pairs, centre                     144.22 um, y = 512.19
================================================= =====================================

Each channel is centred within 1 um of the boundary between the bands of its
two banks, and the gap on the middle boundary, so each bank's read word
turns right into its own band with no crossing. A channel holds the bank
interface registers of its pair: 282 falling-edge input registers per macro
(functional and BIST ports) and 64 read registers at the pins, 692 scan
flip-flops in all. At 63.5 um2 each that is about 44,000 um2 (estimate) in a
channel of 120.96 x 784.48 = 94,900 um2, or 46% before the address and data
multiplexers, which can spill into the open right end of the channel. A narrower channel would push the pin registers away from the
pins, and ``A_DOUT`` must go straight into a register beside them.

Top outline
-----------

The outline follows from the partition's die (d = 2,008.32 um, l =
1,024.38 um) and the strips. The arm's width sets n, rounded up to a whole
site, and the height left over lies between the corner and the nearer
partition of each arm.

================================================ ===================================
Item                                             Value (T34)
================================================ ===================================
Outer strip S (outer edge of each arm)           80 um
Inner strip C (inner edge of each arm)           30.40 um
Plain channel between the partitions of an arm   39.90 um
Arm width, n = S + d + C                         80 + 2,008.32 + 30.40 = 2,118.72 um
Arm height, 30 + 2l + 39.90 + 0.06               2,118.72 um
Bounding box, 2n x 2n                            4,237.44 um
Block area, 3n^2                                 13.47 mm2
Notch and corner, n x n each                     4.49 mm2
================================================ ===================================

C is what is left of n after S and d, and 0.06 um remains at each arm's tip
beyond P0 and P3. The plain channel is the whole Metal3 tracks under the
40 um that the requirements allow. It holds only fill and the crossing of the
supply spines, and its width keeps the two partitions' edge shapes apart with
room for fill.

======================= ==================== ====================
Region                  x (um)               y (um)
======================= ==================== ====================
Corner                  0 to 2,118.72        0 to 2,118.72
S strip, left arm       0 to 80              2,118.72 to 4,237.44
Rows, corner to P1      80 to 2,088.32       2,118.72 to 2,148.72
P1 (R0)                 80 to 2,088.32       2,148.72 to 3,173.10
Channel P0 to P1        80 to 2,088.32       3,173.10 to 3,213.00
P0 (R0)                 80 to 2,088.32       3,213.00 to 4,237.38
C strip, left arm       2,088.32 to 2,118.72 2,118.72 to 4,237.44
S strip, bottom arm     2,118.72 to 4,237.44 0 to 80
Rows, corner to P2      2,118.72 to 2,148.72 80 to 2,088.32
P2 (R90)                2,148.72 to 3,173.10 80 to 2,088.32
Channel P2 to P3        3,173.10 to 3,213.00 80 to 2,088.32
P3 (R90)                3,213.00 to 4,237.38 80 to 2,088.32
C strip, bottom arm     2,118.72 to 4,237.44 2,088.32 to 2,118.72
Notch                   2,118.72 to 4,237.44 2,118.72 to 4,237.44
======================= ==================== ====================

The corner holds 14,430 of the top's 17,350 logic cells (T34, without
fill, decoupling, tap and antenna cells; the rest lie in the strips) and both profile
SRAMs (186,400 um2), so it is sized by the outline and mostly holds filler. Lane 0 and profile SRAM 0 sit toward the left strip, lane 1 and
SRAM 1 toward the bottom strip. No top signal is routed over a partition.

Strips
~~~~~~

The inner strip holds the 128 symbol clamps of each partition and an output
buffer behind each. At 2.4 um per cell that is 614 um of row in every 940 um
of strip, so two of the strip's seven rows carry them and the rest leave
room for repair. The strip also carries the isolation enable along its length
and TopMetal1 VDD and VSS lines from the corner. The symbol wires cross it
on Metal3 (left arm) or Metal4 (bottom arm) in under 30 um.

The outer strip holds the repeaters of the control buses, the clamps of the
45 control outputs of each partition, each partition's clock gate, and the
two supply spines (see below). The spines take about 40 um of the strip's
TopMetal1 and TopMetal2, which sets its 50 um. The control wiring at the root
of the arm, where both partitions' buses pass, must also fit:

========= =========================================================
Count     Nets at the root of an arm
========= =========================================================
85        shared by both partitions: ``arm_chan``, ``arm_delay``,
          ``arm_start``, ``arm_length``, ``mem_write``, ``mem_addr``,
          ``mem_wdata``, ``scan_en``, ``test_mode`` and the clock trunk
2 x 54    own to each partition: ``arm_valid``, ``fire``,
          ``mem_req``, ``bist_start``, ``rst_n``, ``scan_in``,
          ``scan_out`` and 41 clamped outputs
193       total
========= =========================================================

In the left strip these nets run vertically on Metal2 and Metal4, which give
2 x 104 tracks in 50 um (TopMetal1 is mostly taken by the spines). That is
93% of the tracks, so this is the tightest point of the top's routing. In the
bottom strip, Metal3 and Metal5 give 2 x 119 tracks (81%). The first global
route of the top (run T8) overflowed by 31,387, almost all of it over the
partitions beside both outer strips, where the control buses had spilled.
The VSS and VDD lines and their via stacks take 10 um of the strip's Metal2
to Metal5, and the global router's reserve took another 65% of Metal2. S is
now 80 um, which adds 62 tracks on each vertical layer, and the top reserves
25% of Metal2 and Metal3 and 10% above.

Pins
----

Signal pins of the partition are on Metal3. In P2 and P3 that layer runs
across the top's preferred direction at the pins, so the top reaches them
through a via from Metal4. The pitch below leaves room for it.

The pins below are R26's and T34's. Each pitch is a whole number of the
lower layers' tracks, 0.42 um along a vertical edge and 0.48 um along a
horizontal one.

=============================== ==== ======================================= ============================ ======
Edge                            Pins Span (um)                               Pitch (um)                   Layer
=============================== ==== ======================================= ============================ ======
Partition, control (own left)   139  y = 203.3 to 318.4, 443.5 to 580.9 and  2.10 to 3.36                 Metal3
                                     706.4 to 820.7, facing the pin
                                     channels and the gap
Partition, symbols (own right)  128  y = 15.1 to 1,009.3                     7.56 and 7.98                Metal3
Top, inner vertical (x = n)     256  y = 2,163.8 to 4,222.3                  7.56 and 7.98, 70.14 across  Metal3
                                                                             the plain channel
Top, inner horizontal (y = n)   256  x = 2,163.8 to 4,222.1                  7.20 to 8.16, 70.08 across   Metal4
                                                                             the plain channel
Top, corner bottom edge         142  x = 99.8 to 1,194.2                     6.72 and 7.20, 60.5 and 61.0 Metal4
                                                                             across two taps
=============================== ==== ======================================= ============================ ======

The partition's control edge carries 94 inputs (``tx_clk`` and ``rst_n``
among them) and 45 outputs, and its top and bottom edges carry none. The
control pins stand in three groups level with the openings of the bank
column: the outputs, BIST and scan pins (52) face the channel of banks 2
and 3, the memory port inputs with ``tx_clk`` and ``rst_n`` (47) the gap
between the pairs, and the arm and fire inputs (40) the channel of banks 0
and 1. Each ``tx_sym`` pin of the top is placed level with the partition
pin that drives it, so the 256 pins of an arm lie within the two partitions'
spans at their pitch, with one step across the plain channel.
At their closest the control groups use one track in five, and every other
edge fewer than one in fourteen. The corner's bottom edge carries the
AHB-Lite port with ``hclk`` and ``hresetn`` (93), the trigger (3),
``tx_clk``, ``tx_rst_n``, the power manager pair and the test ports (46).
The pins step round the VDD tap at x = 529.7 um and the VSS tap at
1,059.4 um, and the third tap, VDD at 1,589.0 um, lies past the last pin.
The arms' tips and the corner's left edge carry no signal pins.

Every output of the partition is driven from a buffer beside its pin
(``flow/txbf_partition/port_drivers.tcl``, before the long-wire repair of
the placement stage): the port buffer that synthesis put on each output is
moved there and held by its placement status, and a driver with other loads
would get a new buffer there. The partition's part of an output net is then
a short stub, and the long wire lies before the buffer, inside the
partition, where its own antenna repair sees it. A gate in the top counts,
in the GDS, the partition's wire to the pin as its own antenna metal
wherever the driver joins that wire only on a higher metal, and neither
level's ``check_antennas`` sees that, since the top reads the partition
through an abstract without antenna values. The 45 outputs on the left
edge are driven from just past the 48-um corridor in which no cell stands,
59 to 77 um from their pins in the trial on R34's floorplan; the routing
step fails if any output is driven from more than 80 um (80 um of Metal3
is 16 um2). Each input has an antenna diode beside its pin, and the top puts
a diode beside every gate and partition input on a net that crosses a
partition's edge.

Partition pins and the top's gcells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's global router works on gcells of 7.2 um (15 Metal2 tracks of
0.48 um) counted from the die's origin, and joins each pin to the gcell that
holds its shape (the access points that the detailed router finds on it). A
gcell that lies wholly inside a partition has no capacity on any layer, since
the partition's obstruction covers it. The partitions' symbol edges stand at
x = 2,088.32 um (P0, P1) and y = 2,088.32 um (P2, P3), 0.32 um past the
gcell line at 2,088.0 um (290 gcells). A symbol pin 0.8 um deep, as the
control pins are, lies mostly in the gcells under the partition: in the left
arm the router still leaves them along Metal3, which runs across the edge,
but in the bottom arm, turned R90, Metal3 runs along the edge and those
gcells have no way out; T27 to T31 kept 301 overflows there, cleared only by
the detailed router (runs/runs.rst, records 62 and 68).

The symbol pins are therefore 0.30 um deep and 0.50 um along the edge
(0.15 um2, over Metal3's minimum area of 0.144 um2), so that each lies
wholly in the gcell across the partition's edge, which lies mostly outside
the partition, in the top's routing capacity. The top's global-route stage
fails if any partition pin lies in a gcell wholly inside its partition
(flow/txbf_top/pin_gcells.tcl); it fails on T31's global route with the
0.8-um symbol pins (512 of 1,068 pins). Moving a partition, or the die's
origin, across its symbol edge by other than a multiple of 7.2 um changes
the 0.32-um offset, and the check then tells.

A trial on T30's clock-tree database, whose partition abstract was given a
0.30-um shape at the edge of each symbol pin beside its 0.8-um one (the
trial could not remove the old shape), gave 18 overflows against 301, none
at the pins but three under P2's edge, where the old shapes remained. The
rest lay along the inner strip above the bottom arm, where the symbol
clamps stood up to 508 um along the edge from their pins (T31): the flow
had left them where the placer put them, drawn together by their isolation
enable, so that the symbol nets ran along the strip's first row to them and
back to their ``tx_sym`` ports, level with the pins. The flow now moves each
symbol clamp level with its pin, as the strip's description above has it,
and the clamp check holds every clamp within its strip's width along the
edge from its pin. With the clamps also moved level with their pins in
the trial's database, global route ended without overflow, with 3.4% less
wire (3.655 m against 3.785 m; trial PA3b). Run through the flow's
placement and tree stages with the old pins (trial PA3c), the move left
the worst setup after the tree at -0.008 ns (T30: -0.014 ns), the
isolation enable's fanout built again for the spread clamps (run record
70). The top of the flow with both changes, built on an abstract of the
partition with the shallow pins (trial T32t, run record 71), routed
globally with no overflow and in detail with no marker, in half the
detailed-routing time and with 6.4% less wire than T30.

Partition port budgets
----------------------

Arm, fire and BIST signals cross from the corner to a partition in one cycle
(edges as numbered in *Batfish-TXBF transmit beamformer*, section Cycle
numbering). Fire is launched at E1 and sampled by the partition at E2, and an
arm beat is launched from the lane output at E5 and taken by the partition's
input register at E6. The memory port inputs are registered once more in
the partition's strip stage, within 110 um of their pins, but the arm, fire
and BIST inputs and every control output run between the partition's control
edge and registers in the corner. Measured on T34 between register and pin,
Manhattan, the longest of these wires are:

==================================================== ========== ===========
Path                                                 Partition  Wire (um)
==================================================== ========== ===========
``u_sequencer.fire`` to ``fire``                     P0         4,288
``u_lane1.arm_chan`` to ``arm_chan``                 P3         4,203
``u_mbist.partition_start`` to ``bist_start``        P0         3,724
``underrun`` to ``u_bridge.event_result``            P3         4,299
``mem_ack`` to ``u_access.mem_req``                  P0         4,153
``mem_rdata`` to ``u_access.command_rdata``          P0         4,090
==================================================== ========== ===========

The budgets below take 4.3 mm as the longest wire. They assume 0.5 ns/mm for
a buffered wire on Metal2 to Metal5 at the slow corner (estimate, repeaters
about every 0.5 mm) and take the clock at the partition's ``tx_clk`` pin as
their reference.

========================================================== ========= =========
Partition port                                             Max (ns)  Min (ns)
========================================================== ========= =========
Inputs (``arm_*``, ``fire``, ``mem_*``, ``bist_start``)    4.0       0.2
Output ``sym``                                             3.4
Other outputs                                              4.0
========================================================== ========= =========

Inputs, at the slow corner:

=============================================================== =======
Item                                                            ns
=============================================================== =======
Clock to output of the top's launch register                    0.5
Wire, 4.3 mm at 0.5 ns/mm (estimate)                            2.15
Arrival at the partition pin                                    2.65
Input budget                                                    4.0
Margin for detour, OCV and skew to the partition clock pin      1.35
Left inside the partition, 7.14 - 0.2 - 4.0                     2.94
=============================================================== =======

The split favours the top, whose wire is the less certain figure. The top's
path still fits at 0.8 ns/mm, over one and a half times the assumption, while
the partition needs only a buffer and a register setup behind its pin. The
minimum of 0.2 ns is the earliest arrival the partition must hold against.
Flat timing of T34 across the hierarchy (run C7) finds every arm, fire,
memory and BIST input path at +2.58 ns or more at the slow corner (``rst_n``,
a recovery check from the power sequencer, at +0.55 ns), the fire path into
P0 at +3.03 ns, and the partition inputs' hold at the fast corner at
+0.303 ns or more, the least on ``mem_wdata`` from P0's strip stage.

Control outputs leave through a clamp in the outer strip and the same wire:

=============================================================== =======
Item                                                            ns
=============================================================== =======
Clamp at the partition pin                                      0.3
Wire, 4.3 mm (estimate)                                         2.15
Setup of the top's capture register                             0.3
Top path                                                        2.75
Output budget                                                   4.0
Left inside the partition for clock to pin, 7.14 - 0.2 - 4.0    2.94
=============================================================== =======

The outputs into the corner are the narrowest paths across the boundary.
Flat timing of T34 reads ``u_part0``'s ``mem_ack`` into
``u_access.command_done`` at +0.250 ns at the slow corner, and the other
outputs at +0.257 ns or more (``u_part0``'s ``underrun``).

Symbols have no register in the top. The path runs from the partition's
output register through the clamp and output buffer in the inner strip to
``tx_sym``, which has the specification's 2.5-ns output budget into 20 fF:

=============================================================== =======
Item                                                            ns
=============================================================== =======
``tx_sym`` output budget                                        2.5
Clamp, slow corner                                              0.25
Output buffer into 20 fF and 30 um of wire                      0.25
Allowance kept for the top, with margin                         0.9
``sym`` budget, 2.5 + 0.9                                       3.4
Left inside the partition, 7.14 - 0.2 - 3.4                     3.54
=============================================================== =======

Note that at the top level the insertion delay of the top's clock tree to the
partition's ``tx_clk`` pin adds to the symbol path, and the budgets above do
not include it. The whole path has 7.14 - 0.2 - 2.5 = 4.44 ns. A register at
the ``sym`` pins has about 0.6 ns of clock to pin, which leaves about 3 ns for
that insertion delay. The partition must therefore register ``sym`` at its
pins rather than use the 3.54 ns that its budget allows. The flat timing
across the hierarchy checks the whole path.

Steering lanes
--------------

Each lane computes one channel's start delay a cycle: the 16-bit profile
word from its SRAM (``stage_reference``) plus the rounded steering sum
(``stage_steer``), clamped into ``arm_delay``, which goes to the strip
stages of its arm. The lane's own registers (``t_sum``, ``d_sum``, the two
stage registers, ``arm_delay`` and the host access flags, about 100 flops)
exchange data only with each other and with the SRAM's read registers,
while the event table loads ``t_sum`` and ``d_sum`` once an event. The long
wires therefore belong on the load path, which has a whole cycle and a
register at each end, and not inside the sum.

The delay sum sets the band's size. At the slow corner its cells take about
4.4 ns (a 17-bit add and a 16-bit clamp, run T15m), clock to output 0.46 ns,
setup 0.2 ns and uncertainty 0.2 ns, which leaves about 1.8 ns of the
7.14-ns cycle for wire and skew. At about 0.5 ns/mm of buffered wire on
Metal3 to Metal5 (estimate) the sum must stay within about 1 mm of wire from
its first register to ``arm_delay``, and ``arm_delay`` within about 0.5 mm of
the strip stage that it feeds. In T15m the placer left the lane's sums
beside the event table, 600 to 1,200 um from the SRAM, and its ``arm_delay``
registers spread over 1 mm, so the sum carried 1.2 ns of wire and missed by
0.52 ns.

Each SRAM faces the corner. SRAM 0 lies along the corner's upper edge,
x = 60.4 to 844.9 um and y = 1,992.1 to 2,110.8 um (T34), with its pins
down; SRAM 1 along its lower edge, x = 1,314.7 to 2,099.1 um and y = 90.7 to
209.5 um, with its pins up and the outer strip's rows, which carry the
bottom arm's rails through the corner, below it. Up to T21 each SRAM's
pins faced its arm, so the lane's band lay between the SRAM and the arm,
and every net between the lane and the rest of the corner (the event
table's loads, the bridge's writes, BIST) went round the SRAM, since every
routing layer over it is kept clear (flow/txbf_top/sram_routing.tcl: the
SRAM blocks Metal1 to Metal3, its supply pins and grid fill Metal4 and
Metal5, and the top grid's straps TopMetal1). The placer reads no detour
and left gates on both sides: up to 0.26 pF on single x1 and x2 gates and
-5.08 ns at T21's global route. With the pins toward the corner, T22 read
0.00 ns at placement and -0.014 ns after the tree.

The flow fences lane 0 into the band beside its SRAM's pins
(flow/txbf_top/regions.tcl):

===================== ===================== ===================== ==========================
Fence                 x (um)                y (um)                Cells (T22)
===================== ===================== ===================== ==========================
SRAM 0 interface      60.0 to 844.3         1,935.4 to 1,984.5    ``u_lane0.u_sram``, 507
Lane 0                260.2 to 844.3        1,818.2 to 1,931.6    sums, stages, host, 971
Lane 0 output end     60.0 to 259.7         1,818.2 to 1,931.6    ``arm_delay``, 124
===================== ===================== ===================== ==========================

The band is as wide as SRAM 0 (784.5 um) and reaches 170 um down from two
rows below the SRAM's pin edge, so any path inside it is under 1 mm. Its
first 50 um hold the SRAM's interface cells, beside the 344 signal pins on
the SRAM's lower edge; the lane's two fences lie behind them. The output
end is the 200 um of the band nearest the left arm. The band opens
downwards and to the right onto the rest of the corner.

Three rules keep the fences whole. Each fence takes, besides its registers,
the gates whose every load lies inside it (the lane's adders and clamp
join their registers), since detailed placement keeps every cell without a
group out of a fence. Each cell that repair, the tree builder or the ECO
adds inside a fence joins it before legalisation (flow/txbf_top/fences.tcl).
And the SRAM's interface has its own fence: with only the lane fenced at
the pin edge (T18), the placer put the 488 interface cells on the SRAM's
far side, and every signal net reached its pin round or over it. Run T19,
fenced without the gates, read -1.06 ns at placement in lane 0's sum;
T20, with them, -0.05 ns.

Lane 1 is not fenced. Fenced in T17, when its band lay between SRAM 1's
pins and the die edge and opened only to the left, detailed routing
stalled on 5,941 markers at that opening. With SRAM 1's pins toward the
corner, its interface and logic find the pin side unaided. The registers
that synthesis shares between the lanes (``arm_chan``, ``arm_start``,
``arm_length``, ``arm_valid``, ``b_value``, ``profile`` and the stage
channel) stay free, because they feed both arms.

Clock trees
-----------

Each partition's tree starts at its clock entry buffer beside the
``tx_clk`` pin (below), and reaches the registers through about 14 levels of
``sg13g2_buf_16`` at a buffer every 100 um, with leaves of at most eight
registers. Each SRAM's clock pins hang on the register tree one level above
the leaf that clocks most of its read registers, so the SRAM clock never
arrives after them. The partition's views carry the tree's delay from the
pin to the registers as the clock tree path of the ``tx_clk`` pin.

Partition clock entry
~~~~~~~~~~~~~~~~~~~~~

The ``tx_clk`` pin stays on the control edge between the bank pairs (y =
538.86 um), next to ``rst_n`` and the host write pins, because the top's
clock gate and its ``sg13g2_buf_16`` stand in the outer strip beside it.
The corridor and the gap between the pairs are kept free of cells for the
nets that cross them, so until run C7 the partition's first buffer was the
tree's root, which the tree builder puts at the registers' centroid (R26:
``clkbuf_0_tx_clk`` at x = 987.8 um). The pin then carried about 990 um of
wire, and its Liberty view showed 142.4 fF at the slow corner, of which
125.0 fF was wire.

Two remedies were weighed:

* Moving the pin into a pin channel between the banks of a pair puts it no
  nearer a row, since the 48-um corridor lies between the die edge and the
  banks all along the edge. It would also move the top's clock gate, its
  fence and the strip's feed, and change the partition's LEF.
* A window in the keep-outs at the pin gives the entry buffer a place of
  its own. The window is one row (3.78 um) high, the row that holds the
  pin, and 28 sites (13.44 um) wide from the core's left edge, exactly the
  buffer (25 sites) and the pin's antenna diode (3 sites), so that no other
  cell can take it. It takes 0.4% of the corridor's height, and the nets
  that run along the corridor pass over it on Metal2 to Metal5.

The flow takes the window. ``flow/txbf_partition/macros.tcl`` leaves it open
in the corridor and gap keep-outs, and ``flow/txbf_partition/clock_entry.tcl``
fills it in the floorplan stage, before any cell is placed: a fixed
``sg13g2_buf_16`` (``clock_entry``) against the core edge with every clock
load on its output (``clock_entry_net``), and the pin's fixed diode beside
it. The tree builder then builds the tree on ``clock_entry_net``, and its
root buffer stands at the registers' centroid as before, now driven from
the entry buffer across the partition. The trunk is about 970 um long and
is not repeated, since repeaters would need more windows in the gap, whose
keep-out serves the nets that cross it; the buffer drives it with the slew
given below. The top sees one buffer input and a diode behind a few um of
wire. The top's tree reads the partition's insertion from the views, so it
rebalances to the new entry without a change of its own.

============================================== ================= =================
At the slow corner                             R26 (run C7)      R28 (run C8)
============================================== ================= =================
``tx_clk`` pin capacitance, slow view          142.4 fF          19.4 fF
Wire on the pin's net                          125.0 fF          2.1 fF
First cell after the pin                       tree root, 988 um entry buffer, 0 um
Slew at the first buffer's input               0.246 ns          0.055 ns
Slew at the tree root's input                  0.246 ns          0.087 ns
Clock tree path in the view (rise)             1.588 to 1.974 ns 1.677 to 2.164 ns
============================================== ================= =================

The slews assume the top's ``sg13g2_buf_4`` at the pin, as the partition's
port constraints do, and come from ``flow/trials/clock_entry.tcl`` on each
run's final database and sign-off extraction. The top's side is in
runs/runs.rst, record 73.

The top's ``tx_clk`` tree feeds its own registers, the two profile SRAMs
and the four partition clock gates, each gate in the outer strip beside its
partition's clock pin. Because every partition port budget counts from the
mean arrival at the partition's registers, the top's registers must be
clocked with them, about 1.8 ns after the partition pins. The tree builder's
latency balancer does this: it weighs each partition pin with the clock tree
delay of its view and puts delay buffers ahead of the top's register branch.
In run T10 that took 10 buffers, and at the slow corner the partitions'
registers were clocked at 5.58 ns and the top's at 5.28 ns on average. The
trunks are buffered every 200 um, since the partition pins lie up to 3 mm
from the corner. ``hclk`` reaches only the corner's registers.

Clock budget of the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's ``tx_clk`` registers exchange data with the partitions in two
ways, and each sets a bound on where they may be clocked:

============================================== =====================================================
Path                                           Bound on the top register's clock
============================================== =====================================================
Strip stage register to a partition input      within 0.5 ns of the partitions' registers (sign-off's
                                               port skew with macros), since the partition's input
                                               budget counts from their mean arrival
Partition output to a corner register          no earlier than the partitions' registers: the
(``mem_ack``, ``mem_rdata``, ``busy``)         output budget leaves 7.14 - 4.0 - 0.2 - 0.45 = 2.5 ns
                                               for up to 4.3 mm of wire and the corner's logic, and
                                               an earlier capture clock takes from that
Corner register to a strip stage register      a full cycle over up to 3.5 mm; about 1 ns of skew
                                               either way is affordable
Within the corner (event table, lanes)         the lanes' delay sums keep about 1.8 ns for wire and
                                               skew (section *Steering lanes*), so a lane's
                                               registers must share a subtree
============================================== =====================================================

So the top's registers are balanced to the partitions' mean arrival, as the
tree builder does from the views, and the insertion that this forces is set
by the partitions: the trunk from the ``tx_clk`` port to the farthest
partition pin (P0's, about 3.9 mm by the strips) takes about 2.4 ns at the
slow corner, and the partition's own tree 1.8 ns behind its pin, which puts
the top's registers near 4.2 to 5.8 ns (T15m, T16). Only the partition's
share can be cut, by a tree of fewer and stronger levels inside the
partition; that was not done. What the top can afford is about 0.5 ns of
skew between its stage registers and the partitions, and local skew within
each lane and within the access controller.

Two repairs follow the tree builder at the top (flow/txbf_top/cts.tcl). Each
partition's clock pin is driven by a ``sg13g2_buf_16`` beside its clock
gate, because the gate (``sg13g2_slgcp_1``) drove the pin's 117 fF with
0.85 ns of slew at the slow corner. And every clock net whose far sinks lie
more than 600 um from its driver gets a chain of ``sg13g2_buf_16``, one every
300 um, ending at those sinks: moving the leaf buffers beside their
registers had left one net 1.7 mm long, which gave four strip stage
registers 381 ps of clock-pin slew at the typical corner (T15m). Applied to
T15m's tree in a trial, the two repairs took the worst register clock-pin
slew at the slow corner from 1.20 ns to 0.14 ns on placement estimates.

Two more steps then set where the registers are clocked, since the tree
builder balances before these buffers are in and cannot see the data flow:

* Each strip stage gets a tree of its own (flow/txbf_top/stage_clocks.tcl).
  Its 45 memory port registers and its isolation control register lie
  within 330 um of the partition's clock gate and feed only that
  partition and its clamps. On the register tree they were clocked through
  the corner's H-tree and its repeaters, up to 1.9 ns after the partition's
  registers (T20: P3's stage at 7.29 to 7.95 ns against about 6.05 ns), and
  P3's isolation register started the worst path into the bridge. Now a
  root buffer fed from the ungated trunk at the gate drives six leaves
  beside the registers, and buffers ahead of the root bring the stage's
  mean arrival to the partition registers' (pin arrival plus the view's
  1.85 ns): 20 or 21 buffers a stage, within 0.06 ns (T21). Put at one
  point, a stage's chain was legalised into a column that zigzagged over
  80 um, and on the routed wires P1's stage was clocked 1.0 ns after its
  partition (T23: ``control_q`` at 6.01 ns against 5.01 ns), past the
  port skew limit. The chain's buffers now stand in lines along the rows
  beside the gate, and the chain is matched again after each legalisation,
  up to three passes.
* Buffers go ahead of the register tree's root until the top's mean
  arrival meets the partitions' (6 in T21, 5.17 to 5.91 ns against
  5.90 ns), which moves every corner register by the same amount and no
  path between two of them.
* Each stage's symbol isolation register (``symbol_q``) drives the
  partition's 128 ``tx_sym`` clamps, so it is a port register, and sign-off
  allows it 0.5 ns from the top registers' mean arrival. It sits in the
  inner strip up to 2 mm from the corner; on the register tree it hung below
  the farthest branches (T23: P3's at 0.895 ns and P0's at 0.766 ns after
  the mean). Each now has a branch from the register tree's root net, after
  the balance buffers: a chain of ``sg13g2_buf_4`` at the root, a
  ``sg13g2_buf_8`` every 300 um along the strip and a leaf beside the
  register (``sg13g2_buf_16`` repeaters in T24, where one was VSS's worst
  point). The chain brings the register to 0.1 ns before the mean on
  placement estimates, since those read the strip's long clock wires
  slower than the extracted ones (0.146 against 0.12 ns a 300-um step in
  T23). At sign-off of T26 every port register lay within 0.29 ns of the
  mean.

With both, the tree stage read -0.125 ns at the slow corner (total
-0.46 ns) in T21, against -0.739 ns (total -19.35 ns) in T20, whose
worst paths ran from P3's late stage and from the partitions into the
bridge.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a small logic fix can
be built with metal and via changes alone. Each cluster holds the cells
below, chosen for the fixes this design could need: a changed decode or
enable term, an added status bit, a clamp or reset term, or a retimed
signal.

==================== ========= ========= ==========================================
Cell                 Partition Top       Serves
==================== ========= ========= ==========================================
``sg13g2_inv_2``     2         2         inversion, polarity of an enable
``sg13g2_buf_2``     2         2         repeating a moved signal
``sg13g2_buf_8``     1         1         driving a longer wire or a wider fanout
``sg13g2_nand2_1``   2         2         decode and enable terms
``sg13g2_nand3_1``   1         1         three-input decode
``sg13g2_nor2_1``    2         2         decode and enable terms
``sg13g2_nor3_1``    1         1         three-input decode
``sg13g2_a21oi_1``   1         1         AND-OR term, inverted
``sg13g2_a21o_1``    1         1         AND-OR term, such as a clamp or reset term
``sg13g2_o21ai_1``   1         1         OR-AND term, inverted
``sg13g2_a22oi_1``   1         1         two-way select or merge
``sg13g2_xor2_1``    1         1         compare or parity bit
``sg13g2_mux2_1``    1         1         select between two sources
``sg13g2_sdfrbpq_1`` 2         4         an added or retimed register with reset
``sg13g2_antennanp`` 2         2         a diode for a new wire over the antenna ratio
``sg13g2_tielo``     6         8         holds the logic inputs low, eight at most each
==================== ========= ========= ==========================================

The flip-flop is the scan flop with active-low reset that both levels use
for every register. With its scan enable tied low it is a plain reset flop,
and a fix can stitch it into a chain by metal. The top has two clocks, so
its clusters hold four flops: a status flag set on one clock and its
two-stage synchronizer on the other, with one left. Every logic input is
tied low, which holds each flop in reset with its clock low and leaves every
gate at a fixed level, so the cells draw only leakage. Outputs and the
diodes' pins are left open. A tie cell drives at most eight inputs, the
Liberty fanout limit.

Placement
~~~~~~~~~

The clusters are placed at the end of the placement stage, after the scan
chains are stitched and before the clock tree, by
``flow/common/spares.tcl``. It samples the standard-cell area every 20 um
(points on a row, clear of every macro, hard placement blockage and fixed
cell), splits it into parts, and covers each part with cluster centres.
The reach is a Manhattan distance measured round the macros, since a bank,
an SRAM or a partition blocks the lower metals and carries supply straps
above, while the corridor and the gap are kept free of cells only and can be
wired over. The centres start on a square lattice whose pitch is the reach
less 40 um, so that every point of a lattice cell lies within that
Manhattan distance of its centre. The 40 um allow for a legalized cluster
spreading from its centre. A lattice point moves to the nearest sample in
its own cell, or is dropped when its cell has none. While any sample lies
beyond the reach, measured round the macros, the farthest becomes a centre
as well. The cells of a cluster are laid in two rows at the centre and
legalized with every other cell held. Every spare cell and tie net is set
``dont_touch``, so that no later repair removes, resizes or buffers them,
and the clusters are named ``spare_cNN_K`` (ties ``spare_cNN_tieK``, their
nets ``spare_cNN_lowK``).

At the top the corner is the area below the left arm's partitions and left
of the bottom arm's, found from the partitions' placement. Everything else
with rows is a strip, and each strip is covered by clusters of its own,
since a fix to the symbol clamps or a strip stage must not reach across a
partition. The plain channels between the partitions of an arm have no rows
and get no cluster.

=============================== =================== ===========================
Item                            Partition           Top
=============================== =================== ===========================
Parts                           the logic region    the corner, and each of the
                                                    four strips on its own
Standard-cell area (sampled)    1.41 mm2            4.60 mm2
Standard cells (R26, T34)       29,596              18,587
Reach, Manhattan round macros   380 um              780 um
Lattice pitch                   340 um              740 um
=============================== =================== ===========================

The partition's reach gives a fix at most 380 um of wire to its spare
cell's input and as much back, the length of an ordinary control net in the
channel array. The top's logic is five times sparser, so its reach is about
twice the partition's for a similar count of cells per cluster. ``tests/layout/spares.tcl`` checks each level's
database: every spare is kept, every logic input tied low, no output used,
and every row point within the reach of a cluster of its own part, by
Manhattan distance round the macros. CI runs it on the placed partition,
and ``make signoff`` on both final layouts.

The totals are given by the run that built them (runs/runs.rst). The
partition's die is unchanged, so its utilization rises by the spares' area.

Power grid
----------

IR budget
~~~~~~~~~

The limit is 2% (24 mV) at 1.25 times the peak workload's power. The drop is
linear in the load current, so it is 1.6% (19.2 mV) at the workload's own
power, which is what sign-off simulates. The levels add, and the budget is
split between them. Each figure applies to each rail (VDD, VDD_TX) and to
VSS.

==================================================== ======= =========
Share                                                Percent mV
==================================================== ======= =========
Partition, from its TopMetal1 pins                   0.4     4.8
Top, from the taps to the partition pins and cells   1.2     14.4
Total at the workload's power                        1.6     19.2
==================================================== ======= =========

The load is estimated at 35 to 45 mW per partition, and the grid is sized
from the upper end, 45 mW / 1.2 V = 38 mA (estimate). Of this, the SRAM reads
are about 14 mW and the flip-flops' clock pins 16 to 23 mW. Sign-off's power
check of R26 reads 80.97 mW in the replay window (67.5 mA), of which the
SRAMs take 11.53 mW and the clock network 31.95 mW, and the grid's figures
below are worked at that current.

Taps
~~~~

The chip feeds 14 TopMetal2 taps, each a 40-um pin, on the outer long edges.
Fractions count along each edge from the origin, and along a partition's
edge from the partition's own origin as placed (n = 2,118.72 um, P1 from
y = 2,148.72 um, P0 from y = 3,213.00 um, and P2, P3 at the same x). The
flow computes every tap from the placed partitions (flow/txbf_top/straps.tcl).

========== ============================================ ===================
Supply     Position                                     Centres (um)
========== ============================================ ===================
VDD        1/4 and 3/4 of the corner's left edge        y = 529.7, 1,589.0
VDD        1/4 and 3/4 of the corner's bottom edge      x = 529.7, 1,589.0
VSS        middle of the corner's left edge             y = 1,059.4
VSS        middle of the corner's bottom edge           x = 1,059.4
VDD_TX     40% of the outer edge of P1, P0              y = 2,558.5, 3,622.8
VDD_TX     40% of the outer edge of P2, P3              x = 2,558.5, 3,622.8
VSS        60% of the outer edge of P1, P0              y = 2,763.4, 3,827.7
VSS        60% of the outer edge of P2, P3              x = 2,763.4, 3,827.7
========== ============================================ ===================

Top grid
~~~~~~~~

Each partition's current enters at its own VDD_TX and VSS taps, runs along
a spine in the outer strip over the partition's span, and then crosses the
partition on TopMetal2 straps, which connect to the partition's TopMetal1
straps at every crossing of the same net. Over the left arm the straps run
horizontally and over the bottom arm vertically, across the partition's
TopMetal1 in both cases. The two nets' straps cross the spines, so the
spines are on different layers. Measured from the die edge, the outer strip
holds:

=============== ============== ============ ===========================================
Depth (um)      Layer          Net          Shape
=============== ============== ============ ===========================================
0 to 4          TopMetal2      VSS, VDD     tap pins (VDD_TX taps run to 9 um)
0 to 10         TopMetal1      VSS          stub under each VSS tap, 120 um along the edge
10 to 12        TopMetal1      VSS          six 16-um bridges from each stub to the spine
9 to 25 or 29   TopMetal2      VDD_TX       spine, 16 um in the left arm, 20 um in the bottom arm
12 to 40        TopMetal1      VSS          spine, under the VSS straps' first 6 um
34 to the arm   TopMetal2      VSS          straps (VDD_TX straps start at 9 um)
44 to 49        TopMetal1      VDD          left strip's first VDD line, across its rows
67.5 to 72.5    TopMetal1      VDD          left strip's second VDD line, beside the partitions
41.6 to 71.8    rows           VDD, VSS     bottom strip's rows
74.2 to 78.3    TopMetal1      VDD          bottom strip's VDD line, along the strip
=============== ============== ============ ===========================================

The straps are 10 um wide, and the VDD_TX and VSS straps alternate every
39.15 um, so that TopMetal2 covers 25.5% of each partition (the kit's TM2.c
asks for 25%) and neighbours are 29 um apart, well clear of the kit's TM2.bR
(5 um between TopMetal2 lines wider than 5 um that run side by side for more
than 50 um). Over the bottom arm a second VDD_TX strap lies in the middle
of each gap after a VSS strap, 9.575 um from its neighbours, which brings
TopMetal2 there to about 38%. The IR check joins each bottom-arm VDD_TX
strap to the spine only through the strap's far end, so that the whole of
its current runs up the strap and back; with twice the straps that reading
fell from 21.1 to 12.6 mV (trial IR3, T27), while the left arm, read as
joined where its straps meet the spine, gives 4.5 mV with the single set.
The second straps get no TopMetal1 strap in the bottom outer strip. The
ends of the VSS straps stay 5 um from the VDD_TX spine. Each VSS tap's stub
starts at the die edge under the whole 4-um depth of the tap pin, so that
the tap's TopVia2 cuts stand in two rows of 20 (at 2.2 ohm a cut, one row
carried the tap's 68 mA across about 0.11 ohm, 7 mV; trial IR2). The stub
ends 2 um short of the spine and joins it through six bridges, 16 um long
on a 20-um step. Drawn in one piece with the spine, the metal would be 40 um
wide there, and TopMetal1 wider than 30 um needs slits (the kit's
Slt.c.TM1). No other supply shape of either level is over 30 um wide. The
spines of the two partitions of an arm join across the plain channel. The two
arms' VDD_TX spines are joined by a 5-um link along the corner's outer edges,
so VDD_TX is one connected net in the top's layout. The link carries almost
no current, because each partition is fed by its own tap.

The rails of the left strip cross its VSS and VDD lines, which pdngen joins
to them. The rails of the bottom strip run along the strip, parallel to its
lines, so the strip keeps rows only between its VSS spine and its VDD line,
and a short TopMetal1 strap under each partition strap crosses them: a VSS
tooth from the spine's edge under each VSS strap, and a VDD strap from the
VDD line under each VDD_TX strap, each with a via stack at every rail of
its net. The VDD line joins the corner's lowest TopMetal2 VDD strap through
a TopMetal2 hook, because the inner strip's VSS line crosses the strip on
TopMetal1. In the bottom arm's inner strip, whose rails also run along it, a
TopMetal1 VSS strap under the end of each VSS partition strap joins that
strap, the strip's VSS line and every VSS rail it crosses, where no other
net's TopMetal1 is in the way. In the left arm's inner strip each VSS
partition strap runs on past the partition's edge, over the strip's VDD
line, onto the strip's TopMetal1 VSS line, joined by TopVia2 cuts. Without
these joins the strip's VSS line met the grid only in the corner, and the
strip's rows read 23 mV on VSS from the corner to the tip (T23).

The sheet resistances are those of the technology LEF: 0.021 ohm/sq for
TopMetal1 and 0.0145 ohm/sq for TopMetal2. With the current drawn evenly
along a line of length L and width W fed at one point, the drop at the far end
is R x (L/W) x I x f^2 / 2, where f is the fraction of the line beyond the
feed. The spine's tap sits at 40%, so f = 0.6. A strap fed at one end has
f = 1 and carries 1/N of the current.

The lengths below are T34's, and the current is R26's power in the
workload's replay window, 80.97 mW, which is 67.5 mA at 1.2 V. The spines
run along the partition's 1,024.38-um edge, the VSS straps from 34 um and
the VDD_TX straps from 9 um to the partition's inner edge at 2,088.32 um,
and each VSS tap feeds its stub through 40 TopVia2 cuts of 2.2 ohm.

=============================================== ======================================= ====
Part (per partition, left arm, 67.5 mA)         Arithmetic                              mV
=============================================== ======================================= ====
VSS spine, TopMetal1, 28 um                     0.021 x (1,024/28) x 67.5 mA x 0.18     9.3
VDD_TX spine, TopMetal2, 16 um                  0.0145 x (1,024/16) x 67.5 mA x 0.18    11.3
VSS straps, TopMetal2, 12, 10 um, 2,054 um      0.0145 x (2,054/120) x 67.5 mA x 0.5    8.4
VDD_TX straps, TopMetal2, 13, 10 um, 2,079 um   0.0145 x (2,079/130) x 67.5 mA x 0.5    7.8
VSS tap's TopVia2 cuts                          (2.2/40) x 67.5 mA                      3.7
VSS, total                                                                              21.4
VDD_TX, total                                                                           19.1
Top budget                                                                              14.4
=============================================== ======================================= ====

The sums are upper bounds, and both lie over the budget. They treat the
spine and the straps as the only path, while the partition's own TopMetal1
straps (26 VDD and 27 VSS, 10 um each) run parallel to the spine across
every top strap of their net and are joined to it at each crossing, so that
they carry part of the current. Sign-off's IR check of T34 reads 11.1 mV on
VSS at its worst point (in the corner, and 10.6 mV at a partition pin) and
4.5 mV on VDD_TX in the left arm. Its 12.6 mV on VDD_TX in the bottom arm,
with 25 straps a partition on a 20-um spine, comes from the way the check
joins those straps to the spine (runs/txbf_top_ir.rst).

The sign-off IR check models a merged supply shape as slices, joins each node
to its nearest unjoined neighbour, and joins two slices that share an edge
at that edge's middle only. Three choices of the grid follow from that. The
left VDD_TX spine is 16 um wide: at 20 um the solver joined its centre nodes
to the straps only at the spine's far end. The straps are 10 um wide, the
solver's node pitch: the bottom arm's 15-um straps read 15.4 mV and 10-um
straps 3.5 mV in a trial on T13's database. Every shape that meets a VSS
spine ends on the spine's edge: the bottom spine, cut into three long slices
by the old line's edges, read 47 mV where the left one read 11 mV.

The corner has its own mesh of TopMetal2 and TopMetal1 straps, fed by the four
VDD taps and the two corner VSS taps. It keeps the same 25% density on both
layers (TM1.c and TM2.c). Its TopMetal1 lines run up to u_part1, across the
rows that lie between the corner and that partition. The taps are the only
supply pins: pdngen also makes pins where rails and straps meet the die edge,
and these are removed, since the chip feeds none of them.

Partition grid
~~~~~~~~~~~~~~

Inside the partition its supply is called VDD, and the top connects it to
VDD_TX. The grid has Metal1 rails (0.44 um), TopMetal1 vertical straps, which
are the partition's supply pins, and Metal5 horizontal straps over the SRAMs
only. The rails connect to every TopMetal1 strap of their net through a via
stack that is only four cuts wide, so that it blocks few Metal2 and Metal4
tracks. The Metal5 straps cross the SRAMs' Metal4 supply pins and connect to
the TopMetal1 straps above. No Metal5 strap crosses the channel array, which
leaves Metal5 to the read fan-out beside the banks.

====================== ====================================================================
Layer                  Straps
====================== ====================================================================
TopMetal1              10 um, VDD and VSS alternating every 37.8 um (26 VDD and 27 VSS)
Metal5, over each SRAM 4 um, a pair every 24 um, so that the periphery pins (``VDD!``)
                       and the array pins (``VDDARRAY!``) are crossed in either orientation
Metal1                 0.44-um rails on every row
====================== ====================================================================

The TopMetal1 width is set by the kit's TM1.c, which asks for 25% density: 2 x
10/75.6 = 26.5% (R26's straps cover 26.6% of the die). The drop inside the
partition is small, because the top feeds every TopMetal1 strap at a crossing
at least every 78.3 um. The figures below assume twice the average current
density, 44 nA/um2 (estimate), and the LEF's 20 ohm per Via1 to Via4 cut and
4 ohm per TopVia1 cut.

======================================================== ====
Part                                                     mV
======================================================== ====
Via stack from a rail to TopMetal1 (about 21 ohm, 13 uA) 0.27
Metal1 rail between straps, 0.307 ohm/um over 75.6 um    0.04
TopMetal1 between the top's crossings                    0.02
SRAM Metal5 straps and their vias                        0.05
Total                                                    0.4
Partition budget                                         4.8
======================================================== ====

Sign-off's IR check of R26 reads 1.91 mV on VDD and 1.77 mV on VSS at the
replay power, both at clock buffers, within the 4.8-mV budget. So the
partition's straps are set by density, via landing and routing rather than by
the drop.
