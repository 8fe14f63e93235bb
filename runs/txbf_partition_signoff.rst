Partition to sign-off
=====================

The routed partition of run R7 was the first to go through ``signoff run``
in full. Each later run took the faults that the previous one showed, and
the layout was rebuilt from the stage that each fix changed. All runs used
8 threads.

First full run (R7)
-------------------

``signoff run`` on R7's database failed nine checks. Three were gaps in the
configuration: the scan chains and the reset synchronizer were not listed
(``equiv``, ``rtl``, ``crossings``). The others were the layout's::

    fail slew/typ_1p20V_25C: 197.4 ps (at most 150), g_bank[1].u_bank.u_bist.address[0]$_DFFE_PN0P_/CLK; 34 of 4938 pins over
    fail slew/func/slow_1p08V_125C: 18 pins over; worst _30287_/A2 2.766 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -0.29764 ns ... u_bist.expect_stage2 ... to ... u_bist.fail
    fail drop/VSS: 0.46608 % (at most 0.4), 5.59 mV at clkbuf_leaf_72_tx_clk (441.36, 986.19)
    fail rule/TV1.a: 24 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm'

The clock slew and the IR drop had one cause. The tree builder put leaf
buffers over the banks, and legalisation moved them past the banks' far
edge, up to 240 um from their registers, into the few rows between the bank
column and the core edge. The flow now moves each leaf buffer back to the
centre of its registers after the tree. The TopVia1 faults lay where a
rail's via stack to a TopMetal1 strap met a bank strap's via array at the
banks' left edge; the straps now start 10 um further right. Slew and setup
misses were x1 gates on long nets, which sign-off reads with 12% more wire
capacitance than the flow's extraction. Repair now keeps slew and
capacitance 20% inside the limits and setup 0.3 ns ahead, and buffers any
wire over 500 um. Utilization was 50.1%, so the core grew by 4.7%.

R8 and R9
---------

R8 (the grown core) showed an SRAM output driving its read register 883 um
away (``A_DOUT[49]``, 85.9 fF against 64 fF): timing-driven placement had
pulled read registers towards the channel array. The registers on every
bank pin are now moved beside their pins after global placement (726 of
them). R9 passed DRC, LVS, IR, clocks and every function check, and
failed three:

======================================== ================ ================
Check                                    R9               After the ECO
======================================== ================ ================
slew, slow corner                        8 pins, 3.313 ns  met
capacitance, slow corner                 1 pin, 319 fF    see below
``bist_done`` output setup, slow         -0.025 ns        met
hold in shift mode, fast                 -0.041 ns (8)    met
======================================== ================ ================

The slew misses are single gates driving nets between the two bank pairs,
which go round the banks (a 440 um net routes about 800 um). The placement
estimate does not see the detour. The shift-mode holds are control inputs,
which shift mode times from 0 ns where the functional budget starts at
0.2 ns.

ECO (R10 to R12)
----------------

``make eco`` repairs on the routed database (flow/common/eco.tcl). It reads
the extracted wires, repairs slew, capacitance, setup (0.25 ns margin) and
hold (shift-mode inputs from 0 ns) with every unchanged cell locked, and
routes the block again from its guides, since the router stops on its own
off-grid pin access read back from a saved database (DRT-1010). R10 passed
every timing check at sign-off, but left one buffer at 334.5 fF and 9,771
minimum-area faults: the script had extracted the wires before writing the
database, which drops the router's patches. R11 repaired on global-route
parasitics instead, which missed the detours and lost 0.2 ns of setup; it
was discarded. R12 writes the database before extraction and sizes up each
buffer above 85% of its capacitance limit.

R13 keeps 80 ps of hold margin. Its sign-off passed 28 checks, among them
the kit's DRC and LVS, electrical, clocks, and IR (VDD 0.204%, VSS 0.162%
against 0.4%), with setup +0.004 ns at the slow corner. It failed slack on
two shift-mode holds at the fast corner (-7.8 ps, ``mem_wdata[24]`` into the
bank 2 host port), which the ECO had seen as met; they stay on the pending
list.

Not checked here: density (sign-off notes that it was not run), and the
partition's drop at the top's supply taps, which the top's own run covers.

R17 to R19: the shift-mode holds
--------------------------------

R13's two misses were traced in three steps, each an ECO from R13's routed
database timed by sign-off's slack check.

R17 read the constraints only after extracting the wires. R13's ECO had
loaded the flow's SDC, whose port-budget register (a bank 2 read register)
was chosen on placement estimates and clocked 55 ps after sign-off's at the
fast corner, so every input's hold looked 55 ps easier. With the register
chosen on the wires (``fire_go``, 2.6 ps from sign-off's choice) one miss
was left, at -1.6 ps.

R18 added a delay cell at each register pin left within 0.15 ns of a miss
after hold repair (168 cells), and still missed by 6.5 ps on the same two
paths. Timing R18's pre-ECO database the way the ECO does showed why: the
path read +0.34 ns there, with the port's input buffer a ``sg13g2_buf_1``.
The ECO's last step sized every buffer near its capacitance limit up to x4,
that buffer among them, after hold repair, which took 0.26 ns from both
paths::

    before: 0.3575    1.2293 v input3169/X (sg13g2_buf_1)    slack  0.3359
    after:  0.0958    0.9661 v input3169/X (sg13g2_buf_4)    slack -0.0065

R19 sizes those buffers before timing repair, and adds a delay cell only
where hold repair leaves an endpoint under its margin (none). Its sign-off
run: ``SIGNOFF PASS txbf_partition: 29 passed``.

===================================== ============ ============ ============
Figure (sign-off)                     R13          R17          R19
===================================== ============ ============ ============
Hold, shift, fast corner              -0.0078 ns   -0.0016 ns   +0.0667 ns
Setup, worst mode, slow corner        +0.004 ns    not read     +0.070 ns
Power over the replay window          not read     not read     81.02 mW
IR drop, VDD                          0.204%       not read     0.206%
IR drop, VSS                          0.162%       not read     0.166%
Clock-pin slew, typical               not read     not read     67 ps
===================================== ============ ============ ============

R13's IR figures were read at its whole-run power (62.66 mW); R19's at the
replay window's. The views of R19 are written by the reworked view script
(*Partition view against flat timing*) from sign-off's extraction of each
corner.
