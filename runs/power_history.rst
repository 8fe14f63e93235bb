Power and IR drop before run C7
===============================

*Power intent* gives the power and static IR drop of run C7 (R26 and T34).
This record keeps the figures of the earlier runs and what changed the
drops between them. Every figure is at ``typ_1p20V_25C`` on the testbench's
workload run (``test=workload``), mode ``func``.

Power window
------------

Sign-off first averaged the activity over the whole workload run, of which
the replay is under 2%. The rest is power-up and the sequence load, with the
partition clocks running and the banks mostly idle. Sign-off's configuration
of both levels then set its power window to the replay, from the run's
``replay_start_ns`` to its ``replay_end_ns`` figure. R19's figures are from
its sign-off run with the window. The top's T15m figures are from trial runs
of sign-off's power and IR checks with the window set by time (``from_ns``
1,243,900 and ``to_ns`` 1,267,600) and each partition at its own replay power
(``macro_mw`` 81.01), since no top database of the committed flow had then
reached sign-off.

=============================== ====================== ==============================
Power                           Whole run (sign-off)   Replay window
=============================== ====================== ==============================
Partition, each                 62.66 mW (R13)         81.02 mW (R19), 81.01 mW (R13)
of which sequence SRAMs         1.14 mW (R13)          11.52 mW (R13)
Top, with its four partitions   292.89 mW (T15m)       369.31 mW (T15m)
=============================== ====================== ==============================

In the replay window the top's run takes each partition's power as a given
figure, which sign-off marks as an estimate.

Drops and margins
-----------------

Each drop is sign-off's worst point on the net, and the sum adds the worst
point of each level. VDD_TX is given for each arm, because the IR check
models the bottom arm's straps differently from the left arm's
(runs/txbf_top_ir.rst); up to T26 the bottom arm's figure stood as a pending
item with a ``tool:`` reason. The left arm had the same layout turned about
the diagonal until T27, which doubled the bottom arm's VDD_TX straps.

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

On T15m the limit was not met at the peak workload. The top's VSS alone read
27.0 mV (2.25%) in the replay window, over the 24 mV of the whole limit
before the factor of 1.25, and its VDD read 1.35% against its 1.2% share.
The partition's drop hardly moves with the workload, because its worst
points lie at clock buffers (``clkbuf_7_18_0_tx_clk`` on VDD), whose current
is the same in every window. The top's VDD and VSS drops grew by 73% and
120% in the replay window. Their worst points moved from the outer strips to
the left arm's inner strip, where the symbol clamps and output buffers
switch with the replay: VSS at (2,096.9, 2,234.0) and VDD at (2,112.2,
2,948.9) um. At the partitions' own pins the top's replay drop was at most
14.7 mV on VSS (``u_part1``) and 4.5 mV on VDD_TX in the left arm.

The T23 rows are from the top's sign-off run on the database of the
committed flow (commit ``c6015e8``), with each partition at the 81.02 mW of
its own sign-off run. VDD's drop fell from 16.2 to 13.9 mV once the strip
stages' clock delay chains were built of small buffers (T22 read 17.5 mV at
P3's stage with ``sg13g2_buf_16``). VSS's worst point is in the left arm's
inner strip beside ``u_part1``, at (2,118, 2,415) um, where VDD reads its
worst too.

The T26 rows are from the top's sign-off run on T26 (stages of commit
``17062cd``, ECO of commit ``ca1da29``). VSS fell from 23.6 to 14.5 mV once
the left arm's VSS partition straps were joined to the inner strip's VSS
line (T24: 15.5 mV) and the VSS tap stubs were lengthened and the symbol
branches' repeaters made smaller (T26). Its worst point is a repeater of
P0's symbol branch at (2,094.7, 2,521.6) um. VDD and VSS met the whole limit
at 1.25 times the workload's power (17.2 and 20.7 mV), though VSS's top
share was 0.1 mV over its 1.2%, and VDD_TX met it only on the left arm's
figure.

The T27 rows are from the top's sign-off run on T27 (the committed flow at
commit ``631f578`` from synthesis, ECO of commit ``2ba7b60``, on R19). Every
rail met both the top's share and the whole limit, read as the check gives
it. Two grid changes made the difference. Each VSS tap's TopMetal1 stub now
starts at the die edge, so that the tap's TopVia2 cuts stand in two rows of
20 instead of one. One row had carried the tap's 68 mA across about
0.11 ohm (trial IR2: VSS 14.5 to 11.5 mV, the worst point then in the
corner, at (1,852.1, 238.5) um). Over the bottom arm a second VDD_TX strap
lies in each gap after a VSS strap, so that each strap carries half the
current (trial IR3: 21.1 to 12.6 mV).

T28 and T31 read VSS 0.956%, VDD 1.149% and 1.147%, and VDD_TX 1.051%
(records 61 and 69), with each partition at the power of R19's sign-off run.
