Partition view against flat timing
==================================

The routed top T15m was timed flat with the partition R13 inside it and
again with R13's Liberty view, in ``func`` mode, with sign-off's
extraction at both levels. Every partition port was compared: inputs into
the partition's first registers, its registers to its outputs, and with
them the top paths that end or start at a partition pin, since the view
times those at its pins. The view has no path from an input to an output,
so there are no through paths. The view as R13 wrote it was up to 0.51 ns
optimistic in setup and 0.26 ns in hold. It is now never optimistic, and
at most 70 ps pessimistic.

Causes in the view
------------------

The top drives each partition's ``tx_clk`` straight from its clock gate,
a ``sg13g2_slgcp_1``, which gives the partition pin about 1.05 ns of slew
at the slow corner and 0.35 ns at the fast one. ``write_timing_model``
writes every check as a scalar and every clock-to-output as a table of
load alone, both at the slew set on the port, and R13's view had none set,
so it was characterized at an ideal edge. At 1 ns of slew the partition's
clock tree is 0.27 ns slower, nearly all of it in the root buffer. Flat,
the slow edge shows in the first buffer::

    0.170    1.066    0.920    2.638 ^ g_clock_gate[2].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
             1.070    0.056    2.693 ^ u_part2/clkbuf_0_tx_clk/A (sg13g2_buf_16)
    0.045    0.082    0.381    3.075 ^ u_part2/clkbuf_0_tx_clk/X (sg13g2_buf_16)

``write_timing_model`` also sets the derates, port delays, port loads and
clock insertion aside while it times. The top derates the view's delays
but not its checks, so each check lacked the 5% variation of the
partition's own data and clock paths, up to 0.23 ns at the slow corner and
0.10 ns at the fast one. The ``set_clock_latency -source 0`` of the old
script had no effect for the same reason, and no driving cell was set, so
none was counted into the arcs.

The model keeps only the latest clock-to-output of each output, which the
top then takes for the earliest in a hold check. On 34 outputs (the read
acknowledge, read data, status and BIST flags, each fed by several
registers) the two differ by up to 0.79 ns at the slow corner and 0.27 ns
at the fast one.

The view was written from the flow's single extraction, while sign-off
and flat timing read sign-off's own, whose capacitance is scaled by 1.12
at the slow corner and 0.88 at the fast one. With sign-off's extraction
alone, the outputs' setup error fell from about 0.5 ns to 0.3 ns. Data
inputs were characterized at an ideal edge as well. Views are written one
corner a session, so no corner was mixed.

Faults in the flat check
------------------------

Three faults of the flat check itself hid or inflated the comparison.

- It read the cell Liberty of the kit (revision 0.1.4), while sign-off, the
  flow and the view read the flow platform's (0.1.3), whose delays differ
  by 1 to 2%. With the platform's cells, flat timing of T15m gives the
  sign-off figures: setup -0.522 ns on 45 endpoints (was -0.724 ns), and
  hold +0.023 ns at the fast corner (was -0.011 ns on
  ``u_lane1.stage_steer[1]``).
- The timer's slack at a pin was higher than that of the worst path
  through it by up to 0.39 ns (``u_part2/mem_rdata[0]``, 1.276 ns at the
  pin and 0.887 ns on the path), so slacks are now read from the paths, as
  the worst over each port's pins.
- The top's port budgets count from the register nearest the mean clock
  latency. Flat, the partitions' registers count in that mean, so the two
  sessions pick different registers, about 0.1 ns apart at the slow corner.
  Paths to or from a top port (symbols, scan) are now compared with that
  register's latency taken out.

Fix
---

``flow/txbf_partition/views.tcl`` now:

- reads the corner's own extraction when ``VIEW_SPEF`` names it with
  ``{corner}``, and stops when the extraction leaves loaded nets of the
  database without wires. Given R13's extraction and a later ECO's
  database, it stopped on 8 nets.
- writes the model at 20 points, clock slews of 0, 0.2, 0.5, 1.0 and 1.6 ns
  by data slews of 0, 0.3, 0.8 and 1.6 ns, and joins them into checks
  indexed by both slews and clock-to-outputs indexed by clock slew and
  load.
- adds to each check its share of the 5% variation, measured as the change
  in each input's slack when the project's derates are applied.
- adds a second clock-to-output arc for the earliest arrival, which the
  top takes in hold checks.
- adds a boundary margin of 25 ps (slow and typical) and 20 ps (fast) on
  the safe side of every check and both clock-to-output arcs.

The margin covers what a Liberty pin cannot carry. The top sees the
partition's clock pin as a lumped capacitance, so its clock gate comes out
20 ps slower than flat timing finds with the pin's wire resolved
(``u_part2``: 0.831 ns against 0.810 ns). Without the margin the view was
still up to 23 ps optimistic (slow, ``arm_chan`` setup) and 18 ps (fast,
``arm_start`` setup). The clock tree paths stay scalar at an ideal edge,
because the top's tree reads them so. A view from the routed database now
takes about 2.5 minutes a corner at four threads, against 20 seconds
before. From a placement, whose clock is ideal, a grid of two slews by two
serves, in 25 seconds a corner.

``tests/flat/run.sh`` now fails when the view's slack at a port is higher
than flat timing's by over 5 ps, or when the view has no check where flat
timing has a path. R13's view fails it::

    flat: func slow views: optimistic at 115 checks by over 0.005 ns, worst u_part2 bist_done out setup by 0.507
    flat: func fast views: optimistic at 120 checks by over 0.005 ns, worst u_part0 mem_ack out hold by 0.260

Results
-------

Worst slack over the four partitions in ns, slow corner setup and fast
corner hold, with the view's largest excess over flat timing at any one
partition in parentheses. The symbol and scan rows count from the budget
register, as above.

==============  ===  ===========  ===============  ===============  ==========  ==============  ==============
Port            Dir  Setup, flat  View before      View after       Hold, flat  View before     View after
==============  ===  ===========  ===============  ===============  ==========  ==============  ==============
``arm_chan``    in   2.844        2.815 (+0.019)   2.842 (-0.002)   0.794       0.879 (+0.102)  0.759 (-0.031)
``arm_delay``   in   2.661        2.621 (+0.010)   2.658 (-0.003)   0.375       0.427 (+0.067)  0.339 (-0.030)
``arm_length``  in   2.908        2.860 (+0.003)   2.904 (-0.004)   0.565       0.606 (+0.072)  0.530 (-0.029)
``arm_start``   in   3.409        3.336 (-0.030)   3.407 (-0.002)   0.498       0.546 (+0.059)  0.461 (-0.035)
``arm_valid``   in   2.927        2.900 (-0.019)   2.921 (-0.005)   0.608       0.699 (+0.091)  0.575 (-0.033)
``bist_start``  in   3.111        3.056 (-0.000)   3.106 (-0.005)   0.740       0.812 (+0.087)  0.707 (-0.029)
``fire``        in   2.989        2.943 (-0.023)   2.987 (-0.003)   0.583       0.660 (+0.093)  0.547 (-0.032)
``mem_addr``    in   3.112        3.357 (+0.245)   3.086 (-0.026)   0.448       0.505 (+0.057)  0.418 (-0.029)
``mem_req``     in   3.349        3.525 (+0.224)   3.328 (-0.022)   0.663       0.728 (+0.077)  0.642 (-0.008)
``mem_wdata``   in   2.640        2.855 (+0.235)   2.629 (-0.010)   0.269       0.317 (+0.077)  0.241 (-0.027)
``mem_write``   in   2.952        3.245 (+0.303)   2.925 (-0.027)   0.646       0.731 (+0.084)  0.624 (-0.022)
``rst_n``       in   0.130        0.063 (-0.031)   0.113 (-0.015)   1.173       1.278 (+0.105)  1.147 (-0.026)
``scan_in``     in   none                                           2.134       2.183 (+0.054)  2.095 (-0.038)
``bist_done``   out  2.209        2.703 (+0.507)   2.174 (-0.033)   0.457       0.671 (+0.214)  0.442 (-0.015)
``bist_fail``   out  2.836        3.286 (+0.462)   2.803 (-0.032)   0.461       0.451 (-0.008)  0.446 (-0.015)
``busy``        out  2.495        2.921 (+0.439)   2.459 (-0.033)   0.918       0.920 (+0.002)  0.903 (-0.015)
``mem_ack``     out  0.061        0.552 (+0.490)   0.028 (-0.033)   1.262       1.522 (+0.260)  1.247 (-0.015)
``mem_rdata``   out  0.428        0.898 (+0.470)   0.393 (-0.035)   0.975       1.031 (+0.056)  0.964 (-0.011)
``ready``       out  1.997        2.442 (+0.458)   1.962 (-0.033)   1.019       1.020 (+0.001)  1.003 (-0.015)
``scan_out``    out  -2.723       -2.295 (+0.447)  -2.764 (-0.037)  2.923       2.906 (-0.009)  2.901 (-0.017)
``sym``         out  -3.415       -3.055 (+0.365)  -3.463 (-0.045)  2.606       2.582 (-0.023)  2.592 (-0.013)
``underrun``    out  0.287        0.698 (+0.428)   0.248 (-0.037)   0.944       0.942 (-0.002)  0.930 (-0.014)
==============  ===  ===========  ===============  ===============  ==========  ==============  ==============

Over every port and partition the view's excess is now -32 to -2 ps on
inputs and -70 to -32 ps on outputs in setup at the slow corner, and -40
to -8 ps on inputs and -22 to -11 ps on outputs in hold at the fast
corner. The agreement within a few picoseconds is therefore met only on
the inputs' setup. ``scan_en`` and ``test_mode`` are held constant and
have no path.

What was run and what was not
-----------------------------

The comparison ran on copies of R13's sign-off layout and extraction and
T15m's sign-off netlist and extraction, in ``func`` mode at the slow and
fast corners, with views written from sign-off's extraction. The views
target of the Makefile still passes the flow's single extraction, so its
views keep that error until it passes sign-off's. The typical view was
written but not compared. ``shift`` mode has no view of its own, so the
check compares it with the ``func`` view and does not judge it. Flat timing itself still fails on the top's
own setup, -0.522 ns, as sign-off does.

The margin rests on this one pairing of top and partition. A buffer at
each partition clock pin in the top's tree should shrink the lumped-pin
error, after which the flat check must be run again on the new top and
the margin lowered if it allows.

T22 and T23 on R19
------------------

The same check ran on T22 and on T23, each with R19's sign-off netlist and
extraction inside it, now with the partition clock pins buffered. On T22
flat setup read -0.168 ns in ``func`` and ``txoff`` and -0.006 ns in
``shift``, equal to sign-off's on that database, and the view was 7 ps
optimistic at one hold check of P3's ``sym`` outputs at the fast corner
(the check allows 5 ps). On T23 flat timing passes in every mode at the
slow and fast corners, and no check of ``func`` or ``txoff`` finds the view
more than 5 ps optimistic. ``shift`` is again compared with the ``func``
view and not judged; there the view reads ``u_part1``'s ``rst_n`` up to
0.178 ns better than flat, since the view holds ``test_mode`` at 0.

T33 and T34 on R25 and R26
--------------------------

On T33 (run C6, with R25 inside it) the check failed on one figure: by the
views ``u_part1``'s ``scan_out`` read 14 ps better than flat for hold at the
slow corner (7.741 ns flat). The fault was in the check. A path that ends
at a top port with a port budget counts from the budget reference register,
and the check takes that register's latency out, since the flat and the
view sessions choose different registers (T33: 4.689 ns early and 5.182 ns
late flat, 4.887 and 5.401 ns by the views). OpenSTA times the reference
with the path's own side: in T33's path reports ``scan_out[4]`` is required
at the reference's 5.182 ns for setup and 4.689 ns for hold, and
``trig_fire`` launches at the same two. The check took an output's latency
out early for setup and late for hold, so each output's figure moved by
the reference's spread, which differs between the sessions by 21 ps. With
the sides mended (commit ``6da2b5a``) T33's check passes, the ``scan_out``
figures by the views 7 to 27 ps pessimistic; set to a tolerance of
-0.010 ns it fails, as it should.

On T34 (run C7, with R26 inside it, at commit ``6da2b5a``) the check passes
in every mode. In ``func`` the view is pessimistic at every timed port of
all four partitions, at both corners, by 3 to 53 ps, so it is never
optimistic there (``scan_en`` and ``test_mode`` are held constant). The view's excess over flat timing, over every port and partition
(the symbol and scan rows counted from the budget register, as above):

=================== ============= ============== ==============
Corner              Check         Inputs (ps)    Outputs (ps)
=================== ============= ============== ==============
``slow_1p08V_125C`` setup         -33 to -6      -53 to -22
``slow_1p08V_125C`` hold          -43 to -13     -27 to -3
``fast_1p32V_m40C`` setup         -32 to -6      -29 to -10
``fast_1p32V_m40C`` hold          -33 to -8      -27 to -6
=================== ============= ============== ==============

The narrowest paths across the boundary at the slow corner in ``func``,
flat, are ``u_part0``'s ``mem_ack`` into ``u_access.command_done`` at
+0.250 ns (32 ps less by the view), the power sequencer into ``u_part0``'s
reset synchronizer at +0.550 ns (recovery), and ``u_part2``'s
``arm_chan`` at +2.579 ns, the least of the other inputs.

``shift`` is compared with the ``func`` view and not judged. There the
view reads ``rst_n``'s recovery at the slow corner 15 to 25 ps better than
flat in all four partitions, and 4.14 ns worse at the fast corner; every
other ``shift`` figure is pessimistic. In ``txoff`` the partitions are
unpowered and no path crosses their boundary. The figures are from C7's
flat timing step (``tests/flat/run.sh``, extracted parasitics at both
levels).

T42 on R33
----------

On T42 (run C12, with R33 inside it, at commit ``9f6616c``) the check passes
in every mode. In ``func`` the view is pessimistic at every timed port of
all four partitions, at both corners, by 7 to 44 ps, so it is never
optimistic there (``scan_en`` and ``test_mode`` are held constant). The
view's excess over flat timing, over every port and partition (the symbol
and scan rows counted from the budget register, as above):

=================== ============= ============== ==============
Corner              Check         Inputs (ps)    Outputs (ps)
=================== ============= ============== ==============
``slow_1p08V_125C`` setup         -44 to -14     -33 to -16
``slow_1p08V_125C`` hold          -34 to -7      -34 to -23
``fast_1p32V_m40C`` setup         -36 to -9      -22 to -14
``fast_1p32V_m40C`` hold          -31 to -9      -26 to -19
=================== ============= ============== ==============

The narrowest paths across the boundary at the slow corner in ``func``,
flat, are ``u_part0``'s ``mem_ack`` into ``u_access.mem_req[2]`` at
+0.297 ns (22 ps less by the view), the power sequencer into ``u_part0``'s
reset synchronizer at +0.807 ns (recovery), and ``u_part1``'s
``arm_delay`` at +2.551 ns, the least of the other inputs.

``shift`` is compared with the ``func`` view and not judged. There the
view reads ``rst_n``'s recovery at the slow corner 172 to 184 ps better
than flat in all four partitions, against 15 to 25 ps on T34, and 4.12 ns
worse at the fast corner. Every other ``shift`` figure is pessimistic. The
test reports the slow corner's figures without failing::

    flat: shift slow views, not judged (views written in func): optimistic at 4 checks by over 0.005 ns, worst u_part2 rst_n in setup by 0.184

Flat, that recovery has +2.948 ns at the least (``u_part0``). Why the
difference at the slow corner grew since T34 was not traced. In ``txoff``
the partitions are unpowered and no path crosses their boundary.
Flat setup reads +0.032 ns in ``func`` and ``txoff`` and +0.152 ns in
``shift``, and hold +0.034 ns in every mode, as sign-off reads them on the
views. The figures are from C12's flat timing step (``tests/flat/run.sh``,
extracted parasitics at both levels), which ended ``flat: PASS``.

T44 on R34: coupling at the partition's ports
---------------------------------------------

On T44 (run C13, with R34 inside it, at commit ``629b84c``) the check
failed on one figure: by the slow view ``u_part3``'s ``mem_rdata`` read
hold 22 ps better than flat timing (3.110 ns against 3.088 ns, on bit 28,
from bank 3's read register through the port buffer ``output3214``, a
``sg13g2_buf_1``, into ``u_access.command_rdata[28]``). The fault was in
the flat sessions. The net from ``output3214`` to the clamp gate read
0.0093 pF of wire flat, while the partition's extraction holds 0.0124 pF
for its part and the top's 0.0041 pF for its own. The partition's part
includes a coupling capacitor of 0.0072 pF (at the slow corner's scale of
1.12) between the port node ``mem_rdata[28]`` and a neighbouring net.
``read_spef -path`` joins a partition net to the top's net and adds a
coupling capacitor, reduced to ground, only at a node whose net is the net
being read; a port node resolves to the top's net, so every coupling
capacitor at a partition port was left out of flat timing. Read alone, as
in the partition's sign-off and in ``views.tcl``, the same SPEF counts it,
and the view carries it as the output pin's capacitance. The lost
capacitance made the flat arrival at the clamp gate 31 ps early (6.256 ns
against 6.287 ns, rising, at the slow corner). The same loss made flat
timing optimistic in setup at every partition port with such a capacitor:
R34's slow extraction has 346 coupling capacitors at port nodes, 81 of them
above zero, 0.139 pF in all.

``tests/flat/run.sh`` now reads a copy of the partition's SPEF in which
each coupling capacitor at one of a net's own port nodes is a grounded
capacitor at that node (``tests/flat/spef_ports.py``, commit ``d049a13``).
Run again on C13's sign-off netlists and extractions, the check passes in
every mode at both corners, and the view is 18 to 29 ps pessimistic at the
``mem_rdata`` outputs of all four partitions; the net above then reads
0.0166 pF of wire flat, and 0.0200 pF in all, as by the view. ``shift`` is
still not judged; there the view reads ``rst_n``'s recovery at the slow
corner up to 165 ps better than flat.
