Verification of the lane partition
==================================

The testbench tl_lane_tb places one tl_lane, named dut, between a model of
the PHY and a model of the top. It is written from the section Lane
partition (tl_lane) of the Interface of usb4_tl and checks every block in
both directions against the reference model in model/tl_lane_model.sv. Each
run prints one line per error and ends with BENCH PASS or BENCH FAIL.

Testbench
---------

The bench has four parts, each on the clock of the port it drives or watches.

.. list-table::
   :header-rows: 1

   * - Part
     - Clock
     - Function
   * - receive line
     - rx_clk
     - builds FEC frames of random 128-bit payloads (one block in four is a
       control block), encodes and scrambles them, adds planned symbol
       errors and sends the frames as 66-bit beats on phy_rx_data, starting
       at a chosen bit and block offset. It can drop bits to move the block
       boundary while rx_rst_n is low, and can give chosen frames two symbol
       errors or invalid sync fields (00 or 11) in their first blocks
   * - core reader
     - clk_core
     - counts core_rx_written pulses, requests blocks under the read rule,
       checks the four words of each block at their fixed latency and
       matches the block against the sent ones
   * - core writer
     - clk_core
     - counts core_tx_credit pulses and writes a random block whenever it
       holds a credit
   * - transmit line decoder
     - tx_clk
     - stores phy_tx_data, finds block and frame position, descrambles,
       requires zero syndromes and matches each block against the written
       ones

Clock periods are 941.176 ps for clk_core (taken from +period_ns) and
3.3 ns for rx_clk and tx_clk. Every run starts the three clocks at random
phases, and all resets are released at random times between 10 and 30 ns.
The random streams are the bench's own generators seeded from +seed, so a run
repeats exactly in both simulators.

Reference model
---------------

The model is a package of functions written from the sections Block format,
Scrambler and FEC frame of the interface document.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - gf_mul, gf_power, gf_log
     - arithmetic in GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
   * - key_stream
     - the 1,536 key bits of one frame, from an all-ones register
   * - frame_symbols
     - the 198 code word symbols of an unscrambled frame in code word order
   * - remainder, syndromes
     - the three check symbols by division by g(x), and S0 to S2 by
       evaluation at 1, alpha and alpha^2
   * - encode
     - a scrambled line frame from 12 payloads and block types
   * - add_error
     - adds an error value to one symbol of a frame
   * - decode
     - descrambles a line frame, classes it as clean, single error or
       uncorrectable, and corrects a payload or sync symbol when enabled

Check symbols come from the division and are tested by the evaluation, so
every frame the bench sends also checks the model against itself. The
model's class of each frame must equal the class the bench planned.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - delivered block
     - equals a sent block (after correction when lane_fec_enable is 1),
       and blocks arrive in line order
   * - read latency
     - core_rx_valid is high exactly in cycles 3 to 6 after the request
       cycle, core_rx_first only on the first of them, core_rx_ctrl equal on
       all four words and equal to the block type
   * - block count
     - unread blocks (written pulses less requests) never exceed
       DESKEW_DEPTH
   * - lost blocks
     - blocks missing from the delivered stream equal the lane_overflow
       pulses, and every run except the overflow run has none
   * - error pulses
     - lane_corrected pulses equal the frames with one error in a payload or
       sync symbol, lane_uncorrectable pulses equal all other frames with
       errors, leaving out a frame cut off by a loss of block lock
   * - liveness
     - at the end the last delivered block is within 48 blocks of the line,
       and every written transmit block has been sent
   * - receive lock
     - lane_rx_ready never rises while rx_rst_n is low, stays low for 64
       blocks after rx_rst_n rises or after a loss of block lock, and is high
       within 30 us
   * - lock loss
     - lane_rx_ready stays high through three uncorrectable frames in a row
       and through 15 invalid sync fields within 64 blocks. It falls within
       460 ns of the first bit of a fourth uncorrectable frame in a row or of
       a frame that brings the count to 16, and after it only blocks sent
       after that frame are delivered
   * - transmit frame
     - valid sync fields and zero syndromes in every frame while written
       blocks wait, blocks in write order with their block type
   * - transmit filler
     - every block on the line that was never written is a control block of
       zero payload, the fill of an empty transmit FIFO given in the section
       Words and packets of the interface
   * - transmit reset
     - from the second tx_clk edge of a transmit reset to its end, every
       half block on phy_tx_data is sync field 10 and zeros
   * - transmit rate
     - in runs at full rate, no filler block between two written blocks
   * - credits
     - no core_tx_credit while lane_tx_ready is low, at most TX_DEPTH credits
       held, and exactly TX_DEPTH held once the transmit FIFO has drained
   * - ready flags
     - each falls within 16 core cycles of its domain's reset, stays low
       through it, and stays high while only another domain is reset
   * - core reset
     - from the third core cycle of the reset to its end no ready flag, pulse
       or valid is high, and both ready flags stay low for the first two
       cycles after it
   * - lane_rx_ready at a core reset
     - low from the second core cycle of the reset, and rising no earlier
       than the eighth cycle after it (Specification of usb4_tl, section
       Ready flags around a core reset)
   * - unknown values
     - no X or Z on the core side control outputs from the fifth cycle after
       core reset, nor on a delivered word

Rules taken where the interface leaves a choice
-----------------------------------------------

The top drops its count of unread blocks while lane_rx_ready is low, because
the blocks not yet read are discarded on a receive reset and on a loss of
either lock. Written pulses seen while lane_rx_ready is low are counted and
printed, and none has been seen.

The frame whose judgement loses frame lock is judged while lock is held, so
it is counted by lane_uncorrectable. A frame in which block lock is lost is
never judged and gives no pulse. The frames that lead up to a loss of either
lock are delivered unchanged, and the lock loss discards the ones not yet
read.

A block written before lane_tx_ready is seen low after a transmit or core
reset may be sent or discarded. The ones that are sent form an unbroken run
at the head of the queue, and none of them may appear after a block written
later.

With lane_fec_enable at 0 a frame with one payload or sync symbol in error is
passed unchanged and counted by lane_corrected. A single error in a check
symbol is not a payload or sync symbol, so the frame is counted by
lane_uncorrectable with either setting. To keep the block type defined, a
sync symbol error in a frame that is passed unchanged only swaps 01 and 10.

Runs
----

Each run is one entry of the design description's plusargs, with
+period_ns appended by sign-off.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - +test=clean +seed=1
     - both directions at full rate, line aligned at bit 0 and block 0
   * - +test=slip +seed=2, +test=slip +seed=3
     - full rate from a random bit offset and frame position, so both locks
       are searched, on fill payloads. Then four receive resets, each moving
       the block boundary by 1 to 131 bits, must each end in lock within
       30 us
   * - +test=single +seed=4
     - lane_fec_enable 1, one symbol error in every second frame, rotating
       over payload, sync (any value) and check symbols
   * - +test=single_off +seed=5
     - the same with lane_fec_enable 0, blocks passed unchanged
   * - +test=double +seed=6
     - two symbol errors in every second frame, passed unchanged. Then three
       such frames in a row, which keep frame lock, and later four, which
       lose it, and the relock
   * - +test=overflow +seed=7
     - the top holds six unread blocks for 600 ns (no loss allowed), then
       stops reading for 400 ns (eight unread blocks, lane_overflow, no
       corrupted block), then for 800 ns reads only when twelve blocks are
       unread and after a random delay, so blocks keep meeting a full FIFO,
       then reads at full rate
   * - +test=rx_reset +seed=8
     - receive reset during the first lock search, with the core side
       already up. Then a receive reset with unread blocks in the FIFO, a
       block write in the first core cycle after rx_rst_n rises, and relock
       with only blocks sent after the reset. Then 15 invalid sync fields
       within 64 blocks (two frames, both uncorrectable), which keep block
       lock, five clean frames, and 16 in two frames, which lose it in the
       second, and the relock
   * - +test=tx_reset +seed=9
     - transmit reset in mid-traffic, a block request in the first core cycle
       after tx_rst_n rises, credits and transmit order after restart
   * - +test=core_reset +seed=10
     - core reset with unread blocks and a full transmit FIFO, both FIFOs
       emptied, first request and write at the first written and credit
       pulses. Then a second core reset with the transmit FIFO empty after a
       count of sent blocks of 6 modulo 8
   * - +test=clocks +seed=11
     - rx_clk and tx_clk at 3.267 ns against clk_core, both directions at
       full rate
   * - +test=random +seed=12
     - random read and write pacing with single errors at random frames

The fill payload of the slip runs repeats one word (0x00000107, the low half
of an idle word) in words 0 to 2 of every block and carries a block number in
word 3. The scrambled frame then shows valid sync fields at two wrong bit
positions in all twelve blocks (12 and 44 bits after the boundary), so the
lane can find block lock at a wrong bit and must leave it to find frame lock.
A lane without that exit stays without frame lock in both slip runs.

The pointers of the transmit FIFO count twice its depth, and the core side
restarts from the read pointer that the transmit side kept. The first core
reset leaves that pointer to chance, so the second one is made with it in the
upper half of its range.

Of the findings of the design review, R7 is covered by the three reset runs,
R4 (tolerated skew and overflow) by the overflow run, and M1 by the
full-rate runs. After a core reset the top holds
neither credits nor a written count, so the earliest legal access is in the
cycle after the first core_tx_credit and core_rx_written pulses, and that is
where the bench makes it.

Results
-------

The partition's RTL has not changed since run 032, which gave tl_lane
SIGNOFF PASS with the bench of c2f8e35. Its bench check passed the twelve
runs (17 of 17 items) and its gate-level check every run on both netlists
(24 of 24 items). The bench of 22d019a, which adds the lane_rx_ready check,
passed sign-off's bench check at 3cffb4d. Earlier seeds and run times are
in the run record Verification history.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result, run 032
   * - mutants over all modules
     - 26 of 30 caught
     - 27 of 30 (90%)
   * - mutants in control logic
     - 14 of 20 caught
     - 19 of 20 (95%)
   * - line coverage
     - 90%
     - 100%
   * - branch coverage
     - 90%
     - 100%

Four mutants survive, as run 032's counts show. They were found with the
bench of 11192cd, and the files that hold them have not changed since.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no run catches it
   * - tl_link_lane (line 27), transmit side
     - armed is set without waiting for core_up to fall
     - clk_core is 3.5 times as fast as tx_clk, so the core side has dropped
       core_up before the transmit side leaves its reset. The change only
       moves the rise of lane_tx_ready by a transmit cycle, and the interface
       gives no bound for it
   * - tl_link_core (line 60), transmit side
     - a lost link goes to state UP instead of FLUSH
     - armed and linked of the transmit side fall together, so the state
       leaves UP in the next cycle and the restart is one cycle later
   * - tl_tx_fifo (line 141)
     - full is ignored on the first word of a block
     - the FIFO is full only when the top writes without a credit, which the
       interface forbids
   * - tl_fec_decoder (line 304)
     - the read-out of a frame never stops
     - a read-out outlasts its frame only when frames come with a gap, which
       happens only during the frame search, while nothing is delivered

Not covered
-----------

The outputs core_rx_first, core_rx_ctrl and core_rx_data are not checked
while core_rx_valid is low, because the interface does not define them there.
phy_tx_data is checked during a transmit reset. From the end of the reset
until the bench finds frames again, which covers the first frame after it,
the line is not checked. scan_out is not checked, because chains are stitched after
placement.

A request or a write in the cycle a reset ends on its own interface is not
made, since the read and credit rules forbid it. Requests in flight when
rx_rst_n falls, or when lane_rx_ready falls at a lock loss, are not made
either, so the outcome of a block requested just before is not checked. A
write without a credit is never made. Frequency offsets are limited to the
clocks run, and two lanes of one port are left to the top's testbench.
