Verification of usb4_tl
=======================

The top-level testbench (tb/usb4_tl_tb.sv, top module usb4_tl_tb, design
instance dut) drives usb4_tl only at its ports. It was written from the
interface specification (Interface of usb4_tl) and the plan, without the RTL
bodies. The reference model (model/tl_router_model.sv, package
tl_router_model) holds the register map, the path tables, routing, the
expected delivery order of every path and the credit totals of every link
path. The lane format helpers of the bench are in tb/usb4_tl_link_pkg.sv.

Testbench
---------

Loopback
~~~~~~~~

The PHY side is an external loopback. phy_tx_data_n of lane n is captured on
tx_clk_n and played back on phy_rx_data_n through a delay line, and rx_clk_n
is tx_clk_n delayed by the line. Each line has:

.. list-table::
   :header-rows: 1

   * - Setting
     - Use
   * - depth
     - delay in half blocks (one rx_clk cycle each), 8 by default
   * - receive phase
     - sub-cycle delay of rx_clk_n behind tx_clk_n, moved in steps of 1 ps
       while the lane is held in receive reset
   * - bit slip
     - offset in bits of the played-back stream from the start, so the
       receive gearbox has to search for block lock
   * - error injection
     - bits flipped in half blocks still held by the line

The lanes of one port run at one frequency and different phases. The four
ports run at 3.300, 3.301, 3.299 and 3.302 ns. clk_core runs at the period
given by +period_ns (0.941176 ns), cfg_clk at 5 ns and scan_clk at 10 ns,
with test_mode and scan_en held at 0.

A packet sent from adapter a to port p leaves on port p's lanes, comes back
into port p's receive side and is routed by port p's path table, usually to
an adapter output. The credit words for port p's ingress paths therefore
travel on port p's own lanes and update port p's own egress.

Transmit stream decoder
~~~~~~~~~~~~~~~~~~~~~~~

The bench decodes every lane's transmit stream on its own: it finds the block
boundary from the sync fields (16 valid fields in a row), the frame boundary
from zero syndromes of a descrambled 12-block frame, and then descrambles
each block as it arrives. The two lanes of a port are paired at an align
block pair whose word 0 has a good HEC. The decoded words of each port drive
the link checks, the throughput figure and the targeted error injection.

Adapter models
~~~~~~~~~~~~~~

Each adapter sends packets of 1 to 33 words with a correct HEC, the select
field of its target and a user field that names the adapter and a serial
number. Payload words are derived from the user field and the word index and
always carry a wrong HEC, so a lost header can never start a false packet.
The sender holds at most eight credits, counted only while its stream is up,
and may pause inside a packet. The receiver returns eight credits when its
stream comes up and one for every word taken, unless the run blocks it.

Register driver
~~~~~~~~~~~~~~~

The driver runs the four-phase handshake on cfg_clk. It waits for reg_ack to
be low, raises reg_req with the write flag, address and data, takes
reg_rdata when reg_ack rises, and drops reg_req. Every read that the model
can predict is checked. A path entry is written as PATH_LOW, PATH_HIGH and
PATH_COMMAND.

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
     - never more than eight credits held, eight held again after silence
   * - link, per port
     - same sync field on both lanes of a block pair, good HEC on every word
       outside a packet, no data word in a control block pair, no idle word
       inside a packet, no credit sync inside a packet, select field 0 on the
       link, packet length unchanged, every payload word unchanged, no packet
       granted beyond the partner's last granted total seen on the link,
       credit sync total equal to the words sent on that path
   * - end of a run
     - every packet delivered (except those a run allows to be lost), every
       valid path's last credit word equal to its allotment plus the words
       sent on it
   * - registers
     - ID, CONTROL, staged entry, PATH_VALID, unused addresses, error
       counters where a run knows the expected count, STATUS during bring-up
       and resets

Packets that are in flight during a reset or an injected error may be lost,
but a delivered packet must still be complete, correct and in order. Packets
sent after the recovery must all arrive.

Throughput figure
-----------------

The workload run prints FIGURE words_per_cycle. For each port and direction
it is the words moved over the word slots available, and the figure is the
lowest of the eight. In the transmit direction every slot on the lanes
counts, and every word is moved except an idle word sent while a data packet
with credit was waiting for that port. Because the waiting packet cannot be
seen inside the block, the bench judges each idle word at cycle t from its
own records: a packet counts as waiting when the adapter finished handing it
in at least the measured adapter-to-lane latency before t, and it counts as
holding credit when the credit words seen on the lane before t, less the
measured lane-to-adapter latency, exceed the words that reached the lane by t
plus the adapter-to-lane latency. Both latencies are the smallest seen in the
run, less 16 cycles. In the receive direction a word is lost when its block
is dropped by a deskew FIFO (LANE_ERRORS) or when the scoreboard misses it.
Align block pairs count as moved, because no packet word may use them.

Runs
----

Every run ends with a count of its checks and BENCH PASS or BENCH FAIL as
its last line, and prints FIGURE cycles with its length in core cycles. A
watchdog (+watchdog_us, 400 us of simulated time by default) ends a run that
hangs.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and events
     - Covers
   * - +test=workload
     - adapter a to port a on one path of 256 credits, then to adapter a+1,
       with some direct adapter-to-adapter packets and 2% pauses inside
       packets; figure measured over 3,000 cycles; silence; one 3-word packet
       on port 3 into silence and the time its credit word takes to leave
     - R6, R12, M1, M7, cases 1, 2, 4 and 6, R5 (credit return seen from
       the pins)
   * - +test=short_packets
     - 1-word and then 3-word packets from all adapters to port 3 on
       alternating paths
     - R1
   * - +test=blocked
     - port 3 with four paths, adapter 1 stops returning credits; adapter 0
       interleaves 1-word packets on the blocked path and another
     - R2, case 3
   * - +test=skew
     - bit slips of 17 and 45 bits on lanes 1 and 6, lane 7 half a block
       late, then lane 6 one and a half blocks late after a receive reset
     - R3, M7
   * - +test=skew_limit
     - lane 7 late by (DESKEW_DEPTH - 2) blocks, then one block more
     - R4
   * - +test=errors
     - one symbol error on lane 2, a credit word of port 0 made
       uncorrectable, a data header of port 2 made uncorrectable, silence
       until every credit is back
     - R9, R12, case 4
   * - +test=reset_core
     - core reset in mid-traffic, register access in the first cycle after,
       adapter readiness during the sweep, new routes, first credit word of
       every path
     - R7, R9, M6
   * - +test=reset_cfg
     - cfg reset with a PATH_COMMAND pending, with reg_ack high and after
       reg_req fell, then a read cut the same way, traffic running
     - R7, R8
   * - +test=reset_lanes
     - receive reset of lane 5 and transmit reset of lane 2 in mid-traffic,
       STATUS read in the first cycle after each
     - R7
   * - +test=registers
     - register map, a route through two ports, lookups between the writes
       of a staged entry, a path made invalid while its sender holds
       credits, adapter 0 down inside a packet to a port, adapter 2 down
       inside a packet to it, 20% pauses inside packets
     - M5, cases 1 and 5

Results
-------

The runs below were made on the RTL of commit d1a0048 with seed 1, four at a
time on a shared machine. Times are wall-clock seconds of the Verilator
binary (built with --binary --timing, about two minutes).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Time (s)
     - Failing checks
   * - workload
     - pass, words_per_cycle 1.0000
     - 11 us
     - 8.5
     -
   * - short_packets
     - pass
     - 14 us
     - 10.3
     -
   * - blocked
     - fail
     - 16 us
     - 13.0
     - port 3 carries no data and adapters 2 and 3 get nothing while
       adapter 1 returns no credits
   * - skew
     - pass
     - 20 us
     - 14.7
     -
   * - skew_limit
     - pass
     - 20 us
     - 14.3
     -
   * - errors
     - pass
     - 14 us
     - 12.3
     -
   * - reset_core
     - pass
     - 16 us
     - 11.4
     -
   * - reset_cfg
     - pass
     - 13 us
     - 9.7
     -
   * - reset_lanes
     - fail
     - 45 us
     - 32.9
     - packets sent on port 1 after the transmit reset of lane 2 has
       recovered are lost or never sent
   * - registers
     - pass
     - 29 us
     - 17.3
     -

The runs take 144 s together, against the 40 s that sign-off allows. In the
simulator (one thread, compile included) every run gives the same result, in
85 s together. In the
workload the lanes carry data in 0.61 to 0.63 of their slots and idle words
in 0.32 to 0.35. Every idle word was judged to come while the port had no
packet with credit, because one path of 256 credits covers less than the
credit round trip of the loopback (about 550 core cycles at 0.57 words a
cycle). In short_packets, 1-word packets fill 0.28 of port 3's slots with
data and 3-word packets 0.52, and neither run shows a lost slot. A credit
word leaves port 3 111 core cycles after the packet that freed it reaches
its adapter.

The egress counts the words that an abort word replaced in its credit sync
total, so the bench takes an abort word as standing for the rest of its
packet.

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
delivered data, because the ingress rows cannot be seen. The stated lower
rate for 1-word packets on alternating paths is not in the interface
specification; the bench checks the rate the plan derives (one ingress
access a cycle against 1.14 needed, 0.877 of the slots).
