Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a
failing case, and the plan was then fixed. Rows 13 to 16 come from a second
reading of the plan, and the specification (*Batfish-TXBF transmit
beamformer*) now settles each of them. Rows 17 and 18 are changes to the
prefetch rule and to the partition floorplan that the partition's first
placement and routing called for. Rows 19 to 22 come from a review of the
change in row 18 and of the core's growth to 1,988.16 by 1,001.70 um, by a
reviewer who had no part in either and read only the requirements, the plan
and the partition floorplan, measuring on the routed partition of run R7.
Rows 23 to 28 come from a review, made the same way, of the top's wider
outer strips (50 to 80 um), measured on the placed top of run T10. Rows 33
to 37 come from a review of the partition's bank corridor (row 18) by a
reviewer who read only the requirements, the specification and the
floorplan document and worked its numbers; the Covered by column gives what
was measured here on the layouts against each row. Rows 38 to 46 come from
a review, made the same way, of the spare cells and the partition's clock
entry (*Floorplan and power*, sections *Spare cells* and *Partition clock
entry*), on the document's first version of both.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Event E0 replays a full 2,048-symbol sequence while the same strobe
       arms E1. Arming prefetched E1's head into the buffer that E0 still
       reads, so E0 switched to E1's symbols after 16 cycles, or armed came
       up to 16,900 cycles late.
     - high
     - Each partition holds a next start, next length and next-valid flag,
       and each channel a fetch address and count apart from its output
       count. After its last read of the running sequence a channel fetches
       the next head behind the tail. An event is armed when its last delay
       is written, and a strobe needs ``ready`` from every partition.
     - workload run (back to back, next event armed during the replay, long
       and zero delays) and the rate runs at ``PREFETCH_DEPTH`` 3 and 6
   * - 2
     - Counting from the strobe, 32 lane cycles, a 6-stage lane and two bus
       registers put the last next-delay write at edge 41 or 42, and reading
       an ``hclk`` event table through the bridge moved it to edge 49,
       against 40.
     - high
     - The event table moved to ``tx_clk`` with each entry's lane starting
       terms computed at write. The specification's arm table ends at E38.
     - arm-cycle count of every bench run against the specification's limit
       of 40
   * - 3
     - The ``tx_clk`` sequencer read a 55-bit ``hclk`` entry without a
       synchronizer, so an arm during a host rewrite could tear it, and an
       arm between the entry's two writes mixed old and new fields.
     - high
     - Entries are staged on ``hclk`` and cross whole with the write of
       ``EVENT_STEER`` in one bridge transfer. An arm sees the old or the new
       entry.
     - bench run that rewrites an entry while strobes keep arming it and
       checks each arm against one whole entry
   * - 4
     - With the power sequencer on ``hclk``, isolation engaged at once.
       Clamped ``busy`` read 0 and let a strobe in, a waiting sequence access
       saw ``mem_ack`` clamped and hung the bus, BIST could start with
       VDD_TX off, and the isolation enable reached ``tx_clk`` registers
       through the clamps unsynchronized.
     - high
     - The sequencer runs on ``tx_clk``. Power-down first clears
       ``tx_ready`` (no strobe, arm, BIST start or new access), waits for an
       access in flight, and only then engages isolation, resets the
       partitions, stops their clocks and drops ``pm_tx_ack``. Later
       accesses end with ERROR.
     - bench runs that drop ``pm_tx_req`` during a replay, during a sequence
       memory access and during BIST, with a strobe in each cycle of the
       power-down sequence
   * - 5
     - Event 2 is armed, VDD_TX is cycled and the sequences reloaded. The
       top still reported armed, so the next strobe fired every channel with
       reset delays. ``hresetn`` alone also isolated and reset the
       partitions mid-replay and dropped ``pm_tx_ack`` under a high request.
     - high
     - Armed and any arm in progress are cleared when ``tx_ready`` falls,
       and the host arms again after power-up. The power sequencer is reset
       by ``tx_rst_n``. ``hresetn`` alone leaves the partitions and
       ``pm_tx_ack`` untouched.
     - bench run that power-cycles with an event armed and checks that the
       next strobe is refused with ``STROBE_ERR``, and the reset runs for
       ``hresetn`` alone and ``tx_rst_n`` alone in mid-traffic
   * - 6
     - ``hresetn`` rises, the master drives NONSEQ in the next cycle, and a
       two-stage synchronizer still holds the slave in reset when it samples
       it. A write completes OKAY and does nothing, and a read returns 0.
     - high
     - The system releases ``hresetn`` synchronously to ``hclk``, as
       AHB-Lite allows, and the slave uses it directly.
     - reset run with an AHB access in the first cycle after ``hresetn``,
       and one with a strobe in the first cycle after ``tx_rst_n`` (ignored)
   * - 7
     - In scan shift each partition ``rst_n`` came from sequencer registers
       on the top's chains, so every 0 shifted through them cleared a
       partition and the shift of chains 0 to 15 failed.
     - medium
     - In ``test_mode`` every ``rst_n`` follows the ``tx_rst_n`` port alone,
       and every reset synchronizer is bypassed by its raw reset.
     - scan shift simulation through every chain of both levels
   * - 8
     - The SRAM inputs need up to 1.05 ns of hold at the slow corner against
       about 0.3 ns of clock to output, so 1,120 pins a partition needed
       1,700 to 2,200 delay cells, up to 12% of its cell estimate.
     - medium
     - The wrapper launches every SRAM input, functional and BIST, from a
       falling-edge register. Hold then has half a cycle at every corner and
       the address logic keeps 3.57 ns of setup.
     - hold at both corners after clock tree synthesis, with the number of
       delay cells given in the run record
   * - 9
     - The even split gave the partition margin it could not use, while the
       top carries each partition's 38 mA from one 40-um tap, where a 20-um
       TopMetal1 spine alone took 0.85% against the top's 0.8%.
     - medium
     - The split is 0.4% in the partition and 1.2% in the top at the
       workload's power. Taps sit at 40% (VDD_TX) and 60% (VSS) of each
       partition's outer edge, and the spines and straps are sized from
       38 mA.
     - signoff ir at both levels, with the figures of both rails recorded
   * - 10
     - With every clamp in the inner strips, P0's control outputs ran about
       3 mm unclamped through the channel and the inner strip. Repair would
       buffer that wire on VDD with inputs that float while VDD_TX is off.
     - medium
     - Control outputs are clamped in the outer strip at the partition's
       control pins. Only the 128 symbol clamps of each partition lie in the
       inner strip.
     - isolation simulation of the final netlist, and the floorplan check
       that every clamp lies within its set distance of the partition pin
   * - 11
     - With ``ref`` 60,000, ``a`` near its maximum and ``x`` 63, the sum
       68,001 must clamp to 65,535, but a 30-bit sum wraps to 2,465 and the
       channel fires 113 us early.
     - low
     - The sum is 32 bits, the steering term 30 and the first difference 25.
     - reference model and bench cases at both clamp limits
   * - 12
     - The SRAMs forbid any access one cycle either side of a change of
       ``A_BIST_EN``, so BIST could not take free crossbar cycles beside
       channel traffic.
     - low
     - BIST runs only while no event is armed, arming or replaying, and free
       crossbar cycles serve host accesses only.
     - bench run that starts BIST while an event is armed and checks
       ``BIST_ERR``
   * - 13
     - The host rewrites sequence words of the armed event. Heads already
       fetched stay, so the replay plays old symbols and then new ones, and
       where it switches depends on ``PREFETCH_DEPTH``.
     - medium
     - The host must arm again after rewriting sequence words that the
       armed event uses, and the replacement arm discards and refetches the
       heads (specification, section Arm requests).
     - bench run that rewrites the head words of an armed event, arms it
       again and checks that only new symbols play, at depths 3 and 6
   * - 14
     - An arm during memory BIST loads delays and starts fetches, and a
       following strobe can replay March patterns to the pulsers.
     - high
     - Arm requests are refused with ``ARM_ERR`` and strobes with
       ``STROBE_ERR`` while BIST runs, and BIST never shares crossbar cycles
       with traffic.
     - bench run that requests arms and strobes during BIST and checks the
       error bits and that every symbol stays idle
   * - 15
     - VDD_TX is switched off during partition BIST. The top's BIST
       controller waits for a ``bist_done`` that is clamped to 0 and never
       finishes.
     - medium
     - Power-down aborts BIST. The controller returns to idle and sets
       ``BIST_ABORT``.
     - bench run that drops ``pm_tx_req`` during BIST and checks
       ``BIST_ABORT``, then runs BIST to completion after power-up
   * - 16
     - A strobe just after a replacement arm sees the ``ready`` that the
       partitions still show for the old event's heads, and fires before
       the new heads are fetched.
     - high
     - A partition drops ``ready`` at the first beat of the new arm
       (``arm_chan`` 0), 16 cycles before the last delay is written, so the
       top sees ``ready`` low before it counts the event as armed.
     - bench run that replaces an armed event and strobes in every cycle
       from the arm's end, checking that no strobe is accepted before every
       channel holds the new heads
   * - 17
     - Placement found the fetch request on a half-cycle path from the
       channel array to the SRAM's falling-edge address register, 500 um
       away. Registering the request moves the prefetch decision to a count
       two cycles old, and at depth 3 a channel with a countdown under four
       cycles then underran once after fire.
     - medium
     - The request is registered in the bank, the decision looks six cycles
       ahead, and in the fire cycle it counts the pops of a short countdown.
     - the workload run, which has zero delays, and the rate runs at depths
       3 and 6
   * - 18
     - After the clock tree, global routing of the partition overflowed by
       1,764 to 4,439 in the bank column. The banks block Metal1 to Metal4
       and Metal5 runs across them, so the 396 nets between the column's
       pin channels, its gap and its margin had to cross a bank with no
       vertical layer, and the placer filled the gap between the bank pairs
       with the host and BIST logic of all four banks.
     - high
     - The banks stand 48 um from the core's left edge, with a placement
       blockage over that corridor and over the gap between the pairs. Rows
       19 to 22 record the review of this change.
     - global route without overflow and detailed route without violations
       on that floorplan (partition run R6); the committed flow's own route
       is still to run
   * - 19
     - The grown core leaves 0.14 point of utilization. R7's placed area,
       953,147 um2, is 47.86% of the grown core, and 2,792 um2 more of repair
       cells would pass 48%, where the plan keeps one point for repair.
     - medium
     - None to the outline. Utilization is held to 48% with a tolerance of
       2 points by the floorplan check, at placement in CI and on the final
       database. The clock tree and repair add about 2.5 points, so the
       core was sized for about 45.5% at placement.
     - the floorplan check on the placed and on the final database (runs
       R8 and R9)
   * - 20
     - The bank pin registers were not beside their pins. Of 1,120 SRAM
       inputs, 143 were driven from over 200 um (worst 613 um), and in R8
       bank 2's ``A_DOUT[49]`` drove its read register 883 um away, 85.9 fF
       against the macro's 64 fF limit.
     - medium
     - A placement step moves every register on a bank pin beside that pin
       after global placement, and repair then buffers what lies beyond it.
     - sign-off's electrical check of every SRAM pin (run R9)
   * - 21
     - The 47 pins between the pairs (``tx_clk``, ``rst_n``, ``mem_*``
       writes) face the blocked gap, 125 to 188 um from the nearest row.
       ``tx_clk`` runs 1,219 um to its root buffer, ``rst_n`` 891 um.
     - low
     - None. Their slack is 0.58 ns or more, and the tree's latency
       includes the root wire, which the views give to the top.
     - sign-off's timing of the ports (run R9)
   * - 22
     - Figures in the floorplan document did not match the built
       partition: channels, spaces beside the banks, the array's width, the
       pin pitch and the strap count.
     - low
     - The document gives the built sizes in *Sizes as built*.
     - this document
   * - 23
     - The arms grew 30 um wider than tall, and the bottom arm's VSS line and
       both VDD_TX spines now start at ``u_part2``, 2,148.72 um, where the
       joins from the corner ended at n + 5 and n + 10 um. VSS and VDD_TX
       each fell into three pieces.
     - high
     - The joins run to ``u_part2`` (links.tcl). T10, placed before the fix,
       gets the same shapes on its routed database (supply_eco.tcl).
     - ``check_power_grid`` on each supply net, and sign-off's grid check
   * - 24
     - The bottom arm's VSS return runs on a 5-um TopMetal1 line that the
       straps overlap by 2.5 um, and each tap reaches its stub through one
       row of 20 TopVia2 cuts (4.2 mV alone). A resistive model gave
       20.0 mV at P2's far corner against the top's 14.4 mV.
     - high
     - A 28-um TopMetal1 spine from 12 to 40 um under the VSS straps' first
       6 um, with TopVia2 cuts over the whole overlap, and a stub from each
       tap that ends on the spine's edge (run T14).
     - sign-off's IR check of the top
   * - 25
     - The bottom outer strip's Metal1 rails are fed only from the corner,
       up to 2,100 um away. P3's clock gate sits 496 ohm of rail from its
       feed.
     - medium
     - The strip keeps rows only between its VSS spine and a TopMetal1 VDD
       line along its inner edge, and a TopMetal1 strap under each partition
       strap (every 39.15 um) feeds each rail of its net through a via stack
       (run T14).
     - sign-off's IR check of the top
   * - 26
     - The change had no routing result when it was reviewed.
     - high
     - Run T10 routed it globally with 290 overflows, all at the bottom
       arm's symbol pins.
     - run T10
   * - 27
     - Three corner taps on the left edge touched no metal, because the
       corner's TopMetal2 straps start 31.5 to 45 um in, and pdngen drops
       the VDD line at a quarter of n beside a VSS strap.
     - medium
     - The straps run out to the taps, or a stub joins the tap to its
       strip line (links.tcl).
     - ``check_power_grid`` on each supply net
   * - 28
     - The outline tables of the floorplan document still give S = 50 um
       and n = 1,920 um, and the longest budget wire is now 3,645 um, not
       3,320 um.
     - low
     - The built sizes are in *Sizes as built*; the budget tables are not
       yet derived again.
     - this document
   * - 29
     - The rows between the corner and u_part1 had no TopMetal1 over them,
       because the left arm's blockage for pdngen began at the corner's
       edge. Their rails were fed from their ends, 2 mm apart (50 mV, T13).
     - high
     - The blockage begins at u_part1, so the corner's lines cross those
       rows (run T14).
     - sign-off's IR check of the top
   * - 30
     - pdngen made supply pins of every rail and strap that meets the die
       edge, and the IR check fed the grid there, where the chip has no tap.
     - medium
     - Only the taps stay supply pins (joins.tcl).
     - sign-off's IR check of the top
   * - 31
     - The taps at 40% and 60% of a partition's edge, and the TopVia2 cuts
       over them, fell off the kit's 5-nm grid (T13's DRC).
     - medium
     - The top's scripts snap every coordinate they draw to 5 nm.
     - sign-off's DRC of the top
   * - 32
     - The new strips broke two spacing rules (T15n's DRC): the bottom
       strip's VDD line stood 1.55 um from the TopVia1 pads on the last
       rail (TM1.b), and the left spine's TopVia2 cuts fell on pdngen's own
       arrays (TV2.a, TV2.b).
     - medium
     - The line starts 2.38 um above the last rail and the left spine is cut
       beyond the strip's VSS line only. The ECO mends a database drawn
       before (T15m, which kept four notches at one hook).
     - sign-off's DRC of the top
   * - 33
     - The taps table of the floorplan document still gave the tap centres
       of the 1,920-um outline: the VDD_TX tap at y = 3,276 um would lie
       63 um into P0 (6% of its edge, not 40%), and the spine drop alone
       would then be 15.5 mV.
     - high
     - The table now gives the centres as built (n = 2,118.72 um). The
       layout never used the typed figures: straps.tcl places every tap at
       its fraction of the placed partition's edge.
     - the tap table of the floorplan document; sign-off's IR check of the
       top reads the taps from the layout
   * - 34
     - The grid table's 24 TopMetal1 strap pairs a net cover 23.9% of the
       2,008.32-um die, under the 25% of TM1.c.
     - high
     - None needed: the as-built partition GDS (run R13) holds 26.6%
       TopMetal1 (548,113 of 2,057,283 um2, measured on the GDS with
       KLayout), since the straps run over the corridor too. Sign-off does
       not run the density rules, so this figure is the only check.
     - measurement of R13's GDS; density is not signed off
   * - 35
     - The partition's ``tx_clk`` pin lies between the bank pairs, where no
       row exists: its first buffer is 249 um or more away, so the pin
       carries an unbuffered wire (117 fF as seen from the top).
     - medium
     - The top drives each partition pin with a ``sg13g2_buf_16`` beside
       its clock gate (cts.tcl), in place of the gate's x1 output, which
       gave the partition's root 0.85 ns of slew at the slow corner. The
       partition now has a one-row window in its keep-outs at the pin, and
       a fixed ``sg13g2_buf_16`` there drives its whole tree
       (*Partition clock entry*).
     - closed by R28 (run C8): the pin shows 19.4 fF in the slow view
       (R26: 142.4 fF), and the tree root's input slew is 0.087 ns (R26:
       0.246 ns), read by ``flow/trials/clock_entry.tcl``
   * - 36
     - The utilization target has no single definition: counted over the
       core, R9 placed 48.4%, and over the area that can take cells (less
       the corridor and the gap), 52.7%.
     - medium
     - The locked limits define it: 48% of the partition's cells and its
       four banks over the die, which gives the die area goal of at most
       2.08 mm2; the die is 2.057 mm2.
     - sign-off's goal on ``die_area_um2``
   * - 37
     - The corridor's width is not derived from the nets that cross it, and
       several tables (bank column spaces, pin pitches, region table, IR
       lengths, the longest budget wire of 3,897 um) still hold the plan's
       figures.
     - medium
     - The floorplan document now gives each of these tables from the built
       layouts of run C7 (partition R26, top T34, commit ``6da2b5a``): the
       bank column's spaces and bands, the pins' spans and pitches, the
       outline and region tables, the grid's lengths in the IR estimate
       worked at R26's measured current, and the port budgets' longest wire,
       4,288 um from the fire register to P0's pin. *Partition core* keeps
       the plan's derivation from the estimate. The corridor's 48 um gives
       100 Metal2 and 100 Metal4 tracks against at most about 220 crossing
       nets.
     - partition global route (no overflow, runs R9 to R13 and R26); run
       C7's sign-off and flat timing of the port paths (the outputs into the
       corner at +0.250 ns at worst)
   * - 38
     - The window at the ``tx_clk`` pin is open to placement before the
       entry buffer is put in, at the tree stage. Its samples lie 158 um or
       more from any other row, so the spare placement gives the window a
       cluster of its own, 25 cells in a 30-by-15-um window, and input
       buffers of the gap's pins can take it too.
     - high
     - The entry buffer is created and fixed in the floorplan stage, right
       after the window is opened (flow/txbf_partition/clock_entry.tcl), the
       window is one row of 32 sites (the buffer and the pin's diode), and
       the spare sampler skips fixed cells.
     - R28's placement (run C8): the window holds the entry buffer and
       the pin's diode alone; 18 clusters in one part
   * - 39
     - The reach is a straight line, met across banks and SRAMs that no
       wire crosses: a point above bank 0 at x = 450 um is 210 um from a
       cluster in the pin channel below the bank, but about 1 mm round the
       bank's end. The rows above the top's SRAM 0 behave the same way, and
       a Manhattan wire is up to 1.41 times the radius.
     - medium
     - The reach is now a Manhattan distance measured round the macros, in
       the placement and in the check, and the reaches are 380 um and 780 um.
     - ``tests/layout/spares.tcl`` on the placed and final partition
       (farthest row point 360 um) and on the final top of run C8
   * - 40
     - The tree builder still puts the root at the registers' centroid, so
       the entry buffer drives about 970 um of clock wire across the gap,
       as the top's buffer did before.
     - medium
     - Kept, with the figures measured: the wire is now driven from the
       partition's own ``sg13g2_buf_16`` at the pin, which sets the root's
       input slew independently of the top (*Partition clock entry*). A
       buffered trunk would need more windows in the gap, whose keep-out
       serves its crossing nets.
     - ``flow/trials/clock_entry.tcl`` on R26 and R28
   * - 41
     - The new stage's effect on the top's clock budget, the symbol ports
       and the port skew is not shown.
     - medium
     - The top's tree reads the partition's insertion from the views; the
       change is measured at the top.
     - run C8: top sign-off (slack, port skew), flat timing and
       ``tests/clock/run.sh`` against run C7
   * - 42
     - A status bit set on one clock and read on the other needs a flag
       and a two-stage synchronizer, three flops, and a cluster has two.
     - medium
     - The top's clusters hold four flops; the partition has one clock and
       keeps two.
     - the top's cluster mix in ``flow/txbf_top/repair.tcl``; run C8
   * - 43
     - "Everything else with rows is a strip" would put clusters into the
       plain channels between the partitions of an arm.
     - low
     - The plain channels have no rows; the top's spare placement finds the
       corner and four strips only.
     - placement of run C8's top (five parts)
   * - 44
     - The top's cell density was given as about 4,300 per mm2, which is
       the corner's area, and the cells served within the reach were
       counted over the whole circle.
     - low
     - The table now gives each level's sampled area and its cells, and
       the totals come from the run.
     - *Spare cells*, figures of R28 and T36 (run C8)
   * - 45
     - A metal-only fix cannot add an antenna diode for a long new wire.
     - low
     - Each cluster holds two unconnected ``sg13g2_antennanp``.
     - the cluster mix; ``tests/layout/spares.tcl``
   * - 46
     - How sign-off treats spare registers and cells without function is
       not stated.
     - low
     - Trial: sign-off's equiv, rtl and structure checks pass with 18
       clusters on R26 (6 of 6 items each), and constrained counts no
       unclocked register, since a tie cell holds each spare clock pin. The
       flow's own constraint check accepts an unclocked register pin only
       where a tie cell drives it, and fails on any other.
     - runs/runs.rst record 73; run C8's sign-off at both levels
