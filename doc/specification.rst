Batfish-TXBF transmit beamformer
================================

The block is the 64-channel transmit beamformer of a portable ultrasound chip,
built in IHP SG13G2. For each transmit event it computes one start delay per
element from a stored reference profile and a linear and quadratic steering
term, and then every channel replays its tri-level excitation sequence from
that delay. Every channel emits four 2-bit symbols per cycle of ``tx_clk``
(140 MHz), so the block drives 512 symbol bits per cycle to the serializer.

The design has two levels. The always-on top level, ``txbf_top``, holds the
AHB-Lite register file, the event table, the steering unit with its two profile
SRAMs, the event and power sequencers, the memory BIST controller and the
isolation clamps. Four copies of one hardened partition, ``txbf_partition``
(instances ``u_part0`` to ``u_part3``), each drive 16 channels from four
sequence SRAMs. The partitions sit on the switched rail VDD_TX. The top sits on
VDD and keeps its registers and profiles while VDD_TX is off.

Ports and registers are specified in the interface description
(*Batfish-TXBF interface*). This document gives the behaviour behind them and
every number that verification needs.

Clocks, modes and corners
-------------------------

========== =========================================================================
Name       Value
========== =========================================================================
``tx_clk`` 7.142857 ns (140 MHz), setup uncertainty 0.2 ns, hold uncertainty 0.05 ns
``hclk``   10 ns (100 MHz), asynchronous to ``tx_clk``, uncertainty 0.3 ns
``func``   both rails up, functional clocks
``shift``  scan shift with both rails up, both clock ports at 40 ns (25 MHz)
``txoff``  top only: partitions unpowered, clamps engaged, partition clocks stopped
========== =========================================================================

The partition has the modes ``func`` and ``shift``. Timing is signed off at
``slow_1p08V_125C`` with maximum RC and at ``fast_1p32V_m40C`` with minimum RC.
Power is taken at ``typ_1p20V_25C``. The SRAMs' fast view is characterised at
-55 C and stands in for the -40 C corner.

Cycle numbering
---------------

Edges of ``tx_clk`` are numbered from the edge at which the top's input
register samples ``trig_fire`` high. That edge is E0. A signal "launched at Ek"
changes just after edge k. A symbol "shows at Ek" when ``tx_sym`` carries it in
the cycle that starts at edge k.

Delay computation
-----------------

Channel ``c`` (0 to 63) lies in partition ``c / 16`` at partition channel
``c mod 16``. Its element position is ``x = 2c - 63``, an odd number from -63
to 63 in units of half the element pitch.

An event table entry gives the profile ``p`` (5 bits), the linear coefficient
``a`` (signed 16 bits, 8 fraction bits) and the quadratic coefficient ``b``
(signed 16 bits, 14 fraction bits). The reference delay ``ref(p, c)`` is an
unsigned 16-bit number of quarter-cycles. The delay in quarter-cycles is::

    S(c)     = ref(p, c) * 2^14 + a * x * 2^6 + b * x^2          (exact, signed 32 bits)
    R(c)     = floor((S(c) + 2^13) / 2^14)                        (round half up)
    delay(c) = min(max(R(c), 0), 65535)

``S`` spans -262,176,768 to 1,335,898,239 (-16,002 to 81,537 quarter-cycles), which fits a signed 32-bit number.
A 30-bit sum would wrap at the upper clamp, so the full 32 bits are kept.

The whole cycles of the delay are ``delay >> 2`` and the sub-cycle phase is
``delay & 3``.

Forward differences
~~~~~~~~~~~~~~~~~~~

The steering unit has two lanes. Lane 0 computes channels 0 to 31 and lane 1
channels 32 to 63, one channel per cycle each, in rising channel order. With
``T(x) = a * x * 2^6 + b * x^2`` and ``x`` stepping by 2:

* ``T(x + 2) = T(x) + D(x)``, with ``D(x) = a * 2^7 + b * (4x + 4)``
* ``D(x + 2) = D(x) + 8b``

Lane ``L`` starts at ``x0 = 64L - 63`` with ``T(x0)`` and ``D(x0)``. These two
starting terms are computed when an event table entry is written, and are
stored with the entry. ``T`` needs 30 bits signed and ``D`` 25 bits signed. The
forward differences are exact, so the lane result equals the formula above for
every input.

Profile memory
~~~~~~~~~~~~~~

Two profile SRAMs of 256 x 64 bits hold 32 profiles. Profile ``p``, channels
``32L + 4j`` to ``32L + 4j + 3`` (``j`` from 0 to 7), lie in SRAM ``L`` at word
``8p + j``, 16 bits a channel with the lowest channel in bits 15:0.

Symbol streams
--------------

Symbol code
~~~~~~~~~~~

====== =========
Code   Symbol
====== =========
``00`` idle (0)
``01`` positive
``10`` negative
``11`` reserved, emitted as idle
====== =========

The partition emits the code read from memory, and ``11`` leaves the block as
``00``.

Sequence memory
~~~~~~~~~~~~~~~

Each channel owns 2,048 symbols, 64 words of 64 bits. Symbol ``i`` of a word
lies in bits ``2i + 1 : 2i``. A channel's words are numbered 0 to 63. An event
gives a start word ``s`` (6 bits) and a length ``n`` in symbols (12 bits). The
channel plays symbols ``32s`` to ``32s + n - 1`` of its memory, with the symbol
index taken modulo 2,048, so a sequence that runs past word 63 continues at
word 0. A length of 0 plays nothing. A length above 2,048 plays the memory
again from the start word.

Output timing
~~~~~~~~~~~~~

A strobe accepted at E0 fires the armed event. For channel ``c`` with delay
``d`` and sequence symbols ``q[0]`` to ``q[n-1]``, the symbol in quarter slot
``k`` (0 to 3, earliest first) of the cycle that starts at edge ``E(6 + t)`` is::

    i = 4t + k - (d & 3) - 4 * (d >> 2)
    symbol = q[i]   if 0 <= i < n
    symbol = idle   otherwise

Slot ``k`` of channel ``c`` is ``tx_sym[8c + 2k + 1 : 8c + 2k]``. So a channel
with delay 0 shows its first symbol at E6 in slot 0. The latency of 6 cycles
is the same on every channel. Outside a replay every symbol is idle.

Every channel keeps this rate for the whole sequence, without a gap, at every
``PREFETCH_DEPTH`` from 3 to 6.

Events
------

Event table
~~~~~~~~~~~

The event table has four entries. Each holds profile, ``a``, ``b``, start word,
length and the lane starting terms. The host writes an entry as two register
words into staging registers on ``hclk``. The write of the second word
(``EVENT_STEER``) carries the whole entry to ``tx_clk`` in one bridge transfer,
where the starting terms are computed and the entry is replaced in a single
cycle. That write ends on the bus only after the entry is replaced. An arm
therefore sees either the old or the new entry, never a mix.

Arming
~~~~~~

Arming computes an entry's 64 delays and writes them into the partitions as
the next event, without touching the event that replays. An arm starts from a
strobe (the entry at ``trig_next``) or from a host write of ``ARM``.

Each cycle of an arm started by a strobe at E0:

========= =====================================================================
Edge      Action
========= =====================================================================
E0        ``trig_fire`` and ``trig_next`` are registered at the top's inputs
E1        the strobe is accepted, ``fire`` is launched to all partitions, the
          lanes load the entry and launch the first profile SRAM address
E2        the SRAM takes the address (from its falling-edge input register)
E3        the profile word is registered at the SRAM pins
E4        first sum stage
E5        second sum stage, rounding and clamp: the lane output register
          holds the delay of the lane's first channel and launches it on the
          arm bus (``arm_valid``, ``arm_chan``, ``arm_delay``, ``arm_start``,
          ``arm_length``)
E6        the partition's input register takes the beat
E7        the partition writes the channel's next delay
E5 + j    lane output of lane channel ``j`` (0 to 31). A lane reads profile
          words at E1, E5, E9 and so on, one word for four channels
E38       last next-delay write (lane channel 31, ``j = 31``)
========= =====================================================================

An arm started by the host follows the same table from the cycle in which the
``ARM`` write reaches ``tx_clk`` (that cycle takes the place of E1). The top
counts the event as armed at E38, when its last delay is written.

Lane 0 sends channels 0 to 15 to partition 0 and 16 to 31 to partition 1, and
lane 1 sends channels 32 to 47 to partition 2 and 48 to 63 to partition 3. A
partition therefore receives its 16 beats on 16 consecutive cycles with
``arm_chan`` rising from 0 to 15. All four partitions get arm and fire through
the same number of registered stages.

Each partition holds a next start word, next length and next-valid flag, and
each channel a next delay. At the beat with ``arm_chan`` 0 a partition clears
next-valid, discards any heads of an earlier next event that has not fired,
and takes ``arm_start`` and ``arm_length``. Its ``ready`` falls at the edge
after the one that samples that beat. At the beat with ``arm_chan`` 15 it sets
next-valid. After that, each channel fetches the head of the new sequence as
soon as it has issued the last read of its running sequence, or at once if it
is idle. A new arm may begin in any cycle after beat 15 of the previous one.

Fire
~~~~

A strobe fires the armed event and starts arming the event at ``trig_next``.
The strobe is accepted when all of the following hold at E1:

* an event is armed (arming has ended and nothing has consumed it),
* every partition reported ``ready`` at E0 (the top registers ``ready``
  beside the trigger input),
* VDD_TX is ready (``tx_ready``),
* no BIST is running.

A strobe that is not accepted is ignored together with its index and sets
``STROBE_ERR``. A strobe while arming is in progress is refused, since no event
is armed. Accepting a strobe clears armed at once, so a second strobe one cycle
later is refused.

On fire, every channel of every partition loads its next delay and starts its
countdown in the same cycle, and each partition clears its next-valid flag. ``busy`` rises and
``ready`` falls at the edge after the one that samples ``fire``.

A partition reports ``ready`` when next-valid is set, no channel is replaying
or counting down, and every channel holds the head of the next sequence
(its prefetch buffer is full, or holds the whole sequence if that is shorter).
It raises ``ready`` at most 11 cycles after the edge that samples its beat
with ``arm_chan`` 15 at ``PREFETCH_DEPTH`` 3, 15 at depths 4 and 5 and 19 at
depth 6, or 3 cycles if the next length is 0. After the edge at which the last
symbol of its running replay shows, it raises ``ready`` within 2 cycles at
depths 3 and 5 and within 9 at depths 4 and 6. The later of the two bounds
applies. Partitions 1 and 3 sample beat 15 at E37 and the top registers
``ready`` once more, so after a strobe accepted at E0 the next strobe is
accepted from E49 on at depth 3, E53 at depths 4 and 5 and E57 at depth 6.
After a replay whose last symbol shows at Ek, it is accepted from E(k + 3) on
at depths 3 and 5 and E(k + 10) at depths 4 and 6, if that is later. After
zero-length events the top takes a strobe at E41 and refuses one at E40.

Arm requests
~~~~~~~~~~~~

An arm request from the host is refused, with ``ARM_ERR``, while arming is in
progress, while BIST runs or while VDD_TX is not ready. An arm request while an
event is armed replaces it: the partitions discard the heads at the new first
beat and fetch again. An arm while an event replays is the normal case and
prepares the next event.

An arm started by a strobe is never refused, because the strobe was accepted
only when no arming was in progress. A host arm request in the same cycle as an
accepted strobe is refused with ``ARM_ERR``, so the strobe's arm goes ahead.
A strobe accepted in the cycle in which ``tx_ready`` clears still fires, and
its arm is abandoned in the next cycle.

A host that rewrites sequence words used by the armed event must arm it again
before the next strobe. Heads already fetched are not fetched again, so the
next replay would start with old symbols. A rewrite of words that are fetched
later in the replay is taken as the fetch finds them, so whether the old or the
new symbols play is free.

A host write to the event table entry that is being armed does not change that
arm, which took the entry at its first cycle. A profile memory access while an
arm is in progress waits until the arm has ended, so an arm always reads the
profiles as they were at its start.

Partition channel path
----------------------

Banks and crossbar
~~~~~~~~~~~~~~~~~~

Bank ``q`` (0 to 3) holds channels ``4q`` to ``4q + 3``, 64 words a channel,
channel ``c`` at rows ``64 * (c mod 4)`` to ``64 * (c mod 4) + 63``. The read
crossbar rotates on a fixed four-cycle schedule: in cycle ``t``, bank ``q``
serves channel ``4q + (t mod 4)`` if that channel asks. Host accesses use the
cycles that no channel takes. Each bank's read word fans out to the four
buffers of its quad, in the band of the channel array level with the bank.

Prefetch
~~~~~~~~

Each channel has a buffer of ``PREFETCH_DEPTH`` entries of 32 bits (16
symbols). A read brings 64 bits and writes two entries. A channel takes its
slot when two entries will be free when the word arrives, counting reads in
flight and the entries drained meanwhile. The request is registered in the
bank beside the slot multiplexer, so the decision is taken from an occupancy
count two cycles old and looks six cycles ahead to the word's arrival. In the
fire cycle the decision also counts the entries that a countdown shorter than
four cycles will drain before the word lands, because such a channel starts
with a two-entry head.

A channel drains one entry every four cycles and is offered a read every four
cycles, and a read brings two entries, so the read side has twice the rate
that the channel needs. The read latency is 4 cycles from slot to buffer (SRAM
input register, SRAM, pin register, channel array register). At depth 3, a
channel that finds two free entries at its slot takes it, the word arrives
before the third entry is drained, and the next slot comes four cycles later,
before the buffer can empty. Depth 3 therefore keeps the stream
unbroken and depths 4 to 6 add margin. A channel that finds its buffer empty
during a replay emits idle symbols for that cycle and raises ``underrun``.

Once a channel has issued the last read of the running sequence and next-valid
is set, its fetch address moves to the next start word, so the buffer holds
the tail of one event followed by the head of the next. A channel's output
count is kept apart from its fetch count.

Phase selector
~~~~~~~~~~~~~~

Each channel's phase selector shifts its 4-symbol word by the sub-cycle phase
(0 to 3 quarter-cycles), keeps the previous word for the symbols that spill
into the next cycle, replaces ``11`` by ``00``, masks every symbol past the
sequence length to idle, and registers the result on ``sym``.

Partition fire latency
~~~~~~~~~~~~~~~~~~~~~~

A partition that samples ``fire`` high at its edge P0 shows the first symbol of
a channel with delay ``d`` at edge ``P0 + 4 + (d >> 2)``, in slot ``d & 3``.
With the top's ``fire`` launched at E1 and sampled at E2, this gives the
latency of 6 at the top.

Host access paths
-----------------

Accesses to the profile memory and the sequence memory, and writes of
``EVENT_STEER``, ``ARM`` and ``BIST_CTRL``, cross to ``tx_clk`` through the
bridge, a four-phase request and acknowledge handshake with held data. Reads
of these three registers are answered on ``hclk`` without wait states. The AHB-Lite
slave inserts wait states until the transfer is acknowledged. A sequence memory
access goes to partition ``c / 16`` as a ``mem_req`` that the partition serves
in a free crossbar cycle of the bank.

Power domains
-------------

Domains
~~~~~~~

========== ======================= =============================================
Domain     Supply                  Contents
========== ======================= =============================================
``PD_TOP`` VDD, always on          all top logic, profile SRAMs, clamps
``PD_TX``  VDD_TX, switched        the four partitions, each with its own grid
========== ======================= =============================================

Both rails are 1.2 V and share VSS, so no level shifters are needed. Every
partition output passes through a clamp in the top. The clamp values are listed
in the interface description. The top never waits on a clamped output.

Power sequence
~~~~~~~~~~~~~~

The power manager is the master of a four-phase handshake. The power sequencer
runs on ``tx_clk``, which keeps running while VDD_TX is off, and takes
``pm_tx_req`` through a two-stage synchronizer.

Power-up, after the synchronized ``pm_tx_req`` rises:

1. Enable the partition clocks, with the partition resets asserted.
2. Hold the resets for 16 cycles.
3. Release the resets and wait 8 cycles for the partitions' own reset
   synchronizers and initial state.
4. Release isolation.
5. Set ``tx_ready`` and raise ``pm_tx_ack``.

Power-down, after the synchronized ``pm_tx_req`` falls:

1. Clear ``tx_ready``. From this cycle strobes, arm requests, BIST starts and
   new partition accesses are refused, the armed event is cleared, any arm in
   progress is abandoned and any BIST run is aborted (``BIST_ABORT``).
2. Wait for a partition memory access in flight to complete.
3. Engage isolation.
4. Assert the partition resets.
5. Stop the partition clocks.
6. Drop ``pm_tx_ack``. The power manager may then cut VDD_TX.

Each step takes one cycle unless it waits. Isolation is registered once more
in each partition's strips beside the clamps, so the clamps engage and release
one cycle after the sequencer's step, and step 4 of power-down waits one more
cycle for them. At power-up the clamps release in the same cycle as
``tx_ready`` rises. A request that changes before the
acknowledge follows sends the sequencer to power-down at once (from any step of
power-up) or to power-up after power-down has completed. Isolation is engaged
from reset, so every symbol is idle from power-up of VDD.

The host must arm again after every power-up of VDD_TX, and must reload the
sequences, which were lost with VDD_TX.

Test mode
~~~~~~~~~

``test_mode`` forces isolation off, the partition clock enables on and every
partition ``rst_n`` to follow the ``tx_rst_n`` port alone, and bypasses every
reset synchronizer with its raw reset. Scan shift therefore runs with both
rails up and no shifted register can reset a partition. Scan chains stay
inside one power domain and one clock.

Resets
------

============ =========== =======================================================
Reset        Minimum low Clears
============ =========== =======================================================
``hresetn``  2 ``hclk``  AHB-Lite slave, register file, event table staging and
                         the ``hclk`` side of the bridge. The partitions and
                         ``pm_tx_ack`` are untouched.
``tx_rst_n`` 40 ns       the ``tx_clk`` domain: event table, sequencer, armed
                         state, steering lanes, power sequencer, BIST
                         controller and the ``tx_clk`` side of the bridge.
                         Isolation engages, the partitions are reset and
                         ``pm_tx_ack`` falls. The power-up sequence reruns.
                         Profiles and sequences are kept.
============ =========== =======================================================

``hresetn`` is released synchronously to ``hclk`` by the system, as AHB-Lite
allows, so the slave uses it without a synchronizer and takes an access in the
first cycle after it ends. ``tx_rst_n`` is asserted asynchronously and
released through a two-stage synchronizer. Its minimum length of 40 ns covers
four cycles of each clock, enough for the bridge's ``hclk`` side to see the
reset through its synchronizer. A strobe before the synchronized release, and
in the first cycle after it, is ignored, because no event can be armed then.

Every handshake of the bridge returns to idle when either side is reset. While
the ``tx_clk`` domain is in reset, an AHB access that needs it ends with an
ERROR response. An access that ``tx_rst_n`` cuts ends with ERROR, or with
OKAY if its acknowledge had already reached ``hclk``; a read that ends OKAY
returns its own word. Whether a memory write that ``tx_rst_n`` ends with ERROR
has landed is free. A transfer that ``hresetn`` cut short on the ``hclk`` side
is completed or dropped by the ``tx_clk`` side without effect on the next
access.

Memory BIST
-----------

The host starts BIST with ``BIST_CTRL``. The start is refused, with
``BIST_ERR``, while an event is armed, arming or replaying, while BIST runs or
while VDD_TX is not ready. Nothing disarms an event, so once an event has been
armed BIST can start only after a power-up of VDD_TX or a ``tx_rst_n``.
BIST runs a March C- test on the two profile SRAMs
through their BIST ports, and starts the partition BIST engines on all 16
banks. ``BIST_DONE`` is set when every engine has reported done, and
``BIST_RESULT`` gives a fail flag for each memory. BIST leaves the memories'
contents undefined, so the host reloads profiles and sequences afterwards.

While BIST runs, arm requests and strobes are refused and accesses to the
profile and sequence memories end with ERROR. Because the SRAMs forbid any
access one cycle either side of a change of ``A_BIST_EN``, each engine leaves
its memories idle for two cycles around both changes. A power-down during BIST
aborts it: the controller returns to idle and sets ``BIST_ABORT``.
``tx_rst_n`` ends a run without ``BIST_DONE`` or ``BIST_ABORT``.
