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
measures four symbols a cycle without a gap and 39 or 40 cycles for each arm
(run C12). That replay, from the first strobe at ``tx_clk`` edge 174,148 to the
end of the last sequence, is the peak workload of the specification.
Sign-off's configuration of both levels sets its power window to it, from
the run's ``replay_start_ns`` figure to its ``replay_end_ns`` (1,243.765 to
1,267.584 us, 23.8 us in all, run C12).

The figures below are from the sign-off runs of run C12, the partition R33
and the top T42 of commit ``9f6616c``. The figures of earlier runs, over the
whole workload run as well as the replay, are kept in
runs/power_history.rst.

=============================== ==================
Power at ``typ_1p20V_25C``      Replay window
=============================== ==================
Partition, each (R33)           81.54 mW
of which sequence SRAMs         11.54 mW
of which clock network          32.38 mW
Top, with its four partitions   370.91 mW (T42)
of which the top's own cells    44.33 mW
of which profile SRAMs          0.40 mW
=============================== ==================

The top's run counts each partition at the 81.54 mW of the partition's own
run, a given figure that sign-off marks as an estimate. The activity comes
from a simulation without cell delays, so glitch power is left out. At
1.2 V a partition draws 68.0 mA in the replay.

Drops and margins
~~~~~~~~~~~~~~~~~

Each drop is sign-off's worst point on the net in the replay window. The sum
adds the worst point of each level, which is an upper bound where the two
lie apart. VDD_TX is given for each arm, because the IR check models the
bottom arm's straps differently from the left arm's (runs/txbf_top_ir.rst).
The left arm's figure is the worst partition pin of that arm in the check's
own voltage file.

================== ============= ============= ========= ============= ===========
Rail               Partition     Top (mV,      Sum (mV)  1.25 x sum    Margin to
                   (mV, R33)     T42)                    (mV)          24 mV
================== ============= ============= ========= ============= ===========
VDD                none          13.14         13.14     16.43         7.57
VDD_TX, bottom arm 2.06          12.69         14.75     18.44         5.56
VDD_TX, left arm   2.06          4.57          6.63      8.29          15.71
VSS                1.99          12.37         14.36     17.95         6.05
================== ============= ============= ========= ============= ===========

Every rail meets the top's 1.2% share (14.4 mV) and the partition's 0.4%
(4.8 mV), and every sum meets the 24-mV limit at 1.25 times the peak
workload's power, read as the check gives it. The worst points are:

================== ========= =================================================
Rail               Level     Worst point (um, in the level's own frame)
================== ========= =================================================
VDD                top       ``clkrep_93`` (3,802.8, 67.5), beside P3's
                             strip stage in the bottom outer strip
VSS                top       ``clkload251`` (698.9, 1,984.2),
                             in the corner beside SRAM 0's interface
VDD_TX             top       ``u_part3`` (3,725.2, 1,044.2), bottom arm; left
                             arm 4.57 mV at ``u_part1``
VDD                partition ``clkbuf_7_32_0_clock_entry_net`` (859.4, 703.6)
VSS                partition ``_28304__13871`` (528.1, 804.9)
================== ========= =================================================

At the partitions' own pins the top's VSS drop is at most 10.7 mV
(``u_part1``). The IR check joins each bottom-arm VDD_TX strap to its spine
only through the strap's far end, so that the strap's whole current runs up
it and back. Its 12.69 mV there is therefore pessimistic against the left
arm's 4.57 mV, on the same grid turned about the diagonal with half as many
straps.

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
``ready`` of 0 refuses strobes, and ``busy`` of 0 and ``mem_ack`` of 0 are
never waited on because ``tx_ready`` is already clear. A clamped
``bist_fail`` of 1 would mark every bank as failed, but no result is taken
with VDD_TX off, since a power-down aborts BIST, and ``BIST_RESULT`` keeps its
value through a power-down.
