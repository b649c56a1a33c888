Verification of usb4_tl
=======================

The top-level testbench (tb/usb4_tl_tb.sv, top module usb4_tl_tb, design
instance dut) drives usb4_tl only at its ports. It was written from the
Interface of usb4_tl and the plan, without the RTL bodies. The reference
model (model/tl_router_model.sv, package tl_router_model) holds the register
map, the path tables, routing, the expected delivery order of every path and
the credit totals of every link path. The lane format helpers of the bench
are in tb/usb4_tl_link_pkg.sv.

Testbench
---------

Loopback
~~~~~~~~

The PHY side is an external loopback. phy_tx_data_n of lane n is captured on
tx_clk_n and played back on phy_rx_data_n through a line of half blocks, and
rx_clk_n is tx_clk_n itself. Each line has:

.. list-table::
   :header-rows: 1

   * - Setting
     - Use
   * - depth
     - delay in half blocks, 8 by default. A port's receive skew is made by
       a deeper line on one lane
   * - bit slip
     - offset in bits of the played-back stream, so the receive gearbox has
       to search for block lock
   * - error injection
     - bits flipped in half blocks still held by the line

Every evaluation of the model at a new edge time costs about as much as a
core cycle, so the runs use as few edge times as they can. All eight lanes
run on one 3.300 ns clock except in the clocks task, where the four ports run
at 3.300, 3.301, 3.299 and 3.302 ns with their own phases and lane 7 lags
lane 6 by 1,370 ps. clk_core runs at the period given by +period_ns
(0.941176 ns) and cfg_clk at 5 ns. Since the design uses rising edges only,
every lane clock and cfg_clk falls on a clk_core edge near the middle of its
period. scan_clk, test_mode and scan_en are held at 0.

A packet sent from adapter a to port p leaves on port p's lanes, comes back
into port p's receive side and is routed by port p's path table, usually to
an adapter output. The credit words for port p's ingress paths therefore
travel on port p's own lanes and update port p's own egress.

Receive resets are released a fixed number of half blocks into a transmitted
frame (two, plus any extra depth of the line), and the design sees the
release at the next rx_clk edge. At that point the lanes of this design take
block and frame lock in about 64 blocks and four frames, so the link comes
up in about 1.6 us. Other release points only lengthen the lock search (run
record Verification history). Released one half block later, as the bench
did before its drive left the clock edge, the link came up at core cycle
4,439 instead of 1,748 in the simulator.

Drive and sampling
~~~~~~~~~~~~~~~~~~

The bench works on the rising edges of its clocks and meets the design only
on the falling ones. Every input that a clock of the design samples is
copied to the design's port on the falling edge of that clock, and every
output is copied from it there:

.. list-table::
   :header-rows: 1

   * - Clock
     - Inputs
     - Outputs
   * - clk_core
     - core_rst_n, ad_in_valid, ad_in_data, ad_in_src_ready, ad_out_credit,
       ad_out_dst_ready
     - ad_in_credit, ad_in_dst_ready, ad_out_valid, ad_out_data,
       ad_out_src_ready
   * - cfg_clk
     - cfg_rst_n, reg_req, reg_write, reg_addr, reg_wdata
     - reg_ack, reg_rdata
   * - tx_clk_n (also rx_clk_n)
     - rx_rst_n_n, tx_rst_n_n, phy_rx_data_n
     - phy_tx_data_n

An input therefore changes half a cycle before the edge that takes it, and
an output is read half a cycle after the edge that launched it. The RTL, the
synthesized netlist and the routed netlist, whose clocks pass through
buffers, then see every transfer in the same cycle. The falling edges add
no time step, because they fall on clk_core edges. scan_clk, test_mode and
scan_en stay at 0 and are driven directly.

Transmit stream decoder
~~~~~~~~~~~~~~~~~~~~~~~

The bench decodes every lane's transmit stream on its own: it finds the block
boundary from the sync fields (16 valid fields in a row), the frame boundary
from zero syndromes of a descrambled 12-block frame, and then descrambles
each block as it arrives. The two lanes of a port are paired at an align
block pair whose word 0 carries the marker and has a good HEC. The decoded
words of each port drive the link checks, the throughput figure and the
targeted error injection.

A lane is decoded only from the first release of its transmit reset. During
the reset every half block is a control half of zeros, which passes the sync
search at either phase, so a search started earlier would take its phase
from the lane's output before the reset acted, and with it the time of lock.

Adapter models
~~~~~~~~~~~~~~

Each adapter sends packets of 1 to 33 words with a correct HEC, the select
field of its target and a user field that names the adapter and a serial
number. Payload words are derived from the user field and the word index.
Their check byte is drawn with the rest of the word, so a payload word
passes the HEC as often as random data does (1 in 256), and one word in
sixteen is made a data header of legal length on purpose. A receiver that
takes payload as headers can therefore open a false packet in this bench.
The errors run counts the bad headers after a corrupted header exactly, so
it corrupts only a header whose payload words all fail the HEC.
The sender holds at most eight credits, counted only while its stream is up,
and may pause inside a packet. The receiver returns 40 credits when its
stream comes up and one for every word taken, unless the run blocks it.
+seed (1 by default) seeds the draw of targets, lengths and pauses.

When an adapter's input stream goes down, every packet whose last word it
had sent stays expected, because the receive FIFO keeps it and forwards it
once its output grants it. The sender knows from the credits returned which
packets have not yet left the FIFO. A packet cut by the stream is expected
on a link as its words that were sent and an abort word. At an adapter
output it is expected as its header and those words, all-zero words up to
its length and then an abort word with its HopID and select field, and the
receiver takes it as void. The block counts at most 63 credits of an
adapter output, so the crossbar share check takes an output's credit as at
most 63 (the receivers here offer 40).

Register driver
~~~~~~~~~~~~~~~

The driver runs the four-phase handshake on cfg_clk. It waits for reg_ack to
be low, raises reg_req with the write flag, address and data, takes
reg_rdata when reg_ack rises, and drops reg_req. Every read that the model
can predict is checked. A path entry is written as PATH_LOW, PATH_HIGH and
PATH_COMMAND, and PATH_HIGH is left out when the staged value already holds
it. An access takes about 60 core cycles, so a run programs only the paths
it needs.

Credit sync turn
~~~~~~~~~~~~~~~~

An egress sends one credit sync every 64 block pairs for the next HopID in
turn, which is about 448 core cycles a HopID and 14,300 cycles for all 32.
Credits lost on the link come back only with the sync of their path. The
runs that lose words therefore use HopIDs that the turn reaches shortly
after the loss, and wait for the turn to pass them, with room for two more
HopIDs. The interface does not fix where the turn starts. In this design it
starts with HopID 1 after a core reset, and the errors run places its paths
from the turn it sees. Were the turn to start elsewhere, the other runs would
take up to one more turn, and would not fail for it.

Where a run waits for one sync on a port whose turn has not been
disturbed, it takes the cycle at which the sync is due from the last sync
seen on the port, one HopID every 64 block pairs (448 core cycles), and
requires the sync within 96 cycles of it. The margin is two packets and 30
cycles, because a sync that falls due inside a packet waits for its end and
the sync it is counted from may have waited too. The sync counted is the
first after a given cycle, so it may have come before the wait began.
partner_reset, errors and path_invalid check their syncs this way. A path
that is restarted counts a sync from 200 core cycles after its valid write,
once a sync on the lane must have left the egress after the write.

reset_lanes waits for the syncs of ports 1 and 2 after port 1's transmit
resets, where the turn starts again at a HopID that the interface does not
fix. That wait counts each sync seen since it began, in whatever order the
turns bring them, with a whole turn as its limit.

Checks
------

.. list-table::
   :header-rows: 1

   * - Place
     - Check
   * - adapter output
     - header equal to the expected one (rewritten HopID, select field of
       the crossbar input, new HEC), every payload word, order per flow (one
       source adapter, select field and HopID), no packet whose header was
       corrupted and no packet cut by its source other than as its words
       sent, zero words to its length and its abort word, no word without
       a credit or while the stream is down
   * - adapter input
     - never more than eight credits held, eight held again after silence,
       a word that cannot start a packet dropped alone (registers), every
       whole packet held in the receive FIFO when the stream went down
       delivered once its output can take it, and no credit while it is
       held (skew)
   * - link, per lane
     - control half blocks of zeros from the fourth tx_clk edge of a
       transmit reset to its end
   * - link, per port
     - same sync field on both lanes of a block pair, block and frame lock
       kept on both lanes, good
       HEC on every word outside a packet, no data word in a control block
       pair, no idle word inside a packet, no credit sync inside a packet,
       select field 0 on the link, packet length unchanged, every payload
       word unchanged, no packet granted beyond the partner's last granted
       total seen on the link, credit sync total equal to the words sent on
       that path, credit syncs in HopID order, a path's granted total never
       smaller than the one before (not judged for a path written again,
       from the write to its first credit word after the next sync of its
       HopID, whose answer may move it by any amount). Bits 63:44 zero in idle, credit, credit
       sync and abort words, bits 55:46 zero in align words, and the
       position in every align word one more than the payload words of the
       packet in progress still to come
   * - crossbar
     - at every output in every run, at most seven grants of other inputs
       while a packet is due there (section Crossbar share). In
       arbitration also the round robin at adapter 2's output among adapter
       inputs that hold their next packet: at most two rounds of other
       grants between two grants of one input
   * - end of a run
     - every packet delivered (except those a run allows to be lost), every
       valid path's last credit word equal to its allotment plus the words
       sent on it
   * - registers
     - ID, CONTROL, staged entry, PATH_VALID, unused addresses, error
       counters where a run knows the expected count, STATUS during bring-up
       and resets. Every lane's LANE_ERRORS is zero after bring-up and then
       exact in errors and reset_lanes. In reset_lanes, lanes 3 and 7 ready
       within 30 us of a receive reset on a frame with a false sync field

The HopID order of credit syncs starts again after every disturbance of the
port. The design also sends a credit sync for a path right after an abort
word of that path, outside the turn and without moving it. The contract does
not name this sync, so the bench accepts it for a HopID whose packet was
just aborted.

Packets that are in flight during a reset or an injected error may be lost,
but a delivered packet must still be complete, correct and in order. Packets
sent after the recovery must all arrive. An all-zero word in a control block
pair is accepted, as the interface allows while a port restarts. An abort
word is taken as standing for the rest of its packet in the sync total.

The checks of the zero fields and of the align marker were each seen to fail
on a faulty copy of the egress (run record Verification history).

Crossbar share
~~~~~~~~~~~~~~

The bench sees grants only at the outputs, in the order of the headers
there. At an adapter output the select field names the crossbar input. On
a link the input is the adapter that sent the packet, or the port on whose
link the packet last came back. A packet is due at its output once it is
ready at its input, its input's previous grant has been seen, the output is
up and the output's credit covers it. From then on the Specification of
usb4_tl (section Arbitration) allows its input at most seven grants of other
inputs there.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Taken from
   * - ready at an adapter input
     - every word ahead of the packet has left the adapter's receive FIFO,
       as the returned credits show, and its first four words are in it
   * - ready at a port input
     - its last word on the link, plus the shortest lane-to-adapter
       latency of the run
   * - credit at a port output
     - the credit words seen on the link cover the packet and every word
       spent on its path before it (the words lost on the link included,
       as the last credit sync counts them), from the lane-to-adapter
       latency plus 16 cycles after the covering credit word
   * - credit at an adapter output
     - a grant of another input counts only when the output's credit at
       that grant also covered this packet
   * - time of a grant
     - the credit that the header returns to its adapter, else the header
       at an adapter output or its egress time on the link. Only grants 8
       cycles (200 for an egress time) after the due cycle count

Credit words seen during a reset or a loss window of a run, and those that
a run corrupts, are not taken as credit, and nothing is due within 300
cycles of a reset. Each run prints the number of packets that waited and
the most grants of other inputs that one of them saw. Where the ports leave
a time uncertain the check takes the due cycle late and the grant early,
so a wait that passes the bound by a grant or two can go unseen.

Throughput figure
-----------------

The workload run prints FIGURE words_per_cycle. For each port and direction
it is the words moved over the word slots available, and the figure is the
lowest of the eight. In the transmit direction every slot on the lanes
counts, and every word is moved except an idle word sent outside a packet
while a data packet with credit was waiting for that port. Align block pairs
count as moved. In the receive direction a word is lost when its block is
dropped by a deskew FIFO.

The bench judges each idle word from its own records:

* The idle word's egress time is its lane time less one block time (7 core
  cycles) for every later block of its FEC frame, because the encoder holds
  a whole frame.
* A packet becomes ready when every word ahead of it has left its adapter's
  receive FIFO, as the returned credits show, and its first four words (or
  all of a shorter packet) are in the FIFO.
* A packet was waiting at the idle word's egress time when it was ready at
  least the shortest ready-to-egress latency of the run before, and was not
  on the lane when the idle word is judged, 150 cycles later or more.
* It held credit when the credit words seen on the lane before that time,
  less the shortest lane-to-adapter latency of the run and 16 cycles,
  covered the packet's last word in the path's count of words.

The run also prints FIGURE data_share, the lowest share of a port's lane
slots that carry data words, and the credit loop. A port's ingress buffer
holds at most 256 credits, and in the loopback a credit comes back about 610
core cycles after its packet's grant (320 from the packet's end on the lane
to its credit word on the lane, plus the adapter-to-lane and lane-to-adapter
latencies). 256 credits therefore carry at most 0.42 data words a cycle of
the link's 0.57, and the data share cannot pass about 0.73 in this bench
whatever the paths. The workload uses one path of 256 credits a port.
Several paths a port give a lower share, because an adapter's single
receive FIFO stops at a head packet whose path has run out of credit and
holds the packets for the other paths behind it (run record Verification
history).

Rates of short packets
~~~~~~~~~~~~~~~~~~~~~~

The Specification of usb4_tl (section Throughput) gives the rates that short
packets reach in this loopback, where each packet's credit word shares the
port's link with it: 0.29 data words a cycle for 1-word packets on
alternating paths and 0.42 for 3-word packets. The short_packets task requires
0.9 of each on port 3, and its lost-slot figure must stay at or above 0.877,
the ingress buffer's stated share of the link rate for short packets. The
run also prints the rate that 256 credits allow over the shortest credit
loop and the share of slots left by credit and align words, which show what
held the rate.

Runs
----

Sign-off allows the bench twelve runs and 40 s of simulation for all of
them, because the gate-level and mutant checks repeat every run many times.
A run therefore carries one or more tasks, named in order in +test
(+test=skew,skew_limit,align_zero). Each task starts with its own bring-up.
Between two tasks every reset is held for 20 core cycles while the bench
clears its state and reseeds its draws with +seed, so that a task meets the
same traffic as in a run of its own. clocks sets the lane clocks at time 0
and can only be the first task of a run. Core cycles are counted over the
whole run.

Every run ends with a count of its checks and BENCH PASS or BENCH FAIL as
its last line, and prints FIGURE cycles with its length in core cycles. A
watchdog (+watchdog_us, 60 us of simulated time by default) starts again
with every task and ends a task that hangs. It looks every microsecond,
and it was seen to end a run inside its second task (run record
Verification history). reset_lanes is given 120 us.

.. list-table::
   :header-rows: 1

   * - Run (plusargs)
     - Tasks in order
     - Start
   * - +test=workload
     - workload, which prints the bench_cycles figure
     - zeros
   * - +test=short_packets
     - short_packets
     - zeros
   * - +test=blocked
     - blocked
     - zeros
   * - +test=skew,skew_limit,align_zero +verilator+rand+reset+2
       +verilator+seed+2
     - skew, skew_limit, align_zero
     - random values for skew, then the state that the task before left
   * - +test=clocks
     - clocks
     - zeros
   * - +test=errors
     - errors
     - zeros
   * - +test=reset_core
     - reset_core
     - zeros
   * - +test=reset_lanes +watchdog_us=120 +verilator+rand+reset+2
       +verilator+seed+2
     - reset_lanes
     - random values
   * - +test=registers,path_invalid
     - registers, path_invalid
     - zeros
   * - +test=arbitration
     - arbitration
     - zeros
   * - +test=partner_reset,reset_mid_packet
     - partner_reset, reset_mid_packet
     - zeros
   * - +test=realign_partner,realign_position
     - realign_partner, realign_position
     - zeros

Every task and the cases that it runs:

.. list-table::
   :header-rows: 1

   * - Task
     - Traffic and events
     - Covers
   * - workload
     - adapter a to port a on one path of 256 credits, then to adapter
       a+1, and one packet in twelve straight to adapter a+1, with 2% pauses
       inside packets. The figure is taken over 3,000 cycles with a sync of
       the path in the window. Then silence, and one 3-word packet on port 3
       into silence and the time its credit word takes to leave
     - R5 (seen from the pins), R6, R12, M1, cases 1, 2, 4 and 6
   * - short_packets
     - 1-word and then 3-word packets from all adapters to port 3 on two
       paths in turn, 1,500 cycles each
     - R1
   * - blocked
     - port 3 with four paths, adapter 0 sending 1-word packets on the path
       to adapter 1 only, adapters 1 to 3 sending 16-word packets on the
       other three in turn. Adapter 1 stops returning credits, and the words
       a slot of the three open paths over 3,000 cycles must stay at 0.95 of
       their value before
     - R2, case 3
   * - skew
     - bit slips of 17 and 45 bits on lanes 1 and 6, lane 7 half a block
       late and lane 5 late by (DESKEW_DEPTH - 2) blocks. After a receive
       reset of lanes 5 and 6, lane 6 is 1.5 blocks late and lane 5 one
       block beyond the tolerated skew. After a receive reset of lanes 5
       and 7 alone, lane 5 is 2.5 blocks late and lane 7 4.5 blocks, and both
       ports must align and drop no block. Adapter 3 sends only to port 2
       while the port is beyond the tolerated skew, goes down and comes back
       up without traffic. Its packets are allowed to be lost until port 2
       aligns again. Every whole packet that its receive FIFO still held
       then, and that had not yet reached the link, must be delivered, no
       ad_in credit may have come back by the release of that receive reset,
       and adapter 3 must hold eight credits at the end
     - R3, R4, the words held at a stream drop (Interface of usb4_tl,
       section Adapter streams)
   * - clocks
     - 3,000 cycles of traffic on every port with its own frequency and
       phase and lane 7 1,370 ps behind lane 6
     - M7
   * - errors
     - lane error counters zero after bring-up, one symbol error on lane 2,
       one check bit error on every lane (uncorrectable, data unchanged),
       then a path of port 0 made quiet with
       every credit word it still sends made uncorrectable up to the path's
       sync (the last one carries all its credits), and a data header of
       port 2 made uncorrectable just ahead of its path's sync. Silence
       follows until every credit is back, and every lane's counts are
       exact
     - R9, R12, case 4
   * - reset_core
     - cfg reset with a PATH_COMMAND pending, with reg_ack high and after
       reg_req fell, then a read cut the same way, then a core reset, all
       with traffic running. A register access follows in the first cycle
       after each. Adapter readiness during the sweep, new routes and the
       first credit word of every path are checked
     - R7, R8, R9, M6
   * - reset_lanes
     - receive reset of lane 5, a transmit reset of lanes 2, 3 and 7
       together (both lanes of port 1, the high lane alone of port 3), then
       three transmit resets of lane 2 at different points of the traffic.
       STATUS is read in the first cycle after each reset and again once the
       restarted streams have settled on the line, and packets sent before
       that second read may be lost. Port 1's paths have their syncs due
       while it restarts, and the credits are judged after the next sync of
       each path, up to one turn later. Meanwhile every lane gets a check bit
       error in three frames of every four until 130 frames are counted,
       which takes LANE_ERRORS bits 15:8 past 128. Last, lanes 3 and 7 are
       reset on one repeated frame whose blocks show a second valid sync
       field where the block search starts. Both must be ready within
       30 us, and ports 1 and 3 align again on the loopback
     - R7, review findings C1 and C3, the false block lock of the Interface
       of usb4_tl (section Block lock and frame lock)
   * - registers
     - register map while the lanes lock, a route through two ports,
       lookups between the writes of a staged entry, a path made invalid
       while its sender holds credits, adapters 0 and 1 down inside packets
       to ports 1 and 2 and adapter 2 inside a packet straight to adapter 3,
       all at once (adapter 3 must get the cut packet with its abort word
       after it), adapter 1 back up with an idle word and a
       40-word data header ahead of a packet that must be delivered within
       2,000 cycles with all eight credits back, adapter 2 down inside a
       packet to it, 20% pauses inside packets
     - M5, cases 1 and 5, a packet cut at its source at an adapter output
       (Interface of usb4_tl, section Adapter streams)
   * - arbitration
     - paths 16 and 28 of every port to adapter 2, which returns no
       credits while every port and adapter queues 4-word packets for it.
       Path 5 of every port is written valid, invalid and valid again
       meanwhile. Then adapter 2 returns credits and the grant order is
       judged
     - round robin at adapter 2's output with all eight inputs waiting,
       path table writes beside queued packets
   * - partner_reset
     - the link partner of port 0 and then of port 3 resets its core inside
       a 33-word packet. The port's line plays control blocks of zero
       payload from a data block pair inside the packet to the end of the
       next FEC frame, then the loopback again. Every adapter sends a packet
       on the port in the first cycle after, and no adapter stream may go
       down. Port 3's cut path is then restarted at both ends without a core
       reset, in the interface's order, and after its next sync is answered
       four packets of 33 words share its 128 credits
     - C4
   * - align_zero
     - ports 0 to 3 skewed by 3, -2, 1.5 and -0.5 blocks, then a core reset
       with the receive lanes locked, so every egress restarts at align
       sequence 0 behind fill blocks. STATUS is read until every port is
       aligned, and each port must be within two align intervals (898
       cycles) of the reset's release and within half an interval of the
       first port
     - lane-pair alignment at every skew direction after a core reset
       (Specification of usb4_tl, section Lane-pair alignment), finding D5
   * - reset_mid_packet
     - the router's core reset while the partner on port 0, then port 3,
       then port 0 again is inside a packet. The bench builds the partner's
       stream and plays it to the port's receive pins across the reset:
       33-word packets through two align pairs 64 pairs apart, the second
       one inside a packet whose next word is a data header of legal
       length, then words that only look like a boundary (a sync, an abort
       and a zero word in a data pair, a credit word in a control pair) and
       a second legal header. The boundary follows in a control pair, a
       credit sync, an abort word and a zero word in the three resets. Then
       the loopback again
     - D3. STATUS shows the port unaligned halfway between the align pairs,
       PORT_ERRORS stays at zero through the wait, every port sends a
       credit sync in a control pair before its first data pair, the first
       packet on the port after the reset is delivered and its credits come
       home, and no adapter sees a word of the played stream
   * - path_invalid
     - port 0's path 16 to adapter 2 holds four 4-word packets, which wait
       for adapter 2's credits, when it is written invalid. 40 1-word
       packets of the path from all adapters reach port 0's lookup around
       the write, and PATH_VALID_0 is read in the first cycle after it. Then
       adapter 2 returns credits. No packet of the path may reach it, no
       credit word may be sent for the path while it is invalid, and the
       headers looked up after the write are counted as invalid-path drops
       (at least one and fewer than 40). The path is restarted in the
       interface's order: its first credit word must carry the allotment
       of 64, the answer to its next credit sync the allotment plus the
       words sent, and 16 packets of 4 words (the whole region) must then
       be delivered with all credits back. Last, path 18 to adapter 2 is
       written invalid inside a 33-word packet whose source pauses after
       8 words and then goes down, so port 0 sends an abort word. Nothing
       of it may reach adapter 2, and no credit word may follow for HopID
       18
     - finding D2, the Interface of usb4_tl (section Credits and section
       Requests that meet)
   * - skew_limit
     - every port 10 blocks of skew with its high lane late from bring-up,
       under traffic. Then receive resets of all lanes with the low lanes 1
       to 10 blocks late, three more at 10 blocks, traffic at 10 blocks, and
       one reset with the high lanes 10 blocks late. The resets are held
       40 core cycles longer each round, so that the first align words met
       carry other sequence numbers. After each reset every port must align within 1.1
       us of both its lanes being ready, and no lane may drop a block
     - R3, R4, the alignment time of the Specification of usb4_tl (section
       Alignment time)
   * - realign_partner
     - a link partner that keeps sending whole packets, played to port 0's
       and then port 3's receive pins in place of the loopback (section
       Realignment against a busy partner). On each port a receive reset of
       one lane (lane 1, lane 6) in the middle of the traffic, and then an
       align word with a bad HEC inside a packet, which fails the lane check
     - finding E3
   * - realign_position
     - realign_partner's events against a partner that gives the position
       in its align words (section Realignment at a given position)
     - finding E3, tl_route's count from the position

Realignment against a busy partner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the loopback a port's own sender stops starting packets while its receive
side is unaligned, so a port that aligns again never meets a packet in
progress. realign_partner therefore plays a stream that the bench builds to
the port's receive pins, as reset_mid_packet does, and the partner it stands
for goes on sending whatever the port's state. After a loss of alignment
the port takes no word of a data block pair until it knows where the
partner's next packet starts (Interface of usb4_tl, section Link blocks).
The partner gives no position in its align words (bits 45:40 are 0), so the
wait ends only at a credit sync or an abort word with a good HEC, or an
all-zero word, in a control block pair, and the partner places its syncs so
that this wait is bounded. A credit sync travels only in a control block
pair, never in an align pair.
The turn's sync falls due at the align pair, no packet starts while it is
due, and the data block pair in which the packet in progress ends is filled
with idle words. The sync total is the partner's count of words sent on the
HopID.

Packets of 2 to 33 words, drawn from +seed, follow one another without a
gap on HopIDs 4 to 7 of the port, each a path of 64 credits to its own
adapter. Their payload words follow the adapters' rule, so they pass the HEC
as often as random data and one in sixteen is a data header of legal length
on purpose.
Every align pair falls inside a packet, and that packet's first word after
the align pair is made a data header of legal length for one of the four
valid paths. The partner cannot see the port's credit words, so it keeps
each path within its 64 credits by its own account. A packet's words count
against its path from its first block pair until 30 pairs after its last,
two pairs more than the port takes from playing a packet's last pair to
delivering it at the adapter (about 190 core cycles in realign_position at
seed 1). A packet whose drawn HopID lacks the credit goes to the next HopID
in turn that has it, and the build of the stream fails if none has.

Each port runs two events on a stream of its own, with the paths written
valid before it and invalid before the loopback returns:

.. list-table::
   :header-rows: 1

   * - Event
     - Where
     - Packets that may be lost
   * - receive reset of lane 1 (port 0) or lane 6 (port 3), held 10 lane
       cycles and released as in bring-up
     - when pair 184 of the stream has been played
     - those that end from pair 120 on, one align interval ahead of the
       reset
   * - align word 3 (pair 208) with one sequence bit inverted, so that its
       HEC fails and the lane check fails inside a packet
     - in the stream
     - those that end from pair 208 on

Checks of each event:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - delivered packets
     - every packet at an adapter output is one that the partner sent,
       with its rewritten header and every payload word, in order on its
       path. A header that is a payload word of the stream is reported as a
       false packet with the word that opened it
   * - PORT_ERRORS
     - read after the traffic has drained. Bits 15:0 (bad headers) are
       unchanged by the event. Bits 31:16 grow by exactly one after the
       align word and by at most one after the receive reset, for the packet
       in progress, which the contract counts as dropped
   * - alignment
     - STATUS shows the port unaligned and aligned again, after the
       receive reset within 1.1 us of both lanes being ready
   * - resumption
     - after the lost packets every packet of the stream is delivered. The
       first one delivered again is the first packet that starts after its
       align pair, at most 10 pairs after it (the wait of 9 pairs and its
       own pair), and that align pair is the last one played before STATUS
       first showed the port aligned again

``make check-realign`` runs the task alone in the simulator with seeds 1, 2
and 3, and REALIGN_RTL=DIR runs it on another folder of the design's
sources. On the RTL of f7c04be, before the change of finding E3, it failed
in all twelve events, and a Verilator build of the bench gave the same
lines with seed 1.
In every event the port opened a false packet at the align pair that
confirmed its alignment and delivered it, for example with seed 1:

.. code-block:: text

   BENCH ERROR 4991000 ns cycle 5298: adapter 2 got a false packet 7e2ac1700602a039, opened by payload word 10 of the partner's packet 5000004a
   BENCH ERROR 6556000 ns cycle 6960: port 0 receive reset of lane 1: 21 bad headers counted after the break
   BENCH ERROR 6556000 ns cycle 6960: port 0 receive reset of lane 1: packet 5000004c at pair 410 lost, though it started after the align pair at 400
   BENCH ERROR 10356000 ns cycle 10994: adapter 1 got a false packet 038454b008029039, opened by payload word 7 of the partner's packet 500000bf
   BENCH ERROR 15713000 ns cycle 16680: adapter 3 got a false packet 0c65835b6c837027, opened by payload word 20 of the partner's packet 5030012f
   BENCH ERROR 21078000 ns cycle 22376: adapter 3 got a false packet bc78c8566e837016, opened by payload word 29 of the partner's packet 503001a3

Beside the false packet, 10 of the 12 events counted bad headers (1 to 24),
7 counted more than one dropped packet, and 9 lost the first packet that
started after the confirming align pair. The run takes 24,476 core cycles
(23 us of simulated time).

Sign-off's bench check of f374026 (``--only bench -j 2``), on the same RTL,
passed 31 of 32 items and failed realign_partner. Its Verilator build drew
another stream from the same seed, and each of the four events delivered a
false packet there too, the first at cycle 5333 (``adapter 3 got a false packet
ce3779f40e02b0f8, opened by payload word 1 of the partner's packet
5000004d``). The run took 4.3 s, and rtl_simulation_s was 38.6 s for the
twelve runs (bench budget 40 s) on a machine shared with a sign-off run of
the top. With realign_partner the bench has the twelve runs that sign-off
allows.

The same task on the RTL of f7c04be with a draft of finding E3's receiver
and egress (tl_route.sv and tl_egress.sv, in a copy outside the
repository) passed every check of its own with seeds 1 to 3. The port
resumed 3 to 9 pairs after the confirming align pair, PORT_ERRORS counted
no bad header and one dropped packet in each event, and no false packet was
delivered. The run still failed, because that egress sends its credit syncs
in words 1 to 3 of an align pair, which the Interface of usb4_tl (section
Link blocks) and the bench's link check do not allow (193 errors a seed, on
the transmit lanes of every port, such as ``port 3 align block pair carries
word 0000000000008380``). A mended form of that draft held packet starts
until the turn's sync had gone in a control block pair, except while the
port was unaligned, and let syncs into words 1 to 3 of the align pair. With
the bench's align check relaxed to match, it lost one slot on port 2 in
workload (words_per_cycle 0.9994 against 1.0000), so the position in the
align word was taken instead.

On the RTL of 85aa192, which carries the change of finding E3 (Specification
of usb4_tl, section Restart of a path), the task passes with seeds 1 to 3
in the simulator (``make check-realign``) and with seed 1 in a Verilator
build of the bench at ffa6790. Each event counted one dropped packet and no
bad header, no false packet was delivered, and the port resumed 3 to 9
pairs after the confirming align pair:

.. code-block:: text

   seed 1
   port 0 receive reset of lane 1: 48 packets lost, traffic resumed with packet 5000004b at pair 406, 6 pairs after the align pair at 400
   port 0 align word 3 corrupted: 26 packets lost, traffic resumed with packet 500000c0 at pair 345, 9 pairs after the align pair at 336
   port 3 receive reset of lane 6: 56 packets lost, traffic resumed with packet 50300130 at pair 403, 3 pairs after the align pair at 400
   port 3 align word 3 corrupted: 27 packets lost, traffic resumed with packet 503001a4 at pair 339, 3 pairs after the align pair at 336
   BENCH PASS

Sign-off's bench check of b5cc754 (``--only lock,design,bench -j 2``)
passed 32 of 32 items. Its realign_partner run resumed 3 to 5 pairs after
the confirming align pair, and its workload run gave words_per_cycle 1.0000
and data_share 0.6145. rtl_simulation_s was 40.3 s for the twelve runs,
over the bench budget of 40 s, on a machine shared with a sign-off run of
the top.

Since this partner gives no position, the task runs the wait that ends at a
sync, not the count from the position. The count was run only on a copy of
the bench outside the repository, whose partner put the position into every
align word and sent no credit sync at all, so that only the position could
end the wait. With seed 1 in Verilator every check passed, and the port
resumed 1 to 7 pairs after the confirming align pair. The same copy with
tl_route's count one word too long failed in every event (for example
``port 0 receive reset of lane 1: 15 bad headers counted after the break``
and ``packet 5000004d at pair 401 lost, though it started after the align
pair at 400``). In the loopback every realignment met position 1, because
the port's own sender starts no packet while its receive side is unaligned.
Every run checks the position that each egress sends against the packet in
progress that the link parser has decoded, outside the windows in which the
parser marks a port as disturbed. On the egress of f7c04be, which sends 0,
that check failed workload with 60 errors. The position that an egress sends
after a transmit lane reset has cut a packet is therefore not judged: with
the reset of the position on a dropped word taken out of tl_egress, every
task still passed with seed 1 (a copy of the RTL, not committed), although
the partner would then skip words of the next packets and could open a false
packet. Only registers,path_invalid catches the reset of the position on an
abort word.

The task does not run a transmit reset at the partner, a partner whose
source pauses inside the packet at the align pair, or a sync lost to an
uncorrectable frame, which lengthen the wait. It does not judge the credit
words with which the port answers the partner's syncs. The count from the
position is run by realign_position.

Realignment at a given position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

realign_position runs realign_partner's four events, with the same paths,
lost packets and checks, against a partner that puts the position into
every align word (Interface of usb4_tl, section Link blocks). Its credit
syncs go in data block pairs between packets, one a turn, after the first
packet that starts behind the align pair. No sync, abort or all-zero word
then reaches a control block pair while the port waits, so only
tl_route's count can end the wait.

Packets before each align pair are sized so that the pair cuts a packet at
the event's position target, behind 1 to 34 - target of that packet's words,
drawn from +seed. The target of event e (0 to 3) with seed s is
2 + ((((s - 1) mod 3) + 3e) * 31 + 5) / 11 in integers, so seeds 1, 2 and 3 give twelve
targets from 2 to 33. Beside the first payload word after the align pair,
the cut packet's last word is made a data header of legal length, so that a
count one word short opens a false packet.

Checks beside realign_partner's:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - position
     - the confirming align pair (the last one played before the first
       packet delivered again, as in realign_partner) gave the event's
       target
   * - next packet
     - the first packet delivered again is the one that follows the packet
       cut by the confirming align pair, so no other packet is lost after
       that pair
   * - bound
     - that packet starts at most 9 pairs after the confirming align pair

``make check-realign`` runs both tasks with seeds 1, 2 and 3 in the
simulator. On the RTL of this branch both pass with every seed. Every
confirming align pair gave its target, and the port resumed 1 to 9 pairs
after it:

.. list-table::
   :header-rows: 1

   * - Seed
     - Positions at the confirming align pairs
     - Pairs from the align pair to the next packet
   * - 1
     - 2, 10, 19, 27
     - 1, 3, 5, 7
   * - 2
     - 5, 13, 22, 30
     - 2, 4, 6, 8
   * - 3
     - 8, 16, 25, 33
     - 2, 4, 7, 9

On copies of the RTL outside the repository, tl_route's count was made one
word short (the position less 2 loaded, and position 2 taken as the
boundary) and, separately, one word long (the wait ended at a count of 0
in place of 1). Both failed all twelve events of seeds 1 to 3 in the
simulator:

.. list-table::
   :header-rows: 1

   * - Count
     - Events failed
     - False packets
     - Bad headers an event
     - Next packet lost
     - Resumed beyond 9 pairs
   * - one word short
     - 12 of 12
     - 12
     - 1 to 21
     - 12
     - 10 (10 to 27 pairs)
   * - one word long
     - 12 of 12
     - 0
     - 1 to 27
     - 12
     - 7 (10 to 16 pairs)

With seed 1:

.. code-block:: text

   short: BENCH ERROR 5007000 ns cycle 5315: adapter 0 got a false packet 9c623ab50b82806a, opened by payload word 11 of the partner's packet 50000046
   short: BENCH ERROR 6556000 ns cycle 6960: port 0 receive reset of lane 1, position 2: packet 50000047 at pair 401 lost, though it started after the align pair at 400
   long:  BENCH ERROR 6556000 ns cycle 6960: port 0 receive reset of lane 1, position 2: 16 bad headers counted after the break
   long:  BENCH ERROR 11491000 ns cycle 12199: port 0 align word 3 corrupted, position 10: traffic resumed 10 pairs after the align pair, beyond the wait of 9 pairs

Sign-off's bench check of ade1d2e (``--only lock,design,bench -j 2``)
passed 32 of 32 items. realign_position runs there after realign_partner in
one run, because the bench list already holds the twelve runs that sign-off
allows. Its Verilator build met positions 2, 10, 19 and 27 at the confirming
align pairs and resumed 1 to 7 pairs after them, and workload gave
words_per_cycle 1.0000 and data_share 0.6145. rtl_simulation_s was 41.6 s
for the twelve runs (40.3 s at b5cc754), over the bench budget of 40 s, and
sign-off noted that this slows its gate-level and mutant checks. The
machine was shared with a sign-off run of the top. The lock check was not
applicable, since no lock stood beside the checkout.

The confirming align pair is found from the first packet delivered again
and then checked against STATUS, as in realign_partner. A receiver that
skips a whole align interval is caught by that STATUS check, not by the
position check. The partner's syncs in data block pairs are not checked
against the port's credit words. Position 1, which the loopback gives at
every realignment, and a partner whose source pauses inside the cut packet
are not run.

Restarts of paths, partners and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight tasks exercise restarts and cuts whose handling the Interface of usb4_tl
fixes (sections Credits, Link blocks, Register map, Reset of a link partner
and Reset of one domain) and the Specification of usb4_tl (sections Restart
of a path, Credit return, Deskew depth and Alignment time). Seven are in
tb/usb4_tl_tb_link.svh, which the bench module includes, and
cfg_reset_cut_command is in the bench module.
They are not among sign-off's runs, because those already use the bench
budget of 40 s. ``make check-link-restart`` runs each task as a run of its
own with seed 1 and prints its own lines, the figures and the first three
errors. LINK_RTL=DIR runs them on another folder of the design's sources. A
run fails on an error that the simulator reports, such as a design
assertion, as well as on BENCH FAIL. The first seven runs took 12 s together
on the RTL of 26b7101, and search_depth takes about 2 s (RTL of 66a5392,
seeds 1 and 2).

Three tasks play a partner's stream to port 0's or port 1's receive pins in
place of the loopback, built as in realign_partner: restart_region_partner,
partner_sync_between_packets and credit_return_contention. The partner's
packets are expected at the adapters like those of the adapters, with the
header that the port's path table gives them.

.. list-table::
   :header-rows: 1

   * - Task
     - Traffic and events
     - Checks
   * - restart_region_receiver
     - port 0's paths 1 (rows 0 to 32, adapter 0) and 2 (rows 33 to 65,
       adapter 1), 33 credits each. Three packets of path 2 wait in their
       rows for adapter 1, which returns no credits. Adapter 2 sends 71
       packets of 33 words and then 16-word packets on path 1. Path 1 is
       written invalid and 2 us later valid with the same entry, while the
       sender's spent total stands at about 2,400, and both adapter outputs
       take no word for 4 us after the valid write
     - the path 2 packets delivered whole, no word at adapters 2 and 3 or
       on another port, the link checks of port 0 (no word with a bad HEC
       outside a packet). Path 1's packets may be lost but must be correct
       where delivered, and PORT_ERRORS_0 bits 31:16 must count each packet
       of path 1 that went on the link after the valid write and was not
       delivered (Interface of usb4_tl, section Credits)
   * - restart_region_partner
     - the same paths. 40 packets of 33 words on path 1, then three of
       9 words held while ad_out_0 is down. The partner's core reset:
       400 ns of zero payload control blocks, align pairs from sequence 0, a
       sync for HopID 8 in a control pair, then 31 packets of 16 words on
       HopID 1 back to back, as a sender restarted at zero takes the port's
       old granted total. ad_out_0 comes up with one credit every 350
       cycles, and at full rate 6,000 cycles after the burst. Then path 1 is
       written invalid and, 2 us later, valid again
     - path 1's three held packets delivered before the invalid write, path
       2's held packets delivered whole, no word at adapters 2 and 3, the
       partner's packets correct where delivered, and each of them that was
       not delivered counted in PORT_ERRORS_0 bits 31:16
   * - partner_sync_between_packets
     - a 40 ns core reset while port 1 receives a partner that sends
       control pairs only for its align words (position 1), idle data pairs,
       its credit words in align and data pairs and its syncs, HopIDs in
       turn, in data pairs. A path from the partner is written valid and
       ten 4-word packets are queued for the partner's HopID 9
     - the first packet on port 1's lanes within one sync interval (448
       cycles), the adapter-to-lane bound (290 cycles) and 320 cycles of
       margin after STATUS first shows the port aligned
   * - transmit_reset_first_frame
     - two transmit resets of lane 2 of at least 100 ns on an idle link.
       The second is released at the edge that puts its first frame on the
       frame boundary that the loopback receiver holds, from the latency
       the first reset showed
     - the first and second frames after each reset are code words (zero
       syndromes of the descrambled frame), and after the second reset
       LANE_ERRORS_2 counts no more uncorrectable frames than the frames
       at the receiver's boundary that hold the cut block or a fill half
   * - abort_syncs
     - 40 rounds on port 2. Adapters 0 to 2 each send one packet of 13 to
       33 words on HopIDs 4, 8 and 12, starting 1 to 4 cycles into the
       round, and drop ad_in_src_ready after 2 to 12 words. Adapter 3 sends
       1-word packets on HopID 16 every 6 cycles, whose credit words take
       slots beside the abort words. A round starts after a sync of the
       turn whose next HopID is none of the four
     - a credit sync of the HopID within 16 block pairs of every abort word.
       The turn order and sync totals are not judged during a round
   * - credit_return_contention
     - port 0 with all 32 paths valid, 8 credits each. One 3-word packet of
       port 3's loopback into an idle link, then a partner whose syncs,
       HopIDs in turn, sit in word 0 of pair 32 of every interval. In 24
       intervals a 1-word packet of another path lies one or two slots ahead
       of the sync and two 1-word packets of the sync's own path one to
       three slots after it
     - the run ends without an error of the design's credit return
       assertion, every packet of the partner delivered, and the idle-link
       credit word within the bound of workload (232 cycles from delivery
       to the lane)
   * - cfg_reset_cut_command
     - port 3 carries 1-word packets at the link rate on path 8 (200
       credits) to adapter 0, whose credits are held until the path has
       spent all 200 and then let go before each command, so that the
       frees keep the port's credit pipeline busy. 24 rounds of PATH_LOW,
       PATH_HIGH and PATH_COMMAND for port 3's path 7, each cut by
       cfg_rst_n low for 12 to 20 ns from 6 to 16 cfg_clk cycles after
       reg_req rises, and an ID read 10 to 20 ns after the release. Path 7
       is written invalid between rounds
     - every ID read answered with 55544C01. At the ports, reg_ack never
       falls while reg_req is high and never rises without a request of its
       own. PATH_VALID of every port as the model gives it, with the cut
       command performed or dropped whole, packets of path 8 delivered
       during the cuts, and packets on the last command's entry delivered
   * - search_depth
     - receive resets of all lanes with the low lanes of every port 11 to
       16 blocks late in turn, beyond the tolerated skew and within the 16
       high-lane blocks that the search compares. Then one reset with the
       high lanes 10 blocks late and one with the low lanes 10 blocks late
     - within 1.1 us of both lanes being ready, the high lane of every port
       counts a dropped block in LANE_ERRORS. The search must match the pair
       at its first meeting (Specification of usb4_tl, section Alignment
       time), and the held high lane then overflows its deskew FIFO
       (section Deskew depth). At 10 blocks every port aligns within 1.1 us,
       as in skew_limit

The first six checks were seen to fail on the RTL of 62486a0 (commit
message of the tasks). search_depth fails on copies of the RTL with the
aligner's history markers held clear during the search (section Mutants).
cfg_reset_cut_command fails on the RTL of ba7dbbf with 14 of 16 seeds (the
ID read answered 00000000 after one or two of the 24 cuts, at cuts 8, 13, 18
or 23) and passes with seeds 1 to 8 on the RTL of finding K1 (4e31b80).
Their weaknesses:

* abort_syncs met a second abort before the first one's sync in 2 of its
  40 rounds with seed 1, and in none with seeds 2 and 3. The case needs the
  second HopID's cut to fall within a block pair of the first abort word.
* The partners of restart_region_partner and credit_return_contention do not
  answer the port's credit words. Their streams are fixed in advance, so
  the burst of restart_region_partner stands for a sender that took 496
  credits whatever the port sent.
* The 8-cycle credit return is seen only through the design's own
  assertion. At the pins the bench bounds the return as workload does.
* transmit_reset_first_frame counts the receiver's frames only for a reset
  whose first frame falls on the receiver's boundary. A reset that moves
  the boundary costs frame lock, and its count is printed, not judged.
* cfg_reset_cut_command saw only the wrong read on the RTL of ba7dbbf,
  never an acknowledge that falls under the request. Its handshake watch
  was seen to fail only on a copy of the RTL whose reg_ack is a one-cycle
  pulse. Every cut command was performed in every run, because the core
  side has taken a request 6 cfg_clk cycles after it rose, so the dropped
  outcome and cuts earlier than 6 cycles are not run. The backlog of path
  8 is what keeps the table write waiting, and with the steady traffic
  alone no cut fell while it waited (0 of 16 with seed 1).

Adapter stream tasks
~~~~~~~~~~~~~~~~~~~~

Ten tasks in tb/usb4_tl_tb_streams.svh, which the bench includes, hold the
design to the Interface of usb4_tl (sections Adapter streams and Words and
packets) and to the rates of the Specification of usb4_tl (section
Throughput) at the adapter streams (findings H1, H2, H3, H5, H7 and K2). Each
starts with its own bring-up and takes 2,200 to 12,700 core cycles. They are not among sign-off's runs,
because the bench is at its budget there.

.. list-table::
   :header-rows: 1

   * - Task
     - Drives
     - Checks
   * - adapter_credit_wide
     - adapter 1's ad_out stream taken down and brought up with 64, then
       66, then 300 credits, one a cycle from the cycle both ready flags
       are high. Each time adapter 0 sends packets of 1, 4 and 33 words to
       adapter 1 and then a 4-word packet to adapter 2
     - every packet delivered within 400 cycles of the one before
   * - stream_down_after_packet
     - adapter 0 sends a 26-word packet to port 2 (path to adapter 3) and
       drops ad_in_src_ready_0 in the cycle after its last word for 20
       cycles, then the same packet to adapter 1
     - both packets delivered whole, and no abort word on port 2's link
   * - stream_down_mid_packet
     - adapter 0 drops ad_in_src_ready_0 after 12 words of a 31-word packet
       to adapter 1 and brings it up after 20 cycles, then sends a 5-word
       packet to adapter 1, and adapter 2 sends it a 3-word packet
     - at ad_out_1 every packet is a header and exactly its length of
       words, with no abort word of its HopID among them. The cut packet
       brings the 11 payload words that crossed ad_in and zero words up to
       its length, and is followed at once by an abort word with its HopID
       and select field, length 0 and bits 63:32 zero. Both later packets
       delivered whole
   * - output_down_adapter
     - port 1's path 10 to adapter 2 and path 11 to adapter 3, 8 credits
       each. ad_out_dst_ready_2 low, then adapter 0 queues 24 packets on
       path 10 and adapter 1 24 on path 11, of 1 to 3 words
     - all 24 packets of path 11 delivered within 8,000 cycles while
       adapter 2 is down, nothing at adapter 2, and every packet of path 10
       delivered once its stream is up
   * - output_down_port
     - port 1's path 8 to port 3 (and on to adapter 0) and path 12 to
       adapter 3, 8 credits each. Lane 7's receive reset held low after
       port 3's credit word for the path has come back, so port 3 is not
       aligned, then the same 24 and 24 packets
     - all 24 packets of path 12 delivered within 8,000 cycles while port
       3 is not aligned, no packet of path 8 delivered, and every packet of
       path 8 delivered once port 3 is aligned again
   * - header_only_rate
     - each adapter a sends packets of 1, 2, 3, 4 and then 33 words to
       adapter (a + 1) mod 4 whenever it holds a credit, and the receivers
       return every credit at once (63-word buffers). Then each adapter
       sends 1-word packets to its own port on a path of 256 credits
     - 0.99 words a cycle or more at the slowest adapter output over 500
       cycles for every length. On the lanes, over 300 cycles from 40
       cycles after the first header and while the path still holds
       credit, data words in 0.97 or more of the slots that align and
       credit words leave, so that the egress is never short of words at
       the link rate
   * - output_down_mid_packet
     - adapter 0 sends a 33-word packet to adapter 1, whose ad_out stream
       goes down for 1 cycle after 9 words, and in a second round for 4
       cycles after 15 words, while the crossbar still moves the packet.
       Then a 5-word packet from adapter 0 and a 3-word packet from
       adapter 2
     - from the stream's return no word of the cut packet at ad_out_1, and
       both later packets delivered whole behind their headers
   * - header_only_fill
     - every port's receive lanes play a partner stream in place of the
       loopback: align pairs, a sync in every 64 pairs, and in each other
       word a credit word of HopIDs 0 to 7 in turn with the chance that
       +fill_percent gives (50 by default), each total running 256 ahead of
       what the port can have sent on its HopID. Each adapter a sends to
       port a on HopIDs 0 to 7 in turn whenever it holds a credit, 2-word
       packets for 3,188 cycles (3 us) and then header-only packets for as
       long, each measured after 300 cycles
     - at every port, data words in 0.975 or more of the link slots that
       align and credit words leave, for both lengths, and the partner's
       stream still playing at the end of each window
   * - header_only_fill_full
     - header_only_fill with a credit word in every word of the partner's
       stream but the align pairs and syncs
     - as header_only_fill
   * - refusal_free_wait
     - adapter 0 sends header-only packets on port 1's paths 8 to 11 in
       turn, to adapters 3, 1, 0 and 3, in six rounds of 1,500 cycles
       (2,306 packets). Adapter 1 returns no credits during a round, and adapters 0 and 3 none for
       150 cycles in every 300, so the ingress works off a backlog while
       the link brings headers
     - every packet delivered at its own adapter and in its path's order,
       and the credits of port 1's paths back at the end
   * - refusal_last_word
     - adapter 1 sends on port 3's paths 8 to 11 in turn, 60 times: 5 to
       33 words on path 8 through port 0 to adapter 0, then header-only
       packets on path 9 to adapter 2, whose stream is down until 400
       cycles after the last packet, and on paths 10 and 11 to adapter 3
     - every packet delivered at its own adapter and in its path's order,
       and the credits of the paths of ports 0 and 3 back at the end

The packets of output_down_adapter and output_down_port come from two
adapters, one for each path, because an adapter's stream into the block is
one queue and a packet waiting for link credit there would hold back the
other path's packets. stream_down_after_packet and stream_down_mid_packet
take the words of adapter 1's output from the bench's receiver and split
them into packets by their length fields in the task, because the bench's
receiver rejects a void packet. A word is counted as crossing ad_in in the
cycle the bench hands it to the pins, and the stream is dropped from the
next cycle.

``make check-streams`` runs each task alone in the simulator with seeds 1
and 2 (18 s for the twenty runs on the RTL of 66a5392), and STREAMS_RTL=DIR runs them on
another folder of the design's sources. The seed draws the packet
lengths of output_down_adapter and output_down_port, and the partner's
credit words and start of header_only_fill. On the RTL of this branch
every task but header_only_fill, which came later, fails with both seeds:

.. code-block:: text

   adapter_credit_wide: a 1-word packet from adapter 0 did not reach adapter 1 within 400 cycles with 64 credits offered
   adapter_credit_wide: a 4-word packet from adapter 0 did not reach adapter 1 within 400 cycles with 66 credits offered
   stream_down_after_packet: port 2 sent 1 abort word(s) after packet 00000000, which crossed ad_in whole
   stream_down_after_packet: adapter 1 got abort word 00000000800054ab as payload word 25 of packet 00000001 of length 25
   stream_down_mid_packet: adapter 1 got abort word 00000000800054ab as payload word 9 of packet 00000000 of length 30
   output_down_adapter: 0 of 24 packets of port 1's path 11 reached adapter 3 within 8000 cycles while path 10 waited
   output_down_port: 0 of 24 packets of port 1's path 12 reached adapter 3 within 8000 cycles while path 8 waited
   header_only_rate: 1-word packets crossed from adapter to adapter at 0.500 words a cycle, not 1.000
   header_only_rate: 1-word packets filled 0.902 of a port's free link slots, so less than the link rate reached its egress

In header_only_rate on this RTL, packets of 2 to 33 words reach 1.000 words
a cycle, and each port's egress sends 0.460 data words a cycle, 0.80 of
the link's slots. Align words and the credit words of the looped-back
packets take about 19 of the 171 slots of the window, so an egress that is
never short of words fills the rest and sends about 0.50 data words a
cycle there. The words of the 26-word packet to port 2 cross ad_in in
about 40 cycles, at the pace of port 2's egress, and those to adapter 1 in
26.

output_down_mid_packet takes adapter 1's ad_out stream down for 1 cycle
after 9 words of a 33-word packet from adapter 0, and in a second round for
4 cycles after 15 words, while the crossbar still has words of the packet to
move. From the stream's return adapter 1 must get no word of the cut packet,
and a 5-word packet from adapter 0 and a 3-word packet from adapter 2 must
each arrive whole behind its header. The task (2,623 cycles) passes with
seeds 1 and 2. It fails on a copy of the RTL with in_abort held at 1 in the
condition that ends dropping in the output adapter (line 86 of its source),
run as ``make check-streams STREAMS_TASKS=output_down_mid_packet
STREAMS_RTL=build/mutant_rtl``, with ``adapter 1 got 11 words without a
header after its stream came up again, 11 of them payload words of packet
00000002, cut by the stream after 15 words``. In the first round the rest
of the cut packet is read as unknown packets, because some of its payload
words pass as headers.

header_only_fill and header_only_fill_full (9,029 to 9,113 cycles) show
how often a partner's credit words meet the egress's charges. Their figures
are the lowest share over the four ports, for header-only packets unless
named:

.. list-table::
   :header-rows: 1

   * - Credit words in the partner's words
     - RTL of ba7dbbf
     - RTL of 0874f0c
     - RTL of 6e28400
     - 2-word packets, 6e28400
   * - 50%, seed 1 (header_only_fill)
     - 0.919
     - 0.993
     - 0.996
     - 0.996
   * - 50%, seed 2 (header_only_fill)
     - 0.941
     - 0.995
     - 0.996
     - 0.996
   * - 75%, seed 1 (+fill_percent=75)
     - 0.744
     - 0.930
     - 0.996
     - 0.996
   * - every word, seed 1 (header_only_fill_full)
     - 0.508
     - 0.732
     - 0.996
     - 0.996
   * - every word, seed 2 (header_only_fill_full)
     - not run
     - 0.735
     - 0.996
     - 0.996

Both tasks pass with seeds 1 and 2 on the RTL of 6e28400. header_only_fill
fails with both seeds on the RTL of ba7dbbf (``header-only packets filled
0.919 of a port's free link slots, less than 0.975 (2-word packets
0.996)``), and header_only_fill_full with both on the RTL of 0874f0c
(0.732 and 0.735). The row at 75% was run with +fill_percent on the
simulator's command line and is not part of ``make check-streams``. The
figures of 0874f0c at 50% and 75% were taken on the RTL of 60d0811, whose
egress and allocator are those of 0874f0c.

refusal_free_wait and refusal_last_word run the two cases of a refusal
that meets a record still in the ingress (Specification of usb4_tl,
section Arbitration). In the first the granted record ahead of the refused
one has not retired, because headers arriving on port 1's link keep its
free out of tl_credit. In the second the last word of the packet before
the refused record still waits at the crossbar, here for port 0's egress,
which runs at the link rate, so words of the refused packet must be
discarded from the prefetch. Each crossbar output takes packets of one
input only. A trial in which port 1's and port 3's ingresses shared adapter
outputs failed the crossbar share check on the unchanged RTL (``crossbar
input 3 waited 14 grants of other inputs at output 7``), because a packet
counts as due when it is ready at its ingress, while the ingress still
offers an earlier record of another path. refusal_free_wait draws nothing
from the seed, so both seeds run the same traffic.

Both tasks pass with seeds 1 and 2 on the RTL of 66a5392 (12,680 cycles,
and 10,402 and 9,716 cycles). On copies of the RTL with one line of
tl_ingress.sv changed for one port's instance, run as ``make check-streams
STREAMS_TASKS="refusal_free_wait refusal_last_word" STREAMS_RTL=DIR``, each
fails with both seeds and the other passes:

.. list-table::
   :header-rows: 1

   * - Change
     - Task that fails, first error
   * - line 407, '!record_granted[0]' taken as 1 for port 1
     - refusal_free_wait, ``adapter 0 got packet 000001ff meant for adapter
       3`` at cycle 5261
   * - line 689, 'open_packets == 2'd0' taken as 1 for port 3
     - refusal_last_word, ``adapter 3 got packet 40000001 meant for adapter
       2`` at cycle 2915 (seed 1) and 2929 (seed 2)

With each change made in all four ingresses the same task fails with seed
1. A copy of the bench that counted the cycles of the changed conditions
inside the ingress, run on the RTL of 66a5392, found the drop of a granted
record's successor in 4 cycles of refusal_free_wait, and the words of a
dropped record with a packet open in 15 and 11 cycles of refusal_last_word
(seeds 1 and 2). The catch at line 407 therefore rests on four moments
when a burst of headers meets the retirement of a record, which a change of
the link's timing can move.

The cut packet's checks follow the outcome at ad_out that the change for
finding H3 gives in the Interface of usb4_tl (section Adapter streams). On
copies of that change's RTL outside the repository, stream_down_mid_packet
failed with the zero words made ones (``payload word 12 of packet 00000000,
cut at ad_in after 11 payload words, is 0000000000000001``) and with select
0 in the abort word (``followed by 00000000000054ab at adapter 1, not the
abort word 00000000800054ab``).

Start from ones
~~~~~~~~~~~~~~~

The runs of skew and reset_lanes start from random values of the design and
the bench, as the gate-level check does. That check also runs every run
from every register at one. The bench's decoder reads a lane only from the
first release of its transmit reset and pairs the lanes of a port only at
an align word with the marker (section Transmit stream decoder). With the
decoder of e8d378c skew and reset_lanes gave the same cycles from zeros,
ones and random starts. In run 032 skew failed from ones on both netlists through the bench's
pairing of the transmit lanes on an align word of sequence 0 (finding D4).
With the bench of 8d1fc73 every item of the gate-level check passed on run
032's netlists (run record Verification history). In the simulator the
joined runs that begin with skew, registers and partner_reset also passed
from ones (+verilator+rand+reset+1), and the run of partner_reset and
reset_mid_packet passed from random values with seed 3. In run 036 the
gate-level check passed 21 of 22 items on the joined runs. The run of
partner_reset and reset_mid_packet failed on the routed netlist from every
start through a wait of the bench, which expected the register accesses to
land as early as on the RTL (finding E4). With the bench of f49b4a7 the
check passed 22 of 22 on run 036's netlists (``--only gatesim`` on that
run's build). With the bench of 16e405f, which drives and samples the ports
off the clock edges, the same check passed 22 of 22 in 872 s, and each of
the eleven runs gave the same core cycles from every start on both
netlists as on the RTL in the bench check of 16e405f (section Run time).

Results
-------

Run 032 is the last whole sign-off run whose bench logs were read run by run. Its bench check ran the eleven runs
of the bench of c2f8e35 on the RTL of cea1a96, with seed 1, in Verilator
built with -O1 and run on one thread on a machine shared with the rest of
the run. Results, rates, grants, cycles and seconds below come from that
check's run logs, the seconds from the bench check of run 032's restarted
sign-off of the top. The simulator's column gives the cycles of the RTL of
188e058 (arbitration on 2d8b8fc), where every run passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result, run 032
     - Most grants of other inputs, run 032
     - Core cycles, run 032
     - Core cycles, simulator (188e058)
     - Seconds, run 032
   * - workload
     - pass, words_per_cycle 1.0000, data_share 0.613
     - 0
     - 7,880
     - 8,188
     - 1.1
   * - short_packets
     - pass, 0.300 and 0.424 data words a cycle
     - 0
     - 8,259
     - 8,672
     - 1.5
   * - blocked
     - pass, open paths 0.533 and 0.516 words a slot
     - 1
     - 12,000
     - 12,455
     - 1.8
   * - skew
     - pass
     - 1
     - 19,259
     - 19,864
     - 3.3
   * - clocks
     - pass
     - 2
     - 5,918
     - 5,792
     - 1.4
   * - errors
     - pass
     - 1
     - 8,006
     - 8,034
     - 1.3
   * - reset_core
     - pass
     - 1
     - 8,897
     - 9,598
     - 0.9
   * - reset_lanes
     - pass
     - 2
     - 57,852
     - 57,523
     - 8.4
   * - registers
     - pass
     - 1
     - 10,664
     - 9,940
     - 1.8
   * - arbitration
     - pass
     - 7
     - 5,230
     - 5,596
     - 0.8
   * - partner_reset
     - pass
     - 2
     - 20,926
     - not taken
     - 2.7

The eleven runs took 25.0 s together (bench budget 40 s), and bench_cycles
(the workload's) is 7,880. reset_lanes was the longest run. After its four
transmit resets, each of which waits until the restarted lanes are received
again (1.1 to 2.4 us in the simulator), it waited for port 1's syncs and
for the 130 check-bit errors of every lane, and it ended at 54 us of
simulated time, inside its own watchdog of 120 us.

These figures are from before the present bench. The bench of run 032 ran
one task a run, had neither the checks for three mutants that registers and
reset_lanes gained in 2b09784 nor the tasks align_zero, reset_mid_packet,
path_invalid and skew_limit, and ran on RTL without the changes for
findings D2, D3 and D5. The eleven runs of the present bench passed
sign-off's bench check of 16e405f (section Run time). The figures of the
benches in between are in the run record Verification history. In the
closing run 036 (fa4d5c9, the present RTL and the bench before f49b4a7) the
bench check passed 31 of 31 items, coverage 3 of 3 and the mutant check
caught 28 of 30 over all modules and 17 of 20 in control logic, with the
survivors of section Mutants. In run 046 (the closing run of the faults K1
and K2, bench and RTL of 26b7101) the bench check passed 32 of 32 items
with words_per_cycle 1 and data share 0.6343 (rtl_simulation_s 25.2 s),
coverage 3 of 3 (99.3% of lines and of branches), and the mutant check
caught 26 of 30 over all modules and 18 of 20 in control logic. In run 049
(the closing run of K2's write ports, bench and RTL of 2b6e76e) the bench
check passed 32 of 32 items, but the workload run moved 0.9965 words a
cycle on port 3's transmit side (6 slots lost, data share 0.6320), and
sign-off's goal of 1 failed. The mutant check caught 26 of 30 and 18 of 20.
In run 051 (the closing run of the sync's own read port, bench and RTL of
5e89482) the bench check passed 32 of 32 items with words_per_cycle 1 and
data share 0.6343, coverage 3 of 3, gatesim 24 of 24, and the mutant check
caught 26 of 30 and 18 of 20 with the same six survivors. Run 052 (the
closing run of the ECO's clock sinks and SRAM pads, bench and RTL of
a05952a, the RTL unchanged since 4bf9b42) gave the same figures, and its
bench logs hold no report of the design's credit return assertion.

Run time
~~~~~~~~

Sign-off's bench check of f89b21c (``--only design,bench -j 4``) ran the
twelve runs on the RTL with the port mends H1 to H10 and passed 32 of 32
items. Its rtl_simulation_s figure was 35.5 s (bench budget 40 s), on a
machine shared with other work at a load of about 3. The seconds below are
the same build's runs timed one after another on one thread (40.7 s in
all). The core cycles of d972790, the bench before it followed the
adapter stream mends, are given beside them. On the RTL of d972790,
registers takes 345 cycles more for its cut packet to adapter 3 and the
traffic drawn after it, and it takes 1,688 more with the later mends. The
other runs move with the mends by at most 224 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles, f89b21c
     - Seconds, f89b21c
     - Core cycles, d972790
   * - workload
     - 8,153
     - 1.9
     - 8,118
   * - short_packets
     - 8,651
     - 1.6
     - 8,658
   * - blocked
     - 12,462
     - 1.7
     - 12,476
   * - skew, skew_limit, align_zero
     - 63,532
     - 9.2
     - 63,494
   * - clocks
     - 5,766
     - 1.2
     - 5,819
   * - errors
     - 7,432
     - 1.1
     - 7,656
   * - reset_core
     - 9,635
     - 1.9
     - 9,670
   * - reset_lanes
     - 44,545
     - 7.4
     - 44,545
   * - registers, path_invalid
     - 24,843
     - 4.0
     - 22,810
   * - arbitration
     - 5,665
     - 0.8
     - 5,665
   * - partner_reset, reset_mid_packet
     - 29,004
     - 3.7
     - 29,004
   * - realign_partner, realign_position
     - 48,972
     - 6.4
     - 48,972
   * - total
     - 268,660
     - 40.7
     - 266,887

reset_lanes ends at 42 us of simulated time, inside its own watchdog of
120 us. The run of skew, skew_limit and align_zero is the longest at 60 us,
and each of its tasks ends well inside the default watchdog of 60 us.

Two earlier bench checks of the bench of 88921a9 gave 34.0 s and 29.9 s
while the machine's load rose from 15 to 30. The seconds of one run moved
by up to 40% between them (10.8 s and 6.6 s for skew, skew_limit and
align_zero), and the total reflects the load of the machine as much as the
bench.

In the run of skew, skew_limit and align_zero, the last receive reset of
skew_limit (high lanes 10 blocks late) takes 5,200 core cycles from its
release to alignment, against 1,500 when skew_limit runs alone. The lanes
of every port become ready late, and the alignment itself takes 630 ns in
both cases. A task that starts inside a run meets the lane clocks at
another phase against clk_core, and the bring-ups with the high lanes 10
blocks late take as long in both. Why the lanes become ready so late at
this skew was not looked into (section Weaknesses seen and not mended).

Coverage
~~~~~~~~

Sign-off's coverage check runs in CI (``make test``) at both levels, with a
bar of 90% of lines and of branches. It passed at both levels in run 032,
the partition at 100% of both. Its check of 88921a9 (``--only coverage -j
4``), with the eleven runs of the present bench on the RTL of findings D2
to D6, passed with 98.6% of lines (1,823 of 1,849) and 98.4% of branches
(810 of 823). The 13 branches that it did not reach are in tl_adapter_in
(5), tl_egress (4), tl_adapter_out, tl_ingress, tl_lane_align and
tl_link_core. Earlier figures are in the run record Verification history.

Mutants
~~~~~~~

Sign-off's mutant check must catch 26 of 30 mutants drawn over all modules
and 14 of 20 in control logic. In run 032 (bench of c2f8e35) it caught 27
of 30 and 13 of 20, one short of the control bar, and failed. Its check of
25baeb8 (``--only mutants -j 4``, default draw), whose bench and RTL are
those of 88921a9, caught 28 of 30 over all modules and 17 of 20 in control logic with the eleven runs, and
passed in 905 s. No mutant was proved equivalent. The RTL of findings D2
and D3 moved the draw away from run 032's. The run of skew, skew_limit and
align_zero caught port 2's aligner memory_valid inverted, port 0's history
markers with their reset inverted, and lane 5's receive reset synchronizer
left without reset (through the watchdog of skew_limit). The run of
registers and path_invalid caught two. The figures of earlier draws are in
the run record Verification history.

These checks of the present bench catch survivors of earlier draws (run
record Verification history):

* registers requires the packet that adapter 1 sends behind its idle word
  and 40-word header to be delivered (tl_adapter_in.sv:144).
* reset_lanes restarts lanes 3 and 7 on one repeated frame of control
  blocks with correct check bits, whose scrambled bits 20 and 21, and 86
  and 87, differ in every block. The frame is played 20 bits into each
  half, where the block search starts after a reset, so the search meets a
  false sync field first and takes block lock there without a frame
  (tl_fec_decoder.sv:244, tl_block_sync.sv:81).
* skew_limit puts the low lanes 1 to 10 blocks late in turn and bounds the
  alignment time (tl_lane_align.sv:258, which clears bit 7 of port 2's
  history entry 5 and costs one align interval at 6 blocks). Its resets
  are held 40 core cycles longer each round, so that the 6-block round
  meets an align word whose check value has bit 7 set. The catch rests on
  that step: skew_limit alone misses the mutant with steps of 60 and 80.
* the partition's testbench bounds lane_rx_ready around a core reset
  (tl_lane.sv:183).

tl_route.sv:155, a survivor of run 032 (a PATH_COMMAND with valid 0 taken
as a path reset in port 0's ingress), has no counterpart in the present
RTL, because tl_route resets the region for a write of either value
(finding D2).

In run 044 (closing run of 8035047, the RTL of the port fault mends H1 to
H10) sign-off's mutant check of the top passed (2 of 2 items) with six
survivors: tl_egress.sv:337, tl_lane_align.sv:293, tl_adapter_out.sv:86,
tl_lane.sv:183, tl_ingress.sv:407 and tl_ingress.sv:689. In run 046
(closing run of the faults K1 and K2, layout of 26b7101) the check passed
again (26 of 30 over all modules, 18 of 20 in control logic) with the same
six, the first then at tl_egress.sv:340. In run 049 (closing run of K2's
write ports, 2b6e76e) it passed with the same figures and the same six, the
first now at tl_egress.sv:287. Sign-off's mutant check runs only
the twelve runs of its bench, which is at its budget, and none of those
fails on them. Each has a test of the project that fails on it: the
adapter stream tasks output_down_mid_packet, refusal_free_wait and
refusal_last_word (make check-streams), the restart task search_depth
(make check-link-restart), the sync phase of the egress credit testbench
(make check-egress) and the partition's testbench. The survivors of the
checks of 25baeb8 and of runs 044, 046 and 049, at the line numbers of the
present RTL, and what catches each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - tl_lane.sv:183, lane 7's lane_rx_ready not cleared by the core reset
     - the flag falls one clk_core edge late. At the top the late edge
       passes lane 7's repeater and reaches the aligner and the register
       port in the cycle after their own reset of at least two edges ends.
       The aligner then has no block to read, and no register access can
       sample the flag that early, so the mutant changes no output of the
       top (by reading of the RTL, not proved). The partition's testbench
       catches it
   * - tl_ingress.sv:407 (371 in the check of 25baeb8), drop of a denied
       record of port 1 ('!record_granted[0]' stuck at 1)
     - caught by the adapter stream task refusal_free_wait, which make
       check-streams runs, on a copy of the RTL with the change in port 1's
       ingress (``adapter 0 got packet 000001ff meant for adapter 3``,
       seeds 1 and 2). None of sign-off's runs fails on it, because none
       refuses a record while the granted record ahead of it waits for
       its free
   * - tl_ingress.sv:689 (653 in the check of 25baeb8), discard of port 3's
       words with packets open ('open_packets == 2'd0' stuck at 1)
     - caught by the adapter stream task refusal_last_word, which make
       check-streams runs, on a copy of the RTL with the change in port 3's
       ingress (``adapter 3 got packet 40000001 meant for adapter 2``,
       seeds 1 and 2). None of sign-off's runs fails on it, because none
       refuses a record while the last word of the packet before it waits
       at the crossbar
   * - tl_fec_decoder.sv:295, lane 2's raw_valid held high while block lock
       is low
     - changes no output, by reading of the RTL (not run). out_valid and
       deliver are cleared by the same condition, so the mutant only
       reloads out_payload and out_ctrl while out_valid is low, from the
       second cycle after block lock falls. The deskew FIFO takes them only
       with a write, or with the retry of a write that a full FIFO refused
       in the cycle before, and by then out_valid has been low for a cycle.
       Sign-off's check still counts it as a survivor. No proof with the
       equivalence checker has been run on it
   * - tl_lane_align.sv:293 (281 in the check of 25baeb8), port 1's
       history markers with '!rst_n || state != ALIGN_SEARCH' inverted
     - caught by search_depth, which make check-link-restart runs and no
       sign-off run includes. In the elaborated aligner the condition
       selects 34 multiplexers: the clear and the load of each of the 16
       history entries, and two for memory_valid. Inverted in all of them
       (line 293 changed in a copy of the RTL), it keeps every marker and
       memory_valid clear through the search, and skew_limit fails at
       bring-up. Inverted at one entry, that entry and every deeper one stay
       clear through the search, so the search misses a low lane late by
       more blocks than the entry's index. skew_limit alone (seed 1, in the
       simulator) catches every entry from 0 to 9 and misses 10 to 15, whose
       effect needs a low lane 11 to 16 blocks late. The netlist of
       sign-off's draw was not read, so its entry is not known. On the RTL of 66a5392 with seed 1, search_depth fails on the
       copy with line 293 changed in u_lane_align_1 alone, on the copy with
       it changed in every aligner, and on scratch copies with the clear or
       the load of any one of port 1's entries 10 to 15 inverted, or of all
       16. The copy of u_lane_align_1 alone gives: "search_depth: low lanes
       11 blocks late: lane 3 of port 1 dropped no block within 1100 ns of
       both lanes being ready, STATUS 0010ffff". It passes on the RTL with
       seeds 1 and 2
   * - tl_egress.sv:287 (337 in run 044, 340 in run 046), bit 1 of the sync's HopID stuck at
       0 in 'queue_hop[k] == sync_hop' (runs 044, 046 and 049)
     - the mutant changes only the count of queued words that port 1's
       egress takes off the total of a credit sync, for a HopID with bit 1
       set, while words of that HopID or of the HopID with bit 1 clear wait
       in the egress queue. No task of the top's bench compares a sync's
       total with the words sent. Since 76a953c the sync phase of the
       egress credit testbench (make check-egress) does, and fails on the
       mutant with every seed and in its Verilator build (seed 1: sync
       check, credit sync of HopID 2 total 30 against 28 words sent).
       Sign-off's bench does not run the unit testbench
   * - tl_adapter_out.sv:86, adapter 1's dropping condition with in_abort
       held at 1 (runs 044 and 046)
     - caught by output_down_mid_packet since b2e1987, which make
       check-streams runs. None of the twelve runs that sign-off's bench
       and mutant checks run fails on it

Not covered
-----------

The bench does not cover the findings that concern timing, clocks, the
floorplan or the sign-off set-up (R10, R11, R13, M2, M3, M4, M8, M9). These
are checked by the timing runs and the project's own scripts. R5's bound of
8 core cycles is inside the block and is held by the design's own assertion.
The bench only sees the credit word leave the lanes, and checks that it does
within 8 cycles plus the transmit FIFO, two FEC frames and four blocks.

The bench does not run scan shift, does not vary lane_fec_enable under
traffic, does not check the counts of the lane error counters during lock
search, and does not check the packet drop count after a receive reset,
because the contract gives no count for it. Case 3 is checked only through
delivered data, because the ingress rows cannot be seen.

partner_reset stands in for the partner at the receive pins only. In the
loopback the design is its own partner, so the partner's sender does not
restart its totals, and the words lost in the fill come back with the next
sync of their path, as for any loss on the link. A partner whose two lanes
stop in different block pairs is not run. It ends the packet through a loss
of alignment, which reset_lanes runs. The run holds the restarted path's
sources as the restart order requires, so it shows that the order gives
matching totals, not the credit that a sender computes without the wait.

reset_mid_packet does not run a receive reset while the port still waits
for the boundary after the core reset. A receive reset after the boundary
clears the flag again, which realign_partner runs.

Writing a path invalid
~~~~~~~~~~~~~~~~~~~~~~

These cases of writing a path invalid (Interface of usb4_tl, section
Credits) are not run: a packet granted in the cycle of the reset or
streaming at the write, which must arrive whole and free nothing, a packet
received across the write and ended by its last word, a record of another
path behind a stale record, a credit sync of the path in the cycle of the
write, and the bound on a credit word already due at reg_ack. The model's
discard_path drops every packet of the path still expected, which is right
in path_invalid only because adapter 2 has no credits at the write. The
write's cycle against the lookups is fixed by the bench's timing, so a
header lookup in the first cycle after the write is not known to happen.

Other cases
~~~~~~~~~~~

M1 is run at the rate that the loopback's credits allow, because the link
cannot be filled with data in this bench. With the bench of 51eaee7 about
0.67 of the slots of lanes 6 and 7 carried data and none was lost, and in
run 032 the lowest data share of a port was 0.613.

Skews are whole half blocks, and the receive clock has no phase of its own
against the transmit clock, so sub-cycle receive phases are not run. Lane 0
is not restarted with its receive and transmit resets together, because the
lane partition's own bench runs that lock search. The plan points that
these cases served are covered by the runs above.

The crossbar share check counts a packet as due once it is ready at its
ingress, even while that ingress still offers an earlier record of another
path, so it can report a wait that the allocator's turn does not owe. A
trial of refusal_free_wait and refusal_last_word with shared adapter
outputs failed it on the unchanged RTL (section Adapter stream tasks). This
reading of the check was not confirmed.

Weaknesses seen and not mended
------------------------------

The bench's clocks are asynchronous to one another but share a 1 ps grid,
so a rising edge of cfg_clk or of a lane clock meets a rising edge of
clk_core from time to time (a lane clock of 3.300 ns every 157 of its
cycles, cfg_clk every 471 of its cycles). A synchronizer inside the design
then takes the other domain's new value or its old one in an order that
the simulator chooses, and the RTL and a netlist may differ by a cycle
there. This was found by reasoning and is not run. The gate-level check
of 16e405f on run 036's netlists did not show it.

The bench's line plays a half block only while it holds more halves than
its depth, and drops halves only down to two more. A line whose depth is
cut by two or more halves therefore keeps one half more than its depth
from then on. With the low lanes set from 16 to 10 blocks late, the aligner
of a scratch copy of the RTL matched them at 11 blocks, and every port
stayed unaligned. search_depth sets its last skews so that no line is
shortened. skew's second change, which brings lane 5 from 11 blocks late
to 2.5, cuts a line this way (by reading, not run).

With the high lane of every port 10 blocks late, a receive reset or a
bring-up can leave the lanes not ready for about 4 us, where other releases
take under 1 us (section Run time). This was seen and not investigated. No
run bounds the time from a release to lane_rx_ready at this skew, and it is
not known whether the design or the loopback's release point causes it.

Until 1a4ed49 the partner stream of reset_mid_packet sent its align words
without the marker, so after finding D5 the port never aligned on it and
found its alignment only on the loopback again. The task then passed on a
copy of the RTL whose tl_route takes data block pairs at once after a core
reset (layout_in without settled), the fault of finding D3. With the marker it fails on that copy with seed 1 (an invalid path drop
counted before the partner's boundary, and the first packet after the reset
not delivered) and passes on the present RTL, where the run of
partner_reset and reset_mid_packet took 29,004 core cycles in the simulator.

The mends of findings H1 to H10 leave these weaknesses, found by their
tests, their reviews or by reasoning, and not mended:

* An ad_in stream that goes down with packets held gets no credit back until
  every held packet has been granted and sent, which lasts as long as their
  outputs stay blocked (8 words for about 5,000 cycles in skew). Only a core
  reset empties the receive FIFO.
* An adapter that sends without a credit while its held words drain mixes
  its words into a cut packet. The block has no guard against it.
* After a packet to an adapter is cut, the source adapter's credits wait
  until the destination has taken the abort word, which needs one more
  ad_out credit.
* The all-zero words that complete a cut packet at ad_out form a valid
  header of HopID 0 and length 0, so only an adapter that frames by length
  can use the stream.
* Two grants in consecutive cycles on one path of a port output need avail
  of at least the charge's words and 33 more, so a path with fewer credits
  is granted every other cycle.
* A partner's total outside -512 to 511 of the spent total reads as the
  difference wrapped to 10 bits, not saturated, so after a restart of one
  end a path can show credit, as it could before above 511, until the
  answer to the next sync (Specification of usb4_tl, section Partner credit
  in the egress). The egress testbench checks the wrapped value, and no top
  task restarts a partner's totals out of that range.
* header_only_fill_full plays a partner stream with a credit word in every
  word, HopIDs 0 to 7 in turn, which is more credit words than a partner
  that returns each packet's credit at once sends (0.81 of its words for
  header-only packets). No top task plays a partner that answers each
  packet that it receives.
* While one path's output is down, a port's other paths of 1-word packets
  keep 0.18 of their 0.215 words a cycle, because the refused packet is
  fetched and refused again between theirs. By reasoning only, an ingress
  refused at an adapter output short of credit may lose its turn while it
  fetches the record again.
* After its own core reset the block takes a partner's credit words as they
  come. If the connection manager lets the block's sources send before the
  partner's valid write (Interface of usb4_tl, section Reset of a link
  partner), the block can send the partner up to 511 words on an old total,
  and only a partner with the free-room check keeps its region whole.
* A refused packet's buffer slot is lost to reads, and a free can wait one
  cycle longer behind a header's check. The workload's data share fell from
  0.6443 to 0.6379 with the check (seed 1), words_per_cycle staying 1.
* A partner that gives no packet position in its align words and sends its
  credit syncs only in data block pairs can make the first packet after a
  core reset wait without bound. partner_synced is not cleared on a loss of
  alignment.
* A transmit reset of a lane starts its first frame at the first block after
  the reset, so the frame boundary moves and the partner loses frame lock
  (4 uncorrectable frames, on the RTL before and after finding H8). The
  Interface does not say whether the boundary must be kept.
* The credit-return assertion leaves out generous windows around every kind
  of contention, so frees close to other traffic are not checked, and a
  late word is reported at cycle 20 and not at all if a lane goes down
  before then.
* abort_syncs met the displaced sync in only 2 of 40 rounds with seed 1 and
  in none with seeds 2 and 3. credit_return_contention reaches its case only
  with the played partner's packets placed around its syncs.
  restart_region_receiver runs the variant of 71 long packets, not the one
  of 40 whose window is negative as a 12-bit number. stream_down_after_packet
  sends its 26 words to port 2 at the egress's pace, not on consecutive
  cycles. adapter_credit_wide would pass a count that wraps at 512 or more.
* The lane's bench does not check the first frame after a transmit reset,
  which only transmit_reset_first_frame of the top's bench does. The egress
  credit testbench never grants in a charge cycle, so the egress's
  forwarding of a charged avail is checked only by the top's runs.
* The message model restarts only path 0, once, with packets of at most two
  words, so it cannot tell a row bound from a word bound (Verification
  models of usb4_tl).

The findings below are mended, and the tasks named run them. The run record
Verification history gives how each was shown and what the runs gave before
and after.

.. list-table::
   :header-rows: 1

   * - Finding
     - Fault
     - Task
   * - C1
     - a packet with wrong high-lane words after a transmit reset of lanes
       2, 3 and 7, from the lane's transmit output during and after its
       reset (Specification of usb4_tl, section Transmit restart)
     - reset_lanes, and the line check of every lane during a transmit
       reset
   * - C2
     - port inputs that waited 26 and 27 grants at adapter 2's output
       (Specification of usb4_tl, section Arbitration)
     - arbitration, and the share check at every output in every task
   * - C3
     - lane 2's count under check-bit errors after its restart, a fault of
       the bench
     - reset_lanes
   * - C4
     - a partner's core reset inside a packet
     - partner_reset
   * - D2
     - a path written invalid that still delivered the packets of its
       region and freed their credits
     - path_invalid
   * - D3
     - a router whose core resets while its partner is inside a packet
       opening a false packet (Specification of usb4_tl, section Restart of
       a path)
     - reset_mid_packet
   * - D4
     - skew failing from ones, a fault of the bench's decoder of the
       transmit lanes (section Transmit stream decoder)
     - skew, from random values and, in the gate-level check, from ones
   * - D5
     - an align word of sequence 0 matched against an idle or fill block of
       the other lane (Specification of usb4_tl, section Lane-pair
       alignment)
     - align_zero
   * - E3
     - a port that aligns again inside a partner's packet opening a false
       packet from a payload word (Specification of usb4_tl, section Restart
       of a path)
     - realign_partner, realign_position, and the position check of every
       align word in every run
   * - E4
     - register accesses that landed one cfg_clk cycle later on the routed
       netlist of run 036 than on the RTL, because the bench drove the
       register port on the cfg_clk edge, which failed partner_reset in that
       run's gate-level check (section Drive and sampling)
     - every run, on the RTL and on run 036's netlists
   * - H1, H2, H3, H5, H7
     - ad_out credits that wrapped at 64, held packets aborted when ad_in
       went down, a cut packet at ad_out with an abort word in its place, a
       down output that stopped its port's other paths, header-only packets
       at half a word a cycle (Interface of usb4_tl, section Adapter
       streams)
     - adapter_credit_wide, stream_down_after_packet,
       stream_down_mid_packet, output_down_adapter, output_down_port,
       header_only_rate (make check-streams)
   * - H4, H6, H8, H9, H10
     - a region overrun after a path restart or a partner's core reset, no
       packet after a core reset to a partner that syncs between packets,
       the first frame after a transmit reset no code word, a displaced
       abort sync, the credit-return assertion under contention
     - restart_region_receiver, restart_region_partner,
       partner_sync_between_packets, transmit_reset_first_frame,
       abort_syncs, credit_return_contention (make check-link-restart)

Egress credit testbench
-----------------------

The testbench tb/tl_egress_tb.sv (top module tl_egress_tb) places one
tl_egress and checks the partner credits that it keeps for the 32 paths of
its port. It was written from the Specification of usb4_tl (sections Top,
Arbitration, Credit updates, Credit sync, Partner credit in the egress and
Restart of a path). Only the ports are used. ``make check-egress`` runs it
with three seeds in the simulator and once as a Verilator build.

Drive and observation
~~~~~~~~~~~~~~~~~~~~~

Inputs change 20 ps after the falling edge of clk_core, so the RTL and a
netlist take every transfer at the same rising edge. In every cycle the
granted and spent registers of all 32 paths are read through avail_granted
and avail_spent by stepping avail_hop 1 ps apart. The bench then acts as the
allocator. It grants a packet of n words (1 to 33) in any cycle when avail (granted less spent, 10 bits signed) is at
least n, and it leaves the path on avail_hop at the rising edge. The charge
follows in the next cycle. On the path of the charge written in the cycle of
a grant, the grant needs an avail of at least charge_words + MAX_PAYLOAD + 1,
as in tl_alloc. charge_hop and charge_words change only in a cycle without a
charge, as tl_alloc drives them. A credit sync reads through a port of its
own, so it never holds the bench's grants off. The transmit side is held idle
(tx_ready low, in_valid and credit_valid low) in every case but the sync
phase.

The sync phase resets the egress, brings both lanes up and passes each
granted packet to the egress input from the cycle of its charge, as the
crossbar does. Each lane returns the credit of a block taken at 100%, 40%
or 15% of cycles, the pace changing every 256 cycles, so words wait in the
egress queue when a sync is taken. 40% of the packets go to the HopID of
the next sync in turn, 35% to the HopID that differs from it only in bit
1, and the rest to any path. The phase ends after 48 credit syncs. Three
turn phases follow, each after a reset, with packets of 4, 5 and 8 words on
one path back to back for 6,000 cycles at the full pace of the source and
the lanes. Packets of 4 or 8 words never end at a block end, so a sync can
only go in the slot after a packet.

The reference model keeps the last granted total and the spent total of each
path (12 bits). The registers must hold their low 10 bits. The difference of
the totals, taken modulo 4096 as a signed number, is the path's credit while
it lies within -512 to 511 (the window), and grants are checked against it
there.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - When
     - Rule
   * - cycle
     - every cycle after the sweep
     - granted and spent of every path equal the reference, which holds
       every charge so far and every credit word presented at least L
       cycles before. The spent total of the path of a charge written in
       the cycle is compared with its words added
   * - grant
     - every grant after the sweep on a path inside the window
     - the words granted do not exceed the path's credit in the
       reference, after every charge so far
   * - settled
     - after each case, once no charge is due and L + 4 cycles have passed
     - granted and spent of every path equal the reference
   * - spent
     - after each group of cases and every 1000 random cycles
     - a credit word with the total spent + m (m up to 200) reads as an
       avail of m on every path
   * - sweep
     - a credit word presented in cycle k after the release of reset
     - dropped if k + L - 1 < 30, taken if k + L - 1 >= 34, and otherwise
       either dropped or taken whole
   * - sync
     - every credit sync word on tx_data in the sync phase, and the end of
       the phase
     - the sync's total equals the words of its HopID that have left on
       tx_data, modulo 4096 (Interface of usb4_tl, section Credits). At
       least 48 syncs within 48,000 cycles, among them a sync of a HopID
       with bit 1 set while words of that HopID wait in the queue and one
       while words of the HopID with bit 1 clear wait. After a final
       drain every path's spent total equals the words sent on it. In each
       turn phase at least one sync every 64 blocks, less one

L is the latency setting below. A credit word whose HopID has any of bits
10:5 set must change no path.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
   * - hazard
     - a credit word for the charged path or for another path, presented 3
       cycles before to 3 cycles after the charge, with or without a word of
       a third path 2 cycles before to 3 cycles after it, and with or
       without a second grant of the same path in the first cycle that its
       bound allows (140 cases)
   * - back to back
     - two or three words of one path on consecutive cycles, each total
       lower than the one before, with a charge of the path among them
   * - bound
     - a grant, a word of a third path written in the cycle of its charge,
       then a grant of m + 1 words asked for in every cycle from the one of
       the charge, where m (0, 1, 16, 31 or 32) is what the granted path has
       left after the charge. The grant is on the charged path, whose avail
       then reads m + charge_words, or on another path while the charged
       path has at least 33 (10 cases). It must never be made
   * - window
     - a total 1500 above the spent total, a charge, a total 1500 below, and
       a total 20 above
   * - window under a charge
     - a total 1500 below the spent total presented 3 cycles before to 1
       cycle after a charge of 33 words
   * - random
     - 20,000 cycles: a credit word in 35% of cycles, 80% of them on four
       paths, 5% with a HopID of another port and 3% with any total, and a
       grant asked for in 60% of cycles
   * - sweep
     - a reset after random traffic, then one word presented in a cycle from
       26 to 36 after the release (for L = 2)
   * - sync phase
     - described above (about 14,000 cycles)
   * - turn phases
     - described above (3 x 6,000 cycles)

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Use
   * - link_credit_latency
     - 2
     - L, the cycle, counted from the one in which a credit word is
       presented, from which avail_granted shows it. The register stage at
       the egress input gives 2. The make variable EGRESS_LINK_LATENCY sets
       it
   * - cycle_exact
     - 1
     - 0 turns the cycle check off
   * - test
     - all
     - hazards runs the hazard, back-to-back and bound cases alone, syncs
       the sync phase alone
   * - syncs
     - 48
     - credit syncs checked in the sync phase
   * - random_cycles
     - 20000
     - length of the random traffic
   * - trace
     - off
     - prints the inputs and the grant of every cycle

EGRESS_RTL names the egress source under test (rtl/tl_egress.sv by
default). ``make check-egress-fails`` first runs the hazard cases and the
sync phase with the cycle check off on that source, which must pass. Each
copy below must then fail the named test with the cycle check off:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Test and check that must fail
   * - tests/cases/egress_forward_removed.sed
     - the spent total registered for the next charge is the one read,
       also when the charge of that cycle wrote the same path
     - hazards, settled
   * - tests/cases/egress_granted_by_charge.sed
     - a charge also writes its path's granted register
     - hazards, settled
   * - tests/cases/egress_sync_hop_bit.sed
     - bit 1 of the sync's HopID held at 0 in the egress's count of queued
       words (the surviving mutant of run 044 at tl_egress.sv:337)
     - syncs, sync
   * - tests/cases/egress_packet_before_sync.sed
     - after the first sync, a wanted sync goes only in a data slot and
       gives way to a packet ready there (the fault class of finding K2.4)
     - syncs, sync

The same target then leaves the sign of avail out of the allocator's credit
check (tests/cases/avail_sign_dropped.sed on rtl/tl_avail_pkg.sv), which
must fail ``make check-avail``.

Credit check of a port output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tb/tl_avail_tb.sv (``make check-avail``) calls the allocator's check
covers() of tl_avail_pkg for every pair of granted and spent values (2^20)
and the needs 0, 1, 2, 32, 33, 34, 63, 64, 65, 66, 96, 126 and 127, and
expects it to hold exactly when avail, the difference in 10 bits signed, is
at least the need. The needs of tl_alloc are 1 to 33 words and, beside a
charge, 34 to 66. Needs between the listed ones are not run.

Results
~~~~~~~

Runs of the bench of 4bf9b42 on the RTL of the same commit:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - seeds 1 to 3 and the Verilator build (make check-egress)
     - every run passes. Each seed's run makes 12,881 to 12,958 charges
       with 14,604 to 14,777 credit words and checks 58,229 to 58,515
       cycles. A credit word and a charge are written in the same cycle in
       893 to 1,196 cycles on the same path and 2,536 to 2,832 on other
       paths, and 983 to 1,395 grants fall on the path of the charge of
       their cycle. The sync phase checks 48 or 49 syncs, and every turn
       phase 24 syncs in 1,500 blocks
   * - check-egress-fails
     - the four copies fail: the forwarding removed and the charge that
       writes granted by their settled check, the sync hop bit by its sync
       check, and the sync that gives way to ready packets with 1 sync in
       1,500 blocks of 4-, 5- and 8-word packets
   * - check-avail
     - 13,631,488 cases, pass. The copy without the sign of avail fails
       (726,016 errors)

The bench of 0874f0c, before this change, is not run on the present egress,
whose ports differ.

Not covered
~~~~~~~~~~~

The bench does not check the credit word merge (credit_valid and
credit_taken), the data path or the striping. The sync phase drives no
abort marker and no packet outside the port's paths, so every queued word is
counted. A copy of the egress whose queued-word count leaves out
queue_counted passed it with three seeds (on an earlier draft of the phase,
with the same checks), and the full length that an aborted packet must count
with is not checked there. link_aligned and partner_synced are held at 1,
the lanes are not restarted, and no credit word competes for the slots. The
end of the sweep is checked to within two cycles either way. Netlists are
not run.
