Interface of usb4_tl
====================

usb4_tl is the transport layer of a USB4 host router with four ports of two
bonded lanes each. Lane n (0 to 7) belongs to port n/2. Lane 2p carries bits
31:0 of every 64-bit word of port p and lane 2p+1 carries bits 63:32. The
block is built at two levels: eight copies of the lane partition tl_lane and
the top usb4_tl. This document gives what is seen at the ports and registers
of both levels.

Every interface is registered at the block boundary unless a table says
otherwise. All multi-bit quantities are little-endian (bit 0 is the least
significant bit and is sent first).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain contents
   * - clk_core
     - 941.176 ps (1.0625 GHz)
     - top datapath, lane FIFO core sides
   * - rx_clk_n
     - 3.300 ns (303.03 MHz), recovered per lane
     - lane receive pipeline, deskew FIFO write side
   * - tx_clk_n
     - 3.300 ns, one frequency per port at any phase
     - lane transmit pipeline, transmit FIFO read side
   * - cfg_clk
     - 5.000 ns (200 MHz)
     - register port
   * - scan_clk
     - 10.000 ns
     - every domain in scan shift

All functional clocks are asynchronous to each other. Every domain has its
own active-low asynchronous reset input, which is synchronized inside the
level that uses it (asserted at once, released on the second rising edge).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - each domain on its own clock
   * - shift
     - 1
     - 1
     - every domain on scan_clk

Lane partition (tl_lane)
------------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - rx_clk
     - in
     - 1
     -
     - recovered receive clock
   * - rx_rst_n
     - in
     - 1
     - async
     - receive domain reset
   * - phy_rx_data
     - in
     - 66
     - rx_clk
     - one half block per cycle
   * - tx_clk
     - in
     - 1
     -
     - transmit clock
   * - tx_rst_n
     - in
     - 1
     - async
     - transmit domain reset
   * - phy_tx_data
     - out
     - 66
     - tx_clk
     - one half block per cycle
   * - clk_core
     - in
     - 1
     -
     - core clock
   * - core_rst_n
     - in
     - 1
     - async
     - core domain reset
   * - core_rx_written
     - out
     - 1
     - clk_core
     - one-cycle pulse for every block written into the deskew FIFO
   * - core_rx_read
     - in
     - 1
     - clk_core
     - request to read one block
   * - core_rx_valid
     - out
     - 1
     - clk_core
     - a word of a read block is on core_rx_data
   * - core_rx_first
     - out
     - 1
     - clk_core
     - the word is the block's word 0
   * - core_rx_ctrl
     - out
     - 1
     - clk_core
     - the block is a control block (sync field 10)
   * - core_rx_data
     - out
     - 32
     - clk_core
     - payload word
   * - core_tx_valid
     - in
     - 1
     - clk_core
     - a word of a block to transmit
   * - core_tx_first
     - in
     - 1
     - clk_core
     - the word is the block's word 0
   * - core_tx_ctrl
     - in
     - 1
     - clk_core
     - the block is a control block
   * - core_tx_data
     - in
     - 32
     - clk_core
     - payload word
   * - core_tx_credit
     - out
     - 1
     - clk_core
     - one-cycle pulse for every free transmit FIFO entry
   * - lane_fec_enable
     - in
     - 1
     - clk_core, synchronized into rx_clk
     - 1 corrects single-symbol errors, 0 only counts them
   * - lane_rx_ready
     - out
     - 1
     - clk_core
     - receive domain out of reset, block lock and frame lock
   * - lane_tx_ready
     - out
     - 1
     - clk_core
     - transmit domain out of reset
   * - lane_corrected
     - out
     - 1
     - clk_core
     - pulse for each frame with one corrected symbol
   * - lane_uncorrectable
     - out
     - 1
     - clk_core
     - pulse for each frame passed with an uncorrectable error
   * - lane_overflow
     - out
     - 1
     - clk_core
     - pulse for each block dropped because the deskew FIFO was full
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - scan_in
     - in
     - 6
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 6
     - scan_clk
     - chain outputs (0 in the RTL, stitched after placement)

Block format
~~~~~~~~~~~~

A block has 132 bits. Bits 65:0 arrive in one rx_clk cycle and bits 131:66
in the next. Bits 1:0 are the sync field (01 for a data block, 10 for a
control block), bits 3:2 are check bits, and bits 131:4 are the 128-bit
payload. Payload word i (0 to 3) is block bits 32i+35 down to 32i+4.

Scrambler
~~~~~~~~~

The payload is scrambled by addition of a key stream from the 58-bit LFSR
x^58 + x^39 + 1. The register is loaded with all ones at the start of block 0
of every FEC frame. For each payload bit, in order from block bit 4 to block
bit 131, the key bit is state[57] xor state[38], the state shifts left by one
with the key bit entering at bit 0, and the payload bit is xor-ed with the key
bit. Sync and check bits are not scrambled. The transmit side scrambles after
FEC encoding and the receive side descrambles before FEC decoding.

FEC frame
~~~~~~~~~

A frame has 12 blocks (block index 0 to 11). The code is RS(198,195) over
GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02.
The generator is g(x) = (x + 1)(x + alpha)(x + alpha^2). Symbols, in code word
order i = 0 to 197, are:

.. list-table::
   :header-rows: 1

   * - i
     - Symbol
   * - 16b + k (b = 0 to 11, k = 0 to 15)
     - payload bits 8k+7 down to 8k of block b (unscrambled)
   * - 192 + s (s = 0 to 2)
     - sync fields of blocks 4s to 4s+3, block 4s+j in symbol bits 2j+1:2j
   * - 195 + s
     - check fields of blocks 4s to 4s+3, block 4s+j in symbol bits 2j+1:2j

The code word polynomial is c(x) = sum of c_i x^(197-i). Symbols 195 to 197
are the remainder of the first 195 symbols' polynomial times x^3 divided by
g(x). The decoder computes S_j = c(alpha^j) for j = 0, 1, 2. All three zero
means no error. A single error of value e at position i gives S0 = e and
S1 = S0 alpha^(197-i) and S2 = S1 alpha^(197-i). It is corrected when
lane_fec_enable is 1 and i is a payload or sync symbol. Any other nonzero
syndrome makes the frame uncorrectable, and it is passed unchanged.

Block lock and frame lock
~~~~~~~~~~~~~~~~~~~~~~~~~

The receive gearbox slips one bit after every block whose sync field is 00 or
11 and declares block lock after 64 valid sync fields in a row. It loses lock
after 16 invalid sync fields in any 64 blocks. Frame lock is searched by
holding the block counter for one block (a slip of one block) after each frame
whose syndromes are not zero, and is declared after four frames in a row with
zero syndromes. It is lost after four uncorrectable frames in a row. Only
blocks received with both locks are written to the deskew FIFO.

Block lock is declared by the 64th valid sync field in a row and lost at the
16th invalid sync field within the last 64 blocks. The block counter starts
at 0 on block lock. A frame goes to the deskew FIFO only if frame lock is held
both before and after the frame is judged, so the frame that declares lock
and the frame that loses it are not delivered. Because a repeated payload
can show valid sync fields at a wrong bit position in every block, block lock
is dropped with a one-bit slip after 24 frames in a row judged without frame
lock and with nonzero syndromes, and the search goes on. A lane therefore
reaches both locks within 30 us of a clean signal. A loss of either lock acts
as a receive reset for the core side: lane_rx_ready falls, core_rx_written stops
and the unread blocks are discarded.

A block requested up to the cycle in which lane_rx_ready falls is still
delivered.

Status pulses are given only for frames judged while frame lock is held. The
frame that loses frame lock is counted by lane_uncorrectable, and a frame in
which block lock is lost is not judged.
lane_corrected pulses for a frame with one payload or sync symbol in error,
whether or not lane_fec_enable corrects it. lane_uncorrectable pulses for a
frame with any other nonzero syndrome, which includes a single error in a
check symbol.

Deskew FIFO and core receive
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds DESKEW_DEPTH blocks (12). core_rx_written pulses once for each
block written, after the write pointer has crossed to clk_core. A read request
on core_rx_read takes one block. Its four words appear on core_rx_data on four
consecutive cycles, the first of them three cycles after the cycle in which
core_rx_read was high at the pin. The top may request a block only when the
count of written blocks exceeds the count of requested ones, and at most once
in four cycles. A block that arrives while the FIFO is full is dropped and
counted by lane_overflow, so a delivered block is never corrupt.

Core transmit
~~~~~~~~~~~~~

The transmit FIFO holds four blocks. The top writes a block as four words on
four consecutive cycles with core_tx_valid high, core_tx_first high on word 0
and core_tx_ctrl equal on all four words. It writes only while it holds a
credit, and each block spends one credit. While lane_tx_ready is low the top
holds no credits. While its transmit FIFO is empty the partition sends
control blocks of zero payload. After lane_tx_ready rises the partition pulses core_tx_credit
once for every free entry, and later once for every entry it frees.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A FIFO pointer is never reset from one side alone. The side that stays up
drops its ready flag and flushes its own pointer to the synchronized pointer
of the other side, so the FIFO is empty when both sides restart.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rx_rst_n
     - lane_rx_ready falls, blocks not yet read are discarded, block and
       frame lock are searched again
   * - tx_rst_n
     - lane_tx_ready falls, blocks not yet sent are discarded, the top's
       credits for the lane are cleared. The block on phy_tx_data is
       finished, and then every half block carries sync field 10 and zeros
       until the first block after the reset. The first frame after the
       reset is sent as control blocks of zero payload and is a code word,
       with check symbols 195 to 197 of 0x0B, 0x1E and 0xBF. The first frame
       starts at the first block after the reset, so the frame boundary
       moves, and the partner's lane counts up to four uncorrectable frames,
       loses frame lock and locks again.
   * - core_rst_n
     - both FIFOs are emptied, lane_rx_ready and lane_tx_ready stay low until
       the partition's core side has left reset and seen the other side

Top (usb4_tl)
-------------

Ports
~~~~~

Per-lane ports carry the lane number n (0 to 7) and per-adapter ports the
adapter number a (0 to 3) as a suffix.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core, core_rst_n
     - in
     - 1
     -
     - core clock and reset
   * - cfg_clk, cfg_rst_n
     - in
     - 1
     -
     - register port clock and reset
   * - rx_clk_n, rx_rst_n_n
     - in
     - 1
     -
     - lane receive clock and reset
   * - tx_clk_n, tx_rst_n_n
     - in
     - 1
     -
     - lane transmit clock and reset
   * - phy_rx_data_n
     - in
     - 66
     - rx_clk_n
     - PHY receive data
   * - phy_tx_data_n
     - out
     - 66
     - tx_clk_n
     - PHY transmit data
   * - ad_in_valid_a
     - in
     - 1
     - clk_core
     - adapter a sends a word
   * - ad_in_data_a
     - in
     - 64
     - clk_core
     - word from adapter a
   * - ad_in_credit_a
     - out
     - 1
     - clk_core
     - one credit (one free word of the receive FIFO) returned to adapter a
   * - ad_in_src_ready_a
     - in
     - 1
     - clk_core
     - adapter a's sending side is up
   * - ad_in_dst_ready_a
     - out
     - 1
     - clk_core
     - the block's receiving side for adapter a is up
   * - ad_out_valid_a
     - out
     - 1
     - clk_core
     - the block sends a word to adapter a
   * - ad_out_data_a
     - out
     - 64
     - clk_core
     - word to adapter a
   * - ad_out_credit_a
     - in
     - 1
     - clk_core
     - one credit returned by adapter a
   * - ad_out_src_ready_a
     - out
     - 1
     - clk_core
     - the block's sending side for adapter a is up
   * - ad_out_dst_ready_a
     - in
     - 1
     - clk_core
     - adapter a's receiving side is up
   * - reg_req
     - in
     - 1
     - cfg_clk
     - register request, held until reg_ack rises
   * - reg_write
     - in
     - 1
     - cfg_clk
     - 1 for a write
   * - reg_addr
     - in
     - 8
     - cfg_clk
     - byte address, bits 1:0 ignored
   * - reg_wdata
     - in
     - 32
     - cfg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - cfg_clk
     - request done, held until reg_req falls
   * - reg_rdata
     - out
     - 32
     - cfg_clk
     - read data, valid while reg_ack is high
   * - scan_clk, scan_en, test_mode
     - in
     - 1
     -
     - test clock, shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 60
     - scan_clk
     - chains 6n to 6n+5 run through lane n, chains 48 to 59 through the top.
       scan_out is 0 while scan_en is low

Words and packets
~~~~~~~~~~~~~~~~~

Traffic is carried in 64-bit words. A packet is a header word followed by
0 to 32 payload words. Every word that is not inside a packet has the header
layout, and its type tells what it is.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 7:0
     - HEC
     - CRC-8, polynomial x^8 + x^2 + x + 1, initial value 0, over bits 63:32
       and 28:8 taken from bit 63 down (bits 31:29 are left out)
   * - 11:8
     - type
     - 0 data, 1 idle, 2 credit, 3 credit sync, 4 abort, 5 align
   * - 22:12
     - HopID
     - path number on the link (0 to 31 are valid at this router)
   * - 28:23
     - length
     - payload words that follow (0 to 32, data packets only)
   * - 31:29
     - select
     - adapter streams only: the crossbar output (0 to 3 ports, 4 to 7
       adapters) on ad_in, the crossbar input on ad_out; 0 on a link
   * - 43:32
     - total
     - credit and credit sync words: a running count modulo 4096
   * - 63:32
     - user
     - data packets: carried unchanged
   * - 39:32
     - sequence
     - align words: the align block number modulo 256
   * - 45:40
     - position
     - align words: one more than the number of payload words of the packet
       in progress still to come, 1 between packets (section "Link blocks")
   * - 63:56
     - marker
     - align words: A5 (hex). Bits 55:46 of an align word are 0
   * - 63:44
     - zero
     - idle, credit, credit sync and abort words: sent as 0, and read by a
       receiver only through the HEC

A word of type 0 in a data block pair starts a packet, and a packet of
length 0 is its header alone. A header word with a bad HEC is dropped alone
and counted, and the next word is taken as a header. A type-0 word in a
control block pair is not counted as an error. This covers the control
blocks of zero payload that a lane sends while its transmit FIFO is empty,
which happens only while the sending port restarts after a lane reset or a
core reset. Their words are all zero, and an all-zero word in a control
block pair ends a packet in progress as an abort word does (section "Reset
of a link partner").

After its core reset, and after every loss of alignment, a port takes no
word of a data block pair until it knows where its partner's next packet
starts (section "Link blocks").

Link blocks
~~~~~~~~~~~

A port sends its words on its two lanes in blocks. One block on each lane
makes a block pair of four 64-bit words (word i is lane 2p's payload word i
and lane 2p+1's payload word i). Both blocks of a pair have the same sync
field. A data block pair carries packet words, and between packets it may carry
idle, credit and credit sync words. A control block pair carries only idle,
credit, credit sync, abort and align words, never a word of a packet. A
packet's words therefore form one stream through the data block pairs, which
control block pairs may interrupt at any point. The sender starts a data block
pair only when it holds its four words, so a packet whose source pauses is
interrupted by control block pairs and never by idle words. A port starts
a block pair whenever both its lanes hold a transmit credit, so neither
lane's FIFO runs empty while the port is up. It starts no new packet and
sends no credit sync while its own receive side is not aligned, because the
link is then down in both directions and the words would be lost. After its
own core reset it starts no packet until it has received a credit sync and
then sent one in a control block pair. A received sync counts in a control
block pair at any time, and between packets in a data block pair once the
receiver knows where the partner's next packet starts (below).

An align control block pair is sent on both lanes of a port at the same time
every 64 block pairs. Its word 0 is an align word with the sequence number,
the position and the marker, and words 1 to 3 are idle or credit words. A
receiver pairs a control block of the low lane with one of the high lane
only when word 0 of the pair is an align word, carries the marker and passes
the HEC. A high-lane control block without the marker is never paired, so a
correctly received idle, credit, credit sync or abort word or a zero-payload
fill block is never taken for the high half of an align word.

Both ends of a link must send the marker. A receiver that requires it never
aligns to a sender without it, and its port stays unaligned. A receiver that
does not require it still aligns to a sender with it, because the HEC covers
the marker.

A receiver loses its place in the partner's stream at its own core reset and
at every loss of alignment (a receive reset, a transmit reset at the
partner, or a failed lane check). A lane check fails when the two blocks of
a pair differ in type, when the low lane's word 0 is an align half whose
high half lacks the marker or fails the HEC, or when a lane is not ready or
drops a block. It passes words again from word 0 of the
align block pair that confirms its alignment, which can fall inside a
packet, and a payload word taken as a header there could pass the HEC. It
therefore takes no word of a data block pair until it knows where the
partner's next packet starts. With position n in an align word with a good
HEC, the receiver discards the next n - 1 words of data block pairs, which
are the rest of the packet in progress, and takes the following word as it
would after a packet's last word. Until then the words of data block pairs
are not counted in PORT_ERRORS, and the words of control block pairs are
taken as usual. A credit sync or an abort word with a good HEC, or an
all-zero word, in a control block pair ends the wait as well, because the
sender sends a sync only between packets, an abort word only as a packet's
end and all-zero words only while its core or a transmit lane restarts.

The wait ends within 9 block pairs (59.4 ns) of the confirming align word,
plus any pause of the partner's source inside the packet in progress. It
costs that packet and no other, since its header was not received, and it
takes no slot of the stream. A sender that gives no position sends 0 there,
and its partner then waits for a credit sync, an abort word or an all-zero
word in a control block pair, which has no bound while the sender keeps its
port busy.

Credits
~~~~~~~

One credit is one word of a path's ingress buffer region. A path's region has
one 128-bit row per credit, so every occupied row holds at least one word
that is still charged. Each packet starts a row of its own. Its header word
takes the first row, whose high half holds the path's region, and the
payload words follow two to a row. A packet's last row is written when its
last word arrives, half full if the payload length is odd, so no word waits
for a later packet.

The receiver of path h on a port keeps, modulo 4096, the total of credits it
has granted (the allotment plus every credit freed) and the total of credits
it has received. A packet frees its credits when it leaves the ingress buffer,
and the granted total is sent at once in a credit word (type 2, HopID h, total
in bits 43:32). Frees of one path merge while its credit word waits.

The sender keeps for each path on the port the partner's last granted total
and its own spent total. A packet of n words (header and payload) may be
granted the crossbar only when granted minus spent is at least n, and spent
grows by n at the grant. The sender keeps the low 10 bits of the granted
total and takes the difference as a signed 10-bit number, which is exact
while the partner's total lies within -512 to 511 of the spent total. A path
holds at most 256 credits.
Once in every 64 block pairs the sender sends a
credit sync word (type 3, HopID h, its spent total in bits 43:32) for the
next path in turn, in a slot between two packets or in a control block pair.
Its total leaves out the words of that path that have been granted and have
not yet left the egress, so every word counted has left the egress, and a
packet cut short by an abort word or a lane restart counts with its full
length. It never
sends a credit sync between the words of a packet. A granted packet of
which no word has left the egress when its source goes down is not sent.
After an abort word, and after such a packet, the sender also sends a
credit sync for that HopID in the next free slot, outside the turn. It
starts no packet before that sync has gone, so every such HopID gets a sync
of its own, in the order of the aborts. The receiver adds the difference
between the sync's total and its received total to both totals and answers
with a credit word, which returns the credits of packets lost or cut short
on the link and repairs a lost credit word. A partner may send credit syncs
at any rate, and each is answered. Like frees, the syncs of one path merge
while its credit word waits. A receiver counts as
received only the words that arrived, also for a packet ended by an abort
word or by a loss of alignment, and frees those words at once.

The receiver takes a packet only if its words, header and payload, are no
more than the path's granted total less its received total when the header
arrives. A packet that exceeds them is dropped whole. None of its words is
written to the region or leaves the block, it is counted in PORT_ERRORS, it
counts neither as received nor as freed, and no credit word follows from it.
The path takes every later packet that fits. A sender that follows these
rules never has a packet dropped this way. The check keeps a region within
its rows while a sender's totals are out of step with the receiver's, and the
sender's next credit sync of the HopID returns the credits of the dropped
packets as it does for packets lost on the link.

A path's totals start at zero and its granted total at the allotment when the
path table entry is written valid. The receiver then sends a credit word.
The sender's totals for an output HopID are cleared only by its own core
reset. They need not be cleared for a path to restart, because a credit
sync makes the receiver take the sender's spent total as its received total
and keep its free room. The first credit sync that a restarted receiver
answers therefore brings both ends of the path to matching totals. Until then
the sender's credit may exceed the region, and the receiver drops the packets
that do not fit. The restart order in section "Reset of a link partner"
relies on this.

Writing a path's entry invalid discards the packets that its region holds,
and they free no credits. The exception is a packet that the crossbar has
already granted, which is sent whole, because its output is held for it. It
frees no credits either. No packet of the path is granted after reg_ack
rises for the write, and no word of a packet still arriving on the link is
kept. While the entry is invalid, later headers of the path are dropped and
counted in PORT_ERRORS, and its credit syncs are ignored and not answered.
Nothing needs to be staged for an invalid write, since the entry's fields
are not used until the path is written valid again.

A credit word of the path that was already due when reg_ack rises may still
be sent, with an old total, which the credit word of the next valid write
replaces. It leaves with the credit words already waiting on the port, each
of which waits at most for the end of one packet, so within 32 slots of 34
words (about 1,900 core cycles, or 1.8 us at the link rate of 4 words in 7
core cycles).

Writing a valid entry over a valid one discards the region's packets in the
same way. The connection manager therefore writes a path that may hold
packets invalid first, and writes it valid only after the drain time of
2 us (section "Reset of a link partner"). This also lets a packet that was
sent whole leave its region before new packets are written there. The
valid write restarts the totals as above, and the first credit sync that is
answered after it gives the sender the whole region again.

Reset of a link partner
~~~~~~~~~~~~~~~~~~~~~~~

In this section router B resets its core and router A, its partner on one
port, stays up. B sends no abort word, because its reset clears all that it
knew of the packets in progress. Its lanes keep their frames and block lock,
and while its core restarts they send control blocks of zero payload. The
two routers go through these steps in this order:

#. B's core reset empties its transmit FIFOs, and blocks not yet sent are
   lost. B's lanes send control blocks of zero payload until B's egress
   writes again. B's path valid bits clear and its totals restart as in
   "Reset of one domain at the top".
#. A's receiver takes the first all-zero word in a control block pair as
   the end of the packet in progress on that port. The packet is ended as by
   an abort word: it is never delivered, its words that arrived are freed at
   once and counted as received, and a credit word returns them. A port
   carries one packet at a time, so one path of A is affected on each port
   to B that was inside a packet. If B's two lanes stop in different block
   pairs, the lane check of a pair can fail first. The port then loses
   alignment, and the packet is dropped and counted as after a receive
   reset. Otherwise A's port stays aligned throughout.
#. A's packets to B arrive at paths that are invalid at B. B discards them
   without a count until it has found a packet boundary in A's stream (see
   below), and drops and counts them after that.
#. B's core side comes up, and its port starts with an align block pair. It
   starts no packet and sends no credit sync until its own receive side is
   aligned, and no packet until it has received a credit sync and then
   sent one in a control block pair (section "Link blocks"). No packet is
   open at A any more, so B's next header starts a new packet.

B's receiver starts to parse A's stream at the align block pair that
confirms its alignment, one align interval after the first one it finds,
and that pair can fall inside one of A's packets. B takes the position in
that align word and discards the rest of the packet in progress (section
"Link blocks"), so A's next header starts a packet at B whether A's port is
busy or idle.

A partner whose core was reset as well sends its first packet only after it
has received a credit sync of B and then sent one of its own in a control
block pair. B was aligned when it sent its sync, so B takes the partner's
sync as its boundary before the partner's first packet, and the wait costs
no packet.

A's totals for the paths to and from B now mean nothing against B's, which
restarted. A path from B to A has its path table entry at A, on the port to
B, and a path from A to B has its entry at B. The connection manager
restarts these paths at both ends in this order:

#. Write invalid the entries of the paths from B to A. A discards what
   their regions hold without freeing credits, drops and counts later
   packets for them, and ignores credit syncs for them (section "Credits").
#. Stop every source of A that sends to B on the port (adapters and paths
   whose output is the port), and wait 2 us so that no word of the paths is
   in flight either way. B's sources that send to A stay stopped as well
   until step 4.
#. Write valid the entries of the paths from A to B. B's receiver starts
   its totals and sends a credit word with the allotment. A's sender takes
   it as the partner's granted total but keeps its own spent total, which
   did not restart. The credit it computes is then wrong, so its sources
   stay stopped.
#. Write valid the entries of the paths from B to A. A's receiver starts
   its totals and sends a credit word. B's sender restarted at zero with
   B's core, so it holds exactly A's allotment. Credit words that A sent
   before step 1 may have given B's sender any credit meanwhile, and the
   credit word of this write replaces it, which is why B's sources wait for
   it.
#. Wait 16 us, one turn of A's credit syncs over the 32 HopIDs (2,048 block
   pairs, 13.5 us) and the drain time. By then A has sent a credit sync for
   every HopID, B has taken A's spent total as its received total, and B's
   answer has given A exactly B's allotment. A's sources may then send again.

No core reset of A is needed. If A's core has been reset as well, its
sender restarted at zero too, and the wait of step 5 can be left out.

A's receiver drops every packet that exceeds a path's free room (section
"Credits"), so a sender that restarts out of this order cannot overrun A's
regions. Its packets beyond the room are lost and counted in PORT_ERRORS
until its first credit sync of the HopID has been answered.

Adapter streams
~~~~~~~~~~~~~~~

Each adapter has one stream into the block (ad_in) and one out of it
(ad_out), both credit-based. A stream is up when both its src_ready and
dst_ready are high. While a stream is down no word is sent and both sides
clear their credits. When ad_in comes up with its receive FIFO empty, the
block returns eight credits (one per word of the FIFO), one a cycle. The
sender may send one word a cycle while it holds a credit. ad_out works the
same way with the adapter returning credits for its own buffer. A packet is
sent to an adapter only when the block holds a credit for every word of it,
so a packet never waits inside the crossbar for an adapter. An adapter must
therefore offer at least 33 credits to receive packets of every length. The
block counts at most 63 ad_out credits and drops a returned credit that would
take its count above 63, so an adapter may offer any number of credits from
33 up, and at most 63 of them are used.

An adapter's stream into the block is one queue, so a packet whose output
cannot take it holds back the adapter's later packets, whatever their
outputs. The rule that a blocked path stops only itself applies to the paths
of a port's ingress buffer, which have a queue each. A path whose output is
down (an adapter stream that is down, a port that is not aligned) is blocked
in the same way.

An adapter sends packets only (no idle or credit words). The select field of
the header picks the crossbar output. The block forwards the HopID unchanged
from an adapter to a port. An adapter sends a port only HopIDs 0 to 31.

Words that the block has taken on ad_in are kept when the stream goes down,
and ad_in_dst_ready does not fall with src_ready. Every packet whose last
word was taken is forwarded whole when its output grants it, however long the
stream stays down. A packet cut by the stream, whose header was taken but not
its last word, is forwarded up to the last word taken and then ended by an
abort. On a link the port sends an abort word after those words, and the
receiving port discards the packet. At an adapter output the packet is
completed as described below. Only the words that the adapter did not send
are lost.

The block returns no ad_in credit while it still holds words taken before the
stream went down or has not yet ended a cut packet. This lasts as long as the
outputs of the held packets take to grant them and move their words. Once the
FIFO is empty and the stream is up, the credits come as at the first
bring-up, and the first word that the adapter sends after them is taken as a
header.

ad_out carries no control block pairs, so an adapter frames packets by their
length alone. Every packet on ad_out is therefore a header followed by
exactly the number of payload words that its length gives. A packet cut at
its source is completed to its length with all-zero words and then followed
by an abort word (type 4) with the packet's HopID and select field, length 0
and bits 63:32 zero (000000008000744b for HopID 7 from adapter 0). The abort
word stands between packets, and the adapter must take the packet before it
as void. It needs one ad_out credit beyond those of the packet, and the block
waits for that credit. No other packet is sent to the adapter before the
abort word.

If ad_out goes down in the middle of a packet, the rest of the packet is
discarded and no abort word follows it.

Register map
~~~~~~~~~~~~

A request is taken when reg_req rises. A request made while the core is
in reset is answered after the core leaves reset. The block captures
reg_write, reg_addr and reg_wdata in cfg_clk on the second cfg_clk edge
after reg_req rises, or, after a cfg reset that cut a request, once clk_core
has finished that one. The requester holds them until reg_ack rises. The
block performs the access in clk_core and raises reg_ack with reg_rdata.
The requester drops reg_req, and reg_ack falls after that. Reads of unused
addresses return 0, and writes to them are ignored. Bits that a register
does not define read 0, and PATH_COMMAND reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x55544C01
   * - 0x04
     - CONTROL
     - RW
     - bits 7:0 lane_fec_enable of lanes 0 to 7 (reset 0xFF). May be written at any time. A frame read out while its lane's bit changes may have only some of its blocks corrected, and it is counted as any other frame
   * - 0x08
     - STATUS
     - RO
     - bits 7:0 lane_rx_ready, 15:8 lane_tx_ready, 19:16 port aligned,
       20 credit RAM cleared, 27:24 ad_in up, 31:28 ad_out up
   * - 0x10 + 4p
     - PORT_ERRORS_p
     - RO
     - bits 15:0 header words with a bad HEC, 31:16 packets dropped for an
       invalid path, for more words than the path's free room, or cut by a
       loss of alignment (both wrap)
   * - 0x20 + 4n
     - LANE_ERRORS_n
     - RO
     - bits 7:0 corrected frames, 15:8 uncorrectable frames, 23:16 dropped
       blocks (all wrap)
   * - 0x40
     - PATH_LOW
     - RW
     - staged path entry bits 31:0, 0 after a core reset, kept across a cfg
       reset
   * - 0x44
     - PATH_HIGH
     - RW
     - staged path entry bits 45:32 in bits 13:0, 0 after a core reset, kept
       across a cfg reset
   * - 0x48
     - PATH_COMMAND
     - WO
     - bits 4:0 path, 6:5 port, 8 valid. Writes the staged entry whole and
       sets the path's valid bit to bit 8
   * - 0x50 + 4p
     - PATH_VALID_p
     - RO
     - valid bits of port p's 32 paths

Path table entry (46 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - output HopID
   * - 13:11
     - output (0 to 3 ports, 4 to 7 adapters)
   * - 21:14
     - first row of the path's ingress region
   * - 30:22
     - credits (rows of the region, 1 to 256). A region may pass row 255
       and continues at row 0
   * - 45:31
     - 0

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register write and a lookup of one path table entry
     - the lookup has priority, and sees the old entry until the write is
       done in the next cycle without a lookup. A lookup after reg_ack rises
       sees the new entry
   * - lookup between the writes of PATH_LOW, PATH_HIGH and PATH_COMMAND
     - sees the old entry, because only PATH_COMMAND writes the table
   * - header of a path and a PATH_COMMAND that writes the path invalid
     - a header taken in before the cycle of the table write belongs to the
       region, and its packet is discarded. A header taken in that cycle or
       later is dropped and counted. No payload word of a packet in progress
       is kept after the write
   * - a packet dropped for its free room and a header of an invalid path
       or a cut packet counted in the same cycle
     - both are counted in PORT_ERRORS in that cycle. A packet cut by a loss
       of alignment right after its header is counted once, as cut, even if
       it is also dropped for its free room
   * - two frees of one path
     - merged into one credit word while it waits, by adding the counts
   * - a free and a credit sync of one path in one cycle
     - both counts are added in that cycle's update
   * - ingress write and read in one cycle
     - the write takes the buffer, the read waits, and the prefetch keeps
       the crossbar fed
   * - two crossbar inputs for one output
     - round robin per output, starting after the last input granted. The
       grant is held to the end of the packet
   * - credit word and data word for one transmit slot
     - the data word goes first inside a packet. Between packets the credit
       word goes first
   * - credit word and idle word for one slot
     - the credit word takes the slot

Reset of one domain at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core_rst_n
     - every port, stream and counter restarts. Path valid bits clear and
       the credit RAM is cleared by a 32-cycle sweep. ad_in_dst_ready and
       ad_out_src_ready stay low until the sweep ends. Lanes restart as
       their partitions state. The link partners see the reset as in "Reset
       of a link partner", and each port takes no data block pair until it
       knows where its partner's next packet starts
   * - cfg_rst_n
     - the register port's cfg_clk side restarts. A request in flight is
       completed or dropped as a whole in clk_core, and never changes its
       address or data. A request made after the release is taken once
       clk_core has finished that one. Traffic is not touched
   * - rx_rst_n_n
     - lane n stops receiving. Its port loses alignment, drops a packet in
       progress (counted as dropped) and aligns again after the lane is back.
       It then discards the rest of the partner's packet in progress at the
       confirming align word and takes the next packet whole (section "Link
       blocks")
   * - tx_rst_n_n
     - lane n's credits clear. Its port sends nothing until both lanes are
       ready, then restarts at a block boundary on both lanes. At the
       partner the other lane's blocks sent around the reset meet control
       blocks on lane n, so a packet cut by the reset is dropped there, and
       words sent before the partner locks on the restarted lane again are
       lost. The partner's port aligns again and resumes at the next packet,
       as for rx_rst_n_n
