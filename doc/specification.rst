Upwind-FEC specification
========================

Upwind-FEC is the per-lane LDPC decoder and hybrid-ARQ receiver of the optical memory-expansion link chip.
The chip carries sixteen copies, one for each 53.125 Gb/s lane. Each copy takes the DSP's soft bits, checks
every codeword's syndrome and CRC at line rate, decodes the few codewords that need it with a layered
min-sum decoder, asks the far transmitter to resend what failed, combines a resent copy with the stored one,
and hands the flits out in order. While the link holds its margin almost every group is clean and bypasses
the decoder, which then stands still with its clock gated, as in Low Power Design of Real-Time Forward Error
Correction Circuit, section 4.

The block is built in ASAP7 on a stack that ends at M7, with the power grid sharing M6 and M7 with signals.
It is implemented and signed off flat as the level ``upwind_fec``. What is seen at its ports and registers
is specified in the interface document, and this document covers how the block works inside.

Data flow
---------

A group arrives as 36 columns of 64 LLRs. Ingress registers each beat, takes its hard decisions, updates
three syndrome accumulators and a CRC, and writes the LLRs into a slot of the channel store. It also writes
the hard decisions of the flit columns toward the flit buffer, into the slot that the raw header names. At
the last beat the group is classified:

- A codeword with a good CRC is a clean group. Its flit is already in the flit buffer and is marked full.
- A codeword with a bad CRC has failed. Decoding cannot help, so it is NAKed.
- Any other group stays in the channel store and queues for the decoder.

The decoder reads the group from the channel store, iterates until the syndrome is zero or the iteration
limit is reached, and drains the hard decisions of columns 0 to 32. Retransmission control checks the
drained CRC, and the drained flit is stored in its slot. Egress releases the slot of ``next`` whenever it is
full, and ``next`` advances.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Job
   * - ``fec_ingress``
     - Beat count, hard decisions, line-rate syndrome, CRC of columns 0 to 32, channel-store writes, flit
       words toward the flit buffer, classification at the last beat
   * - ``fec_chanstore``
     - Channel LLR store: four 128 x 64 macros side by side, three slots of 36 words
   * - ``fec_decoder``
     - Sequencer, 384-bit circulant rotator, 64 check-node units, variable-node and check memories, early
       stop, combining pre-pass, drain
   * - ``fec_arq``
     - Channel slot table and tags, decode queue, held copy, drain CRC, ``next``, ACK and NAK requests,
       forwarding of the peer's acknowledgment field
   * - ``fec_flitbuf``
     - 256 x 256 single-port flit buffer, slot states, in-order release, egress buffer
   * - ``fec_regs``
     - AXI4-Lite slave on ``axi_clk``, configuration, status and event counters
   * - ``fec_clkrst``
     - Divide-by-two clock gate, reset synchronizers, the decoder's branch clock gate

Code
----

A group is one 2,304-bit codeword of 36 column blocks of 64 bits. The parity-check matrix is a 3 x 36 array
of 64 x 64 circulant permutations with shift s(l, j) for layer l and column j: check row r of layer l
contains bit (r + s(l, j)) mod 64 of column j. Every layer's rows add up to the all-ones vector, so the rank
is at most 190. The table below was found by a seeded greedy search in the reference model. It has no
4-cycles, because for every pair of layers the 36 differences s(a, j) - s(b, j) mod 64 are distinct, and both
the whole matrix and its three parity columns have rank 190. The code therefore has 2,114 dimensions.
Columns 0 to 32 carry 2,112 free bits, and the encoder, which exists only in the model and the testbench,
fixes bit 63 of column 34 and bit 63 of column 35 at zero (the pivots are chosen from parity bit 0 upward).
Flit byte n is flit bits 8n to 8n + 7, so column 1 + m holds bytes 8m to 8m + 7, least significant first.

.. list-table:: Circulant shifts s(l, j)
   :header-rows: 1

   * - Layer
     - Columns 0 to 11
     - Columns 12 to 23
     - Columns 24 to 35
   * - 0
     - 17 15 60 12 57 13 2 3 63 29 37 12
     - 63 47 60 50 61 52 29 31 23 8 32 3
     - 28 25 63 54 21 34 35 22 58 10 10 15
   * - 1
     - 8 63 48 62 34 40 3 28 29 28 2 23
     - 50 11 5 21 46 62 22 34 44 21 21 39
     - 2 44 13 27 21 42 13 38 1 15 56 55
   * - 2
     - 32 57 26 3 29 3 1 56 44 58 53 37
     - 4 56 39 21 25 45 23 14 37 20 34 49
     - 50 12 49 34 27 32 5 55 50 48 30 52

The same table is the package constant ``SHIFT`` in the RTL, and a model test holds the two equal.

Decoder
-------

Arithmetic
~~~~~~~~~~

Channel LLRs are 4-bit two's complement (-8 to 7). A combined decode starts from the 5-bit sum of two copies
(-16 to 14). Posteriors L, variable-to-check messages Q and check-to-variable messages R are 6-bit two's
complement. The check update is offset min-sum with an offset of 1, and the magnitude of R is limited to 7,
or to 5 in a combined decode. Because L is always the channel value plus the three layers' R, it stays within
-29 to 29 (8 + 3 x 7), or -31 to 31 in a combined decode (16 + 3 x 5), and nothing ever saturates. Without
that limit the 6-bit L would be clipped while the next iteration still subtracted the full R, and correct
bits could change sign after a few iterations.

For layer l and column j the decoder forms Q = L - R_old(l, j). Each check-node unit keeps min1, min2, the
column of min1 and the sign product over the 36 columns. A new magnitude replaces min1 only when it is
strictly smaller, and a tie goes to min2. After column 35, R_new(l, j) has magnitude min(max(m - 1, 0), 7),
where m is min2 for the column of min1 and min1 for every other column, and its sign is the sign product
times the sign of Q(l, j). Then L = Q + R_new. The hard decision of a value is its sign bit.
The first iteration counts when the decode starts, and each later one at the end of its first layer, because
that layer runs before the decoder knows that the iteration before it did not converge. A decode that
converges in the last layer of iteration i therefore counts i, and one that stops in the middle of an
iteration has used that iteration. There is no syndrome check before the first layer, since ingress has
already found the syndrome non-zero.

Schedule
~~~~~~~~

Layers run in order 0, 1, 2, and columns 0 to 35 within a layer. Phase 1 takes a column's L, aligned to the
layer by the rotator, subtracts R_old, writes Q to the variable-node memory and feeds the 64 check-node units.
Phase 2 reads Q back, adds R_new and sends the new L through the same rotator, shifted by
s(l + 1, j) - s(l, j), into phase 1 of the next layer. Phase 2 of layer l and phase 1 of layer l + 1 run
together at one column a cycle, so a layer costs 36 cycles plus the turnaround.

.. list-table:: Layer turnaround, counted from the cycle in which column 35 enters the check-node units
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Last compare; read of Q for column 0 issued
   * - 1
     - New state finalized; Q registered from the macro
   * - 2
     - R_new and the phase-2 add
   * - 3, 4
     - Rotator, two stages
   * - 5
     - R_old and the phase-1 subtract; Q written
   * - 6
     - Column 0 of the next layer enters the check-node units

The requirement allows 8 cycles, so 2 cycles are left for register stages found in placement. A layer
takes 44 cycles and an iteration 132. A group gets at most 8 iterations, or ``ITER_LIMIT`` + 1.

In the first layer of a group's first iteration, phase 1 reads the channel store instead of phase 2. R_old
is zero in every layer of the first iteration: each layer has a flag that is cleared when the group starts
and set when that layer's minima and signs are first written, so neither the previous group's messages nor
the contents of the macros after power-up ever reach Q.

Stopping and drain
~~~~~~~~~~~~~~~~~~

Phase 2 un-rotates the hard decisions of the new L and accumulates the syndromes of all three layers in
natural order. When the syndrome is zero at the end of a layer, the decode stops. The drain then reads that
layer's Q again, adds R_new once more, and sends the un-rotated hard decisions of columns 0 to 32 to the
drain CRC and to the flit buffer, one column a cycle without gaps. Q of consecutive layers goes to
alternating variable-node slots, so the slot that the drain reads is never overwritten by the layer that was
started. At the start of the drain the finalized state is copied into an old-state register that is idle
during the next group's first iteration, and the drain works from that copy. The next group can therefore
start its first layer in the third slot while the drain runs. A group that has not converged after its last
iteration fails, and its drained header still gives a raw number for the NAK rules.

Combined decode
~~~~~~~~~~~~~~~

A combined decode starts with a 72-cycle pass that reads the held copy and the new copy of each column in
alternate cycles and writes their 5-bit sums into a free variable-node slot. The first layer reads that slot
instead of the channel store, and every iteration stays at 132 cycles.

Memories
~~~~~~~~

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
     - Per cycle
   * - Variable-node (Q store)
     - 6 x ``fakeregfile_128x64``
     - 128 x 384, three slots of 36 columns
     - 1 read (phase 2 or drain), 1 write (phase 1)
   * - Check signs
     - 1 x ``fakeregfile_128x64``
     - 108 words of 64 signs, address 36 l + j
     - 1 read (R_old sign), 1 write (R_new sign)
   * - Check minima
     - 1 x ``fakeregfile_128x64``
     - 16 words per layer of min1, min2 and index
     - Prefetched into the old-state register
   * - Channel store
     - 4 x ``fakeregfile_128x64``
     - 128 x 256, three slots of 36 words
     - 1 write (ingress), 1 read (decoder)
   * - Flit buffer
     - 1 x ``fakeram7_256x256``
     - 32 slots of 8 words, slot = sequence number mod 32
     - 1 access, writes before reads

Every macro output is registered before any logic, because the read takes about 218 ps and the view is
typical-only, so it carries a 10% derate at the slow corner. The macros' behavioural models are the
project's own, since the kit's models have other ports or OR the written data into the array.

Retransmission control
----------------------

Slots and tags
~~~~~~~~~~~~~~

The channel store has three slots. A slot is free, written by ingress, queued, decoding or held. Every kept
group carries a tag, its raw header number from the hard decisions at ingress, replaced by the decoder's
final hard decisions if it fails. Ingress always finds a free slot at the start of a group, because after
every decision at most two slots are kept.

A flit slot is free, written by ingress, written by the decoder, or full. Ingress claims the slot that its
raw header names only if that slot is free and the number lies in the window. At the group's last beat the
claim becomes full (a good new group) once its last word is written, or is freed at once, so that the next
group can claim the slot in the same cycle. The drain claims its slot as soon as its decoded header
gives the number, and takes over a slot that ingress is writing, since that group can only be a copy or a
corrupted header. Ingress never claims a slot that the decoder holds, and the drain drops its result if the
slot is full. A drain whose CRC then fails frees the slot. Writes of a claim that has been taken over are
discarded.

Rules
~~~~~

The receiving rules are given in the interface document, section Receiving rules. They differ from a plain
go-back-N receiver in four ways that come from the link:

- Sequence numbers are 15 bits, so that bit 15 of the sequence field can mark a control group and bit 15 of
  the acknowledgment field can mark a NAK. Without the NAK flag a NAK could not reach the far transmitter,
  because the only field that crosses the link is the acknowledgment field.
- A transmitter whose window is full sends control groups, which carry its current acknowledgment field and
  no flit. Without them two ends that both wait on a long decode would each fill the other's window with
  groups that carry an old acknowledgment, and the link would stop for good.
- ``next`` is 0 after power-on and is kept over a core reset alone. If it were taken from the first good
  group instead, a correctable group 0 decoded after a clean group 1 would be dropped as a duplicate and its
  flit lost.
- The last forwarded acknowledgment is kept over a core reset too, with a valid bit cleared at power-on, so
  that a reset cannot leave the forwarded field looking older than every field that follows.

Decisions
~~~~~~~~~

The receiving rules leave some choices open. The Murphi models (``make model``) settled them as follows, and
two of them came from counterexamples.

- A group that needs decoding is kept while fewer than two channel slots are kept. Otherwise the copy of a
  job past its first layer is given up, oldest first, and failing that the new group is dropped. A held
  copy is never given up for a new arrival.
- The designated ingress slot is the lowest free slot after the cycle's decisions.
- A failed decode is held only if no copy is held yet, its tag is a data number in the window that is not
  stored, and its channel copy is still kept. It combines only with a held copy that has the same tag, is
  not already committed to a combine, and is not being freed in the same cycle. Without that last
  condition the combine read a slot that had just been freed, because a clean copy of the same number was
  stored in the verdict's cycle. Combine jobs go ahead of single jobs. A combining decode frees both channel
  slots at its first-layer release, and a failed combine holds neither copy.
- The NAK rules skip the tags of queued groups, the decoding and draining jobs, and a converged drain
  waiting for its CRC. Held tags are not skipped. A dropped group and a codeword with a bad CRC are NAKed at
  once by their raw tag. When the fallback is the lowest free number and that number was already NAKed in
  this period, nothing is sent.
- A dropped group and a codeword with a bad CRC fall back to the lowest open number in the window when
  their raw tag is stored or outside the window, as a failed decode does. A raw tag with the control flag
  set counts as outside the window, so such a copy is not held either.
- A clean group and a decoded group with the same number that finish in one cycle are both taken as new:
  neither is a duplicate, and the flit slot goes to the decoder's result.
- A gap NAK goes to the lowest number below the highest stored one that is neither stored, being decoded,
  nor NAKed in this period, one every three cycles (31 gaps take 91 cycles). A number's NAK bit clears when
  it leaves the window.
- The NAK timer restarts whenever ``next`` advances. At expiry it clears the NAK bits, NAKs ``next`` if that
  number is neither stored nor being decoded, and asks for the ACK again. Since the NAK bits are then clear,
  the gap rule goes on to NAK every gap below the highest stored number again, at the same rate. Without the
  repeated ACK a lost last ACK stalled the link for good, because a transmitter with a full window sends
  only control groups.
- Two peer fields pending at once: a NAK goes first and the ACK in the next cycle. Of two ACKs the newer is
  forwarded.
- A resend carries its first acknowledgment field. If a group stayed unacknowledged while the peer advanced
  16,384 numbers, its field would pass the newer-than test. The NAK timer and the window keep a group far
  younger than that, so this is accepted.

The models leave out sequence wrap in the link model, control groups and CRC-bad clean groups in the
pipeline model, and liveness in the two largest runs, which finish only for safety within five minutes.
The notes beside the models list the sizes.

Timing of a long decode
~~~~~~~~~~~~~~~~~~~~~~~

A layer's syndrome is known only at the end of the next layer's slot, so a single decode of 8 iterations
takes 25 slots of 44 cycles, and its NAK leaves 1,154 cycles after the group's 36th beat. A combined decode
adds the 72-cycle pre-pass. The 32-group window covers 32 x 39 = 1,248 cycles of arrivals, so a single
decode of 8 iterations stalls the far transmitter once the ACK round trip exceeds about 90 cycles. The
window and the iteration limit are required sizes, so this stall is accepted and stated here.

Clocks, resets, modes and scan
------------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Insertion target
   * - ``core_clk``
     - Port ``core_clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - 350 ps
   * - ``axi_clk``
     - Output of the divide-by-two clock gate, edges 1, 2 and 5 of ``core_clk``
     - 2.222 ns
     - 420 ps
   * - Decoder branch
     - Output of the decoder's clock gate, a gated branch of ``core_clk``
     - 1.111 ns
     - 350 ps

The two clocks are synchronous, so core-to-AXI paths are single-cycle paths in core terms and need no
crossing scheme. An AXI-domain command stays stable for two core cycles, so the core acts on it once, in the
cycle after the ``axi_clk`` edge that launched it. Every event-driven bit (counters, sticky status) lives in
the core domain, and the AXI side only reads it.

The divider is a toggle flop that drives the enable of an integrated clock gate. It is held only while
both resets are asserted, so a core reset alone leaves ``axi_clk`` running. Each reset pin is synchronized
on ``core_clk``, which always runs, and every flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The AXI reset is stretched to cover at least two ``axi_clk`` edges after the divider
runs.

The decoder's branch clock runs in cycle t+1 when, in cycle t, the decoder requested its clock (a job is
offered, a decode or drain is running, or one of its one-cycle flags is set) or the core reset was
asserted. The request and the reset are registered in the clock and reset unit, and that register is the
enable of the branch gate, so that neither reaches the decoder's clock-gate clones across the die in the
cycle in which it changes (route run 09's worst setup path ran from the core reset synchronizer through
0.93 ns of logic and buffers to the enable of a cloned decoder gate, with 5.5 ps left; the decoder's own
request terms had 7.9 ps). Three consequences follow, and none reaches a port:

- A job offered to an idle decoder is taken one cycle later than an offer that meets a running clock: the
  decoder's ``job_ready`` is 0 in a cycle whose end brings no branch edge, and the offer is held until it is
  taken. A running decoder takes an offer as before.
- When the request falls, the branch takes one more edge with every request term at 0. The decoder is then
  idle, and such an edge leaves it idle.
- A core reset reaches the decoder's registers from the first cycle in which the branch runs, which is the
  cycle after the reset is asserted at the latest, and the branch takes one more edge after the reset ends.
  The pin is held low for at least 8 core cycles, so the synchronized reset lasts at least 7, and the
  decoder takes its reset on at least 6 edges.

The first cycle in which each port accepts a transfer after each reset is unchanged by this register
(interface, Clocks and resets).

The modes are ``func`` and ``shift``. In ``shift`` the clock runs at 100 MHz with ``scan_en`` = 1 and
``test_mode`` = 1, and the clock gates pass the clock through their test enables. Every flop is a scan flop
(SDFH, which has only an inverted output), stitched by the flow into 16 chains balanced by placement. The AXI
domain's flops form their own chain, and no chain ends on a synchronizer's first stage. The core chains
differ by at most one flop: on placement run 03 they hold 740 or 741 flops and the AXI chain 94. The scan
flush check expects each chain's output after exactly its length, inverted when the chain has an odd number
of inversions, with both reset pins released.

In ``shift`` the reset pins reach the registers and the divider's clock-gate enable through the scan-mode
bypass of their synchronizers; the decoder's gate enable is the scan flop that registers its request, and
every gate passes the clock through its test enable while ``scan_en`` is 1. The tester holds both pins still through the whole shift, and the scan flush bench
asserts that. The constraints give them the tester's input budget there (0 to 400 ps) and a bound of one
shift period, in place of the functional bound of one core period into the synchronizers. The flow times
its own constraint mode with ``scan_en`` and ``test_mode`` both free, so the bypass paths are repaired at
the functional period, which is tighter than either mode's bound.

Floorplan
---------

The outline is 1.3:1, wider than tall, and data flows from west to east. The first estimate was 10,000 scan
flops and 40,000 other cells, about 8,000 um2 of cells, plus 6,160 um2 of macros, so 46% utilization gives a
core of about 200 x 155 um. The outline is fixed from measured area at RTL freeze, and utilization is
measured on the final database as standard cells (fill and decap excluded) and macros over the core area.
It must lie within 46 +/- 1%.

All pins of a macro sit on one vertical edge (M4), so macros stand in back-to-back pairs (R0 and MY) whose
pin edges face channels that open into the logic. Each channel is sized from its net count, at about 58
free vertical tracks per um on M3, M5 and M7: a regfile face needs about 4 um and the flit buffer's about
9 um. The four channel-store macros form a column on the west side, 134 um tall, with their pin edge facing
the ingress and decoder logic. The six variable-node macros and the two check macros stand as four pairs in
a row north of the centre, above the rotator and the check-node array. The flit buffer stands at the
north-east with its pins facing west, above the drain CRC and the egress. That row is about 160 um wide and
stands about 30 um in from the north edge, so that feed points lie on both sides of the macros, which draw
42 of the block's roughly 62 mW. Ingress lies by the west pins, the decoder datapath in the centre,
retransmission control and the AXI registers south of centre by the AXI pins, and egress by the east pins.
The 256-bit bus from ingress to the flit buffer crosses the die and has two pipeline stages. Channels and
macro edges get soft blockages and halos, so that the placer does not crowd the channel mouths.

The floorplan script sizes the core from the synthesized cell area, plus the scan flops and an allowance of
10% for repair, hold buffers and the clock tree, and counts taps as 0.30% of the core. Both figures were
measured on route run 03, whose 8,049 um2 of scan netlist grew to 8,857 um2 of cells without taps, with
102 um2 of taps. RTL freeze fixed the outline from them: a die of 216.86 x 166.86 um (36,185 um2, aspect
1.300) and a core of 208.22 x 158.22 um, for 46% utilization on the final database. Route runs up to 03
used the provisional outline of 219.89 x 169.02 um, on which route run 03 measured 44.6%. At placement,
utilization is judged against the floorplan's budget, and on the final database it is measured directly,
with taps counted and fill and decap left out.

.. list-table:: Macro placement on the frozen outline
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - Channel store (4)
     - Column at x = 4.32 um, y = 16.27 to 150.67 um
     - MY, pins facing east
   * - Variable-node and check memories (8)
     - Four pairs at y = 98.98 um, from x = 66.58 um eastward
     - R0 and MY back to back, pins facing the channels
   * - Flit buffer
     - x = 168.49, y = 48.58 um
     - R0, pins facing west

Channels are sized at 58 free vertical tracks per um (210 nets on a regfile face need 3.6 um): the column's
channel is 3.9 um, and the row's are 3.9, 7.3, 7.3, 7.3 and 13.0 um between the pairs and the flit buffer. Channels are hard blockages with their rows cut out, each row channel has 6 um
soft blockages at both ends, and every macro has a 2 um halo.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Side
   * - ``core_clk``
     - North edge, east corner
   * - Resets, test and scan
     - North
   * - DSP stream
     - West
   * - Egress and ACK/NAK requests
     - East
   * - AXI4-Lite and ``axi_phase``
     - South

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps every 4.32 um over the logic, 0.408 um M5 straps at a 1.536 um pitch
over the macros (M5 has no cap), and M6 and M7 straps of 0.544 um that take at most a quarter of those layers'
tracks. The feed points of each rail lie on M7 at a 40 um pitch, and every VSS point stands one strap step
(0.714 um, a 56th of the pitch) east and north of its VDD point, so that both rails are fed right over the
channel-store column and inside the decoder row. The first column of points lies 2 um inside the west core
edge, and one row of points runs through the middle of the decoder row.

M6 and M7 straps alternate between the rails. Each feed column, and each feed row that crosses the
channel-store column, carries a bus of six straps one step apart, because a point beside the macros delivers
about 13 mA, and with a single strap crossing under it the first 5.7 um of strap in each direction took 8 to
10 mV. M7 is dense over the channel-store column and 5.71 um apart elsewhere (70 straps); M6 is two steps
apart over the decoder row and 10 um apart elsewhere (53 straps), so that every row has an M6 strap of each
rail within 11.1 um. A track counts as taken where a minimum wire on it would break the spacing that the
strap's width asks (0.072 um beside a 0.544 um strap), so each strap takes 11 or 12 tracks, and the straps
take 23.7% of the M6 tracks and 23.9% of M7. ``make signoff`` writes the feed points from
the final database's grid (``scripts/power_sources.tcl``), and refuses a point that is not on an M7 strap of
its rail. The sign-off's rebuilt check holds the committed list to that built one, so a floorplan change
cannot leave the list off the straps.

On route run 20 the grid reads 2.22% (14.0 mV) on VDD, at a cell beside the channel-store column, and 1.75%
(11.0 mV) on VSS, at ``u_decoder.u_vn_memory.g_macro[1]``, at SS against 2.5% of 0.63 V, 15.75 mV per rail.
The run records keep the figures of the earlier grids. The feed current is budgeted from the power map,
because the points beside the macros carry the most current.

Clock tree
~~~~~~~~~~

The clock enters at the north-east corner, where the chip's spine passes. A trunk of BUFx16f repeaters
runs from the port to the root of an H-tree built by the tree builder on M5 wire estimates, and every
buffer of the H-tree is SLVT. The far south-west flops lie about 315 um from the entry, which costs about
340 to 380 ps at SS in LVT, so SLVT in the tree (about 300 cells) is what brings the insertion near 310 ps.

Every register sees exactly one last-stage cell below the H-tree's leaves, so that gated and free registers
arrive together:

- Synthesis gives one clock gate to each enable. Before the tree, each gate is cloned into leaf-level copies
  that drive at most 16 registers within 40 um, placed at their registers' centre. The gates behind the
  decoder's branch gate are moved onto ``core_clk``, with their enable ANDed with the branch gate's enable,
which is a register output. This
  is exact, because both latches open while the clock is low: Lat(a | s) & Lat(b | s) = Lat((a & b) | s)
  for one scan enable s.
- Free registers get a BUFx3 of about the same delay as a gate clone, in clusters of the same size. The
  clones are SLVT ICGx3 and the free registers' buffers LVT BUFx3, one flavour faster than the first
  choice, which took about 9 ps off the insertion delay from the north-east corner.
- The decoder's macro row is a wall across the die, and the tree builder legalizes a branch buffer that
  falls inside it to the row's nearer edge, whatever side its latest registers lie on. Each builder buffer
  that drives only builder buffers and has a register within 10 ps of the latest behind it is moved to the
  place that makes that register earliest on a wire-length estimate, without making any register earlier
  than the block's earliest (``straighten_tree`` in ``flow/clock_gates.tcl``).
- The divider's gate stays whole and heads its own small tree. It is hung on the core tree net that brings
  the AXI registers to the core registers' mean arrival.
- Each macro has a clock driver of its own beside its clock pins (two pins of a regfile take 50 fF): its
  gate clone, or a BUFx12f for the macros on the free clock. The driver is fed through a feed buffer from
  the tree net that clocks the macro 15 ps ahead of the mean register on placement estimates, because
  the macros' inputs need hold at every corner. Route run 03 asked for 40 ps and found the macros 44 to
  63 ps ahead on extracted parasitics, outside the registers' spread, so the lead was cut.

The enable of a cloned gate now fans out to up to 280 gate inputs across the decoder. Design repair and
setup repair after the tree buffer these nets; the clock-gating checks are timed like any other path. The
test enable of the clones is rebuilt before the tree as a buffer tree placed with its loads, at most eight
loads within 30 um on a leaf buffer, because the clones shared their gate's ``scan_en`` net and reached
374 ps of slew on route run 03.

Budgets
-------

.. list-table:: Budgets
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Line rate
     - one group per 39 cycles
     - 36 beats at 92.23% valid; 2,304 bits x 0.9 GHz / 39 = 53.17 Gb/s
   * - Setup
     - 0.87 to 0.90 ns of logic and wire a stage
     - 1.111 ns less 35 ps uncertainty, about 22 ps of derate on the unshared clock path and about 140 ps of
       clock-to-output and setup at SS in RVT
   * - Insertion
     - 350 ps, 420 ps behind the divider
     - Port buffer 15 ps, trunk about 100 ps, five H-tree levels in SLVT about 130 ps, leaf buffer 40 to 50
       ps, last-stage gate clone or buffer 40 to 60 ps, at SS with placement estimates
   * - Skew
     - 80 ps
     - Requirement
   * - Decode
     - 132 cycles an iteration, at most 8
     - Three layers of 36 columns and 8 cycles of turnaround
   * - Power
     - about 62 mW at TT
     - 42 mW of macros (3 mW for each 1R1W, 6 mW for the 256 x 256) and about 20 mW of logic
   * - Static drop
     - 15.75 mV per rail at SS
     - 2.5% of 0.63 V
   * - SLVT share
     - at most 25% of cells
     - Requirement
   * - Cells
     - about 50,000, of which the decoder about 26,000
     - Sets ``CNU_COUNT`` (64 planned, 32 accepted)

Sign-off
--------

The installed ``signoff`` command judges the level ``upwind_fec`` in both modes at SS, TT and FF. The
project's own scripts measure what it does not: insertion and skew, SLVT share, outline aspect and
utilization, the M6 and M7 grid share, no shape above M7 in the GDS, scan flush through every chain, a
four-state simulation with no unknown control output after reset, and the floorplan and scan checks in CI.

The flow's routed timing, the ECO stage, the clock-tree check, the views' SPEF and the sign-off's three
corners all extract with the seven-metal rules that ``flow/tech.py`` writes, and the flow reads the
parasitics once for each corner. ASAP7 has one rule set for every corner. The kit's own rule file, which
describes ten metals, reads 5.4% less wire capacitance on a seven-metal technology (84.7 against 89.3 pF on
route run 09's final database), because OpenRCX indexes its over-and-under tables by the file's layer count
when it reads them and by the technology's when it looks them up: 20 of the 35 such tables of M2 to M6 are
read for the wrong neighbours, M3 over M2 under M4 among them. The seven-metal file, whose layer count
matches the technology, gives each lookup its own table, and a hand-worked wire matches it
(``runs/rcx_01.rst``). Route run 09 and release 1.0 were timed and signed off with the kit's file. The hold misses of route run 03 came from the last hold
repair running on global-route estimates, which read the ``scan_in`` paths up to 18 ps optimistic, so the
ECO stage repairs hold, slew and capacitance on the extracted parasitics. It routes the block in detail
itself, from the route stage's database before detailed routing, and repairs and reroutes in the same
session, in up to three rounds, each extracted again, with every unchanged cell locked. A detailed router
started in a fresh session on a routed database did not converge on this block: it left the same violations
at the pins of a few kept cells after patches and after a reroute of every net (route run 08). In one
session the patches converged (route runs 08 and 09), although the router's log shows pin access over the
whole block and whole-block iterations at each patch, so which kept wires it moves was not shown. The
repeated routing gives the route stage's result exactly, at the stage's fixed thread count. Extraction
rewrites every wire of the database in its own order and drops the router's patches, so the stage copies
each wire before an extraction and puts it back after (route run 09: the final DEF holds the router's
wires, and the GDS holds every wire of the database).

The tree stage balances on M5 wire estimates, and routing widens the spread of the core registers' arrivals
by some 10 to 20 ps. After its first extraction the ECO stage therefore swaps each clock cell behind which
every register arrives more than 72 ps before the latest core register, and no macro hangs, to the next
slower threshold flavour (SLVT to LVT to RVT), one step a pass for up to two passes. The flavours share their
layout, so no wire changes, and the repair rounds time the new arrivals.

Two steps of the ECO stage follow the sign-off where the flow's session sees less. The port budgets count
from the register at the mean clock arrival, which the sign-off names for each corner in a session of its
own, while the ECO session holds the slow and the fast corner and names one register for both. So after
each extraction a session of the fast corner alone (``flow/port_hold_fast.tcl``) reads every input port's
hold, and the stage buffers at its pin each port under the 5 ps hold margin. The technology LEF gives V1 a
single spacing of 18 nm, while the deck asks 23 nm corner to corner between two V1 cuts with M2 end caps
(V1.S.2) and 30 nm between two without. The route stage lists every router V1 cut within 30 nm of the
corner of a cell pin's V1 cut (``flow/via_guard.tcl``), and the ECO stage, which repeats that routing from
the same global routing, puts a V1 obstruction over each listed cut before its first detailed routing, when
the router makes its pin access. A cut found after a later routing gets an obstruction too, and its net is
routed again in the next round. The obstructions are taken out before the database is written.

RTL freeze
----------

The RTL was frozen at commit d3ee2fa, after route run 03 went through the whole sign-off with the bench,
coverage, equivalence and gate simulation passing. A later RTL change needs a reason from a report, a review
or a failing test, and CI runs coverage. Four changes have had one since: the decoder's registered
branch-clock enable (d397063, a timing report), the flit counted as a core reset begins (6596e1e), the four
receive-path mends (a8ba960) and a NAK still waiting at a timer expiry counted in the new period (83a89c0),
the last three each with a bench run that fails before the change. The outline was fixed with the freeze (see Floorplan).
