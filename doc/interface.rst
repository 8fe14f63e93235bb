Batfish-TXBF interface
======================

This is what you see at the ports and registers of ``txbf_top`` and of the
hardened partition ``txbf_partition``. The behaviour behind them is in the
specification (*Batfish-TXBF transmit beamformer*).

Top-level ports
---------------

==================== ===== ========== =====================================================
Port                 Dir   Clock      Function
==================== ===== ========== =====================================================
``tx_clk``           in               transmit clock, 140 MHz
``hclk``             in               AHB-Lite clock, 100 MHz
``hresetn``          in    ``hclk``   AHB-Lite reset, low active, released synchronously
``tx_rst_n``         in    ``tx_clk`` domain reset, low active, asynchronous
``hsel``             in    ``hclk``   AHB-Lite select
``haddr[15:0]``      in    ``hclk``   byte address
``htrans[1:0]``      in    ``hclk``   transfer type
``hwrite``           in    ``hclk``   write
``hsize[2:0]``       in    ``hclk``   transfer size; only ``010`` (32 bits) is accepted
``hwdata[31:0]``     in    ``hclk``   write data
``hready``           in    ``hclk``   bus ready
``hreadyout``        out   ``hclk``   slave ready
``hresp``            out   ``hclk``   0 OKAY, 1 ERROR
``hrdata[31:0]``     out   ``hclk``   read data
``irq``              out   ``hclk``   interrupt, ``EVENTS & IRQ_ENABLE`` not zero
``trig_fire``        in    ``tx_clk`` strobe, one cycle high
``trig_next[1:0]``   in    ``tx_clk`` event to arm next, valid with the strobe
``tx_sym[511:0]``    out   ``tx_clk`` symbols, channel ``c`` in bits ``8c + 7 : 8c``
``pm_tx_req``        in    none       power manager request: high means VDD_TX is up
``pm_tx_ack``        out   none       acknowledge, from a ``tx_clk`` register
``scan_en``          in               scan shift enable
``test_mode``        in               test mode
``scan_in[19:0]``    in               scan inputs
``scan_out[19:0]``   out              scan outputs
==================== ===== ========== =====================================================

Scan chains 0 to 15 are partition ``p`` chain ``k`` at ``4p + k``. Chains 16
and 17 are the top's ``tx_clk`` chains and 18 and 19 its ``hclk`` chains.

AHB-Lite behaviour
------------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high. It answers every transfer with the two-cycle ERROR response when:

* ``hsize`` is not ``010`` or ``haddr[1:0]`` is not ``00``,
* the address is not mapped,
* the access needs the ``tx_clk`` domain while ``tx_rst_n`` or its
  synchronized release holds that domain in reset,
* it is a sequence memory access while VDD_TX is not ready or BIST runs,
* it is a profile memory access while BIST runs.

Register accesses on ``hclk`` take no wait state. Accesses that cross to
``tx_clk`` take wait states until the bridge acknowledges. Reads of write-only
fields return 0. A write to a read-only register is ignored with OKAY.

Address map
-----------

================= ======== ==================================================
Range             Size     Contents
================= ======== ==================================================
0x0000 - 0x00FF   256 B    registers
0x1000 - 0x1FFF   4 KB     profile memory
0x8000 - 0xFFFF   32 KB    sequence memory, channel ``c`` at ``0x8000 + 512c``
================= ======== ==================================================

Offsets in the register range that the register table does not list are not
mapped, so an access to one gets the two-cycle ERROR response.

Profile memory
~~~~~~~~~~~~~~

Byte address ``0x1000 + 2048L + 8w + 4h`` is half ``h`` (0 low, 1 high) of
word ``w`` of profile SRAM ``L``. The 16-bit reference of profile ``p`` and
channel ``c`` is therefore at ``0x1000 + 2048(c / 32) + 8(8p + (c mod 32) / 4)
+ 2(c mod 4)``. A 32-bit write changes one half and leaves the other.

Sequence memory
~~~~~~~~~~~~~~~

Byte address ``0x8000 + 512c + 4m`` holds symbols ``16m`` to ``16m + 15`` of
channel ``c``, symbol ``16m + i`` in bits ``2i + 1 : 2i``. It lies in partition
``c / 16``, bank ``(c mod 16) / 4``, row ``64(c mod 4) + m / 2``, half
``m mod 2``.

Registers
---------

====== ================ ==== ============================================================
Offset Name             Type Fields
====== ================ ==== ============================================================
0x000  ``ID``           RO   0x54584246
0x004  ``STATUS``       RO   0 ``TX_READY``, 1 ``ARMED``, 2 ``ARMING``, 3 ``BUSY``,
                             4 ``BIST_BUSY``, 9:8 ``ARMED_INDEX``
0x008  ``EVENTS``       W1C  0 ``STROBE_ERR``, 1 ``ARM_ERR``, 2 ``FIRED``, 3 ``ARM_DONE``,
                             4 ``BIST_DONE``, 5 ``UNDERRUN``, 6 ``POWER``, 7 ``BIST_ABORT``,
                             8 ``BIST_ERR``
0x00C  ``IRQ_ENABLE``   RW   bits as ``EVENTS``
0x010  ``ARM``          WO   1:0 index of the entry to arm
0x014  ``BIST_CTRL``    WO   0 start
0x018  ``BIST_RESULT``  RO   1:0 profile SRAM ``L`` failed; ``2 + 4p + q`` partition
                             ``p`` bank ``q`` failed; valid when ``BIST_DONE`` is set
0x040  ``EVENT_CFG``    RW   entry ``e`` at 0x040 + 16e: 4:0 profile, 13:8 start word,
                             27:16 length in symbols
0x044  ``EVENT_STEER``  RW   entry ``e`` at 0x044 + 16e: 15:0 ``a``, 31:16 ``b``;
                             the write carries the whole entry to ``tx_clk``
====== ================ ==== ============================================================

Bits that the table does not list read 0 and ignore writes.

``hresetn`` clears ``IRQ_ENABLE``, ``BIST_RESULT`` and the staging registers
of every entry, so each ``EVENT_CFG`` and ``EVENT_STEER`` word reads 0 until
you write it. These two words read back the staging registers, not the event
table on ``tx_clk``, so ``tx_rst_n`` alone, which clears the event table,
leaves what they read unchanged.

``TX_READY``, ``BUSY`` and ``BIST_BUSY`` are read through synchronizers from
``tx_clk``, so a change shows on the bus two or three ``hclk`` cycles later.
``ARMED``, ``ARMING`` and ``ARMED_INDEX`` cross together as one word, so a read
never mixes an old and a new value of them. A change of them shows three or
four ``hclk`` cycles later, or up to 11 if it comes while the word before it
is still crossing. Events on ``tx_clk`` cross in a
four-phase handshake, and a report can wait for the one before it, so an
event sets its ``EVENTS`` bit at most 24 ``hclk`` cycles after it occurs. ``STATUS`` fields
other than ``TX_READY`` read 0 while the ``tx_clk`` domain is in reset, as
``hclk`` sees it through the same two or three cycles of synchronizer.
``TX_READY`` is valid from the first ``hclk`` cycle after
``hresetn`` ends, because its synchronizer follows ``tx_ready`` while
``hresetn`` is held. In the first two cycles the other fields read 0, until
their synchronizers have filled, and ``ARMED``, ``ARMING`` and
``ARMED_INDEX`` read 0 until their first word arrives, within 11 cycles.
``BUSY`` is set while any partition reports ``busy``. ``ARMED_INDEX`` takes
the new index when an arm starts, so while ``ARMING`` is set it names the entry
being armed. ``ARMED_INDEX`` keeps its value when a power-down clears the armed
event. An ``EVENT_STEER`` write that ends with ERROR leaves the staging
registers unchanged. After ``hresetn`` alone, an event report that was already
crossing from ``tx_clk`` can set its ``EVENTS`` bit again. A ``tx_rst_n`` can
drop an event report that has not yet reached ``EVENTS``. ``EVENTS`` bits are
sticky: ``FIRED`` is set by each accepted strobe, ``ARM_DONE`` when an arm
ends, ``UNDERRUN`` when any partition reports ``underrun``, ``POWER`` on every
change of ``TX_READY``. An arm abandoned at power-down sets no ``ARM_DONE``.

Conflicts on one address or resource
------------------------------------

=========================================== =========================================================
Case                                        Outcome
=========================================== =========================================================
host access and channel fetch on one bank   the fetch has its crossbar slot; the host access waits for
                                            a cycle that no channel takes
host write to the entry being armed         the arm uses the entry as it was at its first cycle
host arm while arming                       refused, ``ARM_ERR``
host arm in the cycle of an accepted strobe refused, ``ARM_ERR``; the strobe arms its entry
strobe while arming                         refused, ``STROBE_ERR``
strobe after an arm, before ``ready`` rises refused, ``STROBE_ERR`` (specification, section Fire,
                                            gives the first edge at which a strobe is taken)
strobe during power-down                    refused from the cycle after ``tx_ready`` clears, ``STROBE_ERR``
strobe while a replay is still running      refused, because ``ready`` is low
BIST start while an event is armed          refused, ``BIST_ERR``
BIST start while a replay is still running  refused, ``BIST_ERR``, and still refused after the
                                            replay, because its strobe armed the next event
                                            (specification, section Memory BIST)
host arm while BIST runs                    refused, ``ARM_ERR``
memory access while BIST runs               ERROR response
profile access while an arm reads profiles  the access waits until the arm has ended
write to a sequence while it replays        words not yet fetched play new or old symbols, the order
                                            is free; rewrite and arm again before the next strobe
=========================================== =========================================================

Partition ports
---------------

All partition ports are on ``tx_clk`` (the top's gated copy), except ``rst_n``.

====================== ===== ========================================================== ===========
Port                   Dir   Function                                                   Clamp
====================== ===== ========================================================== ===========
``tx_clk``             in    clock
``rst_n``              in    reset, low active; synchronized inside
``arm_valid``          in    arm beat valid
``arm_chan[3:0]``      in    partition channel of the beat
``arm_delay[15:0]``    in    next delay of that channel, quarter-cycles
``arm_start[5:0]``     in    next start word, the same on every beat of an arm
``arm_length[11:0]``   in    next length in symbols, the same on every beat
``fire``               in    fire the next event, one cycle high
``mem_req``            in    host access request, held until ``mem_ack``
``mem_write``          in    write, held with ``mem_req``
``mem_addr[10:0]``     in    bank (10:9), row (8:1), half (0)
``mem_wdata[31:0]``    in    write data
``mem_rdata[31:0]``    out   read data, valid with ``mem_ack``                          0
``mem_ack``            out   one cycle high when the access is done                     0
``bist_start``         in    start BIST on the four banks, one cycle high
``bist_done``          out   high from the end of BIST until the next start             0
``bist_fail[3:0]``     out   bank ``q`` failed, valid with ``bist_done``                1
``busy``               out   some channel counts down or replays                        0
``ready``              out   next event valid, channels idle, heads present             0
``underrun``           out   one cycle high when a channel found its buffer empty       0
``sym[127:0]``         out   symbols, partition channel ``k`` in bits ``8k + 7 : 8k``   0 (idle)
``scan_en``            in    scan shift enable
``test_mode``          in    test mode
``scan_in[3:0]``       in    scan inputs
``scan_out[3:0]``      out   scan outputs                                               0
====================== ===== ========================================================== ===========

A host access request stays high with its write, address and data until
``mem_ack``. The partition serves it in the next cycle in which no channel
takes the bank's slot, and a read returns the addressed half in ``mem_rdata``
with ``mem_ack``. The partition ignores ``mem_req`` in the cycle after
``mem_ack``, so a requester that drops it one cycle late does not repeat the
access. A new request is taken from the cycle after that.

A request waits at most 8 cycles for a free slot, or 12 at ``PREFETCH_DEPTH``
6, because a channel takes at most two of its slots in a row, or three at
depth 6. At the top, a sequence memory access therefore takes at most 21
AHB-Lite wait states, or 24 at depth 6, and a profile memory access, which can
wait for an arm to end instead, at most 40. Both figures include up to 3 wait
states for the bridge's handshake to return when the access directly follows
another one that crossed to ``tx_clk``.

A ``fire`` is taken when ``ready`` is high in the cycle after the edge that
samples it, and ignored otherwise.
