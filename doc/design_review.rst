Design review
=============

The plan was reviewed before any design work, independently of its writing
and from the requirements and the plan alone. Each finding below was shown
with a failing case. R findings are serious and M findings minor. The
runs named in the last column are those of the top-level testbench
(+test=NAME, Verification of usb4_tl), the lane testbench (Verification of
tl_lane), the protocol models (Verification models of usb4_tl) and the
project's own checks (Own checks).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 1-word packets at line rate, each in a new row, need 1.14 accesses a
       cycle on one single-port ingress SRAM
     - serious
     - words of a path packed two to a row, half rows only at a path change
       or a packet end, two-row prefetch, writes first. The specification
       states 0.50 words a cycle for 1-word packets on alternating paths
     - +test=short_packets
   * - R2
     - one queue per port: a head packet without partner credit stops every
       path of the port, and two routers can wait on each other for good
     - serious
     - one circular queue per path, and a scheduler that offers only a packet
       whose output has room and credit
     - +test=blocked, message model run losses (path 1 blocked for good)
   * - R3
     - holding whole blocks cannot read the two lanes of a port in lockstep
       at a skew of 1.52 blocks, and the hold loop of lanes 6 and 7 takes
       longer than a block
     - serious
     - each lane reports every block written, the top requests a block from
       both lanes in one cycle, and each lane delivers at a fixed latency
     - +test=skew
   * - R4
     - at depth 8 the alignment block and the pointer loop take two entries,
       so a skew of 8 blocks overflows the earlier lane
     - serious
     - tolerated skew is (DESKEW_DEPTH - 2) blocks, 66 ns at the depth of 12
       now set, and a block that meets a full FIFO is dropped and counted
     - +test=skew (the tolerated skew and one block beyond), lane run
       overflow
   * - R5
     - on an idle link a credit word waited for an idle block and reached the
       partition in cycle 11
     - serious
     - idle fill is made of idle words that a credit word replaces, and the
       credit RAM read starts with the freeing ingress read (6 cycles)
     - the design's own assertion of the 8-cycle bound, +test=workload (credit
       word seen at the lanes)
   * - R6
     - with credit words on a two-way link 16 adapter words move in 17
       cycles, so the figure is 0.94 with no slot lost
     - serious
     - every word counts as moved, data, credit and idle alike, except an
       idle word sent while a packet with credit waited
     - +test=workload, FIGURE words_per_cycle
   * - R7
     - a core reset alone sets the read pointer to 0 with the write pointer at
       5, and an rx reset moves a Gray pointer by three bits at once
     - serious
     - a pointer is never reset from one side alone. The side that stays up
       drops ready and flushes to the other's synchronized pointer
     - +test=reset_core, reset_lanes, lane runs rx_reset, tx_reset,
       core_reset
   * - R8
     - a cfg reset during a pending request clears its address and data, and
       entry 0 of a path table is overwritten
     - serious
     - clk_core captures address and data when its synchronized request first
       rises, and the request payload has no reset
     - +test=reset_core (a cfg reset at each phase of the handshake)
   * - R9
     - credits drift apart for good after a dropped header, a lost credit
       word or a core reset under adapter traffic
     - serious
     - running totals, a periodic credit sync answered by a credit word, ready
       each way on the adapter streams, and a restart of a path at both ends
     - +test=errors, reset_core, message model runs losses and resets
       (counterexamples sync_answer, restart_ends)
   * - R10
     - the partition timed phy_rx_* from its mean rx arrival, and the top saw
       the whole rx tree in the hold arc, about 110 ps short at SS
     - serious
     - tl_lane constrains the PHY receive inputs against its rx_clk pin
     - check-flat-timing, both modes, SS and FF
   * - R11
     - a trunk along the row puts the taps of lanes 0 and 7 about 400 um
       apart, some 200 ps at SS, against 100 ps of skew
     - serious
     - the trunk splits at the inner corner of the L, every tap padded to the
       farthest (480 to 510 ps insertion)
     - check-clock-tree on the flat clk_core tree
   * - R12
     - with a return threshold of 2, one credit freed on a path that then
       goes quiet is never returned
     - serious
     - every free asks for a credit word at once, and frees merge only while
       the word waits
     - message model invariant "a freed credit is on its way back"
       (counterexample return_threshold), pipeline model (reissue_pending),
       +test=workload and errors ending in silence
   * - R13
     - cell ceilings of three times the estimates, and a period that rounds
       to 941.18 ps
     - serious
     - period 0.941176 ns at both levels. Ceilings stay at twice the
       estimates, and DESKEW_DEPTH holds the lane near 22,000 cells
     - sign-off's size check on every synthesis. The lane is at 17,262 cells.
       The top's first synthesis was at 67,010, over its ceiling
   * - M1
     - a ready signal from the transmit FIFO has a longer round trip on the
       east lanes
     - minor
     - the transmit FIFO returns a credit for every entry freed
     - lane runs clean and random at full rate, +test=workload on lanes 6
       and 7
   * - M2
     - fakeregfile_32x46 has a typical-only Liberty with rclk and wclk
     - minor
     - used with the 10% derate, simulation models written by the project
     - sign-off's macro check
   * - M3
     - the partition's shift SDC took its three clock pins as one edge
     - minor
     - 20 ps of extra hold uncertainty on scan_clk in the partition
     - check-flat-timing in shift
   * - M4
     - a flow SDC with scan_en held at 1 leaves registers behind clock gates
       untimed
     - minor
     - the flow SDC leaves scan_en and test_mode free
     - sign-off in shift
   * - M5
     - a 46-bit path entry written through the 32-bit port can be torn
     - minor
     - the entry is staged and written whole by PATH_COMMAND
     - +test=registers (lookups between the staged writes)
   * - M6
     - SRAM contents outlive a core reset
     - minor
     - path valid bits in reset flops and a 32-cycle clearing sweep of the
       credit RAMs with the ports not ready
     - +test=reset_core (first lookup and first credit word after the reset)
   * - M7
     - bonded transmit lanes on clocks of different frequency drift apart
     - minor
     - the lanes of a port share one frequency at any phase
     - +test=skew, and every top run (four port periods, two phases a port),
       lane run clocks
   * - M8
     - a 40 ps SRAM clock lead at SS is 21 ps at FF, short of the macros' hold
     - minor
     - a lead of at least 45 ps at FF, reported beside the register skew
     - check-clock-tree, check-hold-buffers, hold at FF in sign-off
   * - M9
     - matching scan_clk at the three partition pins adds about 50 ps to the
       lane muxes' branch
     - minor
     - counted in the clk_core insertion estimate
     - check-clock-tree

Second review
-------------

A second review of the plan worked six cases through the packet and credit
rules and the throughput figure. Cases 1 to 5 were settled in the Interface
of usb4_tl and case 6 in the definition of the figure (Verification of
usb4_tl, section "Throughput figure").

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 28

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - 1
     - an idle or credit word placed between two words of a packet is read
       as payload, because nothing in a word marks it as outside the packet
     - fixed in the contract: control block pairs carry no packet word and
       may interrupt a packet anywhere, and a data block pair starts only
       with its four words in hand
     - +test=workload and registers (pauses inside packets), counterexample
       credit_block
   * - 2
     - the last word of an odd-length packet waits in a half row for a next
       word of its path that never comes, so the packet never leaves
     - fixed in the contract: each packet starts a row of its own, and its
       last row is written when its last word arrives, half full if need be
     - +test=workload (silence after the last packet), counterexample
       half_row
   * - 3
     - counting two credits to a row overflows a region when other paths'
       words split its rows into half rows
     - fixed in the contract: one credit is one word, with one row reserved
       for each credit
     - +test=blocked, counterexample row_credit
   * - 4
     - a sync taken from the spent total, or sent inside a packet, makes the
       receiver return credits for words still on their way
     - fixed in the contract: the sync carries the spent total only while no
       granted packet of the port is on its way, so every word it counts has
       left the egress, and it is never sent between the words of a packet
     - +test=workload and errors (sync totals on the link), counterexamples
       sync_count and sync_boundary
   * - 5
     - an adapter stream going down inside a packet leaves a packet without
       its end and the allocator's grant held
     - fixed in the contract: the rest of a packet to the adapter is
       discarded. A packet from it is forwarded up to its last word taken and
       ended on the link by an abort word, and at an adapter output completed
       to its length with zero words and followed by an abort word. The
       allocator releases the output at the abort as at a last word. Whole
       packets that the receive FIFO holds are forwarded
     - +test=registers (adapters 0 and 2 down inside packets) and skew
       (adapter 3 down with whole packets held), counterexamples abort_count
       and restart_abort
   * - 6
     - the throughput figure counts an idle word as moved although a packet
       with credit was waiting for that port
     - fixed in the figure: such an idle word is not counted as moved, and
       its cycle stays in the denominator
     - +test=workload, FIGURE words_per_cycle

Review of the routed design
---------------------------

A review of the design as it stood at 763b697, from its documents, run
records, constraints and layout pictures, raised nine findings. C1 to C3
came from trial runs that the top testbench had left out, and C5 and C6 from
exceptions that rested on a written argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - transmit reset of lanes 2, 3 and 7 together in mid-traffic: adapter 0
       received packet 0000001c with wrong high-lane words from word 12
       (cycle 6,136, Verilator, seed 1). The lane's gearbox repeated its last
       half block through the reset and the encoder's first frame went out as
       blocks of sync field 00, which the partner kept lock through and
       delivered as data
     - serious
     - the gearbox ends the block on the line and then sends control half
       blocks of zeros until the first block after the reset, and the
       encoder's unfilled first frame goes out as zero-payload control blocks
       (Specification of usb4_tl, section Transmit restart). The partner's
       port sees a sync mismatch, realigns and drops the cut packet
     - +test=reset_lanes (fails at 75a3219, passes from 188e058), the line
       check during a transmit reset in both testbenches
   * - C2
     - at adapter 2's output, port inputs waited 26 and 27 grants of other
       inputs (arbitration run). The ingress dropped its request for a cycle
       after each eligible cycle, and the allocator moved the turn past
       candidates it had not granted
     - serious
     - the turn moves only on a grant, a port output passes over a path
       without credit, an adapter output waits for credit, and the ingress
       holds its request until granted or refused (Specification of usb4_tl,
       section Arbitration)
     - share check at every output in every bench run (at most seven grants
       of other inputs); fails at 1012ef4, passes from 2d8b8fc
   * - C3
     - lane 2 under check-bit errors after its transmit restart: no credit
       sync from port 1 and no count. The bench read STATUS before the
       receiver had seen the restart, and lane 2 was still searching for
       block lock when the errors began
     - minor
     - the bench waits until the restarted lanes are received again before
       it counts; port 1 is counted again
     - +test=reset_lanes (fails at cf51a7b, passes from e79a40a)
   * - C4
     - a link partner's core reset inside a packet sends no abort word, so the
       receiver takes the next header as payload of the cut packet; a path
       could be restarted only by a core reset of the partner
     - serious
     - tl_route ends the packet in progress at the first zero word in a
       control block pair, as an abort word would, and the restart order
       keeps the sender's totals and holds its sources until its next credit
       sync is answered (Interface of usb4_tl, section Reset of a link
       partner)
     - +test=partner_reset (fails at 45cc0cf, passes from 1e5ad75)
   * - C5
     - the shift hold cut into the synchronizers' first stages rested on a
       written argument. A first stage on a chain's scan path passes the
       plain shift
     - minor
     - none needed in the design
     - check-scan-LEVEL shifts every chain again with every first stage
       unknown; check-scan-fails shows it failing with a first stage put on
       a lane chain
   * - C6
     - the func multicycle on the top's scan_out had no proof
     - minor
     - each scan_out is gated by scan_en, so it is constant in func and the
       multicycle is removed
     - check-scan-usb4_tl requires one gate on each chain; check-scan-fails
       shows an ungated chain failing
   * - C7
     - flat timing across the levels missed two port budgets by 0.7 and
       2.7 ps, because the top's clk_core registers arrived 38 ps before the
       partitions' registers at SS (run 029)
     - minor
     - the top's tree is padded on estimates that foretell extraction, and
       each root's registers to their mean instead of the middle of their
       spread
     - check-flat-timing, both modes at SS, TT and FF
   * - C8
     - generated bytecode of the checks' Python was committed
     - minor
     - removed and ignored
     - none needed
   * - C9
     - the hold-buffer report gave only the area share, so hold repair
       gathering at the SRAMs, boundaries or Gray pointer buses would go
       unseen
     - minor
     - the report gives count and area of hold buffers at SRAM pins,
       partition pins, the level's ports, Gray pointer first stages,
       crossings, scan inputs and elsewhere
     - check-hold-buffers-LEVEL

Findings D1 to D6
-----------------

Where a finding changes specified behaviour, the changed sections of the
Specification and the Interface went to a review of their own before the
RTL was changed. The runs are those of the top-level testbench, in the
simulator, with the commit of the bench and RTL that gave them.

.. list-table::
   :header-rows: 1
   :widths: 5 27 30 19 19

   * - Finding
     - Fault
     - Review of the changed sections and what was done
     - Run that showed the fault
     - Run that passes
   * - D1
     - in shift the partitions' registers took scan_clk after the top's own
       (run 032 at FF, means 314.1 against 287.5 ps), so the flat
       reference, the register nearest the mean of both levels, lay later
       than in the top's own session and flat timing missed hold by
       16.1 ps at outputs that the top's registers launch. Two causes: the
       lane muxes' scan branch left the trunk after the tap, putting the
       rx_clk and tx_clk pins 4 to 13 ps after the clk_core pin at SS,
       and the top was padded to the middle of the partition view's
       latency, where the partition's registers lie at its late end
     - the review of the changed sections found that a scan branch ahead
       of the tap pads spread the clk_core pins across the partitions, that
       a later tap delay widened the lead after it was set, that the lead
       was not derived and the corners other than SS not shown, and that
       the plan's insertion row and the SRAM lead row were stale. The
       branch now leaves behind the tap pads, tap delays pad both branches,
       the clk_core pin is padded 6 ps at SS after the later lane pin and
       at most 16 ps after the earlier, the core roots are balanced at SS
       and moved together at FF to the partitions' registers in shift,
       counted by pin with each pin's fast view latency and a 10 ps trunk
       allowance, and the rows are brought up to date. Layout trials on
       run 034's placement judged each step at global route with the flat
       sessions (run record 035, scan_clk across the levels)
     - check-flat-timing in shift at FF, run 032: hold -16.1 ps at
       reg_rdata[28]
     - run 036 (closing run, layout of fa4d5c9): flat hold in shift
       +3.3 ps at FF, +5.6 ps at SS and +7.6 ps at TT. The same tree
       leaves the SRAM clock lead at FF at 33.0 ps and scan_clk skew across
       the levels at SS at 101.2 ps, both listed as misses
   * - D2
     - a path written invalid while its region held whole packets delivered
       them once their output had credit and freed their credits, against
       the Specification (section Restart of a path) and the Interface
       (section Reset of a link partner)
     - the rule (every packet discarded but those already granted, sent whole
       without a free) was agreed. Taken in: tl_route drops the packet in
       progress, and a header, sync or abort of the path in the write's
       cycle; the exception to the request rule covers a write of either
       value and honours the grant of the next cycle; a valid rewrite
       discards too, so the interface has a path written invalid and
       valid only after 2 us; the credit word still due at reg_ack has a
       bound (about 1.8 us, derived from the slot rules, not run); an
       invalid write needs nothing staged and does not enter tl_credit.
       A packet cut by the write and aborted was added to the run. Asked
       for and not run: a packet granted at the write, a packet cut by the
       write and ended by its last word, a record behind a stale record, a
       sync in the write's cycle, an invalid write followed at once by a
       valid one, which the interface now rules out (Verification of
       usb4_tl, section Writing a path invalid)
     - +test=path_invalid, bench of a276aac on the RTL of ee4b648
     - +test=path_invalid from e5d6765
   * - D3
     - after the router's own core reset, a port parses its partner's
       stream from the align pair that confirms its alignment, which can
       lie inside one of the partner's packets. A payload word that passes
       the HEC as a data header of legal length opens a false packet that
       control block pairs do not end, and it takes the partner's next
       header as payload. Fixed: after a core reset tl_route takes no data
       block pair until a credit sync or abort word with a good HEC, or a
       zero word, arrives in a control block pair, and tl_egress sends no
       data block pair until it has received such a credit sync and then
       sent one (Specification of usb4_tl, section Restart of a path)
     - the first text let the sender send its marker sync as soon as its
       own port was aligned, which a partner still searching would miss;
       the hold now waits for the partner's sync first. The text said that
       abort words never come inside a packet and that parsing starts at
       the first align pair found; both corrected, and the good HEC stated.
       The bound on the wait now rests on the restart order keeping the
       partner idle until a turn of syncs has passed. The loss of alignment
       is stated as open in the Interface's reset rows and listed in
       Verification of usb4_tl; the egress change that would bound it (each
       turn's sync in a control pair) was not made. The run now also
       checks PORT_ERRORS through the wait, words that only look like a
       boundary, the abort and zero boundaries, that the port is not
       aligned before the second align pair, the marker sync on the
       transmit lanes and the credits after the first packet. Not taken: a
       STATUS bit or count for the wait (only bits 23:21 are free), and a
       receive reset after the boundary
     - +test=reset_mid_packet fails with the RTL of ac211c2 (benches of
       ac211c2 and ac229ec)
     - +test=reset_mid_packet and the other eleven runs pass with the RTL of
       62ececb and the bench of ac229ec
   * - D4
     - skew from ones (+verilator+rand+reset+1) failed at bring-up with
       STATUS 001bffff, port 2 not aligned. The bench's transmit decoder
       took its block phase from the lanes' output before their transmit
       reset acted, locked early enough to see the align word of
       sequence 0, paired it with a fill block and set 15 blocks of skew on
       port 2 where 10 were meant. No register of the design needed a reset
       value
     - no specified behaviour changed, so no review. The decoder reads a lane
       only from the first release of its transmit reset, and skew and
       reset_lanes run from random initial values with a fixed seed
     - +test=skew +verilator+rand+reset+1 with the bench of 44aefa0 on the
       RTL of ee4b648
     - skew and reset_lanes from zeros, ones and random starts (seeds 1 to
       4) with the bench of e8d378c, the same cycles in each
   * - D5
     - an align word of sequence 0 had an all-zero high half, as idle words
       and fill blocks have, so the aligner of a skewed port could pair it
       with one of them and align one or two align intervals late
     - align words carry the marker A5 in bits 63:56, and the aligner
       compares only marked high halves. The review asked for the marker's
       place in both documents in word bits, the aligner's window in blocks
       of every kind, the zero fields of the other control words as a
       transmitter's rule with the receiver's rule beside it, a note that
       both ends of a link need the marker, the alignment bound (two align
       intervals, 898 core cycles), the history moved out of the
       Specification, and the tl_route row corrected. All were taken in
       5c4aa63, and align_zero checks the bound
     - +test=align_zero on the RTL of ee4b648 (bench of 1b200ca): ports 0,
       1 and 2 aligned 1,286, 1,716 and 1,238 cycles after the core reset,
       port 3 after 808
     - +test=align_zero on the RTL of 973557b: every port aligned 808
       cycles after the core reset
   * - D6
     - mutants of sign-off's draw that no bench run caught:
       tl_lane_align.sv:258 and :275 (entries 5 and 10 of the alignment
       history of ports 2 and 3), tl_lane.sv:183 (lane 7's lane_rx_ready
       outside the core reset), tl_ingress.sv:369 and :644, tl_route.sv:155
       and tl_fec_decoder.sv:295
     - new run +test=skew_limit, every port at the tolerated skew with each
       lane late and the low lanes 1 to 10 blocks late, with the alignment
       time bounded (Specification of usb4_tl, section Alignment time). A
       bound on lane_rx_ready around a core reset (same document, section
       Ready flags around a core reset), checked in the partition's
       testbench. The others stay listed with their reasons (Verification
       of usb4_tl, section Mutants)
     - sign-off's mutant check of run 032
     - +test=skew_limit catches tl_lane_align.sv:258, and sign-off's mutant
       check with the bench of 3cffb4d catches 29 of 30 and 15 of 20. The
       partition's +test=core_reset +seed=10 catches tl_lane.sv:183 made in
       the partition. In run 036 sign-off's mutant check caught 28 of 30
       and 17 of 20

Findings E1 to E6
-----------------

E1 and E3 changed the pipeline or the specified behaviour, so their changed
sections of the Specification and the Interface went to a review of their
own before the RTL was merged. E3 went twice, because the first review
replaced the design. The other findings changed the flow, the bench or the
make.

.. list-table::
   :header-rows: 1
   :widths: 5 27 30 19 19

   * - Finding
     - Fault
     - Review of the changed sections and what was done
     - Run that showed the fault
     - Run that passes
   * - E1
     - the credit update from u_route_N.link_credit_hop through the 32-way
       read of the spent totals, the difference, the saturation and the
       write mux into the egress's avail registers and path clock gates
       missed setup at SS in func, on a wire from u_route_1 to u_egress_1
       with four load buffers
     - the link credit word (hop, valid with the HopID's high bits folded
       in, and total) is registered at the egress input and applied one
       cycle later (Specification of usb4_tl, section Partner credit in the
       egress). The review found no failing case. Its two points were
       taken in: a credit in the cycle of a grant on its path is caught by
       the charge's stale rule, not by the link credit's priority, and a
       credit presented in the last sweep cycle is written after the sweep
       to a cleared path. The egress credit testbench added for the hazard
       found that a charge wrapped avail past its lower bound, and a charge
       now saturates as a link credit does (a7fd90e). From run 036's ten
       worst setup groups, the align check values in tl_lane_align and the
       adapter input's write position (one-hot, for the entry clock gates)
       were moved in the same pass
     - run 036, sign-off's slack: -32.8 ps at SS in func, 308 endpoints
     - run 040: sign-off's slack passes 42 of 42 items (setup +4.5 ps, hold +3.9 ps), and flat timing passes with setup +16.7 ps at SS; make check-egress (three seeds and a Verilator build)
   * - E2
     - the D1 tree left the SRAM clock lead at FF at 33.0 ps (45 required),
       because the lead was scheduled at SS, and scan_clk skew across the
       levels at SS at 101.2 ps (100), because the register port's root was
       padded at FF alone
     - flow only, no specified behaviour changed. The lead is scheduled at
       FF with an aim of 53 ps (45 and the 8 ps that global routing takes
       off), the SRAM branch leaves the feed early enough for it and each
       SRAM is padded on its own. The register port's root takes its pads
       on the threshold whose registers land nearest the core mean at SS
       while meeting the aim at FF (Specification of usb4_tl, section Clock
       trees)
     - run 036, check-clock-tree-usb4_tl
     - run 040: the SRAM clock lead is 51.2 ps at FF, and skew across the
       levels at SS missed (scan_clk 121.8 ps, clk_core 105.2 ps). Run
       044, with the feed pads on the threshold of run 042: lead 54.1 ps at
       FF, skew across the levels at SS 48.8 ps (scan_clk) and 36.9 ps
       (clk_core), and the own clock tree check passes at every corner
   * - E3
     - a port that loses alignment (a receive reset, a transmit reset at the
       partner, a failed lane check) took headers at once when it aligned
       again, so a payload word of the partner's packet in progress that
       passed the HEC opened a false packet and was delivered
     - the first design sent every credit sync in a control block pair and
       held packet starts while the turn's sync was due. Its review showed a
       granted packet held in the egress while the port was unaligned (the
       source ingress blocked on the crossbar), syncs in the align pair
       that the Interface forbids, a lost slot in the workload (measured
       later: words_per_cycle 0.9994 with the review's mends), bounds that
       left out the partner's own alignment and slot contention, and an
       abort's sync that a second abort could displace. Its alternative was
       taken: every align word carries the position of the packet in
       progress (bits 45:40), and a realigned port skips that many words
       before it takes a header (Interface of usb4_tl, section Link blocks).
       The second review found no fault in the data or the bound. It found
       that no run judges the position after a transmit lane reset has cut
       a packet (listed in Verification of usb4_tl) and three wording
       points, which were taken in. The displaced abort sync remained in a
       narrower form and is now mended: no packet starts while an abort's
       sync waits
     - realign_partner on the RTL of f7c04be: a false packet in 12 of 12
       events with seeds 1 to 3, and sign-off's bench check of f374026
       failed it (31 of 32)
     - realign_partner and realign_position with seeds 1 to 3 (make
       check-realign); run 040: sign-off's bench 32 of 32 and gatesim 24 of 24
   * - E4
     - the bench drove the register port right after the cfg_clk edge, so
       an access landed one cycle later on the routed netlist than on the
       RTL, and partner_reset failed run 036's gate-level check
     - bench only. Every synchronous input moves on its clock's falling
       edge and outputs are read there, and the waits that counted cycles
       check the cycle instead (Verification of usb4_tl, section Drive and
       sampling)
     - run 036, sign-off's gatesim: 21 of 22
     - gatesim 22 of 22 on run 036's netlists with the bench of 16e405f;
       run 040: gatesim 24 of 24
   * - E5
     - two makes at once stamped the same synthesis, and the top's
       hold-buffer, threshold, scan, reset and floorplan checks did not run
       in run 036
     - each stage stamp is written to a scratch file named by the shell's
       process and renamed in one step (bd4d2ec). Four makes of
       ``make -j 4 synth-tl_lane synth-usb4_tl`` at once, 15 rounds: 13
       rounds failed before, none after
     - run 036's own checks
     - run 040: every own check and its bad inputs ran in one make -k -j 4
   * - E6
     - the top's timing audits took 2.2 h or more in runs 028, 029 and 036
       and had not reported by the end of run 036
     - the audits' sessions were read and timed on run 036's top (run
       038). Most of the time is one filtered path search for each input
       port at each corner; restating the two bounds between whole clocks
       would save about a tenth, so no constraint was restated. The
       partition's whole run now goes beside the top's layout, and the
       top's whole run alone
     - run 036
     - run 040: the top's whole run, alone, took 2 h 16 min, the audits at SS 88 and about 110 minutes

Findings H5 and H7
------------------

H5 (a path whose output is down stopped the other paths of its port) and
H7 (header-only packets crossed the crossbar at half a word a cycle) change
the arbitration and the grant pipeline, so the change went to a review of
its own before the RTL was committed. Its cases and the outcome of each are
below. The runs named are the simulator's, on the top.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H7.1
     - the proposed 2:1 mux on an adapter input's encoded request, selected
       by src_grant, added a mux level and the output decode in series at
       the start of the top's worst path (src_grant to src_grant), with
       4.5 ps of setup slack at SS
     - serious
     - both requests are decoded by output from their registers and
       src_grant selects between the decoded bits, in place of the AND
       with !src_grant. A copy of src_grant selects the hop and words for
       the credit check. The same-path credit check compares avail with a
       bound from registers instead of an adder
     - run 044: the top's synthesis gives 53,932 cells and sign-off's
       slack passes 42 of 42 items (setup +4.2 ps); header_only_rate (make
       check-streams)
   * - H7.2
     - the proposal's own estimate was 540 cells, about twice what the
       change may take, and a first version added 1,470 cells at the top's
       synthesis (54,462 against 52,992 at 62486a0)
     - serious
     - the second request is kept only behind a lone header, the look
       offset adds at most two, and the exact adder is replaced by the
       register bound. The change alone added 766 cells (H5 47, H7 719),
       53,758 in all, more than it may take
     - run 044: with every port fault mend the top's synthesis gives 53,932
       cells, and sign-off's size check passes under its bar of 54,000
   * - H5.3
     - an adapter output that is up without credit, with an adapter input as
       its candidate: an ingress behind it in the turn is never refused, so
       its port's other paths stop (pre-existing, kept by the proposal)
     - serious
     - an adapter output that refuses its candidate refuses every ingress
       that requests it, and the turn stays with the candidate. This also
       covers an output that is down
     - output_down_adapter (make check-streams)
   * - H5.4
     - while one path's adapter output is down, the port's other paths
       lose part of their short-packet rate, because the refused record is
       fetched and refused again between their packets
     - minor
     - not changed, because parking a path would change the ingress's path
       round robin. With H5.3 the refusal comes at the first offer, and a
       path of 1-word packets keeps 0.18 of its 0.215 words a cycle
     - output_down_adapter and output_down_port (make check-streams)
   * - H7.5
     - the walkthrough of a charge blocked by a credit word left out the
       credit word of the charge's own path, which makes the charge stale
       and delays the next grant by one more cycle
     - minor
     - walkthrough corrected. charge_busy now stays high up to the cycle in
       which a waiting charge is written (Specification of usb4_tl, section
       Partner credit in the egress)
     - egress credit testbench (make check-egress)
   * - H5.6
     - the proposed Arbitration sentence called a candidate refused also
       while its output was locked by a packet still streaming
     - minor
     - a candidate is refused only when the output is free but down or
       short of credit (Specification of usb4_tl, section Arbitration)
     - output_down_adapter and output_down_port (make check-streams)

Finding H4
----------

H4 changed the specified behaviour: every header is checked against its
path's free room, and a packet that exceeds it is dropped and counted
(Interface of usb4_tl, section Credits). Its changed sections of the
Specification and the Interface went to a review of their own before the RTL
was merged. The review's findings are below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 6 32 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H4.1
     - a guard in the egress that took a partner's credit for a HopID only
       after its second sync since a core reset held back all credit after
       every reset, bring-up included: workload delivered 36 packets (data
       share 0), short_packets moved no 1-word packets, path_invalid
       timed out
     - R
     - the guard was dropped. The router that reset keeps its sources to the
       partner stopped until the partner's valid write, whose credit word
       replaces any older total (Interface of usb4_tl, section Reset of a
       link partner), and a partner of this design drops what exceeds a
       region
     - workload, short_packets, path_invalid, reset_core, partner_reset
   * - H4.2
     - the same guard sent the first two sync turns after a reset at one
       sync every 16 block pairs, and partner_reset failed on a sync earlier
       than due
     - R
     - removed with the guard
     - partner_reset
   * - H4.3
     - the guard counted syncs sent while the partner was still searching for
       alignment, so a partner's old credit could pass it
     - M
     - removed with the guard. A router that sends on old credit is now the
       case that the restart order excludes
     - none, the guard is not in the design
   * - H4.4
     - two refused packets and two headers of an invalid path in one block
       pair counted three drops in PORT_ERRORS
     - M
     - the drop count from tl_route to the register is two bits wide
     - restart_region_receiver and restart_region_partner (make check-link-restart)
   * - H4.5
     - a packet cut by a loss of alignment right after its header, and then
       refused, was counted twice
     - M
     - a packet cut in the cycle after its header's check is not counted
       again as refused
     - restart_region_receiver and restart_region_partner (make check-link-restart)

Findings K1 and K2
------------------

K1 (the first register request after a cfg reset that cut a PATH_COMMAND
was answered with that command's acknowledge) changed only the start of a
request in tl_regs. K2 (header-only packets left a port's egress short of
full) changed the grant pipeline: a port output can be granted in the cycle
in which its egress writes a charge that waited. K2 was reviewed after its
RTL was committed and before the closing run was judged. The review read
tl_egress, tl_alloc and their wiring and walked each case cycle by cycle: a
grant in the write cycle on the charged path and on another path, that
grant's charge meeting a credit word on either path, a stale cycle ahead
of the write, the queue's HopID tags, the incoming and queued word counts
of a credit sync while the charge path changes, a grant on a HopID above
31, and the sweep. It found the accounting exact in every case and no way
to grant more words than a path's avail allows. No formal proof was run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 6 32 22

   * - Finding
     - Case
     - Severity
     - Outcome
     - Covered by
   * - K2.1
     - the egress testbench's allocator granted only when no charge was new
       or waiting, so the new grant and its bound were not exercised below
       the top
     - serious
     - the bench grants in the cycle of a charge with the allocator's
       bound. Since the write ports of K2.3 no charge waits, and the copies
       that broke the waiting charge gave way to copies that break the
       write ports
     - egress credit testbench (make check-egress, make check-egress-fails)
   * - K2.2
     - the egress relies on the allocator never presenting a charge while
       one waits, and nothing in the egress checks it (pre-existing). A
       charge at the write cycle's next edge needs a grant in a cycle
       without charge_busy, so the two never meet
     - minor
     - no charge waits since the write ports of K2.3 (fe1624f)
     - egress credit testbench
   * - K2.3
     - a charge and a credit word share the egress's one write port of the
       path credits, so header-only packets cannot fill the link against a
       partner that sends credit words in more than about half of its words
     - serious
     - granted and spent of a path each have their own writer and clock gate
       (fe1624f, section Finding K2, the write port of the path credits)
     - header_only_fill_full (make check-streams)

Finding K2, the write port of the path credits
----------------------------------------------

The write ports of K2.3 changed tl_egress, tl_alloc and their wiring
(fe1624f): a path's granted and spent registers are written by a credit word
and a charge alone, and the allocator computes avail from both. In that
commit a credit sync read its spent total through the allocator's read port
while sync_read held the port output; since 4bf9b42 it reads through a port
of its own (K2.5). The change of fe1624f was reviewed after its RTL was
committed and before its layout. The review read tl_egress, tl_alloc,
tl_avail_pkg, tl_xbar and the wiring in usb4_tl, and the Specification's
sections on the egress, credit syncs, throughput, arbitration and restarts.
It ran an exhaustive simulation of the allocator's check and a testbench of
its own that streams packets of fixed lengths into the egress with no credit
words. It did not read tl_credit, tl_route or tl_ingress.

.. list-table::
   :header-rows: 1
   :widths: 7 33 6 32 22

   * - Finding
     - Case
     - Severity
     - Outcome
     - Covered by
   * - K2.4
     - sync_read is registered, so in the first slot after a packet a
       waiting sync was not ready and the next packet started. With
       back-to-back packets of 4, 8 or 12 words, which never end at a block
       end, no turn sync was sent after the first one
     - serious
     - mended in 6e28400. Since 4bf9b42 the sync needs no port of the
       allocator and goes ahead of the next packet in a data slot
     - egress credit testbench, turn phases (make check-egress), which fail
       on a copy whose sync gives way to ready packets
       (make check-egress-fails)
   * - K2.5
     - sync_read keeps the allocator off the port output for every cycle of
       the sync's wait, also while the port's own credit words take the
       slots
     - serious
     - it cost the throughput goal in run 049 (0.9965 words a cycle).
       Mended in 4bf9b42: the sync reads its path's spent total through a
       read port of its own, and sync_read is gone. Sign-off's bench check
       on the RTL of 4bf9b42 (--only design,bench) passed 32 of 32 items
       with 1 word a cycle
     - sign-off's bench (workload run), header_only_fill_full
       (make check-streams)
   * - K2.6
     - a partner's total far below the spent total reads as credit once
       the difference wraps in 10 bits, where it saturated before
     - minor
     - not changed. The credit is wrong until the sync answer in either form
       (Specification of usb4_tl, section Restart of a path)
     - egress credit testbench (window cases)
   * - K2.7
     - the Specification's sections on the egress, credit syncs, throughput
       and arbitration and the Interface's credit difference described the
       one write port
     - document
     - rewritten
     - by reading
   * - K2.8
     - a port output refused and passed over a candidate on the path of the
       charge of its cycle whose path held less than the charge and 33
       more, although it might cover its packet a cycle later. With no
       busy cycle left, inputs at one output waited 8 to 15 grants of
       others (found by the CI test on 2b6e76e)
     - serious
     - such a candidate is held for the cycle, not refused (f6f1ce1). Not
       laid out: the closing run's layout is of 2b6e76e
     - cfg_reset_cut_command (make check-link-restart), the crossbar share
       check of the top testbench
   * - K2.9
     - the top testbench took the granted total's jump at the sync answer
       after a receiver's restart as going back, once the sender no longer
       filled the restarted receiver's rows
     - minor (testbench)
     - the direction is not judged from the path's write to the first
       credit word after the next sync of its HopID (afccd34)
     - restart_region_receiver (make check-link-restart)

