Trials M1 and M2: the partition ECO's route mend
================================================

The partition's ECO routes the whole block again from its guides and then
runs ``mend_route_markers`` (flow/common/eco.tcl): for up to three rounds it
shifts every standard cell within 1 um of a router marker by two sites, pads
and legalises those cells alone, and routes again the nets whose pins moved
and the nets that the markers name. Its earlier forms left C3's 4 markers
(record 71), and every ECO since commit ``464767e`` has routed clean, so the
mend in its present form had never run on a marker. Two trials gave it
markers on R26: M1 stops the router early, and M2 plants the cell overlap
that run C3 met (record 71). Neither was cleared by the mend in its own
terms. In M2 its legalisation removed the fault, but the router in the same
session went on reporting the markers where the cells had been. Both runs
end with ``FLW 949``.

Setup
-----

Both trials ran in a scratch clone of commit ``6485f8f`` whose build folder
is a copy of run C7's partition (R26). The ECO loads ``5_route.odb``
(``load_design 5_route.odb`` in eco.tcl), which the final stage writes
(``do-5_route``, a copy of ``5_3_fillcell.odb``) and the ECO never writes.
In the copy it was byte for byte equal to ``5_3_fillcell.odb``, and make
reported every stage up to ``final`` up to date, so C7's pre-ECO database
was the input and ``make final`` was not run again. The ECO overwrites only
``6_1_fill.odb``, ``6_final.*`` and ``7_eco1_*.odb``. Only the ECO stamp
was deleted before each trial. The runs used 8 threads (``NUM_CORES``), one
at a time.

.. code-block:: sh

   # M1: the router's rounds capped
   rm build/txbf_partition/stamps/eco.stamp
   make eco BLOCK=txbf_partition ECO_ROUTE_ITERATIONS=2

   # M2: two planted overlaps, router capped at 9 rounds
   make eco BLOCK=txbf_partition ECO_SCRIPT=flow/trials/eco_overlap.tcl ECO_ROUTE_ITERATIONS=8

   # Fresh-session check of M2's written routing
   openroad -threads 8 -no_init -no_splash -exit fresh.tcl
   #   read_db build/txbf_partition/results/6_1_fill.odb
   #   detailed_route -output_drc fresh_session_drc.rpt -verbose 1 -droute_end_iter 0

``flow/trials/eco_overlap.tcl``, run with the eco.tcl of commit ``6485f8f``, renames
``detailed_placement``, sources flow/common/eco.tcl unchanged, and after the
ECO's first legalisation moves two ``sg13g2_buf_4`` cells four sites
(1.92 um) to the right. Each lands on the scan register that abutted it,
with its ``A`` pin over the register's ``SCE`` pin, which is C3's fault.
Both cells are left ``PLACED``. The two cells are the first such pairs by
name:

.. code-block:: text

   [INFO FLW-0900] planted overlap: load_slew14127 moved from (518.88, 306.18) um by 1.92 um onto g_bank\[2\].u_bank.u_sram.rdata\[36\]$_DFF_P_ (sg13g2_sdfrbpq_1)
   [INFO FLW-0900] planted overlap: place10499 moved from (856.32, 464.94) um by 1.92 um onto g_bank\[2\].u_bank.u_host_access.row\[0\]$_DFF_P_ (sg13g2_sdfrbpq_1)

With ``-droute_end_iter N`` the router runs rounds 0 to N, so
``ECO_ROUTE_ITERATIONS=2`` gives three rounds and ``8`` gives nine. The
mend routes with the same limit.

M1: router stopped early
------------------------

The first three rounds matched C7's ECO exactly (8,410, 1,252 and 858
markers), and the router stopped with 858. Every mend round left more
markers than it started with:

======================= ======= ============ ======================= =========================
Route                   Markers Cells moved  Nets routed again       Router rounds, markers
                        before               (moved pins + named)
======================= ======= ============ ======================= =========================
ECO route (C7: 20)      none    none         29,564, all             8,410, 1,252, 858
Mend round 1            858     886          2,776 + 689             5,628, 1,828, 1,767
Mend round 2            1,767   954          2,713 + 1,329           7,064, 2,614, 2,482
Mend round 3            2,482   1,108        3,069 + 1,745           8,530, 3,200, 3,056
======================= ======= ============ ======================= =========================

.. code-block:: text

   [INFO FLW-0947] route mend, round 1: 858 markers, 886 cells moved at them
   [INFO FLW-0948] route mend, round 1: 2776 nets with moved pins and 689 nets named by the markers to route again
   ...
   [WARNING FLW-0949] route mend: 3056 markers left after three rounds

The report left 1,952 shorts, 1,102 metal spacings, one non-sufficient
metal overlap (NS Metal) and one recheck. Each mend round opens with
whole-block pin access (29,598 instances, 1:20 to 1:24) and track
assignment of every guide (90,105 vertical wires against the first route's
89,708). Round 0 then takes the count from the carried markers to
5,628 to 8,530, close to the 8,410 of a route from scratch. Because the
round count is capped, each mend round ends about where the first route
stood after its third round, and it starts from more disturbed wiring each
time. At this marker count the shift moves close to a thousand cells and
rips up 3,500 to 4,800 nets, which only adds work. C7's ECO shows what the
router does on its own from the same 858 markers: 6, 2, 2 and 0 in four
more rounds.

M2: planted overlaps
--------------------

The ECO route ended after its nine rounds with exactly the 4 markers of C3's
kind, both at the planted pins (8,431, 1,279, 857, 14, 8, 8, 4, 4, 4):

.. code-block:: text

   violation type: Short        net:g_bank\[2\].u_bank.u_sram.addr_q\[4\] net:net12274   (861.0650, 466.5600) - (861.1300, 466.6650) Metal2
   violation type: Cut Short    same nets                                               (861.0700, 466.6100) - (861.1250, 466.6150) Via1
   violation type: Metal Spacing net:net10494 net:net12142                              (523.5600, 307.8150) - (523.6250, 308.0050) Metal2
   violation type: Cut Spacing  same nets                                               (523.5550, 307.8650) - (523.6300, 307.9550) Via1

``net10494`` and ``g_bank[2].u_bank.u_sram.addr_q[4]`` drive the two
buffers' ``A`` pins. ``net12142`` and ``net12274`` are the registers'
scan enables.

======================= ======= ============ ======================= =========================
Route                   Markers Cells moved  Nets routed again       Router rounds, markers
                        before               (moved pins + named)
======================= ======= ============ ======================= =========================
ECO route               none    none         29,564, all             8,431 ... 4 (9 rounds)
Mend round 1            4       4            16 + 4                  68, 13, 13, 4, 4, 4
Mend round 2            4       2            12 + 4                  40, 8, 8, 4, 4, 4
Mend round 3            4       2            6 + 4                   39, 9, 10, 4, 4, 4
Antenna route (2 nets)  4       none         2                       14, 4, 4, 4, 4
Antenna mend, round 1   4       2            6 + 4                   42, 4, 4, 4, 4
Antenna mend, round 2   4       2            0 + 4                   42, 4, 4, 4, 4
Antenna mend, round 3   4       2            0 + 4                   42, 4, ...
======================= ======= ============ ======================= =========================

Both mends ended with ``[WARNING FLW-0949] route mend: 4 markers left after
three rounds``. The final 7_eco_drc.rpt is identical to the one written
before the mend, with the same four boxes to the fourth decimal. The
router skipped its later rounds as stubborn (``DRT-0200 Skipping iteration
6``).

The written database shows that the first round did move the fault away.
The buffers and registers are no longer overlapping, and the ECO's final
``check_placement`` passed:

======================================================= ============================ ============================
Cell                                                    Planted, x (um), row y       Final, x (um), row y
======================================================= ============================ ============================
``load_slew14127`` (sg13g2_buf_4)                       520.80 to 524.64, 306.18     520.32 to 524.16, 294.84
``g_bank[2].u_bank.u_sram.rdata[36]$_DFF_P_``           522.72 to 539.52, 306.18     519.36 to 536.16, 306.18
``place10499`` (sg13g2_buf_4)                           858.24 to 862.08, 464.94     854.40 to 858.24, 464.94
``g_bank[2].u_bank.u_host_access.row[0]$_DFF_P_``       860.16 to 876.96, 464.94     859.68 to 876.48, 464.94
======================================================= ============================ ============================

In the final DEF the four named nets reach the pins where they now stand,
with Via1 at (523.20, 296.94), (520.32, 307.86), (857.28, 466.62) and
(860.64, 466.62) um. No shape of the four nets lies inside any marker box.
A router in a fresh session on the written ``6_1_fill.odb`` counted 0
markers before its first round. The ECO's session counted 4 on the same
wiring at the start of every later route. The markers that the mend reads
are therefore the router's own stale state at the boxes where the pins had
been, and not faults in the layout. Rounds 2 and 3 of each mend then shifted
the two registers that now cover those boxes, which had no fault. In the
antenna mend they were legalised back to their own sites (``0 nets with
moved pins``).

Run times
---------

==================== ===================================================================
Run                  Time
==================== ===================================================================
C7's ECO (R26)       about 15 minutes, clean in its seventh round
M1                   ECO route 5:24 after 1:21 of pin access. The three mend rounds took
                     5:09, 4:57 and 4:56 (pin access and route), about 15 minutes
M2                   2,309 s for the stage (38.5 minutes). ECO route 8:59. Each of the
                     six mend rounds took 3.2 to 3.6 minutes, 1:26 to 1:37 of which was
                     pin access of the whole block, about 20 minutes in all
Fresh-session check  2:50
==================== ===================================================================

Conclusion
----------

The mend never cleared a marker as the flow counts them. It made M1's count
grow from 858 to 3,056. In M2 it legalised the planted fault away in its
first round, but it could not see that result, so it spent five more rounds
on two healthy registers and ended with a warning and a report of four
markers that are not in the layout. The part that removed the fault was
the legalisation of overlapping cells. The ECO already legalises every new
and resized cell before it routes, and that is what removed C3's cause
(commit ``464767e``). The step can be taken out. A marker that the router
leaves is then reported as it stands, in 7_eco_drc.rpt and by sign-off's
routing and DRC checks.

What was not run or checked:

- M1's ``make`` ended with its shell 16 minutes in (``make: *** [Makefile:105:
  eco] Error 2``, 06:07). OpenROAD ran on and wrote its log through the
  mend's ``FLW 949``, and was then stopped in the antenna route. M1 wrote
  no database.
- M2's first attempt stopped after 42 s with ``[ERROR ODB-0359] Attempt to
  change the origin of LOCKED instance load_slew14127``. The wrapper now
  frees the buffer before moving it.
- Sign-off DRC was not run on M2's GDS. The fresh-session count used the
  router with ``read_db`` alone, not the flow's load script. Its report
  after round 0 (31 markers) comes from that round's own rerouting, as the
  mend rounds' round 0 does (4 to 68 in M2).
- No trial had the flow's own limit of 20 rounds. With 20 rounds, M2's ECO
  route would have run 11 more stubborn rounds on the same 4 markers.
- The timing, antenna and fill results of M1 and M2 were not read. Neither
  database is used.

The step was taken out of flow/common/eco.tcl after these trials (record 73). The wrapper's message number was 900 in the trials and is 1045 in the committed copy.
