Sign-off history
================

The block was first signed off on databases that the committed flow could
not build again in one run. This file follows it from that sign-off, through
the clean rebuilds, to run C12 at commit ``9f6616c`` (release 1.1), runs
C13 to C16, and run C17 at commit ``5c28de5`` (release 1.2), whose figures
the README gives. The tool's own lines and the figures of each run are in
runs/runs.rst, under the record numbers given here.

Releases and clean rebuilds
---------------------------

A clean rebuild is ``make signoff`` in one invocation on a clean clone, with
an empty build folder.

============== ================ ============================================ ===================================================
Commit         Runs             How the databases were built                 Verdict
============== ================ ============================================ ===================================================
``56cb35d``    R19, T28         R19's stages (ECO of ``c0f40a4``); T28 in    ``SIGNOFF PASS`` at both levels (T28: record 61),
                                two invocations, synthesis to the ECO at     ``--release`` passes (30 and 31 checks, as the
                                ``631f578``, then the ECO alone at           README of ``a219063`` gives them); declared
                                ``a58e895``                                  release 1.0
``bb2097b``    C1: R20, T29     clean rebuild, 282 minutes                   partition passes (R19 bit for bit); top fails
                                                                             setup by 0.056 ns (record 64)
``a8f20cc``    C2: R21, T31     clean rebuild, 259 minutes                   ``SIGNOFF PASS`` at both levels, ``--release``
                                                                             passes (record 69)
``b35181f``    C3: R22          clean rebuild, stopped in the partition's    not signed off (record 71)
                                ECO on 4 route markers
``0583460``    C6: R25, T33     clean rebuild                                partition passes; top fails on fanout alone
                                                                             (record 72)
``6da2b5a``    C7: R26, T34     clean rebuild, 147 minutes, begun on         ``SIGNOFF PASS`` at both levels, ``--release``
                                ``90bcf61``                                  passes (record 72)
``5720bb9``    C8: R28, T36     clean rebuild                                partition fails setup by 0.195 ns; top fails
                                                                             only ``levels`` (record 73)
``6e25604``    C9: R31, T38     clean rebuild, 124 minutes, begun on         ``SIGNOFF PASS`` at both levels; the clamp
                                ``d06d99a``                                  table test fails (record 74)
``f8c504b``    C10: R32, T40    clean rebuild, stopped after the top's       partition passes (R31 bit for bit); top not
                                second ECO pass                              signed off (record 75)
``cbd025d``    C11: T41         two invocations in one clone                 top passes; not counted (record 75)
``9f6616c``    C12: R33, T42    clean rebuild, 129 minutes                   ``SIGNOFF PASS`` at both levels, every own
                                                                             check passes, ``--release`` passes (30 and
                                                                             31 checks); declared release 1.1 (record 75)
``629b84c``    C13: R34, T44    begun as a clean rebuild of ``c89d32a``;     ``SIGNOFF PASS`` at both levels; the strict
                                the top's ECO passes rebuilt and ``make      antenna check and the flat test's view
                                signoff`` run again in the same clone at     comparison fail (record 76)
                                ``629b84c``; not one invocation
``0038852``    C14: R35, T45    clean rebuild, stopped in the top's          not signed off (record 77)
                                detailed routing
``d2c9f62``    C15: R35, T46    clean rebuild, 140 minutes                   partition passes; top fails setup by 0.0094 ns
                                                                             on 2 endpoints; every own check passes
                                                                             (record 77)
``b84d67a``    C16: R35, T47    clean rebuild, 133 minutes                   ``SIGNOFF PASS`` at both levels; every own
                                                                             check passes but the strict antenna check
                                                                             (2 gate shapes at 220.61); ``--release``
                                                                             not run (record 78)
``5c28de5``    C17: R35, T48    clean rebuild, 139 minutes                   ``SIGNOFF PASS`` at both levels, every own
                                                                             check passes, ``--release`` passes (30 and
                                                                             31 checks); declared release 1.2 (record 79)
============== ================ ============================================ ===================================================

Release 1.0 was declared in the README of commit ``a219063`` as "the block
at the commit that carries this section", on T28 and R19. Commit
``56cb35d`` changed only the README, to name the release by a tag ``v1.0``,
which was never made in the repository. The release does not rebuild. T28
was built in two invocations of the flow at two commits, and the clean
rebuild of ``bb2097b``, whose flow is that of ``56cb35d`` with two more own
checks in ``make signoff`` (the reference model and the four-state reset
check), gave a top (T29) that missed setup by 0.056 ns on two endpoints
from ``u_mbist.state[1]`` into ``u_lane1.d_sum[9]``. Two causes were found
(record 64): the top's clock-tree stage took instances in odb handle order,
which varies from run to run, and the ECO timed the nets that it changed by
placement estimates.

Commit ``a8f20cc`` was the first to rebuild to ``SIGNOFF PASS`` at both
levels (run C2). Its top T31 routed globally with 301 overflows, which only
the detailed router cleared, and its flat timing test took the budget
reference's latency out of a top output on the wrong side. The checks that
the flow and ``make signoff`` run since commit ``9f71f17`` fail on T31: the
global route's check of partition pins in gcells under a partition (512 of
1,068 pins) and the clamp check (a symbol clamp 508 um along the strip from
its pin), both in record 70.

Run C7 began on a clone of ``90bcf61`` and was moved to ``6da2b5a`` during
its partition's ECO, before its flat timing step. ``6da2b5a`` changes only
the flat timing test (tests/flat/flat.tcl), so every file that the run had
read before the move was unchanged. The four commits after it
(``734da44`` to ``6485f8f``) change only the README, the run records,
runs/signoff.csv and the layout pictures.

What closed after run C2
------------------------

Each item closed at its cause (records 70 to 72).

- The top's global route ends with no overflow (T31: 301 at the bottom
  arm's symbol pins). The partition's symbol pins are 0.30 um deep, so that
  each lies in the top's own gcell past the partition's edge, and the top's
  placement moves each symbol clamp level with its pin, as the floorplan
  has it. The global route fails on any partition pin in a gcell wholly
  under its partition, and the clamp check holds every clamp within its
  strip's width. The top's detailed route took 16.2 minutes (T31: 32.7).
- The partition's ECO frees every cell that it resized before legalising,
  as the top's ECO does. Two resized buffers left locked over their
  neighbours had kept 4 route markers for 60 rounds (run C3).
- The partition's tree stage moves each register that the tree builder hung
  on an upper tree net to the nearest leaf net (R22: 183 ps of clock-pin
  slew at one, against 150).
- The partition's ECO sizes up the driver of each SRAM input pin whose slew
  on the extracted wires lies within its 20% margin of the SRAM's Liberty
  limit, which ``repair_design`` did not repair there (R23: bank 1's memory
  enable at 0.655 ns against 0.5952).
- The top's placement and tree stages split each net over the Liberty
  fanout limit of 8, which ``repair_design`` reported as repaired and left
  (T33: 11 repeaters of 16 and 17 loads on the symbol isolation enables,
  once the clamps stood in a row).
- The flat timing test takes the budget reference's latency out of a top
  output's slack on the path's own side, as OpenSTA times it. It had read a
  14-ps optimism on T33 that was not there.

================================== ======================== ========================
Figure                             C2 (R21, T31)            C7 (R26, T34)
================================== ======================== ========================
Partition setup, slow, ``func``    +0.136 ns                +0.0115 ns
Partition setup, slow, ``shift``   +0.070 ns                +0.960 ns
Top global-route overflow          301                      0
Top global-route wire              3.796 m                  3.711 m
Top detailed route                 32.7 minutes             16.2 minutes
Top setup, slow corner             +0.133 ns                +0.156 ns
Top hold, fast corner              +0.0506 ns               +0.0499 ns
Top clock-pin slew, typical        85.2 ps                  71.7 ps
Top port skew, worst               0.296 ns                 0.402 ns
Strict antenna check, worst ratio  200.23 (limit 220)       none over 200
Top VDD drop                       1.147%                   1.054%
Top VSS drop                       0.956%                   0.928%
Top VDD_TX drop, bottom arm        1.051%                   1.050%
================================== ======================== ========================

The partition's setup margin in ``func`` fell to +0.0115 ns on the port
path from ``mem_wdata[27]`` into bank 3's host port register, which counts
from the 4.0-ns input budget. Flat timing reads that path with the top's
real drivers at +2.75 ns (T34, ``u_part3``).

What changed for the top, T18 to T31
------------------------------------

Each change came with the run that showed its cause (records 36 to 69, and
*Floorplan and power*):

- Both profile SRAMs face the corner, and SRAM 0's interface and lane 0's
  logic have fences that hold their own gates (T18 to T22).
- Each strip stage is clocked from its partition's trunk, matched to the
  partition's registers after each legalisation, and each stage's symbol
  isolation register has a branch of its own from the register tree's root
  at the registers' mean. The top's register tree is delayed to the
  partitions' mean (T23: 0.895 ns of port skew; from T24 on, 0.28 to
  0.37 ns).
- The left arm's VSS partition straps run on onto the inner strip's VSS
  line, and the VSS tap stubs reach 40 um past their taps and start at the
  die edge, which doubles each tap's TopVia2 cuts (VSS 23.6 mV on T23, 14.5
  on T26, 11.5 on T28 and T31, 11.1 on T34).
- A second VDD_TX strap lies in each gap over the bottom arm (VDD_TX 21.1 mV
  there on T26, 12.6 on T28 to T34, as the IR check reads that arm).
- No hold repair on ideal clocks, where the partition views read the
  partition outputs 0.68 ns early (T24: 1,494 hold buffers at placement;
  T26 to T31: 556 after the tree).
- The ECO buffers the long wires of gates that have no larger size on paths
  under 0.30 ns, repairs hold from the ports with a 0.10-ns margin, sizes up
  the ``tx_rst_n`` tree and the symbol isolation enables, and runs its
  antenna rounds until clean, with up to three rounds of buffers ahead of
  gates still over.
- From run C2 on, a second ECO pass times the first pass's result by
  sign-off's extraction and only sizes and repairs hold, and the clock-tree
  stage and the ECO take instances and nets in name order (records 66 and
  67).

RTL freeze
----------

The RTL of commit ``1e0069c`` is frozen. Since then the RTL was changed
only to mend the faults at the resets, the crossings of the arm state and
``POWER``, and the partition's host port, each with a bench case or a
structure check that fails on the frozen RTL (README, *What is closed and
what is open*), and to move one module to a file of its own with no change
of logic.
The top's setup misses of earlier runs, which pointed at the partitions'
outputs into the corner, closed by floorplan and clock tree work (T23), so
the register on those outputs that was considered is not needed.

Own checks seen to fail
-----------------------

The isolation simulation (``tests/isolation/run.sh``) was seen to fail in
every interval with one symbol clamp tied off, on T15m's netlist when the
simulation took its present form (commit ``c7a2efd``). The flat timing test
was seen to fail with its tolerance set to -0.010 ns on T33 (record 72), and
the strict antenna check's judge on altered reports (record 63).
