Upwind-FEC interface
====================

Upwind-FEC receives one optical lane. The DSP hands it soft bits a column at a time, and it hands out
256-byte flits in sequence order on a valid/ready egress port. Between the two it checks every group,
decodes the groups that need it, asks the far transmitter to resend what failed, and tells the local
transmitter which numbers it has received. This page gives what is seen at the ports and registers, and
it is the reference for verification.

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz (1.111 ns). The AXI4-Lite port runs on ``axi_clk``, which is ``core_clk``
divided by two inside the block. The two clocks are synchronous. ``axi_clk`` rises on every other rising
edge of ``core_clk`` and is high for half a core period, and ``axi_phase`` is high in the core cycle that
ends on a rising edge of ``axi_clk``. An AXI master outside the block uses ``axi_phase`` to align to the
divided clock: it samples the AXI outputs and changes the AXI inputs only at core edges that end a cycle in
which ``axi_phase`` is 1.

.. list-table:: Clock, reset and test ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.111 ns in functional mode, 10 ns in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``axi_rst_n``
     - in
     - 1
     - AXI-domain reset, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test; resets then bypass their synchronizers. 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; clock gates pass the clock while it is 1
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs
   * - ``axi_phase``
     - out
     - 1
     - High in the core cycle that ends on a rising edge of ``axi_clk``

Both reset pins are synchronized on ``core_clk`` and take effect two or three core cycles after the pin
falls. A reset must be held for at least 8 core cycles. The AXI-domain reset is stretched inside the block
so that it covers at least two edges of ``axi_clk`` even when both pins are released together.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - Both resets asserted together, even for a single core cycle (power-on)
     - Everything, including the link state: ``next`` becomes 0 and the forwarded acknowledgment becomes
       invalid. While both are low, ``axi_clk`` pulses on every core cycle so that the AXI domain takes
       its reset, and ``axi_phase`` is 0.
     - Nothing
   * - ``core_rst_n`` alone
     - Ingress, decoder, retransmission tables, flit buffer, egress, event counters. Groups in flight are
       lost. A flit cut short on egress is not finished (no ``eg_last``) and is sent again whole after the
       far end resends it. A flit whose last word is taken before the reset takes effect is delivered,
       and ``next`` counts it.
     - The link state (``next``, the last forwarded acknowledgment and its valid bit), the AXI-domain
       registers, and ``axi_clk``
   * - ``axi_rst_n`` alone
     - The AXI-domain registers (``CTRL``, ``NAK_PERIOD``) return to their reset values, and a transaction in
       flight is dropped
     - All core state. The core goes on with the reset configuration.

No port accepts a transfer while the logic behind it is in reset. During a core reset the DSP stream is
ignored, ``eg_valid``, ``arq_req_valid`` and ``arq_peer_valid`` are 0, and AXI accesses to core registers
(addresses 0x100 to 0x1FF) wait, with ``s_axi_arready`` or ``s_axi_awready`` low, until the reset ends. During
an AXI reset the AXI outputs ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are 0. A beat in the first cycle after a core reset ends is taken, and an AXI access in the
first ``axi_clk`` cycle after either reset ends is served. Counted from the first ``core_clk`` edge at which
``core_rst_n`` is sampled high, a beat presented in the cycle that ends on the second edge after it is taken.
The AXI domain leaves its reset at the first ``axi_clk`` edge at least 6 core cycles after the ``core_clk``
edge at which ``axi_rst_n`` is first sampled high, so a read presented at once is accepted 8 or 9 core
cycles after that edge, by the phase of ``axi_clk``. A pin that changes near a ``core_clk`` edge can be
sampled one edge later.

DSP stream
----------

.. list-table:: DSP stream (west side, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dsp_valid``
     - in
     - 1
     - A column is present
   * - ``dsp_start``
     - in
     - 1
     - The column is column 0 of a group
   * - ``dsp_llr``
     - in
     - 256
     - 64 four-bit LLRs; bits ``4i+3:4i`` hold the LLR of bit i of the column

A group is one codeword of 36 columns of 64 bits, sent as 36 valid beats, column 0 first with ``dsp_start``.
There is no ready: every valid beat is taken. An LLR is a 4-bit two's complement number, positive for a 0.
The hard decision of an LLR is its sign bit. A ``dsp_start`` before the 36th beat ends the old group as
truncated (it is dropped and counted in ``TRUNCATED``) and starts a new one. Beats after the 36th and before
the next ``dsp_start`` are ignored. The stream is valid on about 92% of cycles.

Group format
------------

.. list-table:: Columns of a group
   :header-rows: 1

   * - Columns
     - Content
   * - 0
     - Header
   * - 1 to 32
     - The flit, four columns to each 256-bit flit word
   * - 33 to 35
     - Parity

.. list-table:: Header (column 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - Sequence number
   * - 15
     - Control flag: 1 for a control group, which carries no flit
   * - 30:16
     - Acknowledgment number
   * - 31
     - NAK flag: 0 for a cumulative ACK, 1 for a NAK of the acknowledgment number
   * - 63:32
     - CRC-32

Sequence numbers are 15 bits and count modulo 32,768. Flit word w (0 to 7) holds column 1 + 4w + k in its
bits ``64k+63:64k``.

The CRC is the IEEE 802.3 CRC-32 in its reflected form (initial value all ones, final inversion), the same
value as ``zlib.crc32``. It covers header bits 0 to 31 and then columns 1 to 32, each from bit 0 upward, so
the stream is 260 bytes long with bit 8k of the stream as the least significant bit of byte k. Bit 0 of the
CRC value sits in header bit 32.

The code is a quasi-cyclic LDPC code with a 3 x 36 array of 64 x 64 circulant permutations. Check row r of
layer l contains bit (r + s(l, j)) mod 64 of column j. The shift table s(l, j) is given in the
specification, section Code. The parity-check matrix has rank 190, so a codeword has 2,114 free bits. The
encoder fixes two of the parity bits at zero. A group is a codeword when all 192 checks are zero.

Egress
------

.. list-table:: Egress (east side, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``eg_valid``
     - out
     - 1
     - A flit word is present
   * - ``eg_data``
     - out
     - 256
     - Flit word, word 0 first
   * - ``eg_last``
     - out
     - 1
     - The word is word 7, the last of its flit
   * - ``eg_ready``
     - in
     - 1
     - The receiver takes the word in this cycle

A word moves when ``eg_valid`` and ``eg_ready`` are both 1. While ``eg_valid`` is 1 and ``eg_ready`` is 0,
``eg_valid``, ``eg_data`` and ``eg_last`` hold. Flits leave in sequence order, each exactly once, eight
words each. With ``eg_ready`` held at 1 a flit's eight words leave in consecutive cycles, except that each
word that ingress or the drain writes into the flit buffer meanwhile adds one idle cycle, and at least seven
idle cycles separate two flits. ``eg_ready`` may stay low for any time. The block then stops delivering, and
groups go on being stored while their slots are free.

ACK and NAK requests
--------------------

.. list-table:: Requests to the local transmitter (east side, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``arq_req_valid``
     - out
     - 1
     - A request in this cycle (one-cycle pulse, no ready)
   * - ``arq_req_nak``
     - out
     - 1
     - 0 for an ACK, 1 for a NAK
   * - ``arq_req_seq``
     - out
     - 15
     - ACK: ``next``, every lower number has been received. NAK: the number to send again
   * - ``arq_peer_valid``
     - out
     - 1
     - The acknowledgment field of a good group, forwarded (one-cycle pulse)
   * - ``arq_peer_nak``
     - out
     - 1
     - The forwarded field is a NAK
   * - ``arq_peer_seq``
     - out
     - 15
     - The forwarded acknowledgment number

The local transmitter puts each request into the acknowledgment field of a later group that it sends, and
acts on each forwarded field (frees its copies below a forwarded ACK, resends a forwarded NAK).

Receiving rules
---------------

A good group is one whose hard decisions, taken straight from the DSP or after decoding, form a codeword
and pass the CRC. Only a good group's header is trusted. ``next`` is the lowest number not yet delivered,
and the window is ``[next, next + 32)``. A flit counts as delivered in the cycle after its last word moves,
and ``FLITS``, ``next`` and ``SLOT_FULL`` take it as an event of that cycle (section Registers).

1. A good group inside the window whose slot is not full is stored. A good group outside the window, or one
   whose number is already stored, is a duplicate: it is dropped and the ACK is sent again. A control group
   is never stored, never a duplicate, and never acknowledged by number. A group from the DSP is judged
   against the window of the fourth cycle after its first beat, which a flit whose last word moves by the
   second cycle after that beat has already moved; a decoded group against the window of the cycle after
   its drain starts.
2. A group whose syndrome is not zero is decoded. A group that fails (no convergence within the iteration
   limit, or a bad CRC) is NAKed by its raw header number when that number lies in the window, is not stored
   and is not the number of another group kept for decoding; otherwise the lowest number in the window that
   is neither stored nor kept is NAKed. A raw header with the control flag set names no number in the
   window. When a good group is stored above ``next`` with lower numbers missing, and when ``next`` has not
   moved for ``NAK_PERIOD`` cycles, the missing numbers are NAKed, skipping numbers of groups still in
   decoding. Each number is NAKed at most once between two expiries of the ``NAK_PERIOD`` timer. An expiry
   clears the NAK bits of the numbers already sent, so a number NAKed just before it may be NAKed again right
   after it, and the gap NAKs start again from the lowest gap; a NAK still waiting at the expiry leaves after
   it and counts in the new period. With a period shorter than the burst of gap NAKs, higher gaps are
   NAKed only as lower ones are filled. When the timer expires it also asks for the ACK again.
   The NAK of ``next`` leaves ``arq_req_*`` ``NAK_PERIOD`` + 4 cycles after the cycle in which the last word
   of the flit that moved ``next`` is taken, and again every ``NAK_PERIOD`` cycles while ``next`` stays. A
   ``NAK_PERIOD`` written below the count already run expires in the first cycle in which it applies, and
   the NAK then leaves 4 cycles after the write's accept edge. With ``NAK_PERIOD`` at 0 a lost resend is
   never recovered.
3. One failed group may be held. A later group that also fails alone and carries the same raw number is
   then decoded again from the sum of both copies' LLRs, and the CRC judges the result. The held copy is
   freed when its number is stored, leaves the window, or its combined decode fails.
4. A group that needs decoding when no channel slot can be kept is dropped and counted in ``DROPPED``. Its
   number is recovered by the NAK rules.
5. The ACK is cumulative and carries ``next``. It is sent when ``next`` advances and when a duplicate
   arrives, at most once every 16 cycles. A NAK and an ACK due in the same cycle go out NAK first.
6. The acknowledgment field of every good group is forwarded on ``arq_peer_*``. A NAK is always forwarded.
   An ACK is forwarded only when it is newer than the last one forwarded, that is when (new - last) mod
   32,768 lies between 1 and 16,383, or when no ACK has been forwarded since power-on. So ``arq_peer_seq`` of
   a forwarded ACK never goes backwards, even when a resent group carries an old field. When two good groups
   finish in one cycle the newer ACK is forwarded, and a NAK goes before an ACK.
7. After power-on ``next`` is 0. A core reset alone keeps ``next`` and the last forwarded acknowledgment.
   Groups that were in flight are lost and come back through the NAK timer and the far end's resends.

Requests that meet
------------------

.. list-table:: Outcome where requests meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - A decoded group and a clean group name the same flit slot
     - The decoder's result takes the slot over from ingress. Ingress never takes a slot that the decoder
       holds. A decoder result for a slot that is already full is dropped as a duplicate.
   * - A clean copy arrives for a flit slot that the decoder holds
     - The clean copy is not stored (ingress never takes a decoder slot) and counts in ``CLEAN``. The
       flit is delivered once, from the decoder's result, or recovered by a NAK if that result fails.
   * - A decoded group ends in the same cycle as a clean group
     - Both are handled. The newer forwarded ACK wins, a NAK goes first.
   * - An event and a counter read in the same core cycle
     - The read returns the value before the event
   * - ``CLEAR_COUNTERS`` and an event in the same core cycle
     - The counter ends at 1: the clear acts once, and no event after it is lost
   * - A write and a read of one register in the same ``axi_clk`` cycle
     - The read returns the old value
   * - An ACK and a NAK due in the same cycle
     - The NAK goes out first, the ACK in a later cycle

AXI4-Lite port
--------------

The port (south side) is an AXI4-Lite slave with 12-bit byte addresses and 32-bit data, timed on
``axi_clk``: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata`` and
``s_axi_rresp``. The slave takes the write address and data together and serves one transaction at a time
in each direction, so a new read address is accepted at the earliest one ``axi_clk`` cycle after the previous
read data handshake, and a new write after the previous response. Every response is OKAY. Write strobes select
bytes, and address bits 1 and 0 are ignored. Reads of unmapped addresses return 0, and writes to them and to the
read-only registers are ignored. ``CMD`` acts only when byte 0 is strobed with bit 0 set.

The slave decides whether to accept an address one ``axi_clk`` cycle after it is presented. An access to a core
register that is accepted at the first ``axi_clk`` edge after a core reset begins is still served, and returns
the values held at that edge. Every later one waits for the reset to end.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x55460001
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x7
     - [2:0] ``ITER_LIMIT``: iteration limit minus one (1 to 8 iterations)
   * - 0x008
     - ``NAK_PERIOD``
     - RW
     - 0x800
     - [15:0] NAK timer period in core cycles, 0 turns the timer off
   * - 0x00C
     - ``CMD``
     - WO
     - 0
     - [0] ``CLEAR_COUNTERS``: writing 1 clears every event counter. Reads return 0
   * - 0x100
     - ``STATUS``
     - RO
     - 0
     - [14:0] ``next``, [16] decoder busy, [17] a failed group is held, [18] a forwarded ACK is valid.
       Busy is 1 from the cycle after the decoder takes a job to the last cycle of its drain, with no gap
       when the next job is taken as a decode ends; a job that waits in the decode queue does not set it
   * - 0x104
     - ``SLOT_FULL``
     - RO
     - 0
     - [31:0] bit k: flit slot k holds a stored flit
   * - 0x108
     - ``PEER_ACK``
     - RO
     - 0
     - [14:0] the last forwarded ACK number. This field and ``STATUS[18]`` take a forwarded ACK in the
       cycle of its ``arq_peer_valid`` pulse, so a read whose edge ends that cycle returns the new value.
   * - 0x140 + 4k
     - counters
     - RO
     - 0
     - 32-bit event counters, wrapping, listed below

.. list-table:: Event counters
   :header-rows: 1

   * - k
     - Name
     - Counts
   * - 0
     - ``GROUPS``
     - Complete groups received (36 beats)
   * - 1
     - ``CLEAN``
     - Groups that were a codeword with a good CRC on arrival
   * - 2
     - ``DECODED``
     - Decodes that converged with a good CRC
   * - 3
     - ``DECODE_FAIL``
     - Decodes that did not converge, or converged with a bad CRC
   * - 4
     - ``DROPPED``
     - Groups that needed decoding when no channel slot could be kept
   * - 5
     - ``DUPLICATES``
     - Good groups dropped as duplicates
   * - 6
     - ``NAKS``
     - NAK requests sent
   * - 7
     - ``ACKS``
     - ACK requests sent
   * - 8
     - ``FLITS``
     - Flits delivered on egress
   * - 9
     - ``COMBINED``
     - Combined decodes that passed
   * - 10
     - ``ITERATIONS``
     - Decoder iterations (when each counts: specification, section Arithmetic)
   * - 11
     - ``TRUNCATED``
     - Groups cut short by ``dsp_start``

A group that is a codeword with a good CRC on arrival counts in ``CLEAN``, control groups and duplicates
included. A codeword with a bad CRC counts only in ``GROUPS`` and, through its NAK, in ``NAKS``. A decode
that fails counts in ``DECODE_FAIL`` even when a combined decode follows, and a combined decode that passes
counts in both ``DECODED`` and ``COMBINED``.

``CTRL`` and ``NAK_PERIOD`` live in the AXI domain and take effect in the core cycle after the write.
``ITER_LIMIT`` is sampled when a decode starts. The counters and status live in the core domain. A read
returns the core value of the core cycle that ends on the ``axi_clk`` edge where the read address is accepted,
so a counter includes the events up to the cycle before that edge. ``CLEAR_COUNTERS`` acts once, in
the core cycle after the ``axi_clk`` edge where the write is accepted: each counter is then loaded with 1 if
its event occurs in that cycle and with 0 otherwise.

Operating figures
-----------------

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - A clean group's acknowledgment field on ``arq_peer_*``
     - 6 cycles after its 36th beat
   * - NAK of a codeword with a bad CRC on ``arq_req_*``
     - 9 cycles after its 36th beat
   * - ACK on ``arq_req_*`` for a delivery, when no other request is due
     - 3 cycles after the last word moves
   * - One decoder iteration
     - 132 cycles (three layers of 44)
   * - Iteration limit
     - 8, or ``ITER_LIMIT`` + 1
   * - Pre-pass of a combined decode
     - 72 cycles, added to both decode figures below
   * - A decode that converges after L layers, with the decoder free: 36th beat to its acknowledgment field
     - 95 + 44 L cycles
   * - Longest decode, 8 iterations that fail, with the decoder free: 36th beat to its NAK
     - 1,154 cycles
   * - Window
     - 32 groups
   * - ACK round trip at which an 8-iteration decode stalls the far transmitter
     - about 90 cycles

``line_gbps`` is the throughput figure of the workload run: 12 valid beats in 13 cycles (one group every 39
cycles, 53.17 Gb/s offered), one group in 16 with a few bit errors that one or two iterations correct, and
``eg_ready`` held high. It counts 2,304 bits for each group delivered in order between the 10th and the last
delivered group, divided by that time. The run ends with 16 clean groups, so that no decode holds back the
last delivery. It must be at least 53.125 Gb/s.
