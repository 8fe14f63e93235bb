Top VDD_TX drop in the bottom arm
=================================

The two arms of the top carry the same VDD_TX grid turned about the
diagonal, yet sign-off's IR check reads 3.5 mV in the left arm and 16.3 mV in
the bottom arm of T15m (1.36% against 1.2%). This record shows where the
difference comes from in the check's own current files, and the three grids
that were tried to avoid it. Each trial edits T15m's routed database by
script (the bottom arm's VDD_TX spine only) and runs ``signoff run --only
ir`` on it, with each partition at R13's sign-off power (62.66 mW).

Cause
-----

The solver writes each resistor it builds, with the current through it, to
``ir/VDD_TX.current.csv``. In the left arm a strap (horizontal, TopMetal2's
preferred direction) joins the spine's edge chain where it meets it, and its
current leaves the spine there (T15m, strap at y = 3,238 um)::

    TopMetal2,25.0,3113.32,TopMetal2,25.0,3238.0,0.001671
    TopMetal2,25.0,3238.0,TopMetal2,40.0,3238.0,0.0007898
    TopMetal2,40.0,3238.0,TopMetal2,50.0,3238.0,0.0007898

In the bottom arm each strap runs across the preferred direction. Its nodes
lie on its centre line from y = 34 um up, and the lowest of them carry no
current. The strap's only resistor to the spine runs from its far end
(y = 2,084 um) to the spine's centre line (y = 19 um), 2,065 um in one
piece (same strap at x = 3,238 um)::

    TopMetal2,3238.0,34.0,TopMetal2,3238.0,44.0,0.0
    TopMetal2,3238.0,44.0,TopMetal2,3238.0,54.0,0.0
    TopMetal2,3238.0,2084.0,TopMetal2,3243.0,19.0,0.003902

Every one of the 26 VDD_TX straps of the bottom arm has such a resistor
(3.4 to 4.9 mA each) and no other join, so each partition's current runs up
to the far end of the strap and back down its centre line. In the layout the
strap overlaps the spine over its full 20 um width, and the two are one
shape on TopMetal2. The VSS straps of the same arm end 5 um short of the
VDD_TX spine and reach their TopMetal1 spine through TopVia2 arrays, so they
form no such shape, and VSS reads 9.2 to 10.5 mV in both arms.

Trials
------

=========== ================================================ ============ =============
Trial       Bottom-arm VDD_TX spine                          VDD_TX drop  Far-end join
=========== ================================================ ============ =============
T15m        20 um, y = 9 to 29 um                            16.3 mV      every strap
E5          19 um, y = 9 to 28 um                            17.0 mV      every strap
E6b         two lines, y = 9 to 16.5 and 21.5 to 29 um       17.2 mV      every strap
E7          two lines, y = 9 to 17 and 22 to 29 um           17.4 mV      every strap
=========== ================================================ ============ =============

E5 tested the idea that a narrower spine brings its centre nodes within the
strap's node pitch. E6b and E7 split the spine into two lines 5 um apart, so
that the upper line's centre lies 8.75 and 8.5 um below the strap's first
node, under the 10-um pitch. In all three the current file still shows one
resistor per strap from its far end to the spine, and the drop rose with the
spine's smaller cross-section. E6 first ran without the partitions' power
(the partition's GDS had changed under its sign-off run) and read 0 mV on
VDD_TX; it was run again as E6b with the power given.

A grid that needs no merged strap, such as a TopMetal1 spine for VDD_TX with
the straps joined to it by TopVia2 arrays as the VSS straps are, would take
the TopMetal1 that the VSS spine uses under it. It was not tried.

Standing figure
---------------

The row stays pending with a ``tool:`` reason. The smallest own figure for
the bottom arm is the left arm's, 3.5 mV at T15m on the mirror-image grid,
read by the same check.

The floorplan document's resistive estimate of the top's share, 14.4 mV at
sign-off's partition power, adds the worst spine, strap and stub drops in
series, with each partition's load spread evenly along its straps. It leaves
out the partition's own TopMetal1 grid, which joins every strap at each
crossing and carries part of the current in parallel. That is the likely
reason why the solver reads about a quarter of the estimate in the left arm;
no trial has separated the two.

Check run again on signoff 1.6d
-------------------------------

The ``tool:`` row was run again with the current release of the sign-off
command (``signoff run signoff/txbf_top.toml --only ir`` on T23, 2026-12-26).
It read the same figures as the T23 sign-off run: VDD_TX 1.7585% (21.1 mV)
at ``u_part3`` (3,725.19, 1,044.21) um, VDD 1.1623% (13.9 mV), VSS 1.9663%
(23.6 mV). The bottom arm's reading did not change, so the row stays.

The same run's VSS current file shows a comparable cut in the left arm's
inner strip. The strip's TopMetal1 VSS line is one shape from the bottom
edge to the top edge (x = 2,102.82 to 2,107.82 um), with via stacks to
every rail, but the solver's nodes on it form two chains: the slice
between the corner's TopMetal2 VSS line at y = 2,114 um and y = 2,139 um
ends there, and the chain above it, from y = 2,150.82 um on, carries
2.2e-14 A from below. Every row of the strip above the corner then reads
22 to 23 mV, against 11.0 to 11.6 mV in the rows just below, and the
strip is fed through its far end. Unlike the bottom arm's VDD_TX, this
one has a fix in the layout that is also a stronger grid: from T24 on each
VSS partition strap of the left arm runs on onto the strip's VSS line with
TopVia2 cuts (doc/floorplan.rst, *Power grid*), so the line is fed every
78 um along the strip.

Twice the straps (trial IR3)
----------------------------

The check was run again on signoff 1.6d on T26's database with the VSS
stubs of trial IR2 (VDD_TX 21.1 mV, the same figure), so the solver still
joins each bottom-arm strap to the spine only through its far end. Since
the whole of each strap's current then runs up the strap and back, the
figure falls with the current per strap. Trial IR3 put a second VDD_TX
strap over the bottom arm in the middle of each gap after a VSS strap
(9.575 um from each neighbour, TopMetal2 from 25.5% to about 38% over the
bottom arm), on T26c's database, and read VDD_TX 12.7 mV (1.055%) at u_part3
against 21.1 mV. The solver's model of these straps is unchanged; the left
arm, whose straps it joins where they meet the spine, reads 4.5 mV with
half as many, and stays the better measure of the grid itself. The flow
draws the second straps from commit ``631f578``.

