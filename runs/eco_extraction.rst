The second ECO pass and its extraction (T34)
---------------------------------------------

At the end of run C7, the second ECO pass logged setup slack of +0.38 ns and
hold slack of +0.03 ns on the flow's own extraction of T34. Sign-off read
+0.156 ns and +0.0499 ns on the same ``6_final.odb``. The cause is the
extraction corner, not the nets that the pass routed again. The flow
extracts every net exactly as sign-off does. Sign-off then scales all
capacitance by 1.12 at the slow corner and 0.88 at the fast one, while the
flow's extraction stays at nominal.

``flow/trials/eco_extraction.tcl`` was run on C7's databases (read where
they lie) at the slow corner (setup) and the fast corner (hold), in mode
``func``. Each session loads one corner, as sign-off does: that corner's
Liberty, ``flow/txbf_top/func.sdc``, propagated clocks and OCV. It compares
``7_eco1_final.odb`` with ``6_final.odb`` net by net and finds 742 nets
whose wiring changed in the second pass:

- 15 new nets;
- 52 nets with other pins or cell places;
- 675 nets with the same pins and other wires, mostly on partition and
  SRAM pins and ports, 22 of them clock nets.

The other 17,182 nets are unchanged. Every other net of the 2,362 that the
pass dropped and routed again came back wire for wire. The script
extracts ``6_final.odb`` as ``eco.tcl`` does (``extract_parasitics`` with
the platform's rules) and compares that extraction with sign-off's, net
by net. All 17,923 nets have the same section in both files, and the two
files differ only in ``*C_UNIT`` (1 pF against 1.12 pF at the slow corner
and 0.88 pF at the fast one). The flow's file is also the same as the
pass's own ``7_eco_after.spef``, apart from its date. The slow corner then
holds 609.4 pF of net capacitance by sign-off and 544.1 pF by the flow. Of
that, 36.3 and 32.4 pF lie on the re-routed nets.

Five parasitic cases were timed in one session for each corner:

- ``signoff``: sign-off's extraction of the corner;
- ``flow``: the flow's extraction;
- ``mixed_a``: sign-off's extraction, with the 742 re-routed nets from the
  flow's;
- ``mixed_b``: the flow's extraction, with the re-routed nets from
  sign-off's;
- ``first``: sign-off's extraction, with the 675 nets that kept their
  pins taken from sign-off's extraction of the first pass's result
  (``eco2_parasitics``), as they were wired when the second pass timed
  its repair.

Setup, slow corner, in ns. The endpoints are sign-off's worst five and the
flow's worst:

================================ ======= ======= ======= ======= =======
Endpoint                         signoff mixed_a mixed_b flow    first
================================ ======= ======= ======= ======= =======
worst of the block               +0.1564 +0.1578 +0.3551 +0.3820 +0.1563
``u_lane1.t_sum[29]``            +0.1564 +0.1578 +0.4531 +0.4760 +0.1563
``u_mbist.u_march.bist_addr[6]`` +0.1780 +0.1827 +0.5617 +0.5665 +0.1775
``u_bridge.event_result[12]``    +0.1800 +0.1944 +0.4380 +0.4387 +0.1811
``u_bridge.event_bits[6]``       +0.1803 +0.1900 +0.4607 +0.4567 +0.1818
``u_lane1.d_sum[24]``            +0.1957 +0.1971 +0.4817 +0.4831 +0.1956
``u_lane1.u_sram.wmask_q[60]``   +0.2234 +0.2504 +0.3551 +0.3820 +0.2228
================================ ======= ======= ======= ======= =======

The trial reads +0.3820 ns on the flow's extraction, the figure of the
pass's log. The session of the pass (``flow.sdc``, both corners at once)
therefore adds nothing. The worst slack moves by 0.2256 ns, and it splits
as follows:

- Taking the re-routed nets alone to the flow's extraction (``mixed_a``)
  gains 0.0014 ns. Taking them alone back to sign-off's from the flow's
  (``mixed_b``) loses 0.027 ns.
- The re-routed nets therefore make 0.001 to 0.027 ns of the gap. The
  other 0.199 to 0.224 ns, at least 88%, is the 12% of capacitance on nets
  the pass did not touch.
- Wiring the re-routed nets as the first pass left them (``first``)
  changes sign-off's worst slack by 0.1 ps, and no listed endpoint by more
  than 2 ps. The new routes cost nothing that sign-off can see.

The flow and sign-off also disagree on the worst path. The flow reads
``u_lane1.u_sram.wmask_q[60]`` as its worst, while sign-off reads that
endpoint 0.067 ns above ``t_sum[29]``.

Each endpoint's slack gain from ``signoff`` to ``flow`` splits by stage as
follows (ns). Each case's own worst path to the endpoint is taken, and on
``t_sum[29]`` that path starts at ``u_lane1.d_sum[4]`` by sign-off and at
``u_lane1.t_sum[3]`` by the flow. The launch is the clock latency plus the
clock-to-output. The capture is the capture clock's latency, which also
moves the required time.

================================ ======= ========= ======= ======= ======= ======= =======
Endpoint                         Gain    Re-routed Rest    Launch  Cells   Wires   Capture
================================ ======= ========= ======= ======= ======= ======= =======
``u_lane1.t_sum[29]``            +0.3196 +0.0014   +0.3182 -0.1255 -0.2649 -0.0097 -0.0790
``u_mbist.u_march.bist_addr[6]`` +0.3885 +0.0048   +0.3838 -0.1066 -0.3461 -0.0044 -0.0738
``u_lane1.d_sum[24]``            +0.2874 +0.0014   +0.2860 -0.0897 -0.2682 -0.0045 -0.0768
``u_lane1.u_sram.wmask_q[60]``   +0.1586 +0.0270   +0.1316 -0.0841 -0.1305 -0.0110 -0.0666
================================ ======= ========= ======= ======= ======= ======= =======

The gain lies in the cells. The clock's latency falls by about 0.08 ns on
both sides (``t_sum[29]``: capture clock pin 11.9332 ns by sign-off and
11.8542 ns by the flow), so the two sides cancel. The data wires' own delay
changes by 0.004 to 0.011 ns on these paths. What remains is cell delay and
clock-to-output. Each gate drives 12% less wire, so it switches faster and
passes a faster slew on (0.265 ns over the ``t_sum[29]`` path). On the two
``u_bridge.event_*`` paths the worst path changes between the cases, so
their split by stage mixes two paths and is not used.

Hold, fast corner, in ns:

======================================== ======= ======= ======= ======= =======
Endpoint                                 signoff mixed_a mixed_b flow    first
======================================== ======= ======= ======= ======= =======
worst of the block                       +0.0499 +0.0452 +0.0335 +0.0327 +0.0503
``u_lane0.arm_delay[6]`` (scan data pin) +0.0499 +0.0452 +0.0525 +0.0477 +0.0503
``u_register_file.steer[66]``            +0.0503 +0.0503 +0.0599 +0.0599 +0.0503
``u_lane0.stage_steer[5]``               +0.0505 +0.0496 +0.0335 +0.0327 +0.0512
``tx_sym[190]``                          +0.0656 +0.0581 +0.0646 +0.0572 +0.0634
======================================== ======= ======= ======= ======= =======

At the fast corner, the flow's nominal capacitance is 14% above sign-off's.
It slows the capture clock more than the data (``stage_steer[5]``: capture
+0.064 ns, launch +0.040 ns), so the flow reads hold 0.017 ns pessimistic
(+0.0327 against +0.0499 ns, the log's +0.03). The re-routed nets weigh more
here than in setup, since 22 clock nets are among them (the tree's roots and
the nets to the SRAM and partition clock pins). They cost 0.0048 ns on
``arm_delay[6]`` and 0.0075 ns on ``tx_sym[190]``, and the rest of the gap
is again the capacitance factor.

As a check outside the trial script, the flow's extraction of
``6_final.odb`` was scaled with ``adjust_rc -cc_factor 1.12 -gndc_factor
1.12`` and timed as above. It read +0.1564 ns on ``t_sum[29]``, sign-off's
figure to within 0.001 ps.

Which extraction to trust
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow should take its last repair decisions, and the figure it reports
after them, on sign-off's extraction for each corner. Equivalently, it can
use its own extraction scaled by that corner's factor (1.12 at the slow
corner, 0.88 at the fast one), because the wires extract the same either
way. The second pass already repairs on sign-off's extraction of the
first pass's result. Its sizing left ``t_sum[29]`` at +0.159 ns on that
view, and sign-off read +0.156 ns on the final wires. Re-routing the
port and macro nets moved sign-off's worst slack by 0.1 ps. The 0.22 ns
gap lies only in the closing report, which times the slow corner at
nominal capacitance. That report is optimistic in setup and slightly
pessimistic in hold, so a repair that trusted it would stop short at the
slow corner and add hold cells at the fast one that are not needed. The
nominal extraction is fit only for comparing wires. Reading it once per
corner with the corner's factor (``adjust_rc`` after ``extract_parasitics``)
would make the pass's log show sign-off's figures. The trial made no such
change to ``eco.tcl``.

Not covered: the modes ``shift`` and ``txoff`` and the typical corner
were not timed. The placement estimates by which the pass timed its 67 new
or re-pinned nets during repair were not reproduced, so ``first`` takes
those nets from the final extraction. The trial reads the kit's SRAM
Liberty, where sign-off reads its own copy of it. That copy differs only
in how one ``max_capacitance`` is written, and the ``signoff`` case gives
sign-off's +0.1564 ns and +0.0499 ns.
