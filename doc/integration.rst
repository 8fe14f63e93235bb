Integration notes
=================

``txbf_top`` is the 64-channel transmit beamformer as the chip sees it. It is
an L in a square bounding box, and the notch (the upper right quadrant) is
left to the serializer and pulser drivers. It contains four instances of the
hardened partition ``txbf_partition`` (``u_part0`` to ``u_part3``) on the
switched rail VDD_TX, and the always-on logic and both profile SRAMs on VDD.
You place it, feed its TopMetal2 taps, connect its ports and sequence VDD_TX
with the power manager. Ports and registers are specified in *Batfish-TXBF
interface* and behaviour in *Batfish-TXBF transmit beamformer*. Sizes, pin
edges and tap positions are derived in *Floorplan and power*.

Every figure in these notes names the run that produced it. Unless a figure
says otherwise, it comes from run C12, the clean rebuild of commit
``9f6616c``: the top's run T42 and the partition's run R33 (see *Runs*).

Outline and notch
-----------------

The coordinates below have their origin at the outer corner of the L, where
the two outer long edges meet.

============================== ==============================================
Item                           Value (T42)
============================== ==============================================
Bounding box                   4,237.44 x 4,237.44 um
Notch                          x and y from 2,118.72 to 4,237.44 um, kept
                               free on every layer
Left arm                       x from 0 to 2,118.72 um, full height
Bottom arm                     y from 0 to 2,118.72 um, full width
Outer long edges               left (x = 0) and bottom (y = 0)
Inner edges                    x = 2,118.72 um above the inner corner, and
                               y = 2,118.72 um right of it
Partitions                     ``u_part0`` at (80.0, 3,213.0) and ``u_part1``
                               at (80.0, 2,148.72), R0; ``u_part2`` at
                               (2,148.72, 80.0) and ``u_part3`` at
                               (3,213.0, 80.0), R90; each 2,008.32 x
                               1,024.38 um
Signal layers                  Metal1 to TopMetal1 in the top, Metal1 to
                               Metal5 in the partitions
Supply layer                   TopMetal2, over the whole L
============================== ==============================================

The database blocks every routing and cut layer over the notch, and the LEF
abstract covers only the two arms on each layer. Note that two VSS via
stacks at the top edge of the left arm, at x = 34 and x = 2,105 um, reach
0.57 um above the bounding box (T42, read from its final database). Keep that
strip clear until the grid is mended.

Pins
----

The ports are on two edges. Every control, bus, clock and test port lies on
the bottom edge of the corner, and the 512 symbol bits lie along the two
inner edges, facing the serializer.

=================== ================================= ============= ==================================
Interface           Ports                             Edge, layer   Position (T42)
=================== ================================= ============= ==================================
AHB-Lite            ``hclk``, ``hresetn``, ``hsel``,  bottom,       x = 99.8 to 797.8 um, in the
                    ``haddr[15:0]``, ``htrans[1:0]``, Metal4        order listed
                    ``hwrite``, ``hsize[2:0]``,
                    ``hready``, ``hwdata[31:0]``,
                    ``hreadyout``, ``hresp``,
                    ``hrdata[31:0]``, ``irq``
Trigger             ``trig_fire``, ``trig_next[1:0]`` bottom,       x = 805.0 to 818.9 um
                                                      Metal4
Transmit clock      ``tx_clk``, ``tx_rst_n``          bottom,       x = 825.6 and 832.8 um
                                                      Metal4
Power manager       ``pm_tx_req``, ``pm_tx_ack``      bottom,       x = 839.5 and 846.7 um
                                                      Metal4
Test                ``scan_en``, ``test_mode``,       bottom,       x = 853.9 to 1,194.2 um
                    ``scan_in[19:0]``,                Metal4
                    ``scan_out[19:0]``
Symbols 0 to 31     ``tx_sym[255:0]``                 inner         y = 4,222.3 (``tx_sym[0]``) down
                                                      vertical,     to 2,163.8 um (``tx_sym[255]``)
                                                      Metal3
Symbols 32 to 63    ``tx_sym[511:256]``               inner         x = 2,163.8 (``tx_sym[256]``) out
                                                      horizontal,   to 4,222.1 um (``tx_sym[511]``)
                                                      Metal4
=================== ================================= ============= ==================================

The symbol pins run without a break from channel 0 at the tip of the left
arm, down to the inner corner and out to channel 63 at the tip of the bottom
arm. Each channel's eight bits are adjacent, about 55 um in all.

Power hook-up
-------------

Both rails are 1.2 V and share VSS, and no level shifters are needed. The
chip feeds 14 fixed TopMetal2 taps on the outer long edges, each 40 um
along the edge. These are the block's only supply pins.

======== ====== ====================================== ========================
Net      Edge   Centre along the edge (um, T42)        Serves
======== ====== ====================================== ========================
VDD      left   y = 529.68, 1,589.04                   corner
VDD      bottom x = 529.68, 1,589.04                   corner
VSS      left   y = 1,059.36                           corner
VSS      bottom x = 1,059.36                           corner
VDD_TX   left   y = 2,558.47 (P1), 3,622.75 (P0)       one partition each
VDD_TX   bottom x = 2,558.47 (P2), 3,622.75 (P3)       one partition each
VSS      left   y = 2,763.35 (P1), 3,827.63 (P0)       one partition each
VSS      bottom x = 2,763.35 (P2), 3,827.63 (P3)       one partition each
======== ====== ====================================== ========================

The VDD and VSS pins are 4 um deep and the VDD_TX pins 9 um. VDD is always
on, because it holds the registers, the event table, the profiles and the
clamps. VDD_TX is switched outside the chip, under the handshake below. The
static IR drop is counted from the taps inward, so the chip's own drop up to
them comes on top of it. The figures and their margins are in *Power
intent*, section Static IR drop.

Clocks
------

``tx_clk`` runs at 140 MHz and must keep running whenever ``pm_tx_req``
changes, because the power sequencer runs on it. ``hclk`` is the fabric
clock at 100 MHz, asynchronous to ``tx_clk``. Scan shift runs at 25 MHz on
both. The insertion delays below are the delays from the top's clock pin,
read by ``tests/clock/run.sh`` on the flow's extraction. The partitions'
registers are clocked through their own trees after the partition pin.

=================================== ======================= ======================= =======================
Clock path                          slow_1p08V_125C (ns)    typ_1p20V_25C (ns)      fast_1p32V_m40C (ns)
=================================== ======================= ======================= =======================
``tx_clk`` to the top's registers   5.09 mean, 4.43 to 5.99 3.32 mean, 2.83 to 4.00 2.34 mean, 1.95 to 2.83
(T42)
``tx_clk`` to the partition pins    2.61 to 3.46            1.71 to 2.27            1.20 to 1.61
(T42)
Partition pin to its registers      1.87 mean, 1.60 to 2.41 1.23 mean, 1.05 to 1.67 0.88 mean, 0.75 to 1.23
(R33)
``hclk`` to the top's registers     0.96 mean, 0.78 to 1.05 0.62 mean, 0.50 to 0.68 0.43 mean, 0.34 to 0.47
(T42)
=================================== ======================= ======================= =======================

The top's registers include the strip stages, each clocked from its
partition's trunk at the partition registers' mean arrival, and the
stages' symbol isolation registers, each on a branch of its own from the
register tree's root at the top registers' mean. The latest are falling-
edge SRAM input registers, which no port path reaches in a functional mode.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own
registers, as sign-off times it, so the chip's launching and capturing
registers are taken to see the clock at the same time. Balance the chip's
tree to the insertion delays above. Every minimum input and output delay is
0 ns. Ports are driven by ``sg13g2_buf_4``.

=================== ============================ ========== ============================== =========
Group               Ports                        Clock      Budget                         Load
=================== ============================ ========== ============================== =========
AHB-Lite            ``hsel`` to ``irq``, and     ``hclk``   5.0 ns in and out              50 fF
                    ``hresetn``
Trigger             ``trig_fire``,               ``tx_clk`` 3.2 ns in
                    ``trig_next[1:0]``
Symbols             ``tx_sym[511:0]``            ``tx_clk`` 2.5 ns out                     20 fF
Power acknowledge   ``pm_tx_ack``                ``tx_clk`` 25% of the period out          20 fF
Power request       ``pm_tx_req``                none       asynchronous, 7.0-ns bound
Test                ``scan_en``, ``test_mode``,  both       25% of the 40-ns shift period  20 fF
                    ``scan_in``, ``scan_out``
=================== ============================ ========== ============================== =========

Inside the block, the partition ports are closed to budgets of the
project's own, derived in *Floorplan and power*, section Partition port
budgets: control inputs 4.0 ns in (0.2 ns minimum), ``sym`` 3.4 ns out and
the status, memory and BIST outputs 4.0 ns out, each into 20 fF. R33 meets
them at sign-off, the closest in setup by 0.293 ns on ``mem_wdata[20]`` into
bank 2's host port register. Flat timing of T42, with the top's own drivers,
finds no ``mem_wdata`` path below +3.07 ns (``u_part2``).

Power manager handshake
-----------------------

The power manager is the master of a four-phase handshake on ``pm_tx_req``
and ``pm_tx_ack``. ``pm_tx_req`` is taken through a two-stage synchronizer on
``tx_clk``, and ``pm_tx_ack`` comes from a ``tx_clk`` register, so
synchronize it on your side.

=============== ======================================================= =====================
Sequence        Steps                                                   ``tx_clk`` cycles
=============== ======================================================= =====================
Power-up        synchronize the request, enable the partition clocks    28
                with the resets asserted, hold the resets 16 cycles,
                release them and wait 8, release isolation, set
                ``tx_ready`` and raise ``pm_tx_ack``
Power-down      synchronize the request, clear ``tx_ready``, wait for   8 with no access in
                a partition access in flight, engage isolation, assert  flight
                the partition resets, stop the partition clocks, drop
                ``pm_tx_ack``
=============== ======================================================= =====================

These are the design's cycle counts, from the first ``tx_clk`` edge after
``pm_tx_req`` changes (edge 1) to the edge at which ``pm_tx_ack`` changes.

From the power manager's side:

1. Switch VDD_TX on. Raise ``pm_tx_req`` only once VDD_TX is good.
2. Wait for ``pm_tx_ack`` to rise. The partitions are then out of reset and
   unclamped, and ``TX_READY`` is set.
3. To switch off, lower ``pm_tx_req``. From the cycle in which ``tx_ready``
   clears, the top refuses strobes, arm requests, BIST starts and new
   partition accesses, clears the armed event, abandons any arm and aborts
   any BIST (``BIST_ABORT``).
4. Wait for ``pm_tx_ack`` to fall. Only then may you cut VDD_TX.

Keep each phase until the acknowledge has followed. The top does accept a
request that changes early: it goes from any step of power-up straight to
power-down, or to power-up after power-down has completed. A request lowered
before ``pm_tx_ack`` has risen gives no falling acknowledge to show that
isolation is engaged, so you must never cut VDD_TX on that basis.

A replay that still runs when ``pm_tx_req`` falls is cut to idle when
isolation engages, because power-down does not wait for it. Note that a
strobe accepted in the very cycle in which ``tx_ready`` clears still fires,
and its arm is abandoned in the next cycle.

After every power-up of VDD_TX the host must reload the sequences, which
were lost with VDD_TX, and arm again. The ``POWER`` bit of ``EVENTS`` is set
on every change of ``TX_READY`` and can raise ``irq`` for this.

Resets
------

=============== =================== =============================================== ===============================================
Reset           Minimum low         Release                                         First access after it
=============== =================== =============================================== ===============================================
``hresetn``     2 ``hclk`` cycles   synchronous to ``hclk``, by the system, timed   an AHB-Lite transfer in the first ``hclk``
                                    with the AHB-Lite inputs                        cycle after the release is taken
``tx_rst_n``    40 ns               asynchronous, through a two-stage synchronizer  a strobe before the synchronized release and in
                                    on ``tx_clk``                                   the first cycle after it is ignored; partition
                                                                                    accesses end with ERROR until ``TX_READY``
Partition       16 ``tx_clk``       by the power sequencer, then 8 cycles for the   none from outside: the top accepts partition
``rst_n``       cycles              partitions' own synchronizers                   accesses from ``TX_READY`` on
=============== =================== =============================================== ===============================================

``hresetn`` alone clears the AHB-Lite slave, the register file, the event
table staging and the ``hclk`` side of the bridge, and leaves the
partitions and ``pm_tx_ack`` untouched. ``tx_rst_n`` alone clears the
``tx_clk`` domain (event table, sequencer, armed state, steering lanes, power
sequencer, BIST controller and the ``tx_clk`` side of the bridge), engages
isolation, resets the partitions and drops ``pm_tx_ack``. The power-up
sequence then reruns with ``pm_tx_req`` still high, and the host must write
the event table again and arm. While the ``tx_clk`` domain is in reset, an
AHB access that needs it ends with ERROR. The 40 ns of ``tx_rst_n`` cover
four cycles of each clock.

Trigger and symbols
-------------------

``trig_fire`` is a strobe, one ``tx_clk`` cycle high, and ``trig_next[1:0]``
is valid with it. The edge at which the top's input register samples
``trig_fire`` high is E0. A strobe is accepted when an event is armed, every
partition reports ``ready``, ``TX_READY`` is set and no BIST runs. It fires
the armed event and starts arming the entry at ``trig_next``, and the arm
ends by E38. Any other strobe is ignored with its index and sets
``STROBE_ERR``. A channel with delay ``d`` (quarter-cycles) shows its first
symbol at E(6 + (d >> 2)) in quarter slot ``d & 3``, which is 6 cycles after
E0 at zero delay on all 64 channels (bench ``test=workload``, run C12).

``tx_sym[511:0]`` carries four 2-bit symbols per channel per cycle. Slot
``k`` (0 earliest) of channel ``c`` is ``tx_sym[8c + 2k + 1 : 8c + 2k]``. The
code is ``00`` idle, ``01`` positive and ``10`` negative, and ``11`` never
leaves the block. The symbols come from the partitions' output registers
through the clamps and output buffers in the inner strips, with no register
in the top, so the serializer captures them at the next edge. Every symbol
is idle outside a replay and whenever isolation is engaged.

Memory BIST
-----------

BIST runs only while VDD_TX is ready and no event is armed, arming or
replaying. Run it as follows:

1. Write 1 to ``BIST_CTRL``. A refused start sets ``BIST_ERR`` instead.
2. Wait for ``BIST_DONE`` in ``EVENTS``, which can raise ``irq``. The top
   runs a March C- test on both profile SRAMs through their BIST ports and
   starts the partition engines on all 16 sequence banks.
3. Read ``BIST_RESULT``: bits 1 and 0 are the profile SRAMs, and bit
   ``2 + 4p + q`` is bank ``q`` of partition ``p``.
4. Reload the profiles and sequences, whose contents BIST leaves undefined,
   and arm again.

While BIST runs, arm requests and strobes are refused and memory accesses
end with ERROR. A power-down during BIST aborts it and sets ``BIST_ABORT``.

Scan and test mode
------------------

The block has 20 scan chains, shifted at 25 MHz on both clock ports with
both rails up. Every chain stays inside one power domain and one clock, so
there are no lockup latches between clocks, and the falling-edge SRAM input
registers come first in their chains. Every chain shifts on the final
netlist in ``tests/scan/run.sh`` (T42).

========= ============================ ========== ============================
Chain     Contents                     Clock      Length in flops (T42)
========= ============================ ========== ============================
4p + k    partition p, its chain k     ``tx_clk`` 1,236 for k = 0 to 2, 1,234
                                                  for k = 3
16        top                          ``tx_clk`` 855
17        top                          ``tx_clk`` 855
18        top                          ``hclk``   197
19        top                          ``hclk``   196
========= ============================ ========== ============================

``test_mode`` forces isolation off and the partition clock enables on, makes
every partition ``rst_n`` follow the ``tx_rst_n`` port alone, and bypasses
every reset synchronizer with its raw reset, so no shifted register can
reset a partition. Hold ``hresetn`` and ``tx_rst_n`` high while you shift,
because in ``test_mode`` they reach the registers directly. Tie
``test_mode`` and ``scan_en`` low in functional use.

Because isolation is off in ``test_mode``, assert it only while VDD_TX is
up. With VDD_TX off it would pass the partitions' floating outputs to
``tx_sym``. ``tx_sym`` also toggles during shift, so keep the pulser drivers
disabled while you test.

Hand-off views
--------------

The views are built from the final databases and are never stored in the
repository. ``make handoff`` builds those of one level (``BLOCK`` is
``txbf_partition`` or ``txbf_top``) into ``BUILD/handoff``, and ``make
handoff-all`` builds both, the partition first.

=============== =============================================== ============================================
View            ``txbf_partition``                              ``txbf_top``
=============== =============================================== ============================================
GDS             the partition's layout                          the whole block, with the four partitions
                                                                and all 18 SRAMs
LEF             abstract, every used layer covered, supply      abstract, each layer covered over the L only,
                pins on TopMetal1                               supply taps on TopMetal2
Liberty         timing model at each corner (``make views``)    none; time the top from its netlist
Netlist         without supply ports (fill and decaps left      the same, with the partition instantiated
                out), and with supply ports and every instance  four times and its VDD on VDD_TX
                for LVS and power-aware simulation
SPEF            one file for each corner                        one file for each corner
SDC             ``func`` and ``shift``                          ``func``, ``shift`` and ``txoff``
UPF             the partition's                                 both levels'
=============== =============================================== ============================================

Each SPEF is sign-off's own extraction of the final database (``make
view-parasitics``, which runs ``signoff run --only parasitics``), copied
unchanged: the kit's RCX rules with sign-off's via resistances, and the
capacitance scaled by the file's ``C_UNIT`` (1.12 pF at the slow corner, 1
at typical and 0.88 at the fast one), so that each file gives maximum,
nominal or minimum capacitance for the Liberty of its corner. The
resistance is the same in the three files. Each SDC is the mode's
committed constraints read on the final database with every corner's SPEF,
and written with every name resolved. Its port budgets refer to the clock
pin of the register nearest the mean clock arrival at every corner.

Timing is signed off at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, and power
is taken at ``typ_1p20V_25C``. The SRAMs' fast view is characterised at
-55 C and stands in for the -40 C corner.

Partition model
~~~~~~~~~~~~~~~

The partition's Liberty files are its timing model in the top. Read
``txbf_partition_slow_1p08V_125C.lib`` and so on with the top's netlist, the
partition LEF and the top's SPEF, and time the top in the mode's SDC. The
model's arcs start at an ideal edge on the partition's ``tx_clk`` pin and
include the partition's own tree (1.87 ns mean at the slow corner, R33), so
the top's tree clocks the partition pins about that much before the top's
own registers. Each check and clock-to-output arc carries a boundary margin
of 25 ps (20 ps at the fast corner) on the safe side.

On T42 with R33 inside it, flat timing across the hierarchy
(``tests/flat/run.sh``) finds the model pessimistic at every timed partition
port in ``func``, at both corners, by 7 to 44 ps:

=================== ======= ============== ==============
Corner              Check   Inputs (ps)    Outputs (ps)
=================== ======= ============== ==============
``slow_1p08V_125C`` setup   14 to 44       16 to 33
``slow_1p08V_125C`` hold    7 to 34        23 to 34
``fast_1p32V_m40C`` setup   9 to 36        14 to 22
``fast_1p32V_m40C`` hold    9 to 31        19 to 26
=================== ======= ============== ==============

In ``func`` you can therefore rely on the model's slack at the boundary,
since flat timing finds 7 to 44 ps more at every port. The model holds ``test_mode`` and
``scan_en`` at 0, so it times functional paths only. In ``shift`` it reads
``rst_n``'s recovery at the slow corner up to 184 ps better than flat timing
does, so shift mode across the boundary is signed off by the partition's
own run and by flat timing, not by the model (runs/flat_vs_view.rst).

Sign-off
--------

Release 1.2 is signed off as one ``make signoff`` from a clean checkout of
commit ``5c28de5`` builds it (run C17), and the figures below are that
run's. Run C17 gave the partition's run R35 (``SIGNOFF PASS
txbf_partition: 29 passed``, with the figures of runs C15 and C16)
and the top's run T48 (``SIGNOFF PASS txbf_top: 30 passed``), and every
own check of ``make signoff`` passed, the strict antenna check of the
merged GDS and the flat timing test among them. ``signoff run --release``
passed on C17's databases, with 30 checks at the partition and 31 at the
top, and ``make handoff-all`` wrote both levels' views from them. Release
1.1 (commit ``9f6616c``, run C12) holds the antenna and TopMetal1 slit
faults that later runs mend, so use release 1.2. Builds of the committed
flow repeat (R35 gave equal figures in runs C15 to C17, and T48 those of
the trial of its flow on C15's databases), so take the views from a build
of the committed flow (``make handoff-all``).

=================================== =========================================================
Margin (T48, R35)                   Value
=================================== =========================================================
Top setup, slow corner              +0.149 ns, ``u_mbist.state[0]`` into ``u_lane0.t_sum[26]``
                                    (``func``, ``txoff``); +0.922 ns in ``shift``
Top hold, fast corner               +0.0360 ns, ``u_ahb_slave.held_wdata[18]`` into
                                    ``u_ahb_slave.held_cfg[11]``
Top outputs, slow corner            +0.953 ns at worst (``scan_out[2]``), so every
                                    ``tx_sym`` output has at least that
Partition setup, slow corner        +0.247 ns, ``mem_wdata[25]`` into bank 3's host port
                                    register, from the 4.0-ns input budget
Partition hold, fast corner         +0.0769 ns in ``shift``, ``mem_wdata[12]`` into bank 2's
                                    host port register; +0.0934 ns in ``func``
Static drop, top (1.2% share)       VDD 1.019%, VSS 0.931%, VDD_TX 1.060% (bottom arm)
Static drop, partition (0.4%)       VDD 0.182%, VSS 0.164%
=================================== =========================================================

The drops are at the peak workload's power (*Power intent*). The IR check
reads the bottom arm's VDD_TX straps as joined to their spine only at their
far end, so its 1.058% there is pessimistic: the left arm, read as joined
where its straps meet the spine, gives 0.381% (4.57 mV) with half as many
straps.

Flat timing across the hierarchy on T42 passes in every mode at both
corners: setup +0.032 ns in ``func`` and ``txoff`` and +0.152 ns in
``shift``, hold +0.034 ns, the same as sign-off's on the views.
