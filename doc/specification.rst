Specification of usb4_tl
========================

usb4_tl is the transport layer of a USB4 host router with four 40 Gb/s ports.
Each port bonds two 20 Gb/s lanes, so the block serves eight lanes, and four
protocol adapters attach to it through credit-based 64-bit streams. It is
built in ASAP7 at two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - lane partition
     - tl_lane
     - u_lane_0 to u_lane_7
     - receive and transmit lane pipelines, deskew FIFO, transmit FIFO
   * - top
     - usb4_tl
     - one
     - lane-pair alignment, routing, credits, ingress buffers, crossbar and
       allocator, egress and striping, adapter streams, registers, 12 SRAMs

tl_lane is hardened once and placed eight times with the same views. Lane n
belongs to port n/2. Lane 2p carries bits 31:0 of every 64-bit word of port p
and lane 2p+1 bits 63:32. The ports, formats and registers of both levels
are given in the Interface of usb4_tl. This document gives the design behind
them and the rules that the interface leaves to the implementation.

The RTL of both levels was frozen at commit 99ce61b. A later change to
rtl/ must name in its commit the report, review finding or failing test
that calls for it. These are the changes since:

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
     - Units
     - Section
   * - C1
     - the lane's transmit output during and after a transmit reset
     - tl_tx_gearbox, tl_fec_encoder, tl_lane, usb4_tl
     - Transmit restart
   * - C2
     - the turn moves only on a grant, and an ingress holds its request
     - tl_alloc, tl_ingress, usb4_tl
     - Arbitration
   * - C4
     - a zero word in a control block pair ends the packet in progress
     - tl_route
     - Restart of a path
   * - C6
     - scan_out gated by scan_en at each scan output of the top
     - usb4_tl
     - Scan
   * - D5
     - the marker A5 in align words, and only marked high halves compared
     - tl_egress, tl_lane_align
     - Lane-pair alignment
   * - D3
     - the wait for the partner's packet boundary after a core reset
     - tl_route, tl_egress, usb4_tl
     - Restart of a path
   * - D2
     - a path written invalid discards the packets of its region
     - tl_route, tl_ingress
     - Restart of a path
   * - E1
     - the partner's credit word registered at the egress input and applied
       one cycle later. In the same change the align word checks and the
       adapter FIFO's write position are registered a cycle earlier with the
       same values, which changes no behaviour
     - tl_egress, tl_lane_align, tl_adapter_in
     - Partner credit in the egress
   * - E3
     - the wait for the partner's packet boundary also after a loss of
       alignment, ended by the position of the packet in progress that every
       align word carries
     - tl_egress, tl_lane_align, tl_route
     - Restart of a path
   * - H1
     - the ad_out credit count saturates at 63
     - tl_adapter_out
     - Data flow
   * - H2
     - an adapter input keeps the words that it holds when its stream goes
       down, and aborts only a packet cut in the middle once its FIFO runs
       dry
     - tl_adapter_in
     - Data flow, Arbitration
   * - H3
     - a packet cut at its source reaches an adapter completed to its length
       with all-zero words and followed by an abort word
     - tl_adapter_out
     - Data flow, Arbitration
   * - H4
     - every header checked against the path's free room, a packet that
       exceeds it dropped and counted, and the header row written when the
       check has answered
     - tl_route, tl_credit, tl_ingress, usb4_tl
     - Credit updates, Ingress rows
   * - H5
     - a candidate at an output that is down is refused, and an adapter
       output that refuses its candidate refuses every ingress that
       requests it
     - tl_alloc
     - Arbitration
   * - H6
     - a credit sync taken between packets, once the partner's boundary is
       known, also shows the partner aligned after a core reset
     - tl_route
     - Restart of a path
   * - H7
     - a second request from each adapter input, for the packet after a
       request that is a lone header, and a port output granted again in
       the cycle of its charge
     - tl_alloc, tl_adapter_in, tl_egress, usb4_tl
     - Arbitration, Throughput, Partner credit in the egress
   * - H8
     - the first frame after a transmit reset carries the check symbols of
       the zero-payload control frame
     - tl_fec_encoder
     - Transmit restart
   * - H9
     - no packet starts while an abort's credit sync is pending, so each
       aborted HopID gets its own sync
     - tl_egress
     - Credit sync
   * - K1
     - a register request starts only while the clk_core side of the
       register port is idle
     - tl_regs
     - Units, Reset of one domain
   * - K2
     - a port output can be granted in the cycle in which its egress writes
       a charge that waited
     - tl_egress, tl_alloc, usb4_tl
     - Throughput, Partner credit in the egress

The credit-return assertion in usb4_tl, which is outside synthesis, was
also changed, last for finding H10 (section Credit return).

Data flow
---------

On the receive side a lane takes 66 bits a cycle from the PHY on its
recovered rx_clk, finds the 132-bit block boundary, descrambles the payload,
corrects single-symbol errors of each 12-block FEC frame and writes each
block into its deskew FIFO. The top requests a block from both lanes of a
port in the same cycle, joins the two 32-bit words of each lane into one
64-bit word, checks the header, looks the path up and writes the packet into
the path's queue in the port's ingress buffer. A packet leaves the buffer
through the crossbar to another port's egress or to an adapter, and the
credits it held go back to the link partner in a credit word.

On the transmit side an egress takes words from the crossbar, merges credit
words, credit syncs, align words and idle words into the stream, and writes
each 64-bit word as one 32-bit word into each of its two lanes' transmit
FIFOs. A lane encodes the FEC frame, scrambles the payload and sends 66 bits
a cycle on tx_clk.

Throughput
~~~~~~~~~~

A 132-bit block takes 6.6 ns on a 20 Gb/s lane, which is two rx_clk cycles
of 66 bits and 6.6 / 0.941176 = 7.01 clk_core cycles. A block carries four
32-bit payload words, so a lane's core side is busy 4 / 7.01 = 0.57 of the
cycles. One block on each lane of a port makes a block pair of four 64-bit
words, and a port's link therefore moves 0.57 64-bit words a cycle, which is
4 x 64 bits / 6.6 ns = 38.8 Gb/s of payload. The core datapath of a port
carries one 64-bit word a cycle each way, 64 bits x 1.0625 GHz = 68 Gb/s, so
every unit between the lanes and the adapters has 1.75 times the link rate.
The adapter-to-adapter paths run at the full 68 Gb/s for every packet
length, because an adapter input and an output can both be granted in
consecutive cycles (section Arbitration). For the same reason a stream of
an adapter's header-only packets keeps a port's egress full.

The ingress buffer is the one unit that can fall short. It is a single-port
SRAM of 128-bit rows. Each packet starts a row of its own, its header takes
the first row and its payload words follow two to a row, so a packet of n
words takes 1 + ceil((n - 1) / 2) rows, each written once and read once.
1-word and 2-word packets therefore need two accesses a word, 1.14 accesses
a cycle at the link rate, and one access a cycle sustains 0.50 words a cycle
for them, 0.877 of the link rate. This is the stated lower rate for short
packets. A packet of three words or more needs at most 1.5 accesses a word
(n = 4), 0.86 accesses a cycle at the link rate, and runs at the link rate.
In the loopback of the top testbench a port also carries the credit word that
each short packet returns, about one a packet, so there 1-word packets on
alternating paths move about 0.29 data words a cycle and 3-word packets
about 0.42, with the link itself full. The top testbench holds the design to
these rates, and run 032 measured 0.300 and 0.424 (Verification of usb4_tl,
section Results).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Domain
   * - clk_core
     - 941.176 ps
     - 30 / 8 ps
     - top datapath, core sides of the lane FIFOs
   * - rx_clk_n
     - 3.300 ns
     - 99 / 8 ps
     - lane receive pipeline, deskew FIFO write side
   * - tx_clk_n
     - 3.300 ns
     - 99 / 8 ps
     - lane transmit pipeline, transmit FIFO read side
   * - cfg_clk
     - 5.000 ns
     - 150 / 8 ps
     - register port
   * - scan_clk
     - 10.000 ns
     - 300 / 8 ps
     - every domain in shift

The functional clocks are asynchronous to each other. The two lanes of a
port are sent from one transmitter reference, so their tx_clk have one
frequency at any phase. There are no divided or generated clocks. The
66-bit to 132-bit gearboxes run on their full clock with an enable.

In func, test_mode and scan_en are 0. In shift both are 1 and every domain
runs on scan_clk. The test clock muxes (tl_clock_mux) are at the top only:
one at the clk_core root, one at the cfg_clk root, and one for each lane
clock next to its port. In shift scan_clk enters the clk_core mux, and each
lane mux takes its scan input from a scan branch that leaves the clk_core
trunk beside the tap above its partition. The partition has no mux, so one
set of views serves both modes.

Every domain has its own active-low asynchronous reset, synchronized at the
level that uses it by tl_reset_sync (asserted at once, released on the second
edge). Every other register resets synchronously from that output, because
the kit's scan flops have no reset pin. Datapath and storage registers carry
no reset. A domain in reset is seen by the others only as a synchronized
ready flag, and no port accepts a transfer while the logic behind it is in
reset.

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - tl_block_sync
     - rx_clk
     - 66-bit to 132-bit gearbox with bit slip, block lock, block counter
       within the FEC frame
   * - tl_descrambler
     - rx_clk
     - additive descrambler on the 128-bit payload, reloaded at block 0 of
       every frame, so an error stays in its symbol
   * - tl_fec_decoder
     - rx_clk
     - RS(198,195) syndromes updated 66 bits a cycle while the frame fills a
       12-block frame buffer, one symbol corrected on the way out, frame lock
   * - tl_deskew_fifo
     - rx_clk, clk_core
     - DESKEW_DEPTH blocks of 128 bits and block type, Gray pointers both
       ways, a pulse to the top for every block written, four words at a
       fixed latency for every block requested
   * - tl_tx_fifo
     - clk_core, tx_clk
     - four blocks written as four 32-bit words each, one credit pulse to the
       top for every entry freed
   * - tl_fec_encoder
     - tx_clk
     - 12-block frame buffer, check symbols written into the check fields
   * - tl_scrambler
     - tx_clk
     - additive scrambler after encoding
   * - tl_tx_gearbox
     - tx_clk
     - 132-bit to 66-bit gearbox

The block, scrambler and FEC frame formats are in the Interface of usb4_tl,
sections "Block format", "Scrambler" and "FEC frame". Every core-side port is
registered inside the partition. The PHY receive inputs are constrained
against the edge at the rx_clk pin, so their hold padding stays inside the
partition and its views.

The transmit FIFO returns a credit for every entry it frees, so the top never
needs a ready signal whose round trip differs between the west and east
lanes. The top keeps the FIFO from running empty with idle words, written to
both lanes of a port in the same cycle. An empty FIFO sends a control block
of zero payload, which happens only while a port restarts.

Deskew depth
~~~~~~~~~~~~

DESKEW_DEPTH must be even, because the pointer sequence is taken from the
middle of a power-of-two Gray code so that it wraps with one bit changing.
One entry holds the alignment block itself and one covers the pointer
synchronizers and the read request loop, so the tolerated lane-to-lane skew
is (DESKEW_DEPTH - 2) blocks. The first synthesis of tl_lane at each allowed
depth gave (run 006):

.. list-table::
   :header-rows: 1

   * - DESKEW_DEPTH
     - Cells
     - Registers
     - Cell area (um2)
     - Tolerated skew
   * - 4
     - 15,608
     - 6,041
     - 2,887.6
     - 2 blocks, 13.2 ns
   * - 6
     - 16,094
     - 6,310
     - 2,986.5
     - 4 blocks, 26.4 ns
   * - 8
     - 16,498
     - 6,570
     - 3,083.8
     - 6 blocks, 39.6 ns
   * - 10
     - 17,056
     - 6,839
     - 3,194.2
     - 8 blocks, 52.8 ns
   * - 12
     - 17,262
     - 7,099
     - 3,276.0
     - 10 blocks, 66.0 ns

The depth is set to 12, the nearest to the 22,000-cell estimate. A block
that arrives at a full FIFO is dropped and counted, so skew beyond 10 blocks
loses blocks but never delivers a corrupt one.

Top
---

Receive path of port p, on clk_core:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - tl_lane_align
     - counts the blocks each lane of the pair reports, requests a block from
       both lanes in the same cycle when both have one, and discards the
       earlier lane's blocks until both heads are the same align block. It
       passes words from word 0 of the align block pair that confirms the
       alignment
   * - tl_destripe
     - joins the two lanes' 32-bit words into one 64-bit word
   * - tl_route
     - checks the HEC, parses packets by block type, looks the HopID up in
       the path table, rewrites HopID and HEC, passes credit words to the
       egress, and credit syncs and header counts to tl_credit. Align words
       are only checked for their HEC here, since tl_lane_align reads them
       from the lanes. After a core reset or a loss of alignment it takes no
       data block pair until it knows where the partner's next packet starts
       (section Restart of a path)
   * - tl_ingress
     - one circular queue per path in the port's ingress buffer, each in a
       region of one row per credit, a two-row prefetch, and a scheduler that
       offers the crossbar one complete packet at a time and turns to another
       path's packet when the allocator refuses it for credit or because its
       output is down. Writes take priority on the single port
   * - tl_credit
     - per-path granted and received totals in the two-port credit RAM,
       updated by one read-modify-write a cycle, and the credit word requests
       to the egress

Switch and transmit path:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - tl_alloc
     - eight round-robin arbiters, one per crossbar output, each granting one
       of eight inputs in one cycle and holding the output to the end of the
       packet
   * - tl_xbar
     - 8x8 crossbar of 64-bit words. Inputs are the four ingress buffers and
       the four adapter receive FIFOs, outputs the four egresses and the four
       adapter outputs
   * - tl_egress
     - keeps the partner's granted total and its own spent total per path,
       so the allocator sees the credit in the cycle of the request, merges
       credit words, syncs, align and idle words, and stripes each word onto
       the two lanes. Each align word carries the position of the packet in
       progress
   * - tl_adapter_in, tl_adapter_out
     - credit-based adapter streams with a registered boundary, an 8-word
       receive FIFO and a ready signal in each direction. The receive FIFO
       keeps its words when ad_in goes down, and holds back ad_in credits
       until it has run empty. The output completes a packet that its source
       aborted to its length and then sends the abort word, holding the
       crossbar output until the abort word has gone
   * - tl_regs
     - the register port on cfg_clk. A request crosses to clk_core by a
       request/acknowledge handshake with the data held stable, and starts
       only while the clk_core side is idle. A 46-bit path entry is staged
       and written whole by PATH_COMMAND
   * - tl_repeater
     - one register stage each way on the buses of lanes 4 to 7 in the bus
       strip

Alignment time
~~~~~~~~~~~~~~

tl_lane_align searches while either lane of its port is not ready. The
first align block pair that reaches both lanes after both are ready gives
the offset between them, and the next pair confirms it, after which STATUS
shows the port aligned. Align pairs are 64 block pairs apart (422.4 ns at
3.3 ns per half block). At any skew up to the tolerated 10 blocks (66 ns), a
port therefore reports aligned within 1.1 us of the later of its two
lane_rx_ready bits in STATUS: two align intervals and the skew come to
911 ns, and the rest covers the synchronizers and the STATUS read. The
search compares the later lane's align block with the other lane's control
blocks of the last 16 arrivals, so a pair whose blocks are up to 16 arrivals
apart is matched at its first meeting.

Arbitration
~~~~~~~~~~~

Each crossbar output has its own round robin over the eight inputs. The
turn starts after the last input granted at that output, so an input that
stays eligible waits for at most seven grants to other inputs there. An
input is eligible for an output while it requests the output, has no packet
still streaming or offers the last word of the one it streams, and was not
refused in the cycle before. An ingress is also not eligible in the cycle
after its grant, in which its request still shows the packet granted. An
adapter input shows a second request, for the packet after a request that
is a lone header, and is eligible with it in the cycle after its grant, so
header-only packets are granted in consecutive cycles. The first eligible
input in turn is the candidate. When the output is free, the candidate is
granted if the output is up and its credit covers the whole packet, and
refused otherwise.

.. list-table::
   :header-rows: 1

   * - Output
     - Credit
     - Refused candidate
     - Other inputs that request the output
   * - port
     - the candidate's path at that egress (partner's granted total less
       the spent total)
     - passed over, and the turn moves on
     - not refused
   * - adapter
     - the adapter's credits, common to every input and counted up to 63
     - the output waits with its candidate
     - every ingress among them is refused as well

A port output passes over a refused candidate, because the other inputs may
hold packets on paths that have credit, and no grant at that output adds to
the candidate's path. A candidate on the path of the charge written in its
cycle is held to a higher bound (section Partner credit in the egress), and
when it falls short of that bound the output neither grants nor refuses it,
so the turn stays with it until the charge is in avail. An adapter output's credit is the same for every
input, so the turn stays with the candidate until the credits come.
Because an adapter input never gives up its request, an ingress behind one
in the turn would otherwise never be refused. An adapter output that
refuses its candidate therefore refuses every ingress that requests it, and
each of them turns to the packets of its other paths. An output is down
while its port is not aligned or sweeps its credits after a core reset, and
while its adapter stream is down.

A refused input is told so in the next cycle. An ingress holds its request
until it is granted or refused, and only in the cycle after a refusal may
it drop the record or flush its records to offer another path's packet.
The allocator grants that input nothing in that cycle, so a request that is
given up is never granted. The exception is a record whose path has been
written (either value). It drops its request in the cycle after the reset,
and a grant in that cycle, made on the request of the reset cycle, is
honoured (section "Restart of a path"). An adapter output whose refused
candidate was an ingress also grants nothing in that cycle, or the input
after the ingress would take its turn. Adapter inputs keep their request until it is granted.

Memories
~~~~~~~~

All SRAMs sit behind wrappers with registered read data one cycle after the
address. The kit gives each macro a LEF and a typical-only Liberty, so timing
through them carries a 10% derate, and figures that rest on them are
estimates. The project writes the simulation models, because the kit's
models OR each write into the old word and fakeregfile_32x46's model has the
wrong ports.

.. list-table::
   :header-rows: 1

   * - Instances
     - Wrapper
     - Macro
     - Size (um)
     - Use
     - Access
   * - u_ingress_ram_0 to 3
     - tl_ram_256x128
     - fakeram_256x128
     - 16.72 x 84.0
     - ingress buffer, 4 KB per port, regions by credit allotment
     - one read or write a cycle
   * - u_path_table_0 to 3
     - tl_ram_32x46
     - fakeram_32x46
     - 6.08 x 11.2
     - path table, 32 paths per port
     - lookups, register writes in a cycle without a lookup
   * - u_credit_ram_0 to 3
     - tl_rf_32x46
     - fakeregfile_32x46
     - 6.08 x 16.8
     - credit counters, one entry per path
     - one read and one write a cycle, rclk and wclk on clk_core

A credit RAM entry holds the path's granted total in bits 11:0 and the
granted total less the received total in bits 23:12, with bits 45:24 zero.
Keeping the difference makes every update one addition per field, a credit
sync included (granted becomes the sync total plus the difference).

Packets, link blocks and credits
--------------------------------

The word layout, the link block rule, the credit totals and the adapter
streams are stated in the Interface of usb4_tl, sections "Words and packets",
"Link blocks", "Credits" and "Adapter streams". The rules below complete them.
The protocol models check them (Verification models of usb4_tl, which also
says what the models leave out), and switching a rule off in a model gives
the counterexample listed there.

Link blocks
~~~~~~~~~~~

The receiver parses packets only from data block pairs. A control block pair
never holds a packet word, so a credit word, a credit sync or an abort in a
control block pair may arrive between two words of a packet and is taken on
its own. An idle, credit or sync word in a data block pair is legal only
between packets. The sender therefore starts a data block pair only when it
holds its four words, and a source that pauses inside a packet is covered by
control block pairs. A credit word placed in a data block pair inside a
packet is taken as payload by the receiver, which the message model reports
as a credit word inside a packet.

Lane-pair alignment
~~~~~~~~~~~~~~~~~~~

The aligner of a port searches for one align block pair on both lanes. The
low lane's half of an align word is known by its type field, and the high
lane's half by the marker in word bits 63:56, which are bits 31:24 of the
high lane's payload word 0. The two halves belong together when the low
half's HEC equals the check value of the high half, because a CRC that
starts from zero is the exclusive or of the CRCs of the two halves. The high
half carries the sequence number and the position of the packet in progress,
so two align words can share a check value. The search never holds two align
words of one lane, because they come 64 block pairs apart and it looks back
at most DESKEW_DEPTH + 4 blocks.

The aligner keeps the last DESKEW_DEPTH + 4 blocks of the high lane, of
which only control blocks carrying the marker are compared with the low
lane's align block. In the other direction it remembers the low lane's last
align block and compares it with each high-lane control block that carries
the marker in the next DESKEW_DEPTH + 4 blocks. It takes the nearest match as the skew, in blocks, and
locks when the heads of both lanes are that pair. In lock it checks word 0
of every block pair, and the port reports alignment at the next align pair.
A port therefore reports alignment within two align intervals (128 block
pairs, 898 core cycles) after both its lanes deliver blocks. The marker is
needed because an align word of sequence 0 would otherwise have a zero high
half, as have idle words and fill blocks, and a skewed port could pair it
with one of them and lose one or more align intervals (finding D5).

Ingress rows
~~~~~~~~~~~~

One credit is one word, and a path's region has one 128-bit row per credit.
Two words share a row only when they are consecutive words of one path. A
half row is written when the next word belongs to another path, or when the
path's packet has ended and no word of the path follows in the next cycle. A
region of one row per credit cannot overflow, because a path never holds more
rows than words. Counting two credits to a row overflows the region as soon
as a 1-word packet of another path splits a row.

The receiver checks every packet against the path's free room (Interface of
usb4_tl, section "Credits"). A packet of n payload words takes 1 + ceil(n/2)
rows and n + 1 credits, and the check counts the credits. They are what the
difference field of the credit RAM holds and what the sender's window
measures, so a sender in step is never refused, and the free room never
turns negative, so the answer to the sender's next sync gives it exactly the
room again. No packet takes more rows than words, so the rows of a region
are not exceeded either. A check of rows would let a sender out of step fill
a region with up to twice as many words as credits.

tl_ingress writes a header row in the cycle after the header arrives, when
tl_credit answers the check, and a refused packet writes no row and moves
neither the tail nor the ready flag. A payload of one word that arrives in
that cycle is written a cycle later. The buffer port is kept for the header
row even when the packet is refused, so that the answer reaches only the
write enable and the commit, not the read side. A commit in the cycle of the
next header of the same path moves that header's start row.

The second write rule matters for a packet whose last word is the first half
of a row. Held back until the next word of its path, that word would never be
written on a path whose credits are all in the packet, so the packet would
never be complete, never leave and never free its credits. The message model
shows this as a path whose credits never come home.

Credit updates
~~~~~~~~~~~~~~

tl_credit applies these updates, one path a cycle:

.. list-table::
   :header-rows: 1

   * - Event
     - Source
     - Granted total
     - Received total
     - Credit word
   * - header of a data packet of n words, checked against the free room
     - tl_route
     - unchanged
     - unchanged (+ 1 for a packet of one word that fits)
     - no
   * - last word of a data packet of n words that was not refused
     - tl_route
     - unchanged
     - + n
     - no
   * - packet left the ingress buffer
     - tl_ingress
     - + n
     - unchanged
     - yes
   * - credit sync with total T
     - tl_route
     - + (T - received)
     - T
     - yes
   * - packet ended by an abort word, a zero word in a control block pair or
       a loss of alignment
     - tl_route
     - + words that arrived
     - + words that arrived
     - yes
   * - path entry written valid
     - tl_regs through tl_route
     - allotment
     - 0
     - yes

tl_route sends every header of a valid path to tl_credit. Stage 1 compares
the packet's words with the difference of the path's entry, read and
forwarded like any other, and refuses the packet in that cycle if they
exceed it, two cycles after the header reached tl_route. A packet of one word is
counted in its header's update, and a refused one leaves the entry
unwritten, so a free is never merged into a header's update. An end or abort
of the refused packet that is already in cycle 0 counts nothing. A header is
its word's only event, so every word still makes at most one.

An event from tl_route cannot wait, because words arrive from the lanes at
the link rate. It takes the pipeline in its cycle. A free of the same path in
that cycle is added in the same update. A free of another path waits, and
tl_ingress holds it (free_ready low) until a cycle without a link event. A
valid table write takes a cycle with neither, and a pending credit word takes
a cycle with none of them. An invalid write does not enter tl_credit. At
the link rate the words of a block pair arrive in four cycles of every
seven, so a free waits at most four cycles.

The pipeline reads the credit RAM in cycle 0, adds in cycle 1 and writes in
cycle 2. An update of the same path issued one cycle later takes the result
of cycle 1 from the stage register, and one issued two cycles later takes it
from the register behind the write, because its read meets the write in the
same cycle. Both forwards are needed: without the near one a count is lost,
and without the far one the update reads a word being written.

A credit word request carries the path and the new granted total. A later
total of the same path replaces the waiting one, which is the only merging
there is. A total of another path sets the path's bit in a pending set of 32
bits, and the pending paths are served in turn by a zero update through the
pipeline whenever no other event and no waiting word is there. A path's
credit word therefore always leaves with its latest total.

Credit sync
~~~~~~~~~~~

A sync's total is the path's spent total less the words of the path that
have been granted and have not left the egress, those in the egress queue
and those of a charge still on their way from the crossbar. The total
therefore counts exactly the words that have left the egress, an aborted
packet with its full length. A total that counted a granted packet still
inside the egress would make the receiver count the packet as lost and
return its credits once more than the region holds. A sync is never
sent between the words of a packet. A sync placed inside a packet in a
control block pair counts the packet's words that have already arrived as
lost, because the receiver counts a packet when its last word arrives. Their
credits would go back while the words still sit in the region.

Every credit sync received is answered with a credit word for its path, even
when the difference is zero. This is the only repair of a lost credit word
on a path that has gone quiet. Without it, a path whose whole allotment was
returned in the lost word never sends again.

An abort word frees the words of the packet that arrived and counts them as
received. The sender has counted the whole packet, so the next sync returns
the credits of the words it never sent. A sender that counted only the words
that left would lose those credits for good.

tl_egress holds one pending abort sync, a flag and a HopID. While it waits,
no packet starts and the next abort marker stays at the head of the egress
queue, so a second abort cannot take the HopID over before the sync has
gone. The sync needs only a free slot outside the cycle of a charge, so the
wait is a few cycles, and it costs no register.

A sync reads its path's spent total (sync_hop) through a read port of its
own, beside the one that serves the allocator (section Partner credit in the
egress), so it never holds the allocator off the port output. It goes in
the first slot between packets that carries no credit word, outside the
cycle of a charge: in a data slot it goes ahead of the next packet, and in
a control block pair in any slot but an align block's. A sync is due once
every 64 block pairs.

Partner credit in the egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tl_egress holds two registers for each of the 32 paths: the low 10 bits of
the partner's granted total and the spent total (12 bits). A partner's
credit word writes granted and a charge writes spent, each register through
a clock gate of its own, so a credit word and a charge are written in the
same cycle to any paths. The sweep after a core reset clears both.

A path's avail is granted less spent, 10 bits signed. A path never holds
more than 256 credits, and while both ends keep their totals the difference
lies within -512 to 511, where avail is exact. A total outside that window
of the spent total (after a restart of one end, before the answer to the
next sync, section Restart of a path) reads as the difference wrapped to 10
bits, which is credit as wrong as the totals themselves.

tl_route registers every credit word it receives, and tl_egress registers it
once more at its own input, with the HopID range check folded into the valid
bit. The word is written to its path in the cycle after tl_route presents
it. Applying a total one cycle later is safe, because the granted total only
grows and the sender sees less credit meanwhile.

The allocator checks the credit of a candidate's path by reading granted and
spent through avail_hop in the cycle of the request. The check is a
three-operand compare on the grant's critical path, built as a carry-save
step and a prefix tree (tl_avail_pkg). A grant charges the path in the next
cycle, spent plus the packet's words, from the spent total read at the grant
and registered. The port output can be granted again in the cycle of the
charge. A candidate on the charged path then reads a spent total without the
charge, so it is granted only if avail covers the charge's words and 33
more. When the charge is written to the path that is read, the egress
registers its new spent total for the next charge instead of the value read.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - credit word and charge in one cycle, any paths
     - both are written
   * - credit word written to a path in the cycle of a grant on that path
     - the grant was checked against the lower granted total, and the
       charge adds to spent alone, so the new total counts from the next
       cycle
   * - grant on the path of the charge of its cycle
     - checked against avail less the charge's words and 33 more. A
       candidate short of that is held for the cycle, not refused
   * - credit sync wanted
     - sent in the first free slot between packets outside the cycle of a
       charge, read through the sync's own port; the allocator's read is
       not held
   * - credit word during the 32-cycle sweep
     - dropped. The sweep gates the registered word, so a word that tl_route
       presents in the last sweep cycle is written after the sweep, to a
       path already cleared

A credit word cannot reach tl_route during the sweep in practice, because
tl_lane_align passes no word until the port's alignment is confirmed, about
two align intervals after both lanes are ready. A core reset clears the
valid bit of the input register.

Restart of a path
~~~~~~~~~~~~~~~~~

A core reset of one router restarts every path of its own and leaves the
partner's totals where they were. The partner's totals then mean nothing
against the restarted ones, and writing the reset router's paths valid again
(granted total at the allotment, received total 0, one credit word) gives the
partner's sender a window of any size against its old spent total. The
message model overflows the region within a few steps this way. The
receiver's check of every header against the free room (section "Ingress
rows") keeps the region within its rows while the totals are unrelated. The
connection manager therefore restarts a path at both ends in the order of
the Interface of usb4_tl, section "Reset of a link partner". Its drain time
of 2 us covers both routers' pipelines, the FEC frame buffers and the deskew
FIFOs of about 300 core cycles, plus the PHY and channel.

The sender that did not reset keeps its totals. Its next credit sync of the
HopID carries its spent total, the restarted receiver takes that as its
received total and keeps its free room (granted becomes the sync total plus
the difference, as for any sync), and the answer gives the sender exactly
the allotment. Until that answer the sender's credit is wrong, so its
sources wait one turn of syncs, and the sources of the router that reset
wait for the credit word of the partner's valid write. A sender that does
not wait has its packets beyond the free room dropped at the receiver.
Clearing the sender's totals by a register write would need a path entry for
each output HopID, which adapter traffic does not have, because an adapter
sets the HopID itself.

A router whose core resets sends no abort word, since the reset loses the
state of the packets in progress. Its lanes fill their empty transmit FIFOs
with control blocks of zero payload, which no port sends while it is up, and
tl_route ends a packet in progress at the first all-zero word in a control
block pair with the update of an abort word. tl_route holds the path of the
packet in progress, so the word needs no HopID. In the message model the
restart abort stands for this word. Writing a path invalid discards the
packets that its region holds without freeing credits, and drops later
packets of the path (counted in PORT_ERRORS). A sync for an invalid path is
ignored and not answered. The outcome at the ports is given in the Interface
of usb4_tl, section "Credits".

A PATH_COMMAND of either value resets the path's region in tl_ingress, in
the cycle after the table write. A valid rewrite of a valid path therefore
discards its packets as an invalid write does. For an invalid write the
region base is the staged entry's, whatever PATH_LOW holds, which does no
harm because the next valid write sets the head again.

In the cycle of the table write tl_route treats a header, credit sync or
abort of the path as one of an invalid path, and it marks the packet in
progress on the path dropped. No later word, receive count, free or sync
answer of that packet reaches tl_ingress or tl_credit. The ingress clears
the path's ready flag and sets its head to the region base, so the packets
queued in the region are never fetched. Its records of the path, at most
two packets fetched or being fetched, turn stale and request the crossbar
no more from the cycle after the reset, and a stale fetch starts no
following packet of the path. A request that the allocator saw in the cycle
of the reset can still be granted in the next cycle, and that packet is sent
whole, because its output is then held for it. A stale record that is not
granted is flushed with the records behind it once no grant can follow and
no word of a granted packet is left in the prefetch, the state in which a
refused record may be given up (section "Arbitration"). A stale record
frees no credits, whether it was sent or flushed.

A packet sent whole still has rows to fetch when the reset has moved the
head, so new packets of the path must not be written into the region until
it has left. The Interface of usb4_tl (section "Credits") therefore has the
connection manager write a path invalid and wait the drain time of 2 us
before it writes the path valid.

A router loses its place in the partner's stream, whose packets go on, at
its own core reset and at every loss of alignment (a receive reset, a
transmit reset at the partner, or a failed lane check). Its aligner passes
words from the align block pair that confirms its alignment, which can fall
inside a packet. A payload word that passes the HEC as a data header of
legal length would open a false packet there. Control block pairs do not end
it, so it would be delivered if its HopID is valid, and it would take the
partner's next header as payload.

The core reset and every loss of alignment (out_break of tl_lane_align)
therefore clear a flag in the port's tl_route. While the flag is clear,
tl_route takes no word of a data block pair, neither as a header nor as a
HEC error, and takes the words of control block pairs as usual. tl_egress
puts into bits 45:40 of every align word one more than the number of payload
words of the packet in progress still to come, counted down from the
header's length, and 1 between packets. tl_route loads this number less one
from each align word with a good HEC that it takes while the flag is
clear, counts it down on every word of a data block pair, and sets the flag
after the last of them. tl_lane_align passes word 0 of the confirming align
block pair for this. The count is exact because a packet's words travel
only in data block pairs, in order and with nothing else between them there,
which the parser relies on as well. Words that tl_egress drops from a
packet whose source aborted it are counted at neither end, and the abort
word that follows ends the wait.

A credit sync or abort word with a good HEC, or an all-zero word, in a
control block pair also sets the flag. The sender sends a sync only between
packets, an abort only as a packet's end and zero words only while its core
or a transmit lane restarts, and a control block pair never carries payload.
This ends the wait for an aborted packet, and for a partner whose align
words give no position (bits 45:40 zero).

The wait ends at most 32 words of data block pairs after the confirming
align word, so within 9 block pairs (59.4 ns) unless the partner's source
pauses inside that packet, and a pause adds its own length. It costs the
packet in progress at the align word, whose header was lost in any case, and
no other. It takes no slot of the stream, so the data share and the credit
return bound are unchanged, and it does not depend on the partner's own
alignment or on what else the partner sends. After a core reset the
partner's packets go to paths that are invalid at this router in any case.

tl_egress holds back data block pairs after the core reset until tl_route
has taken a credit sync and tl_egress has then sent one in a control block
pair. tl_route takes a sync in a control block pair at any time and one in a
data block pair only while the flag above is set, so no payload word counts
as a sync, and a partner that sends its syncs between packets in data block
pairs ends the wait as well. The partner was aligned when it sent its sync,
so a partner that was reset as well takes ours as its boundary before our
first packet. A sync sent as soon as this port is aligned is not enough,
because the two ports confirm alignment independently and the partner can
still be searching. The answering sync is sent at once, outside the turn's
timing but in its HopID order, so the first packet after a core reset waits
for the partner's first sync after alignment (at most one sync interval of
64 block pairs, 0.42 us) and the loop back to the partner. No sync in a data
block pair is lost to the wait for the flag, because that wait covers only
the rest of a packet, inside which the partner sends no sync. A partner that
gives no position and places its syncs only in data block pairs sets the flag
only with an abort or zero word in a control block pair, so the first packet
can then wait without bound.

Requests that meet
~~~~~~~~~~~~~~~~~~

The outcomes at the ports are in the Interface of usb4_tl, section "Requests
that meet". Inside tl_credit a link event takes the pipeline before a free, a
free before a table write, and a table write before a pending credit word.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Traffic
     - Counters and credits
   * - core_rst_n
     - every port and stream stops and restarts. Lanes restart as their
       partitions state. ad_in_dst_ready and ad_out_src_ready stay low and
       the ports take no block until the 32-cycle sweep of the credit RAMs
       ends
     - path valid bits clear, credit RAMs and egress credit registers are
       cleared by their sweeps, error counters clear. Each port takes no
       data block pair until it knows where the partner's next packet
       starts. The partner's paths must be restarted as in "Restart of a
       path"
   * - cfg_rst_n
     - not touched
     - the cfg_clk side of the register port restarts. A request in flight
       is completed or dropped whole in clk_core and never changes its
       address or data, because clk_core captures them when its synchronized
       request first rises and the request payload carries no reset. The
       next request waits until clk_core has finished that one, which can
       take as long as a PATH_COMMAND's wait for the port's credit pipeline
   * - rx_rst_n_n
     - lane n stops receiving, its port loses alignment, drops the packet in
       progress (counted as dropped) and aligns again after the lane is back.
       It then discards the rest of the partner's packet in progress at the
       confirming align word and takes the next packet whole
     - the dropped packet's arrived words are freed and the next sync
       returns the rest. No total restarts
   * - tx_rst_n_n
     - the port sends nothing until both lanes are ready, then restarts at a
       block boundary on both lanes. Words of blocks not yet sent are lost,
       and so are words sent before the partner's lane locks again. The
       partner's port aligns again as after a receive reset
     - the lane's transmit credits clear. Words lost with the unsent blocks
       are returned by the next credit sync, as for any loss on the link

Transmit restart
~~~~~~~~~~~~~~~~

A transmit reset of one lane leaves the other lane of the port sending the
blocks it already holds, up to a FIFO and an FEC frame, whose partners on
the reset lane are lost. The partner's receiver keeps block and frame lock
through up to three uncorrectable frames and passes them on, so whatever the
reset lane sends meanwhile reaches the partner's top. A gearbox that simply
repeats the last half block sends a stale payload with whatever sync field
it happens to hold, and an encoder that sends its unfilled first frame as
zeros sends sync field 00, which the receiver reads as data. Either is
paired with the other lane's data blocks and delivered as a packet with one
wrong half (review finding C1). The gearbox therefore finishes the block on the
line, then sends half blocks of sync field 10 and zeros until the first
block after the reset, and the first frame is sent as control blocks of zero
payload. The encoder sends that frame's check symbols, which are constants,
so the frame is a code word.
Against a data block of the other lane they give a sync mismatch,
the partner's port realigns and drops the packet in progress. Against a
control block they give words whose HEC fails, which are dropped and
counted. A word can pass the 8-bit HEC by chance, one in 256, as after any
uncorrectable frame on the link.

FIFO pointers
~~~~~~~~~~~~~

Inside a partition a FIFO pointer is never reset from one side alone. The side
that stays up drops its ready flag and flushes to the other side's
synchronized pointer, and both sides restart together, so a FIFO is empty
when it restarts.

Ready flags around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition registers lane_rx_ready and lane_tx_ready on clk_core and
clears both from its own synchronized core reset, which is asserted at once.
Both flags are therefore low after the first clk_core edge at which
core_rst_n is low, and stay low while it is. After core_rst_n rises, the
synchronizer releases on the second edge, the core side waits three edges
in FLUSH before it goes up, and it needs one edge more to see the receive
side linked, so lane_rx_ready rises no earlier than the eighth clk_core
edge. The partition's testbench checks both bounds on lane_rx_ready in every
run, and in its core_reset run at 22d019a the flag rose on the 20th and 21st
edges after its two core resets.

Derived sizes and margins
-------------------------

Credit return
~~~~~~~~~~~~~

From the ingress read that frees a credit to the credit word registered at
the partition's core_tx input, the return must take at most 8 clk_core cycles
without contention. The budget for the far port (lanes 6 and 7):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ingress read of the packet's last row, credit RAM read address from
       that row's path
   * - 1
     - credit RAM data or forwarded result, freed count added, credit word
       request loaded
   * - 2
     - credit RAM write
   * - 3
     - credit word merged in tl_egress, in place of an idle word or between
       packets
   * - 4
     - striped word registered at the top's transmit output
   * - 5
     - repeater stage in the bus strip (lanes 4 to 7 only)
   * - 6
     - registered at tl_lane's core_tx input

The register of the partner's credit word at the egress input (section
"Partner credit in the egress") is not on this path. The table holds when a
word slot is free at once. Because the egress keeps both transmit FIFOs full, a credit word also waits for the next block pair to
start, up to four cycles.

Contention is any of the events below on the free's port, in the window
given in cycles from the free (cycle 0). Without contention the credit word
is at the partition's core_tx input of the port's even lane by cycle 8, and
the design asserts this in simulation for every free without contention. A
word still missing there is reported at cycle 20.

.. list-table::
   :header-rows: 1

   * - Event
     - Window
   * - a transmit lane of the port not ready
     - -63 to 20
   * - a word entering the egress from the crossbar, or a crossbar lock of
       the port's output
     - -63 to 8
   * - a credit word request from tl_credit, before the free, or for
       another path after it
     - -63 to 8
   * - a word from the partner that tl_route passes to tl_credit (a header
       of a valid path, a packet's last word, a credit sync of a valid path,
       an abort or a zero word), a packet ended by a loss of alignment, or a
       partner's credit word passed to the egress
     - -2 to 8
   * - a valid path table write of the port, or another free of the port
     - -2 to 8
   * - an align word or a credit sync leaving the egress
     - -2 to 8

In the top testbench's runs on the RTL of 99ce61b the return took 3 to 7
cycles, and 8 twice, where an align or credit sync word took the slot first. The margin is therefore
nil, and any added stage on this path must be taken out elsewhere.

Clock trees
~~~~~~~~~~~

clk_core enters at the north edge of the west leg. Its mux feeds a trunk of
placed buffers down the west leg to the inner corner of the L, where it
splits west and east along the bus strip, with a tap above each partition's
clk_core pin. A trunk along the row would put the taps of lanes 0 and 7 about
400 um apart, some 200 ps of trunk delay at SS, which alone misses the 100 ps
skew target. Every tap is padded to the delay of the farthest tap, and the
scan branch of each partition's lane muxes leaves at the tap's input, behind
those pads.

In shift every register of both levels takes scan_clk, so the top's own
registers are padded to meet the partitions' registers in shift at FF, where
hold is decided. A partition's registers are counted by the clock pin that
they hang on (12% on clk_core, 59% on rx_clk and 30% on tx_clk), each pin
with the latest latency of the fast view at the edge that the pin sees,
because the registers crowd the late end of each tree. The partitions' pins
read 9 to 12 ps later at FF once the trunk is globally routed than on the
estimate that the tree is built on (layout trials of run 035 on run 034's
placement), so the aim takes 10 ps more. In func the
top's registers then lie a few ps after the partitions' clk_core registers,
inside the 100 ps across the hierarchy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Plan
   * - clk_core insertion, port to register, across the hierarchy
     - 600 ps
     - 500 to 560 ps at SS, the top balanced at FF
   * - lane clock insertion, port to register
     - 350 ps
     - port, mux and the partition's own tree, with no trunk
   * - skew within a domain
     - 80 ps
     - one balanced tree per domain and level
   * - clk_core skew across the hierarchy
     - 100 ps
     - taps padded to the farthest tap
   * - SRAM clock lead at FF
     - at least 45 ps
     - 53 ps at FF on the tree's estimate, each SRAM padded on its own, and
       the pads tuned again on the extracted routed wires
   * - clock slew at register and clock gate pins
     - 60 ps at TT (sign-off)
     - 55 ps on the tree's estimate, 58 ps at SS on the extracted
       routed wires

In shift scan_clk must reach the three clock pins of a partition within
20 ps, the window of the partition's shift constraints. The lane muxes sit
on a slower path than the clk_core pin (a buffer, a wire down to the south
edge and the mux), so the clk_core pin is padded after them. It comes 6 ps
at SS after the later of rx_clk and tx_clk, and at most 16 ps after the
earlier one, which keeps most of the partition's registers with its
clk_core registers.

The register port's root carries the 92 cfg_clk registers and is padded to
the same aim at FF. Its pads make up most of its path, and on the regular
threshold they slow down more from FF to SS than the core path does, which
put these registers about 40 ps after the core registers at SS and scan_clk
skew across the levels over 100 ps. The pads are therefore placed on the
threshold that also brings the registers nearest the core registers' mean at
SS. On run 036's placement that is the low threshold, 2 ps from the mean,
where the regular and super-low thresholds came out 41 ps late and 37 ps
early.

The feed's pads carry the top's path between the mux and its roots, which
the partitions do not share. They are set at FF, where the top is balanced,
but on the regular threshold a pad slows down by about 1.8 from FF to SS,
against about 1.55 on the super-low threshold and 1.65 to 1.7 for the
partitions' own trees. On the regular threshold run 040 put the top's
clk_core registers 508 to 568 ps at SS against the partitions' 463 to
505 ps, and the skew across the levels at SS to 105.2 ps on clk_core and
121.8 ps on scan_clk, while TT and FF passed. The feed's pads are therefore
placed on the threshold on which the registers of both levels in shift come
closest together at SS. The partitions' registers are taken from the slow
view's latency range at each clock pin, moved by the trunk's allowance. Each
threshold is tried once, and the chosen one is padded again with the trial's
miss at FF added to its aim. In run 044 the feed's pads took the super-low
threshold, and the skew across the levels at SS was 36.9 ps on clk_core and
48.8 ps on scan_clk.

The SRAMs' branch is scheduled at FF, where hold is decided. Each SRAM is
padded on its own so that it leads the earliest register that drives it by
53 ps at FF, never less. This is the 45 ps target plus 8 ps, since the lead
read 7 to 8 ps shorter at FF on the global route than on the estimate that
the tree is built on. The branch is mostly wire and the register path mostly
cells, so from behind the feed the SRAMs come too late at FF. The branch
therefore leaves higher up the feed's pads, no higher than the lead needs,
because the pads that it passes by are no longer common to the SRAMs and
their registers and lose their share of the derates (taken off at the mux,
the branch cost the setup paths into the SRAMs about 25 ps at SS). The lead
at SS comes out near twice the added lead at FF and costs setup on the paths
into the SRAMs, so it is reported but not scheduled. With a lead of 45 ps and
a clock-to-output of the driving flop of more than 5 ps, the macros' 50 ps
hold is met without hold buffers. The skew figures count register clock pins
only, and the SRAM lead is reported beside them. Each lane clock runs from
its south-edge port through its mux straight into the partition.

On the extracted routed wires the lead at FF reads up to 10 ps shorter than
on the estimate, so the ECO stage on the routed top reads it again there. An
SRAM short of 48 ps has the pads in front of its latest clock pin moved to a
faster threshold of the same footprint, and then the pads that all SRAMs
share, one step at a time, while setup into every SRAM and hold out of it
keep 10 ps. No wire changes. The stage stops the flow if an SRAM stays below
45 ps.

The tree builder holds a sink slew of 55 ps on estimated wires, but a
register far from its leaf buffer can see more once routed. The ECO stage
therefore reads every clock pin of the top's registers and clock gates at SS
on the extracted wires, where slews lie about 7% above TT, and moves any pin
above 58 ps to the nearest leaf buffer of the same branch. The changed nets
are routed again, and the stage stops the flow if a pin stays above 58 ps.

Static IR drop
~~~~~~~~~~~~~~

A cell in a partition sees the partition's own drop plus the top's drop at
the partition's supply pins, so the 3% limit is split as 1% inside tl_lane
and 2% at the top. The SRAMs draw 5 mW per 256x128 and 1.5 mW per 32x46
macro. tl_lane's grid ends in M6 straps that are its supply pins, and the
top's M7 straps cross the whole L and join them. The chip's grid is taken to
feed the M7 straps from M8 straps, and those crossings are the sources of the
drop analysis.

The top's grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, and M7
straps of 0.288 um every 5.4 um. Over the SRAMs, whose supply pins run on M4,
M5 straps stand every 1.08 um, and their grid ends on the macros' edges so
that the core's straps reach the rails beside them. The two rows below the
notch end at its west edge, since no strap reaches their upper rails there.
With straps every 10.8 um on M5 and M6 and every 21.6 um on M7, the small
SRAMs' current crowded into the one M6 strap that crossed each of them, and
the drop reached 7.9% (run 027).

Floorplan
~~~~~~~~~

The outline is an L. The eight partitions stand in a row along the south
leg, lane 0 at the west end. The top's logic and SRAMs fill the west leg
above lanes 0 to 3, and the display engine fills the notch above lanes 4 to 7.
M7 is vertical, so the top cannot route east-west over the partitions, and
every lane's core-side bus runs to the west leg through a bus strip between
the row and the notch, on M2, M4 and M6.

The partition is sized from its synthesis at DESKEW_DEPTH 12: 3,276 um2 of
cells, and the 7,041 scan flops add 0.073 um2 each, 3,790 um2 in all. At
58% utilization this needs a core of 6,535 um2, which at 1:2.5 rounds to 947
sites (51.138 um) by 474 rows (127.98 um), 6,545 um2. With margins of 1.08 um
the partition is 53.298 x 130.14 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - lane partition
     - 53.298 x 130.14
     - one tl_lane, core 1:2.50 at 58%
   * - partition row
     - 496.692 x 130.14
     - eight partitions at a pitch of about 63.342, channels of 9.774 or
       10.206
   * - south strip
     - 496.692 x 8.1
     - the top's PHY port buffers and lane clock muxes
   * - bus strip
     - 496.692 x 34.83
     - lane buses, repeater stages of lanes 4 to 7, clk_core trunk; east of
       x = 312.768 rows only in a band of 6.48 along the partitions
   * - west leg
     - 248.346 x 110.16
     - top logic and the 12 SRAMs
   * - notch
     - 248.346 x 110.16
     - excluded, from the middle of the channel between lanes 3 and 4
   * - die bounding box
     - 498.852 x 285.39
     - margins of 1.08

The channels between partitions are 9.774 or 10.206 um against a limit of
12 um. Every macro pin lies on its own M4 or M5 tracks, which meet the top's
only where the macro's corner is on a multiple of 0.048 um, so each partition
stands at the place nearest its pitch of 63.342 um on a grid of 0.432 um
(sites and tracks), and each SRAM on a grid of 2.16 um (rows and tracks). The
die is the bounding box with placement and routing blockages on the notch on
every layer, and no supply straps there.

Every net between the east lanes or adapters 2 and 3 and the west leg
crosses the inner corner of the L on the bus strip's horizontal layers. The
strip is 34.83 um tall, and its rows east of lane 4 are cut back to a band
along the partitions that holds the clock taps, the repeaters and port
buffers, so that the placer cannot spread the west leg's logic along it. The
band is 6.48 um tall because the partitions' 2.16 um halo takes its lowest
rows. With a band of 2.16 um, which the halo took whole, the repeaters of
lanes 5 to 7 could stand only above the channels, and 11 pins of their buses
broke the slew limit at sign-off (run 027). With a strip of 24.03 um and
rows along all of it, global routing overflowed at the corner by 21,318
tracks, and with the taller strip and the band the overflow of the first
routes was 452 tracks in the same trial (run 024).

The row of partitions sets the width of the L and the west leg's share of it,
so the top's own logic does not size the outline. The top may place in the
west leg, the bus strip and the south strip, 52,466 um2 in all with the
strip of 24.03 um of run 009's floorplan, of which the 12 SRAMs take
6,299 um2 and leave 46,168 um2. The top's first synthesis gave about
10,300 um2 of cells (run 004), or 11,700 um2 with scan flops, and its first
placement 14,063 um2 with repair buffers (run 010), which is 25 to 30% of
the area left.

Inside tl_lane data flows north. The receive pipeline fills the west half
from the PHY pins at the south edge to the FIFO read side at the north edge,
and the transmit pipeline mirrors it in the east half. The FIFO pointers and
their first synchronizer stages sit side by side near the middle, so the Gray
bits have short and even routes.

In the west leg the four ingress buffers stand in a band along the north
edge at a pitch of 36.72 um, mirrored (FN) so that each pin edge faces east
into a channel of 20 um. Each port's path table and credit RAM sit beside
its tl_route and tl_credit. The crossbar and allocator fill the centre, and
the adapter registers line the edges of the notch.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - phy_rx_*, phy_tx_*, rx_clk_n, tx_clk_n, rx_rst_n_n, tx_rst_n_n
     - south, in lane order, each lane's ports below its partition's pins
   * - adapters 0 and 1
     - east edge of the west leg (west edge of the notch)
   * - adapters 2 and 3
     - north edge of the bus strip (south edge of the notch), next to the
       inner corner
   * - reg_*, clk_core, core_rst_n, cfg_clk, cfg_rst_n, scan_*, test_mode
     - north edge of the west leg
   * - tl_lane: phy_rx_*, rx_clk, rx_rst_n
     - south, west half
   * - tl_lane: phy_tx_*, tx_clk, tx_rst_n
     - south, east half
   * - tl_lane: core_rx_*, core_tx_*, lane_*, clk_core, core_rst_n, scan_*
     - north

tl_lane routes on M1 to M6 and the top on M1 to M7, supplies included.

Scan
~~~~

Each chain holds at most 1,500 flops and stays within one partition or
within the top. A partition has six chains, 7,041 flops or about 1,174 a
chain, and the top has twelve, which hold at most 18,000 of the top's
flops.
Chains are stitched by location after global placement, one clock tree
after another, beginning and ending on clk_core registers, with a lockup
latch (DLLx1) wherever a chain passes from one tree to another. Synchronizers
and reset synchronizers are not on chains. Partition chains reach the top's
scan ports through the bus strip (chains 6n to 6n+5 through lane n, 48 to 59
through the top). Each chain leaves the top through an AND gate with scan_en,
so that scan_out is 0 in func. scan_en is buffered as a tree, and every clock
gate takes it as its test enable.

Constraints
-----------

Each level has one SDC per mode, arranged by clock and by interface, in ps
and fF, and a flow SDC that holds both modes. The files and their exceptions
are described in Timing constraints. The practice they follow:

* Port budgets count from the mean clock arrival at the level's registers,
  so the budgets written for a partition hold where it meets the top. The
  figures the partition assumes of the top are checked again by flat timing
  across the hierarchy, as the Xilinx paper on SDC quality checks with
  Conformal Constraint Designer asks in section V, "Hierarchical SDC
  Consistency Check".
* Every crossing is bounded by set_max_delay -ignore_clock_latency of 900 ps
  or less, with set_false_path -hold. No crossing bus is false-pathed, and no
  asynchronous clock groups are declared, because either would leave the
  crossing unbounded. Litterick's CDC presentation (Verilab), section
  "Physical Requirements", lists a false path and a slow-clock constraint
  among the ways a crossing bus ends up under-constrained, and the
  CDC-constraints paper by Hari and Khare (Accellera) bounds synchronizer
  paths by a maximum delay in its section "SDC for CDC constraints: Maximum
  delay".
* Gray pointer bits are placed together and bounded at 200 ps from their
  launching register, so that their arrival spread at the first synchronizer
  stays within 300 ps. The same presentation, under "Asynchronous FIFO
  Synchronizer" and "Failure: Path Variance", asks for the relative timing of
  the bits rather than an absolute bound.
* The register payload crossing from cfg_clk is held stable by the
  handshake and needs only the 900 ps bound (section "Handshake
  Synchronizer" of the same presentation).
* Every exception has a written reason and a proof or a testbench
  assertion, and a constraint that matches no object stops the flow, because
  it would otherwise drop its constraint without an error ("Why inspect
  hierarchy before applying SDC?", section "Technical Explanation").
