Power intent
============

The block has two power domains. ``PD_TOP`` is on the always-on rail VDD and
holds all top logic, the profile SRAMs and the clamps. ``PD_TX`` is on VDD_TX,
which the product's power manager switches outside the chip, and holds the
four partitions. Each partition has its own VDD_TX grid. Both rails are 1.2 V
and share VSS, so no level shifter is needed and no power switch is described.

The power intent is written in UPF 2.1, one file for each level:
``upf/txbf_partition.upf`` and ``upf/txbf_top.upf``. The partition's own file
has one domain on its supply pins VDD and VSS. At the top, those pins join
VDD_TX and VSS.

Static IR drop
--------------

The specification limits the static drop on VDD, on VDD_TX and on VSS to 2%
of 1.2 V (24 mV) at 1.25 times the power of the peak workload, in which every
channel replays full sequences back to back while the next event is armed.
The grids are resistive, so each drop is linear in the load current and a
drop read at the workload's own power is scaled by 1.25. The drops of the two
levels add, because a partition's cells see the top's drop at the partition's
supply pins plus the partition's own drop from them. The limit is shared as
0.4% (4.8 mV) in the partition and 1.2% (14.4 mV) in the top at the
workload's power (*Floorplan and power*, section IR budget). VDD reaches only
the top, so its drop is the top's alone.

Power workload
~~~~~~~~~~~~~~

Sign-off's power check takes its activity from the testbench's workload run
(``test=workload``), on the final netlist at ``typ_1p20V_25C`` in mode
``func``, with ``tx_clk`` at 7.142 ns and ``hclk`` at 10 ns. The run brings up
VDD_TX, loads 128 words of sequence into every channel over AHB-Lite, writes
the profiles and four event-table entries and arms entry 0. It then fires
five events back to back, each strobe arming the next entry while all 64
channels replay sequences of 2,048 symbols (2,560 for entry 3). The bench
measures four symbols a cycle without a gap and 40 cycles for each arm (T15m).
That replay, from the first strobe at ``tx_clk`` edge 174,148 to the end of
the run at 1,267.7 us, is the peak workload of the specification and lasts
about 23.7 us.

Sign-off's configuration of both levels now sets its power window to the
replay, from the run's ``replay_start_ns`` to its ``replay_end_ns``
figure. Before, sign-off averaged the activity over the whole run, of which
the replay is under 2%; the rest is power-up and the sequence load, with
the partition clocks running and the banks mostly idle. R19's figures are
from its sign-off run with the window. The top's are from trial runs of
sign-off's power and IR checks on T15m with the window set by time
(``from_ns`` 1,243,900 and ``to_ns`` 1,267,600) and each partition at its
own replay power (``macro_mw`` 81.01), since no top database of the
committed flow has reached sign-off.

=============================== ====================== ======================
Power at ``typ_1p20V_25C``      Whole run (sign-off)   Replay window
=============================== ====================== ======================
Partition, each                 62.66 mW (R13)         81.02 mW (R19), 81.01 mW (R13)
of which sequence SRAMs         1.14 mW (R13)          11.52 mW (R13)
Top, with its four partitions   292.89 mW (T15m)       369.31 mW (T15m)
=============================== ====================== ======================

In the replay window the top's run takes each partition's power as a given
figure, which sign-off marks as an estimate.

Drops and margins
~~~~~~~~~~~~~~~~~

Each drop is sign-off's worst point on the net. The sum adds the worst point
of each level, which is an upper bound where the two lie apart. VDD_TX is
given for each arm, because the check models the bottom arm's straps
differently from the left arm's (runs/txbf_top_ir.rst); up to T26 the bottom
arm's figure stood as a pending item with a ``tool:`` reason. The left arm
had the same layout turned about the diagonal until T27, which doubled the
bottom arm's VDD_TX straps.

============== ================== ============ ============ ========= ============= ===========
Power          Rail               Partition    Top          Sum (mV)  1.25 x sum    Margin to
                                  (mV)         (mV)                   (mV)          24 mV
============== ================== ============ ============ ========= ============= ===========
Whole run      VDD                none         9.35 (T15m)  9.35      11.69         12.31
               VDD_TX, bottom arm 2.45 (R13)   16.3 (T15m)  18.75     23.44         0.56
               VDD_TX, left arm   2.45 (R13)   3.51 (T15m)  5.96      7.45          16.55
               VSS                1.95 (R13)   12.3 (T15m)  14.25     17.81         6.19
Replay window  VDD                none         16.2 (T15m)  16.2      20.25         3.75
               VDD_TX, bottom arm 2.47 (R19)   21.1 (T15m)  23.57     29.46         -5.46
               VDD_TX, left arm   2.47 (R19)   4.54 (T15m)  7.01      8.76          15.24
               VSS                1.99 (R19)   27.0 (T15m)  28.99     36.24         -12.24
Replay window, VDD                none         13.95 (T23)  13.95     17.44         6.56
T23            VDD_TX, bottom arm 2.47 (R19)   21.10 (T23)  23.57     29.46         -5.46
               VDD_TX, left arm   2.47 (R19)   4.54 (T23)   7.01      8.76          15.24
               VSS                1.99 (R19)   23.60 (T23)  25.59     31.99         -7.99
Replay window, VDD                none         13.79 (T26)  13.79     17.24         6.76
T26            VDD_TX, bottom arm 2.47 (R19)   21.10 (T26)  23.57     29.46         -5.46
               VDD_TX, left arm   2.47 (R19)   4.54 (T26)   7.01      8.76          15.24
               VSS                1.99 (R19)   14.54 (T26)  16.53     20.66         3.34
Replay window, VDD                none         13.78 (T27)  13.78     17.23         6.77
T27            VDD_TX, bottom arm 2.47 (R19)   12.61 (T27)  15.08     18.85         5.15
               VDD_TX, left arm   2.47 (R19)   4.54 (T27)   7.01      8.76          15.24
               VSS                1.99 (R19)   11.47 (T27)  13.46     16.83         7.17
============== ================== ============ ============ ========= ============= ===========

The T27 rows are from the top's sign-off run on T27 (the committed flow
at commit ``631f578`` from synthesis, ECO of commit ``2ba7b60``, on R19),
with each partition at the 81.02 mW of its own sign-off run; the left arm's
VDD_TX figure is the worst point of that arm in the check's own voltage
file. Every rail meets its 1.2% share in the top, and every sum meets the
24-mV limit at 1.25 times the peak workload's power, read as the check
gives it. Two grid changes made the difference. Each VSS tap's TopMetal1
stub now starts at the die edge, so that the tap's TopVia2 cuts stand in two
rows of 20 instead of one: one row had carried the tap's 68 mA across about
0.11 ohm (trial IR2: VSS 14.5 to 11.5 mV; the worst point is now in the
corner, at (1,852.1, 238.5) um). Over the bottom arm a second VDD_TX strap
lies in each gap after a VSS strap, so that each strap carries half the
current; the check still joins each of these straps to the spine only
through its far end (runs/txbf_top_ir.rst), and read 12.6 mV against
21.1 mV on T26 (trial IR3). The left arm, whose straps the check joins
where they meet the spine, reads 4.5 mV with half as many straps, and
remains the better measure of the grid itself.

The T26 rows are from the top's sign-off run on T26 (stages of commit
``17062cd``, ECO of commit ``ca1da29``), with each partition at the
81.02 mW of its own sign-off run; the left arm's VDD_TX figure is the worst
point of that arm in the check's own voltage file. VSS fell from 23.6 to
14.5 mV once the left arm's VSS partition straps were joined to the inner
strip's VSS line (T24: 15.5 mV) and the VSS tap stubs lengthened and the
symbol branches' repeaters made smaller (T26). Its worst point is a
repeater of P0's symbol branch at (2,094.7, 2,521.6) um; the strip's rows
now sit at the level of the partition straps' inner ends. With VDD_TX's
bottom arm taken at the left arm's figure, as the pending item argues,
every rail meets the 24-mV limit at 1.25 times the peak workload's power;
read as the check gives it, VDD_TX does not.

The T23 rows are from the top's sign-off run on the database of the
committed flow (commit ``c6015e8``), with each partition at the 81.02 mW
of its own sign-off run. VDD's drop fell from 16.2 to 13.9 mV once the
strip stages' clock delay chains were built of small buffers (T22 read
17.5 mV at P3's stage with ``sg13g2_buf_16``); VSS's worst point is in the
left arm's inner strip beside ``u_part1``, at (2,118, 2,415) um, where VDD
reads its worst too.

The partition's drop hardly moves with the workload, because its worst
points lie at clock buffers (``clkbuf_7_18_0_tx_clk`` on VDD), whose current
is the same in every window. The top's VDD and VSS drops grow by 73% and 120% in
the replay window. Their worst points move from the outer strips to the left
arm's inner strip, where the symbol clamps and output buffers switch with
the replay: VSS at (2,096.9, 2,234.0) and VDD at (2,112.2, 2,948.9) um. At
the partitions' own pins the top's replay drop is at most 14.7 mV on VSS
(``u_part1``) and 4.5 mV on VDD_TX in the left arm.

On T15m the limit was therefore not met at the peak workload: the top's
VSS alone read 27.0 mV (2.25%) in the replay window, over the 24 mV of the
whole limit before the factor of 1.25, and its VDD read 1.35% against its
1.2% share. On T26 VDD and VSS met the whole limit at 1.25 times the
workload's power (17.2 and 20.7 mV), though VSS's top share was 0.1 mV over
its 1.2%, and VDD_TX met it only on the left arm's figure. On T27 every rail
meets both the top's share and the whole limit (table above).

Isolation
---------

Every partition output passes through a clamp in the top before it reaches
top logic or a port. The clamps are ordinary gates instantiated in the RTL
through the clamp wrapper, so the UPF strategies describe cells that already
exist and nothing is inserted. A clamp to 0 is an AND gate whose second input
is the inverted isolation enable. A clamp to 1 is an OR gate on the isolation
enable.

The power sequencer decides isolation in its ``isolate`` register on
``tx_clk``, which ``test_mode`` forces low. Each partition's strip holds two
copies of that register (``g_stage[p].u_stage``), ``isolate_symbol`` for the
symbol clamps and ``isolate_control`` for the rest, so the enables reach the
far ends of the arms from a register beside the clamps. These two registers
are the isolation signals of the UPF, and isolation begins at their output,
one cycle after the sequencer's decision. In that cycle the partition is
still powered and out of reset, and its symbols pass unclamped. Isolation is
engaged from reset, so every symbol is idle from power-up of VDD. The
sequencer clears ``tx_ready`` before it engages isolation, and the top never
waits on a clamped output.

Clamps
------

One set of clamps exists for each partition ``p`` (0 to 3), under
``g_clamp[p].u_clamps``.

=================== ================== ==== ======== ==== =============
Partition output    Top net            Bits Value    Gate Instance
=================== ================== ==== ======== ==== =============
``sym[127:0]``      ``tx_sym``         128  0 (idle) and2 ``u_symbol``
``busy``            partition busy     1    0        and2 ``u_control``
``ready``           partition ready    1    0        and2 ``u_control``
``underrun``        partition underrun 1    0        and2 ``u_control``
``mem_ack``         memory acknowledge 1    0        and2 ``u_control``
``bist_done``       BIST done          1    0        and2 ``u_control``
``mem_rdata[31:0]`` memory read data   32   0        and2 ``u_control``
``scan_out[3:0]``   ``scan_out``       4    0        and2 ``u_control``
``bist_fail[3:0]``  BIST fail          4    1        or2  ``u_fail``
=================== ================== ==== ======== ==== =============

That is 173 clamps a partition and 692 in all. The symbol clamps are placed
in the inner-edge strip beside the partition's symbol pins, and the control
clamps in the outer strip at its control pins, so that no unclamped partition
output runs far on VDD.

Clamped values
~~~~~~~~~~~~~~

The values are the safe states. An idle symbol fires no pulser. A clamped
``ready`` of 0 refuses strobes, ``busy`` of 0 and ``mem_ack`` of 0 are never
waited on because ``tx_ready`` is already clear, and ``bist_fail`` of 1 marks
every bank as failed if a result were read with VDD_TX off.
