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
run on one 3.300 ns clock except in +test=clocks, where the four ports run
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
frame (three, plus any extra depth of the line). At that point the lanes of
this design take block and frame lock in about 64 blocks and four frames, so
the link comes up in 1.6 us (1,727 core cycles in Verilator). Other points
were tried on the RTL of 99ce61b, where they only lengthened the lock
search.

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

A wait for the syncs of several ports or HopIDs counts each sync seen since
the wait began, in whatever order the turns bring them. Waiting for one
after another could miss a sync that came during an earlier wait and cost a
whole turn each time. A path that is restarted counts a sync from 200 core
cycles after its valid write, once a sync on the lane must have left the
egress after the write.

Checks
------

.. list-table::
   :header-rows: 1

   * - Place
     - Check
   * - adapter output
     - header equal to the expected one (rewritten HopID, select field of
       the crossbar input, new HEC), every payload word, order per flow (one
       source adapter, select field and HopID), no packet that was aborted or
       had its header corrupted, no word without a credit or while the stream
       is down
   * - adapter input
     - never more than eight credits held, eight held again after silence,
       a word that cannot start a packet dropped alone (registers)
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
       smaller than the one before. Bits 63:44 zero in idle, credit, credit
       sync and abort words and bits 55:40 zero in align words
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

The zero fields of the control words and the marker of the lane pairing
were each seen to fail once on a copy of the egress, in the simulator: with
the marker on every control word, workload failed at the first idle word
(a500000000000176), and with no marker (the egress of ee4b648), skew found
no lane pair within 20 us and no port aligned.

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
whatever the paths. The workload uses one path of 256 credits a port, which
gave the highest share. Four paths of 64 credits gave 0.28 to 0.36 and two
paths of 128 gave 0.37 to 0.52, because an adapter's single receive FIFO
stops at a head packet whose path has run out of credit and holds the
packets for the other paths behind it.

Rates of short packets
~~~~~~~~~~~~~~~~~~~~~~

The Specification of usb4_tl (section Throughput) gives the rates that short
packets reach in this loopback, where each packet's credit word shares the
port's link with it: 0.29 data words a cycle for 1-word packets on
alternating paths and 0.42 for 3-word packets. +test=short_packets requires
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
with every task and ends a task that hangs. It looks every microsecond.
reset_lanes is given 120 us. With +watchdog_us=10 the run of registers and
path_invalid ended at 20 us with "watchdog expired after 10 us of task
path_invalid", registers having taken 9.3 us (simulator, bench of f3b8f0b).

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
       ports must align and drop no block
     - R3, R4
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
       to ports 1 and 2 at once, adapter 1 back up with an idle word and a
       40-word data header ahead of a packet that must be delivered, adapter
       2 down inside a packet to it, 20% pauses inside packets
     - M5, cases 1 and 5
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

The runs of skew and reset_lanes start from random values of the design and
the bench, as the gate-level check does.

Results
-------

The runs below were made with seed 1 on the RTL of commit cea1a96, the
newest commit that changes rtl/. Verilator cycles and times come from
sign-off's bench check of the bench of 2b09784 (build with -O1, one thread,
wall-clock seconds of each run on a shared machine), and so are the rates
in the result column. The simulator's cycles of reset_lanes and registers
were taken with the bench of 2b09784. Those of the other runs were taken
with the benches before it, which differ from it only in those two runs,
and those of arbitration on the RTL of 2d8b8fc. The simulator ran each run
with its compile, and its times were not taken on this RTL.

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
     - 1.2
   * - short_packets
     - pass, 0.300 and 0.424 data words a cycle
     - 0
     - 8,259
     - 8,672
     - 1.3
   * - blocked
     - pass, open paths 0.533 and 0.516 words a slot
     - 1
     - 12,000
     - 12,455
     - 1.2
   * - skew
     - pass
     - 1
     - 19,259
     - 19,864
     - 2.0
   * - clocks
     - pass
     - 2
     - 5,918
     - 5,792
     - 1.3
   * - errors
     - pass
     - 8,006
     - 8,034
     - 1.4
   * - reset_core
     - pass
     - 1
     - 8,897
     - 9,598
     - 1.1
   * - reset_lanes
     - pass
     - 72,714
     - 72,746
     - 10.0
   * - registers
     - pass
     - 11,060
     - 10,819
     - 1.2
   * - arbitration
     - pass
     - 5,230
     - 5,596
     - 0.5
   * - partner_reset
     - pass
     - 20,926
     - not taken
     - 2.0

The eleven runs took 23.4 s together in sign-off's bench check of 2b09784
(bench budget 40 s), whose bench_cycles figure (the workload's) is 7,880.
This section gave 21.8 s before the checks of section Mutants were added.
reset_lanes is the longest run. After its four transmit resets, each of
which waits until the restarted lanes are received again (1.1 to 2.4 us in
the simulator), it waits up to a sync turn for port 1's syncs and for the
130 check-bit errors of every lane, and then restarts lanes 3 and 7 on the
repeated frame (12.5 us to both locks). It ends at 69 us of simulated time,
so it has its own watchdog of 120 us. On the RTL of 99ce61b the ten runs
took 17.4 s in Verilator and reset_lanes 30,299 cycles.

In sign-off's bench check of 3cffb4d, with the same RTL, skew_limit passed
in 47,682 core cycles and 7.3 s. It ends at 46 us of simulated time,
inside the default watchdog. The twelve runs took 33.5 s together on a
loaded machine, and the other eleven gave the cycles of the table. The
partition's bench check of the same commit passed its twelve runs.

Run time
~~~~~~~~

The findings D2 to D6 brought the bench to fifteen runs, beyond sign-off's
twelve, and to about 42 s of simulation on a loaded machine (30.3 s for
thirteen runs in sign-off's bench check of 6d0dffa, 4.6 s for path_invalid
at 865c344 and 7.3 s for skew_limit at 3cffb4d). Joining tasks into runs
costs 20 core cycles between two tasks and saves only the start of a
process, so the time came from waits that were longer than their checks:

* reset_lanes waited for the syncs of HopIDs 23 and 24 on ports 1 and 2 one
  after another. A sync that came during an earlier wait was missed, and
  the four waits took 34,809 core cycles, about two and a half turns. Taken
  together they take one turn.
* path_invalid counted the sync of its restarted path only from 1,000
  cycles after the valid write, and the turn had passed HopID 16 some 450
  cycles after the write, so the run waited a whole turn (13,784 cycles).
* skew_limit held its fourteen receive resets 13,040 cycles in all, which a
  step of 40 in place of 200 cycles brings to 3,280 (section Mutants).
* path_invalid watched adapter 2 for 3,000 cycles after it got credits,
  where a discarded packet arrives within 9 (section Writing a path
  invalid).

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles, each task alone (f183354)
     - Core cycles, 88921a9
     - Seconds, 88921a9
   * - workload
     - 7,957
     - 7,957
     - 1.2
   * - short_packets
     - 8,259
     - 8,259
     - 1.0
   * - blocked
     - 11,986
     - 11,986
     - 1.9
   * - skew, skew_limit, align_zero
     - 19,259, 47,682 and 3,951
     - 65,533
     - 10.8
   * - clocks
     - 5,652
     - 5,652
     - 0.8
   * - errors
     - 7,607
     - 7,607
     - 1.3
   * - reset_core
     - 8,897
     - 8,897
     - 0.9
   * - reset_lanes
     - 72,725
     - 51,647
     - 7.8
   * - registers, path_invalid
     - 9,830 and 26,812
     - 22,428
     - 3.5
   * - arbitration
     - 5,230
     - 5,230
     - 0.8
   * - partner_reset, reset_mid_packet
     - 20,478 and 10,255
     - 30,661
     - 4.0
   * - total
     - 266,580
     - 225,857
     - 34.0

The cycles of f183354 come from the simulator with sign-off's build
options, one run a task. Those of 88921a9 and its seconds come from
sign-off's bench check (``--only bench -j 4``), which passed 31 of 31 items,
and 34.0 s is its rtl_simulation_s figure, on a machine loaded by other
simulations and by a build of the simulator. reset_lanes now ends at 49 us
of simulated time and keeps its watchdog of 120 us. The run of skew,
skew_limit and align_zero is the longest at 62 us, and each of its tasks
ends well inside the default watchdog of 60 us.

A later bench check of 6053bf6, whose bench and RTL are those of 88921a9,
passed 31 of 31 items with an rtl_simulation_s of 29.9 s, the machine's
load rising from 15 to 30 during the check. The seconds of one run moved by
up to 40% between the two checks (skew, skew_limit and align_zero took 10.8
s and 6.6 s), so the total carries the load of the machine as much as the
bench. In the simulator, the joined runs of skew, registers and
partner_reset also passed from ones (+verilator+rand+reset+1), and
partner_reset with reset_mid_packet from random values with seed 3. The
gate-level check was not run on them.

In the run of skew, skew_limit and align_zero the last receive reset of
skew_limit (high lanes 10 blocks late) takes 5,200 cycles from its release
to alignment, where skew_limit alone took 1,500. The lanes of every port
became ready late, and the alignment took 630 ns in both. The lane clocks
meet clk_core at another phase when a task starts inside a run, and the
bring-ups with the high lanes 10 blocks late take as long in both. Why the
lanes become ready so late at this skew was not looked into.

Crossbar arbitration
~~~~~~~~~~~~~~~~~~~~

The share check was added on the RTL of 99ce61b and failed there in the
arbitration run alone. At adapter 2's output, with its credits coming one a
cycle, port inputs 0 and 1 waited 26 and 27 grants of adapter inputs:

.. code-block:: text

   BENCH ERROR 4669000 ns cycle 4957: crossbar input 0 waited 26 grants of other inputs at output 6 with packet 00000001
   BENCH ERROR 4673000 ns cycle 4961: crossbar input 1 waited 27 grants of other inputs at output 6 with packet 40000000

Every ingress dropped its request for a cycle after each cycle in which it
was eligible, and gave the request up after any cycle without a grant, also
when the output was only busy. Its request came back every fourth cycle, in
step with the free cycles of an output that carried 4-word packets, so the
port inputs were never eligible when the output was free. The allocator
also moved the turn past every candidate it examined, granted or not. The
design now keeps the turn after the last input granted and holds an
ingress request until it is granted or refused for credit (Specification of
usb4_tl, section Arbitration). Before and after, in Verilator with seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - Most grants of other inputs, 99ce61b
     - After the fix
     - Core cycles, 99ce61b
     - After the fix
   * - arbitration
     - 27 (fail)
     - 7
     - 5,554
     - 5,649
   * - reset_lanes
     - 4
     - 2
     - 30,299
     - 29,752
   * - blocked
     - 2
     - 2
     - 12,413
     - 12,413
   * - reset_core
     - 2
     - 2
     - 9,397
     - 9,397
   * - skew
     - 2
     - 1
     - 19,259
     - 19,259
   * - errors
     - 1
     - 1
     - 8,787
     - 8,406
   * - registers
     - 1
     - 1
     - 10,373
     - 9,605
   * - workload
     - 0
     - 0
     - 8,266
     - 8,266
   * - clocks
     - 0
     - 0
     - 6,156
     - 6,156
   * - short_packets
     - 0
     - 0
     - 8,665
     - 8,665

The workload's figures (words_per_cycle 1.0000, data_share 0.639), the
short packet rates (0.294 and 0.423) and the blocked run's open paths (0.537
and 0.514 words a slot) are unchanged. In the workload 73 packets waited for
a grant and none saw a grant of another input, because no two inputs there
hold packets for one output for long. The share check was also seen to fail
on a bad arbiter: in a copy of the fixed RTL whose turn never moves (a fixed
priority from input 0), arbitration failed with "crossbar input 2 waited 13
grants of other inputs at output 6" and blocked with "crossbar input 5
waited 64 grants of other inputs at output 3", while the workload passed.
Sign-off's bench check passed the ten runs on the fixed RTL (30 of 30
items, 152 s with three cores). In the simulator the check also failed on
99ce61b in arbitration alone (inputs 0 and 1 waited 21 and 24 grants), and
the ten runs pass on the fixed RTL, with at most 7 grants of other inputs in
arbitration (6,106 cycles), 4 in reset_lanes and 0 to 2 in the others.

A sign-off run of bench, coverage and mutants on the fixed RTL, with the
default draw, covered 98.3% of lines and 98.0% of branches, and caught 27
of 30 mutants over all modules (bar 26) but 13 of 20 in control logic (bar
14), so the mutant check fails. The change of tl_alloc moved the draw. The
survivor tl_alloc.sv:91 of 99ce61b (the round robin of adapter 2's output
after a grant to a port input) is no longer drawn, and a new tl_alloc
mutant (an adapter output always refusing, in src_blocked) is caught by
errors. The
control draw took in tl_fec_decoder.sv:295 instead, lane 2's raw_valid held
high while block lock is low, and no run catches it. Section Mutants gives
the checks added after this run and the survivors that remain.

Writing a path invalid
~~~~~~~~~~~~~~~~~~~~~~

path_invalid was added for finding D2 and first run with the bench of
a276aac on the RTL of ee4b648, which raised the ingress's path reset only
for a valid write. The
four packets that the region held and ten 1-word packets looked up before
the write reached adapter 2 once it had credits, and their frees sent a
credit word for the invalid HopID (sign-off's bench check, 31 of 32 items
passed):

.. code-block:: text

   BENCH ERROR 4377000 ns cycle 4647: adapter 2 got unknown packet 000000000182807e
   BENCH ERROR 4377000 ns cycle 4647: adapter 2 got packet 00000000 that was aborted or had a corrupted header
   BENCH ERROR 7195000 ns cycle 7638: adapter 2 got 26 words from port 0's path 16 after it was written invalid
   BENCH ERROR 7195000 ns cycle 7638: port 0 sent a credit word of total 90 for invalid HopID 16

tl_route now resets the region for a write of either value and drops what
of the path it takes in during the write's cycle, and tl_ingress stops the
requests of stale records and flushes them (Specification of usb4_tl,
section Restart of a path). With the bench's write timing the ingress held
one record of path 16, refused for adapter 2's credit, when the reset came.
Its request fell in the next cycle and the record was flushed two cycles
after the reset. This was seen with probes of internal signals in a copy
of the bench, which the bench itself cannot have, since it drives only the
ports.

In sign-off's bench check of 865c344 path_invalid passed in 27,258 core
cycles (4.6 s), with 31 of its 44 packets of path 16 dropped at the lookup
and the rest discarded in the region, and the twelve runs took 33.4 s of
simulation together (bench budget 40 s).

The bench now watches adapter 2 for 1,000 cycles after it gets credits,
where it watched for 3,000, and counts the sync of the restarted path from
200 cycles after the valid write (section Credit sync turn). On a copy of
the RTL with the D2 change of tl_route and tl_ingress taken out again, the
shorter watch still fails, the first discarded packet arriving 9 cycles
after the bench began to give credits (simulator with sign-off's build
options, bench of f3b8f0b, run registers,path_invalid):

.. code-block:: text

   BENCH ERROR 13688000 ns cycle 14531: adapter 2 got unknown packet 0000002901828073
   BENCH ERROR 14622000 ns cycle 15522: adapter 2 got 24 words from port 0's path 16 after it was written invalid
   BENCH ERROR 14622000 ns cycle 15522: port 0 sent a credit word of total 88 for invalid HopID 16
   BENCH ERROR 21081000 ns cycle 22379: port 0 sent a credit word of total 72 for HopID 18, written invalid inside an aborted packet

The packet of path 18 cut by the write and then aborted holds tl_route's
part of the change. With the ingress change alone, its abort freed the
words that had arrived and sent a credit word for the invalid HopID. This
was run in the simulator with sign-off's build options, with tl_route's
drop of the packet in progress taken out of a copy of the RTL:

.. code-block:: text

   BENCH ERROR 25631000 ns cycle 27209: port 0 sent a credit word of total 72 for HopID 18, written invalid inside an aborted packet

These cases of the Interface of usb4_tl (section Credits) are not run: a
packet granted in the cycle of the reset or streaming at the write, which
must arrive whole and free nothing; a packet received across the write and
ended by its last word; a record of another path behind a stale record; a
credit sync of the path in the cycle of the write; the bound on a credit
word already due at reg_ack.
The model's discard_path drops every packet of the path still expected,
which is right here only because adapter 2 has no credits at the write. The
write's cycle against the lookups is fixed by the bench's timing, so the
header lookup in the first cycle after the write is not known to happen.
PATH_VALID_0 is read in the first cycle after the register write.

Coverage
~~~~~~~~

Sign-off's coverage check runs in CI (``make test``) at both levels. In the
CI run of 0cf138e the ten runs of this bench covered 97.9% of the RTL's lines
and 97.6% of its branches (bar 90% of each), and the lane bench 100% of both.
A sign-off run of coverage and mutants at 1e5ad75, with the eleven runs
(partner_reset without its path restart, which b203932 added), gave the
same 97.9% and 97.6%.
On the RTL of 188e058 the top bench covered 97.9% of lines (1,781 of 1,819)
and 97.7% of branches (790 of 809) in a run of sign-off's bench, coverage
and mutant checks.
On the same RTL (cea1a96) the bench of 8e638b0 covered 1,793 of 1,831
lines and 794 of 813 branches in a run of the coverage and mutant checks,
and the bench of 2b09784, with the checks of section Mutants, 98.4% of
lines (1,801) and 98.2% of branches (798) in a run of the coverage check.
With the findings D2 to D6 and the tasks joined into eleven runs, sign-off's
coverage check of 88921a9 (``--only coverage -j 4``) passed with 98.6% of
lines (1,823 of 1,849) and 98.4% of branches (810 of 823). The 13 branches
it did not reach are in tl_adapter_in (5), tl_egress (4), tl_adapter_out,
tl_ingress, tl_lane_align and tl_link_core.

Mutants
~~~~~~~

Sign-off's mutant check (lock, design, bench and mutants, with the default
draw) catches 26 of 30 mutants over all modules (bar 26) and 14 of 20 in
control logic (bar 14) with these ten runs on the RTL of 99ce61b. The nine
runs before them caught 23 and 11. The new catches are a ready bit of a path
reset while another path of the port holds packets (arbitration), bit 7 of
a lane's uncorrectable count (reset_lanes), a lane's uncorrectable pulse
synchronizer (errors), the sync turn (arbitration), a realignment of port 2
with its low lane kept running (skew) and a head pointer gate of one path
(arbitration).

The same run at 1e5ad75 caught 26 of 30 and 14 of 20 with the same
survivors, tl_route.sv:150 having moved to line 155.

The same check on the RTL of 188e058, with the bench of e106082, caught 25
of 30 over all modules, one short of the bar, and 14 of 20 in control logic.
The new survivor was lane 7's tl_tx_gearbox.sv:33 with 'running && rst_n'
inverted, which sends the stale half block through a transmit reset. The
bench now checks every lane's line during a transmit reset (control halves
of zeros from the reset's fourth tx_clk edge to its end). That mutant, made
by hand, fails reset_lanes in the simulator at the joint reset of lanes 2, 3
and 7 (cycle 5,476), and so does the RTL of 99ce61b. Run again with the
bench of ae44afb, the mutant check catches it in every run already at
bring-up and gives 26 of 30 over all modules (bar 26) and 14 of 20 in
control logic (bar 14).

At 8e638b0 (RTL of cea1a96), with the eleven runs, a run of the coverage
and mutant checks caught 27 of 30 over all modules and 13 of 20 in control
logic, one short of the bar. Two of its control survivors change behaviour
that the bench can hold the block to, and checks were added for them:

* registers: once adapters 0 and 1 have gone down inside packets and come
  back up, adapter 1 sends an idle word and a data header of 40 words ahead
  of its next packet. The interface allows neither on an adapter stream
  and does not say what becomes of them. The block drops each word alone,
  as a link drops a header with a bad HEC, and the bench requires that the
  packet behind them is delivered within 2,000 cycles with all eight
  credits back. With tl_adapter_in.sv:144 ('!aborting' inverted in adapter
  1's drop) such a word is never dropped, because aborting is only ever
  set together with streaming, and adapter 1's stream stops behind the
  idle word.
* reset_lanes: at its end, lanes 3 and 7 restart their receivers on one
  repeated frame of control blocks with correct check bits. Scrambled bits
  20 and 21 differ in every block, and so do bits 86 and 87. The stream is
  played 20 bits into each half, where the block search starts after a
  reset, so the search meets a false sync field first and takes block lock
  there without a frame. The Interface of usb4_tl (section Block lock and
  frame lock) requires the lane to give that lock up after 24 frames and to
  reach both locks within 30 us of a clean signal. Both lanes take 12.5 us.
  With tl_fec_decoder.sv:244 lane 3's count of frames searched never moves
  and the false lock is kept. The same stream on lane 7 also answers
  tl_block_sync.sv:81, a survivor of the draw over all modules, with which
  lane 7's retry stays pending and ends every block lock that follows.

Each of the three mutants was made by hand in a scratch copy of the RTL,
in its own instance only (a renamed copy of the module for u_adapter_in_1,
u_lane_3 or u_lane_7), and the eleven runs were made in Verilator with
sign-off's build options and seed 1. The simulator gave the same outcome in
registers and reset_lanes with both benches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench of 8e638b0
     - Bench of 2b09784
   * - tl_adapter_in.sv:144, u_adapter_in_1
     - 11 runs pass
     - registers fails: packet 4000003b not delivered to adapter 1 within
       2000 cycles
   * - tl_fec_decoder.sv:244, u_lane_3
     - 11 runs pass
     - reset_lanes fails: STATUS ff15fff7 after 30 us (lane 3 not ready)
   * - tl_block_sync.sv:81, u_lane_7
     - 11 runs pass
     - reset_lanes fails: STATUS ff15ff7f after 30 us (lane 7 not ready)

A sign-off run of the bench and mutant checks on 2b09784 (RTL of cea1a96,
default draw) passed both. The bench check passed 31 of 31 items, and the
mutant check caught 28 of 30 over all modules (bar 26) and 15 of 20 in
control logic (bar 14). The draw was the same as on 8e638b0. registers
caught tl_adapter_in.sv:144, and reset_lanes caught tl_fec_decoder.sv:244
and tl_block_sync.sv:81:

.. code-block:: text

   108: BENCH ERROR 84591000 ns cycle 89800: lanes 3 and 7 on a repeated frame with a false sync field: STATUS is ff15fff7
   109: BENCH ERROR 9639000 ns cycle 10233: packet 4000003b not delivered to adapter 1 within 2000 cycles
   5:   BENCH ERROR 84591000 ns cycle 89800: lanes 3 and 7 on a repeated frame with a false sync field: STATUS is ff15ff7f

In run 032 (RTL and bench of c2f8e35, eleven runs) the draw moved with the
changes for findings C1, C2 and C4. The check caught 27 of 30 over all
modules (bar 26) and 13 of 20 in control logic, one short of the bar of 14,
so it failed there. The bench of 44aefa0 catches 15 of 20 of the same draw
(the checks above). Run 032's survivors were
those listed below (tl_ingress.sv:372 and :650 now at lines 369 and 644,
tl_route.sv:150 at 155, tl_alloc.sv:91 not drawn), and lane 2's
tl_fec_decoder.sv:295 (raw_valid held high while block lock is low), which
no run catches (section Crossbar arbitration).

Each alignment survivor of the draw touches one entry of a port's history
of the high lane's control blocks, and an entry is matched only when the
low lane is late by its depth. tl_lane_align.sv:258 clears bit 7 of port
2's entry 5, which a low lane 6 blocks late needs, and tl_lane_align.sv:275
keeps port 3's entry 10 from loading during the search, which only a low
lane 11 blocks late needs. At the tolerated 10 blocks the match is at entry
9. With the first mutant the port misses an align word whose check value
has bit 7 set and aligns one align interval (422 ns) later, which no run
bounded. skew_limit puts the low lanes 1 to 10 blocks late in turn and
bounds the alignment time (Specification of usb4_tl, section Alignment
time). Its resets are held 40 core cycles longer each round (200 in the
bench of 3cffb4d), so that the 6-block round meets an align word whose
check value has bit 7 set. The step was tried on a scratch copy of the RTL
with bit 7 of entry 5 stuck at 0 in the aligner of every port, in Verilator
with sign-off's build options and the bench of dee5f5b, whose +hold_step
sets the step. skew_limit alone caught it with steps of 0, 20, 40, 100, 120
and 200 core cycles and missed it with 60 and 80, so the catch rests on the
step. The run of skew, skew_limit and align_zero caught
it with 40 and with 200, every port aligning 1,350 ns after its lanes at 6
blocks, where the design gives 945 ns with 40.

tl_lane.sv:183 leaves lane_rx_ready out of the core reset, so the flag
falls one clk_core edge late. The Specification of usb4_tl (section Ready
flags around a core reset) now bounds it, and the partition's testbench
checks the bound in every run. At the top the late edge passes lane 7's
repeater and reaches the aligner and the register port in the cycle after
their own reset of at least two edges ends. The aligner then has no block
to read, and no register access can sample the flag that early, so the
mutant changes no output of the top (by reading of the RTL, not proved).
The top's reset_core run passes with it.

Each of the three was made by hand in a scratch copy of the RTL, in its own
instance only (a renamed copy of the module), and the runs were made in
Verilator with sign-off's build options and seed 1. The two alignment
mutants taken from the netlist of sign-off's draw gave the same outcome,
and so did lane 7's tl_lane.sv:183 in the top's reset_core run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - On the design
     - On the mutant
   * - tl_lane_align.sv:258, u_lane_align_2
     - skew_limit passes, port 2 aligned 900 ns after its lanes were ready
       at 6 blocks
     - skew_limit fails: low lanes 6 blocks late, port 2 aligned 1350 ns
       after both lanes were ready
   * - tl_lane_align.sv:275, u_lane_align_3
     - skew_limit passes
     - skew_limit passes with the same alignment times
   * - tl_lane.sv:183, the partition alone
     - all twelve runs of the partition's testbench pass, core_reset sees
       lane_rx_ready rise 20 and 21 edges after its two core resets
     - core_reset fails: lane_rx_ready high 1 clk_core edges into a core
       reset (4,069 ns and 4,747 ns)

Sign-off's mutant check alone, on the RTL of c2f8e35 with the bench of
3cffb4d (twelve runs, default draw, the same as the closing run's), caught
29 of 30 over all modules (bar 26) and 15 of 20 in control logic (bar 14),
and passed. skew_limit caught tl_lane_align.sv:258, and no proof replaced a
mutant. The survivors were tl_lane.sv:183 over all modules, and
tl_ingress.sv:369 and :644, tl_fec_decoder.sv:295, tl_route.sv:155 and
tl_lane_align.sv:275 in control logic.

Run 032's survivor tl_route.sv:155 (a PATH_COMMAND with valid 0 taken as
a path reset in port 0's ingress) is gone with finding D2. It discarded the
packets of a path written invalid, as the interface requires and the RTL
of run 032 did not. tl_route now resets the region for a write of either
value, so that line no longer holds the condition, and path_invalid fails
on the RTL before the change (section Writing a path invalid).

Sign-off's mutant check of 25baeb8 (``--only mutants -j 4``, default draw),
whose bench and RTL are those of 88921a9 with the eleven runs, caught 28 of
30 over all modules (bar 26) and 17 of 20 in control logic (bar 14), with
no mutant proved equivalent, and passed in 905 s. The RTL of findings D2
and D3 moved the draw. The run of skew, skew_limit and align_zero caught
port 2's aligner memory_valid inverted, port 0's history markers with the
reset inverted, and lane 5's receive reset synchronizer left without reset
(through the watchdog of skew_limit). The run of registers and path_invalid
caught two. The survivors are those of the table below, at their new lines:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Survivor of the table below
   * - tl_lane_align.sv:281, '!rst_n || state != ALIGN_SEARCH' inverted,
       u_lane_align_1.history_marked
     - all modules
     - tl_lane_align.sv:275, the same condition in port 3's aligner
   * - tl_lane.sv:183, lane 7's lane_rx_ready outside the core reset
     - all modules
     - tl_lane.sv:183
   * - tl_ingress.sv:371, '!record_granted[0]' stuck at 1 in u_ingress_1
     - control logic
     - tl_ingress.sv:369
   * - tl_ingress.sv:653, 'open_packets == 2'd0' stuck at 1 in u_ingress_3
     - control logic
     - tl_ingress.sv:644
   * - tl_fec_decoder.sv:295, lane 2's raw_valid with a constant inverted
     - control logic
     - tl_fec_decoder.sv:295

The survivor at tl_lane_align.sv:281 acts on port 1's history markers
rather than port 3's history control, and it was not analysed further.

The survivors below stay. Each names the behaviour that the mutant changes
and why no run catches it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - tl_lane.sv:183, lane 7's lane_rx_ready not cleared by the core reset
     - the flag falls one edge late, which reaches the top's logic only in
       the cycle after its own reset ends, when nothing uses it (above).
       The partition's testbench catches it
   * - tl_ingress.sv:369, drop of a denied record of port 1
     - the denial of a granted record is internal timing of the ingress.
       The blocked run makes denied records on port 3 only
   * - tl_ingress.sv:644, discard of port 3's words with packets open
     - no run found that reaches it. Aborted packets arrive on ports 1 and
       2, and packets for an invalid path on port 3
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
   * - tl_lane_align.sv:275, port 3's alignment history entry 10 not
       loaded during the search
     - only a low lane 11 blocks late is matched at entry 10, one block
       beyond the tolerated skew. skew_limit tries every whole block up to
       10 on every port

Reset inside a partner's packet
-------------------------------

Review finding D3 was reasoned out first and could not be shown while every
payload word failed the HEC. With payload drawn as described in section
Adapter models, reset_mid_packet plays a partner stream built by the bench
to one port's receive pins across the router's core reset. The port
confirms its alignment at an align pair inside one of the partner's
packets, whose next word is a data header of legal length. On the RTL as it
stood (ac211c2) the port took that word as a header. The false packet was
dropped, its path being invalid, but control block pairs did not end it,
and it took the first packet sent on the port after the paths were written
valid. The run of ac211c2 printed, in the simulator:

.. code-block:: text

   BENCH ERROR 6770000 ns cycle 7187: first packet 40000000 on port 0 after the core reset not delivered to adapter 2
   BENCH ERROR 15309000 ns cycle 16252: first packet 00000000 on port 3 after the core reset not delivered to adapter 1

The run of ac229ec, which adds the checks of the review of the changed
sections, fails on the RTL of ac211c2 as well. Its sync boundary loses the
first packet, and with each of the three boundaries the false header is
counted as a drop for an invalid path. The abort and zero boundaries end
the false packet on that RTL, so their first packets arrive:

.. code-block:: text

   BENCH ERROR 2921000 ns cycle 3102: words of the partner stream before its packet boundary: port 0 counts 1 invalid path drops, expected 0
   BENCH ERROR 6840000 ns cycle 7261: first packet 40000000 on port 0 after the core reset not delivered to adapter 2

Since 62ececb tl_route takes no data block pair after a core reset until a
credit sync, an abort word or a zero word arrives in a control block pair,
and tl_egress holds its first data block pair until it has received such a
credit sync and answered it (Specification of usb4_tl, section Restart of a
path).

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - reset_mid_packet
     - Other eleven runs
   * - ac211c2, RTL of ac211c2
     - fail, 4 errors (two first packets lost)
     - pass
   * - ac229ec, RTL of ac211c2
     - fail, 5 errors
     - not run
   * - ac229ec, RTL of 62ececb
     - pass, 8,287 core cycles
     - pass

These figures come from the simulator (Verilator 5.046) built by hand with
the kit's cell models and run one run at a time with seed 1, not from
sign-off. The egress hold moves the start of traffic after bring-up, and a
first version that sent the answering sync only at the next turn delayed it
by up to a sync interval. blocked then failed its 0.95 bar (open paths fell
from 0.545 to 0.510 words a slot), because the backlog left at the hold went
out inside the first window. With the answering sync sent at once it gives
0.534 and 0.514, against 0.533 and 0.516 before the change. Not run: a
receive reset after the boundary, which must leave the flag set.

Sign-off's bench check at ac229ec (``--only bench``) passed all twelve runs
(32 of 32 items). reset_mid_packet took 8,287 core cycles and 1.7 s there,
and the twelve runs 38.7 s together against the budget of 40 s, on a machine
shared with other simulations, where reset_lanes alone took 12.4 s.

Start from ones
---------------

Sign-off's gate-level check runs every bench run from three random starts
and from every register at one. In run 032, skew failed from ones on both
netlists of the top: port 2 reported no alignment at bring-up and its lane 4
dropped 255 blocks. The same case fails on the RTL started from ones
(+verilator+rand+reset+1), which the bench check of sign-off does not use.
The fault was the bench's. An align word of sequence 0 has an all-zero high
half, as have idle words and the zero-payload fill blocks that a lane sends
before its first frame (finding C1). Started from ones, the bench's decoder
of the transmit lanes locked early enough to see that first align word, and
its pair search took a fill block of lane 5, sent 10 half blocks earlier, as
the partner of lane 4's align block, whose HEC passes on a zero high half.
It measured port 2's transmit skew 33 ns wrong and set 15 blocks of skew at
the receiver, beyond the tolerated 10, and the aligner searched again at
every align interval, as it must. Since 8d1fc73 the pair search starts only
on an align word with a nonzero high half. With that bench every item of
the gatesim check passes on run 032's netlists, skew from ones included.

The decoder locked early because it searched for the block phase while the
lanes were still in their transmit reset, when either phase passes, and the
phase it kept came from the lanes' output before the reset acted (finding
D4). From zeros it kept the wrong one and locked about 60 blocks later,
after the first align word. No register of the design was seen to need a
reset value for this case. The decoder now reads a lane only from the first
release of its transmit reset, and skew and reset_lanes give the same
cycles from zeros, ones and random starts. Align words now carry a marker
in their high half (finding D5), so the pair search starts again on every
align word, sequence 0 included.

The failing run, skew with +verilator+rand+reset+1 on the bench of 44aefa0
and the RTL of ee4b648 in the simulator, printed these lines. The last two
come from a copy of that bench with prints in its pair search and skew
setting.

.. code-block:: text

   BENCH ERROR 30246000 ns cycle 32109: bring-up: STATUS is 001bffff
   BENCH ERROR 40406000 ns cycle 42895: 255 and 0 blocks dropped on lanes 4 and 5 at the tolerated skew
   probe port 2 paired at cycle 200: low index 46 cycle 158, high index 36 cycle 123, high word 00000000
   probe port 2 transmit skew -33.0 ns (-10 halves), line depths 8 38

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
of alignment, which reset_lanes covers. The run holds the restarted path's
sources as the restart order requires, so it shows that the order gives
matching totals, not the credit that a sender computes without the wait. A
copy of the bench without the wait failed the run's check (granted total
128 where 161 was due, in the simulator).

M1 is run at the rate that the loopback's credits allow, with about 0.67 of
the slots of lanes 6 and 7 carrying data and none lost, because the link cannot
be filled with data in this bench.

Skews are whole half blocks, and the receive clock has no phase of its own
against the transmit clock, so sub-cycle receive phases are no longer run.
Lane 0 is no longer restarted with its receive and transmit resets together
(the lane partition's own bench runs that lock search). The plan points
above are all still covered.

Weaknesses seen and not mended
------------------------------

These were seen in trial runs that are not part of the bench's runs, or in
runs whose checks had to leave the case out. Each is a fault or an open
question of the design, not of the bench, except where an entry says that
this is not known.

- Found by reasoning and not run: a port that loses alignment (a receive
  reset, a transmit reset at the partner, a failed lane check) takes
  headers at once when it aligns again, so if the partner is inside a
  packet at the confirming align pair, a payload word that passes the HEC
  as a data header opens a false packet, delivered if its HopID is valid.
  The wait for a packet boundary that mends this after a core reset is not
  applied there, because a busy partner sends its credit syncs in data
  block pairs and the wait would have no bound. An egress that put every
  turn's sync into a control block pair, closing the data pair with idle
  words after the current packet, would bound it at about 73 block pairs
  for a cost of about one pair in 64. No run covers the case. In this
  loopback the port's own sender stops starting packets while its receive
  side is unaligned, so the realigned port meets no packet in progress.
- Seen and not investigated: with the high lane of every port 10 blocks
  late, a receive reset or a bring-up can leave the lanes not ready for
  about 4 us, where other releases take under 1 us (section Run time).
  No run bounds the time from a release to lane_rx_ready at this skew, and
  whether the design or the loopback's release point causes it is not
  known.

The entry on a router whose core resets while its partner is inside a
packet (review finding D3) is mended. The port now waits for a packet
boundary that payload cannot imitate, and reset_mid_packet runs the case
(section Reset inside a partner's packet).

Three entries of this list are mended. The port inputs that waited 15 or more
grants at adapter 2's output (review finding C2) are treated in the section
Crossbar arbitration, and reset_lanes runs the other two cases. The
packet with wrong high-lane words after a transmit reset of lanes 2, 3 and 7
(review finding C1) came from the lane's transmit output during and after
its reset (Specification of usb4_tl, section Reset of one domain). Lane 2's
count under check-bit errors after its restart (review finding C3) was a
fault of the bench: it read STATUS before the receiver had seen the restart,
and lane 2 was still searching for block lock when the errors began, so it
could neither lock nor count. The six packets from adapter 2 to itself that
the C1 trial lost were not seen again. Packets sent before the receivers lock
again are lost by design, and the bench now expects packets only after that
point.

Two more entries are mended. The aligner's false match of an align word of
sequence 0 against an idle or fill block of the other lane (finding D5) was
shown by align_zero, where ports 0, 1 and 2 aligned one or two align
intervals after port 3. Align words now carry the marker A5 in bits 63:56,
and the aligner compares only marked high halves. The failure of skew under
+verilator+rand+reset+1 (finding D4), which starts every variable at ones
rather than at random values, was the decoder's, as section Start from ones
describes, and the design was not found to depend on its initial values.

The entry on a path written invalid while its region held whole packets is
mended as well (finding D2). The design delivered those packets once their
output had credit and freed their credits. path_invalid now runs that case
and passes on the changed RTL (section Writing a path invalid).
