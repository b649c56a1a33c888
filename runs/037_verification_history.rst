Verification history
====================

This record keeps how the top testbench and its findings came to their
present state: trials of the bench, checks seen failing on faulty copies of
the RTL or the bench, and the figures of benches and RTL that have since
changed. Verification of usb4_tl states the bench and its results as they
stand and cites this record where the history matters. No run was made for
this record; every passage names the commit or run that gave it.

Bring-up point
--------------

Receive resets are released three half blocks into a transmitted frame.
With the bench of 51eaee7 the link came up in 1,727 core cycles in
Verilator. Other release points were tried on the RTL of 99ce61b, where
they only lengthened the lock search.

Workload paths
--------------

The workload uses one path of 256 credits a port, which gave the highest
data share with the bench of 51eaee7. Four paths of 64 credits gave 0.28 to
0.36 and two paths of 128 gave 0.37 to 0.52, because an adapter's single
receive FIFO stops at a head packet whose path has run out of credit and
holds the packets for the other paths behind it.

Control word fields and the align marker
----------------------------------------

The checks of the zero fields of the control words and of the marker of the
lane pairing (bench of ea0280f) were each seen to fail once on a copy of
the egress, in the simulator, as recorded at 286f80b. With the marker on every control word, workload failed at the
first idle word (a500000000000176). With no marker (the egress of the RTL
of ee4b648), skew found no lane pair within 20 us and no port aligned.

Crossbar arbitration (finding C2)
---------------------------------

Trial runs recorded at 8e21d9b had shown port inputs that waited 15 or more
grants at adapter 2's output, with its credits returning one a cycle, an
entry of the weakness list of Verification of usb4_tl until the fix. The
share check was added on the RTL of 99ce61b and failed there in the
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
fix (2d8b8fc, 3f543b1) keeps the turn after the last input granted and
holds an ingress request until it is granted or refused for credit. Before
and after, in Verilator with seed 1:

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
and 0.514 words a slot) were unchanged by the fix. In the workload 73
packets waited for a grant and none saw a grant of another input, because
no two inputs there hold packets for one output for long. The share check
was also seen to fail on a bad arbiter. In a copy of the fixed RTL whose
turn never moves (a fixed priority from input 0), arbitration failed with
"crossbar input 2 waited 13 grants of other inputs at output 6" and blocked
with "crossbar input 5 waited 64 grants of other inputs at output 3", while
the workload passed. Sign-off's bench check passed the ten runs of that
bench on the fixed RTL (30 of 30 items, 152 s with three cores). In the
simulator the check also failed on 99ce61b in arbitration alone (inputs 0
and 1 waited 21 and 24 grants), and the ten runs passed on the fixed RTL,
with at most 7 grants of other inputs in arbitration (6,106 cycles), 4 in
reset_lanes and 0 to 2 in the others.

A sign-off run of bench, coverage and mutants on the fixed RTL, with the
default draw, covered 98.3% of lines and 98.0% of branches, and caught 27
of 30 mutants over all modules (bar 26) but 13 of 20 in control logic (bar
14), so the mutant check failed. The change of tl_alloc moved the draw. The
survivor tl_alloc.sv:91 of 99ce61b (the round robin of adapter 2's output
after a grant to a port input) was no longer drawn, and a new tl_alloc
mutant (an adapter output always refusing, in src_blocked) was caught by
errors. The control draw took in tl_fec_decoder.sv:295 instead, lane 2's
raw_valid held high while block lock is low, which no run catches.

Transmit restart and check-bit counts (findings C1 and C3)
----------------------------------------------------------

A trial of reset_lanes delivered a packet with wrong high-lane words after
a transmit reset of lanes 2, 3 and 7 (finding C1). It came from the lane's
transmit output during and after its reset, and cea1a96 mends it in the
lane. Lane 2's count under check-bit errors after its restart (finding C3)
was a fault of the bench: it read STATUS before the receiver had seen the
restart, and lane 2 was still searching for block lock when the errors
began, so it could neither lock nor count. The six packets from adapter 2
to itself that the C1 trial lost were not seen again. Packets sent before
the receivers lock again are lost by design, and the bench of cea1a96
expects packets only after that point.

Restart of a partner's path (finding C4)
----------------------------------------

partner_reset holds the restarted path's sources as the restart order
requires. A copy of the bench without that wait failed the run's check
(granted total 128 where 161 was due, in the simulator).

Reset inside a partner's packet (finding D3)
--------------------------------------------

Finding D3 was reasoned out first and could not be shown while every
payload word failed the HEC. With payload drawn at the random rate (bench
of ac211c2), reset_mid_packet plays a partner stream built by the bench to
one port's receive pins across the router's core reset. The port confirms
its alignment at an align pair inside one of the partner's packets, whose
next word is a data header of legal length. On the RTL as it stood
(ac211c2) the port took that word as a header. The false packet was
dropped, its path being invalid, but control block pairs did not end it,
and it took the first packet sent on the port after the paths were written
valid. The run of ac211c2 printed, in the simulator:

.. code-block:: text

   BENCH ERROR 6770000 ns cycle 7187: first packet 40000000 on port 0 after the core reset not delivered to adapter 2
   BENCH ERROR 15309000 ns cycle 16252: first packet 00000000 on port 3 after the core reset not delivered to adapter 1

The run of ac229ec, which adds the checks of the review of the changed
sections, failed on the RTL of ac211c2 as well. Its sync boundary lost the
first packet, and with each of the three boundaries the false header was
counted as a drop for an invalid path. The abort and zero boundaries ended
the false packet on that RTL, so their first packets arrived:

.. code-block:: text

   BENCH ERROR 2921000 ns cycle 3102: words of the partner stream before its packet boundary: port 0 counts 1 invalid path drops, expected 0
   BENCH ERROR 6840000 ns cycle 7261: first packet 40000000 on port 0 after the core reset not delivered to adapter 2

From 62ececb tl_route takes no data block pair after a core reset until a
credit sync, an abort word or a zero word arrives in a control block pair,
and tl_egress holds its first data block pair until it has received such a
credit sync and answered it.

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

These figures came from the simulator (Verilator 5.046) built by hand with
the kit's cell models and run one run at a time with seed 1, not from
sign-off. The egress hold moves the start of traffic after bring-up, and a
first version that sent the answering sync only at the next turn delayed it
by up to a sync interval. blocked then failed its 0.95 bar (open paths fell
from 0.545 to 0.510 words a slot), because the backlog left at the hold went
out inside the first window. With the answering sync sent at once it gave
0.534 and 0.514, against 0.533 and 0.516 before the change.

Sign-off's bench check at ac229ec (``--only bench``) passed all twelve runs
of that bench (32 of 32 items). reset_mid_packet took 8,287 core cycles and
1.7 s there, and the twelve runs 38.7 s together against the budget of
40 s, on a machine shared with other simulations, where reset_lanes alone
took 12.4 s.

Start from ones (finding D4)
----------------------------

Sign-off's gate-level check runs every bench run from three random starts
and from every register at one. In run 032, skew failed from ones on both
netlists of the top: port 2 reported no alignment at bring-up and its lane
4 dropped 255 blocks. The same case failed on the RTL started from ones
(+verilator+rand+reset+1), which the bench check of sign-off does not use.
The fault was the bench's. An align word of sequence 0 then had an all-zero
high half, as have idle words and the zero-payload fill blocks that a lane
sends before its first frame (finding C1). Started from ones, the bench's
decoder of the transmit lanes locked early enough to see that first align
word, and its pair search took a fill block of lane 5, sent 10 half blocks
earlier, as the partner of lane 4's align block, whose HEC passes on a zero
high half. It measured port 2's transmit skew 33 ns wrong and set 15 blocks
of skew at the receiver, beyond the tolerated 10, and the aligner searched
again at every align interval, as it must. With the bench of 8d1fc73 the
pair search started only on an align word with a nonzero high half, and
every item of the gatesim check passed on run 032's netlists, skew from ones
included.

The decoder locked early because it searched for the block phase while the
lanes were still in their transmit reset, when either phase passes, and the
phase it kept came from the lanes' output before the reset acted. From
zeros it kept the wrong one and locked about 60 blocks later, after the
first align word. No register of the design was seen to need a reset value
for this case. From e8d378c (finding D4) the decoder reads a lane only from
the first release of its transmit reset, and skew and reset_lanes gave the
same cycles from zeros, ones and random starts on that bench, and passed
from ones even without 8d1fc73's pairing condition. With the marker of
finding D5 (973557b) the pair search starts again on every align word,
sequence 0 included.

The failing run, skew with +verilator+rand+reset+1 on the bench of 44aefa0
and the RTL of ee4b648 in the simulator, printed these lines. The last two
came from a copy of that bench with prints in its pair search and skew
setting.

.. code-block:: text

   BENCH ERROR 30246000 ns cycle 32109: bring-up: STATUS is 001bffff
   BENCH ERROR 40406000 ns cycle 42895: 255 and 0 blocks dropped on lanes 4 and 5 at the tolerated skew
   probe port 2 paired at cycle 200: low index 46 cycle 158, high index 36 cycle 123, high word 00000000
   probe port 2 transmit skew -33.0 ns (-10 halves), line depths 8 38

Align word of sequence 0 (finding D5)
-------------------------------------

The aligner's false match of an align word of sequence 0 against an idle or
fill block of the other lane was shown by align_zero, where ports 0, 1 and
2 aligned one or two align intervals after port 3. From 973557b align words
carry the marker A5 in bits 63:56, and the aligner compares only marked
high halves.

Writing a path invalid (finding D2)
-----------------------------------

path_invalid was added for finding D2 and first run with the bench of
a276aac on the RTL of ee4b648, which raised the ingress's path reset only
for a valid write. The four packets that the region held and ten 1-word
packets looked up before the write reached adapter 2 once it had credits,
and their frees sent a credit word for the invalid HopID (sign-off's bench
check, 31 of 32 items passed):

.. code-block:: text

   BENCH ERROR 4377000 ns cycle 4647: adapter 2 got unknown packet 000000000182807e
   BENCH ERROR 4377000 ns cycle 4647: adapter 2 got packet 00000000 that was aborted or had a corrupted header
   BENCH ERROR 7195000 ns cycle 7638: adapter 2 got 26 words from port 0's path 16 after it was written invalid
   BENCH ERROR 7195000 ns cycle 7638: port 0 sent a credit word of total 90 for invalid HopID 16

From e5d6765 tl_route resets the region for a write of either value and
drops what of the path it takes in during the write's cycle, and tl_ingress
stops the requests of stale records and flushes them. With the bench's
write timing the ingress held one record of path 16, refused for adapter
2's credit, when the reset came. Its request fell in the next cycle and the
record was flushed two cycles after the reset. This was seen with probes of
internal signals in a copy of the bench, which the bench itself cannot
have, since it drives only the ports.

In sign-off's bench check of 865c344 path_invalid passed in 27,258 core
cycles (4.6 s), with 31 of its 44 packets of path 16 dropped at the lookup
and the rest discarded in the region, and the twelve runs of that bench
took 33.4 s of simulation together (bench budget 40 s).

The bench of f3b8f0b watches adapter 2 for 1,000 cycles after it gets
credits, where it watched for 3,000, and counts the sync of the restarted
path from 200 cycles after the valid write. On a copy of the RTL with the D2
change of tl_route and tl_ingress taken out again, the shorter watch still
failed, the first discarded packet arriving 9 cycles after the bench began
to give credits (simulator with sign-off's build options, run
registers,path_invalid):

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

Results of earlier benches
--------------------------

Run 032's table in Verification of usb4_tl (section Results) gives the
bench of c2f8e35. The figures below came from other benches.

.. list-table::
   :header-rows: 1

   * - Bench, RTL
     - Where
     - Figures
   * - 99ce61b, RTL of 99ce61b
     - Verilator
     - ten runs 17.4 s, reset_lanes 30,299 core cycles
   * - 2b09784, RTL of cea1a96
     - sign-off's bench check
     - eleven runs 23.4 s (21.8 s before the checks of the mutants
       tl_adapter_in.sv:144, tl_fec_decoder.sv:244 and tl_block_sync.sv:81
       were added), bench_cycles 7,880. reset_lanes 72,714 core cycles
       (ending at 69 us of simulated time) and registers 11,060, the other
       runs as in run 032. Seconds: workload 1.2, short_packets 1.3,
       blocked 1.2, skew 2.0, clocks 1.3, errors 1.4, reset_core 1.1,
       reset_lanes 10.0, registers 1.2, arbitration 0.5, partner_reset 2.0
   * - 2b09784, RTL of cea1a96
     - simulator
     - reset_lanes 72,746 core cycles, registers 10,819, workload
       data_share 0.631
   * - ac229ec, RTL of 62ececb
     - sign-off's bench check
     - twelve runs 38.7 s, reset_mid_packet 8,287 core cycles and 1.7 s
   * - 6d0dffa, RTL of 62ececb and 973557b
     - sign-off's bench check
     - thirteen runs pass, align_zero and reset_mid_packet among them
   * - 865c344, RTL of e5d6765
     - sign-off's bench check
     - twelve runs 33.4 s, path_invalid 27,258 core cycles and 4.6 s
   * - 3cffb4d, RTL of c2f8e35
     - sign-off's bench check
     - twelve runs 33.5 s on a loaded machine, skew_limit 47,682 core cycles
       and 7.3 s, ending at 46 us of simulated time. The other eleven runs
       gave run 032's cycles, and the partition's bench check of the same
       commit passed its twelve runs
   * - dee5f5b, current RTL
     - simulator
     - reset_lanes 51,647 core cycles with the joint sync waits, against
       72,725 before. registers and path_invalid in one run 22,879 with the
       restarted path's sync counted from 200 cycles after the valid write,
       against 36,642 for the two run alone with 1,000
   * - f3b8f0b, current RTL
     - simulator
     - skew, skew_limit and align_zero 65,533 core cycles with a hold step
       of 40 cycles, 74,492 with 200. All eleven runs pass, 29.2 s together
       on a lightly loaded machine

Run time of the joined runs
---------------------------

The findings D2 to D6 brought the bench to fifteen runs, beyond sign-off's
twelve, and to about 42 s of simulation on a loaded machine (30.3 s for
thirteen runs in sign-off's bench check of 6d0dffa, 4.6 s for path_invalid
at 865c344 and 7.3 s for skew_limit at 3cffb4d). From dee5f5b a run carries
several tasks, eleven runs where there were fifteen. Joining tasks into
runs costs 20 core cycles between two tasks and saves only the start of a
process. The time came from waits that were longer than their checks, and
dee5f5b and f3b8f0b cut them:

* reset_lanes waited for the syncs of HopIDs 23 and 24 on ports 1 and 2 one
  after another. A sync that came during an earlier wait was missed, and
  the four waits took 34,809 core cycles, about two and a half turns. Taken
  together they take one turn.
* path_invalid counted the sync of its restarted path only from 1,000
  cycles after the valid write, and the turn had passed HopID 16 some 450
  cycles after the write, so the run waited a whole turn (13,784 cycles).
  The count now starts 200 cycles after the write.
* skew_limit held its fourteen receive resets 13,040 cycles in all, which a
  step of 40 in place of 200 cycles brings to 3,280 (section Mutants).
* path_invalid watched adapter 2 for 3,000 cycles after it got credits,
  where a discarded packet arrives within 9 (section Writing a path
  invalid (finding D2)). It now watches for 1,000.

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
sign-off's bench check of that commit (Verification of usb4_tl, section Run
time).

The per-task watchdog was tried with +watchdog_us=10 in the simulator on
the bench of f3b8f0b. The run of registers and path_invalid ended at 20 us
with "watchdog expired after 10 us of task path_invalid", registers having
taken 9.3 us.

Coverage
--------

In the CI run of 0cf138e the ten runs of the top bench then defined covered
97.9% of the RTL's lines and 97.6% of its branches, and the lane bench 100%
of both. A sign-off run of coverage and mutants at 1e5ad75, with eleven
runs (partner_reset without its path restart, which b203932 added), gave
the same 97.9% and 97.6%. On the RTL of 188e058 the top bench covered 97.9%
of lines (1,781 of 1,819) and 97.7% of branches (790 of 809) in a run of
sign-off's bench, coverage and mutant checks. On the RTL of cea1a96 the
bench of 8e638b0 covered 1,793 of 1,831 lines and 794 of 813 branches in a
run of the coverage and mutant checks, and the bench of 2b09784 98.4% of
lines (1,801) and 98.2% of branches (798) in a run of the coverage check.

Mutants
-------

Sign-off's mutant check (lock, design, bench and mutants, with the default
draw) caught 26 of 30 mutants over all modules (bar 26) and 14 of 20 in
control logic (bar 14) with the ten runs on the RTL of 99ce61b. The nine
runs before them caught 23 and 11. The new catches were a ready bit of a
path reset while another path of the port holds packets (arbitration), bit
7 of a lane's uncorrectable count (reset_lanes), a lane's uncorrectable
pulse synchronizer (errors), the sync turn (arbitration), a realignment of
port 2 with its low lane kept running (skew) and a head pointer gate of one
path (arbitration). The same run at 1e5ad75 caught 26 of 30 and 14 of 20
with the same survivors, tl_route.sv:150 having moved to line 155.

The same check on the RTL of 188e058, with the bench of e106082, caught 25
of 30 over all modules, one short of the bar, and 14 of 20 in control logic.
The new survivor was lane 7's tl_tx_gearbox.sv:33 with 'running && rst_n'
inverted, which sends the stale half block through a transmit reset. The
bench of ae44afb checks every lane's line during a transmit reset (control
halves of zeros from the reset's fourth tx_clk edge to its end). That
mutant, made by hand, failed reset_lanes in the simulator at the joint reset
of lanes 2, 3 and 7 (cycle 5,476), and so did the RTL of 99ce61b. Run again
with the bench of ae44afb, the mutant check caught it in every run already
at bring-up and gave 26 of 30 over all modules and 14 of 20 in control
logic.

At 8e638b0 (RTL of cea1a96), with eleven runs, a run of the coverage and
mutant checks caught 27 of 30 over all modules and 13 of 20 in control
logic, one short of the bar. Two of its control survivors changed behaviour
that the bench can hold the block to, and the bench of 2b09784 added checks
for them:

* registers: once adapters 0 and 1 have gone down inside packets and come
  back up, adapter 1 sends an idle word and a data header of 40 words ahead
  of its next packet. The interface allows neither on an adapter stream and
  does not say what becomes of them. The block drops each word alone, as a
  link drops a header with a bad HEC, and the bench requires that the
  packet behind them is delivered within 2,000 cycles with all eight
  credits back. With tl_adapter_in.sv:144 ('!aborting' inverted in adapter
  1's drop) such a word is never dropped, because aborting is only ever set
  together with streaming, and adapter 1's stream stops behind the idle
  word.
* reset_lanes: at its end, lanes 3 and 7 restart their receivers on one
  repeated frame of control blocks with correct check bits. Scrambled bits
  20 and 21 differ in every block, and so do bits 86 and 87. The stream is
  played 20 bits into each half, where the block search starts after a
  reset, so the search meets a false sync field first and takes block lock
  there without a frame. Both lanes take 12.5 us to both locks. With
  tl_fec_decoder.sv:244 lane 3's count of frames searched never moves and
  the false lock is kept. The same stream on lane 7 also answers
  tl_block_sync.sv:81, a survivor of the draw over all modules, with which
  lane 7's retry stays pending and ends every block lock that follows.

Each of the three mutants was made by hand in a scratch copy of the RTL, in
its own instance only (a renamed copy of the module for u_adapter_in_1,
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
so it failed there. The bench of 44aefa0 caught 15 of 20 of the same draw
(a run of bench and mutants on that bench). Run 032's survivors were those
that the survivor table of Verification of usb4_tl listed at 19375fc
(tl_ingress.sv:372 and :650 at lines 369 and 644 of the later RTL,
tl_route.sv:150 at 155, tl_alloc.sv:91 not drawn), and lane 2's
tl_fec_decoder.sv:295.

Finding D6 took up the two alignment survivors and tl_lane.sv:183. The
bench of 3cffb4d added skew_limit, whose resets were held 200 core cycles
longer each round. The step was tried on a scratch copy of the RTL with bit
7 of entry 5 stuck at 0 in the aligner of every port, in Verilator with
sign-off's build options and the bench of dee5f5b, whose +hold_step sets
the step. skew_limit alone caught it with steps of 0, 20,
40, 100, 120 and 200 core cycles and missed it with 60 and 80. The run of
skew, skew_limit and align_zero caught it with 200 (bench of dee5f5b) and
with 40 (bench of f3b8f0b), every port aligning 1,350 ns after its lanes at
6 blocks, where the design gives 945 ns with 40.

Each of the three mutants of finding D6 was made by hand in a scratch copy
of the RTL, in its own instance only (a renamed copy of the module), and
the runs were made in Verilator with sign-off's build options and seed 1.
The two alignment mutants taken from the netlist of sign-off's draw gave
the same outcome, and so did lane 7's tl_lane.sv:183 in the top's
reset_core run.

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
3cffb4d (twelve runs, default draw, the same draw as run 032's), caught 29
of 30 over all modules (bar 26) and 15 of 20 in control logic (bar 14), and
passed. skew_limit caught tl_lane_align.sv:258, and no proof replaced a
mutant. The survivors were tl_lane.sv:183 over all modules, and
tl_ingress.sv:369 and :644, tl_fec_decoder.sv:295, tl_route.sv:155 and
tl_lane_align.sv:275 in control logic.

Sign-off's mutant check of 25baeb8 (bench and RTL of 88921a9, eleven runs)
drew from the RTL of findings D2 and D3, and the draw moved. Its survivors
correspond to the earlier ones as follows. The survivor at
tl_lane_align.sv:281 acts on port 1's history markers rather than port 3's
history control, and it was not analysed further.

.. list-table::
   :header-rows: 1

   * - Survivor of 25baeb8
     - Draw
     - Survivor of 3cffb4d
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

Lane partition testbench
------------------------

With the bench of 11192cd all twelve runs of the lane partition's
testbench passed in Verilator and in the simulator. Seeds 20 to 34 of every
test passed in Verilator, and so did seeds 35 to 134 of the double,
overflow, rx_reset and core_reset runs. Verilator (--binary --timing, 4
build jobs) built the bench in 31 s and ran the twelve runs in 3.5 s, and
the simulator, which builds with each run, took 3.4 s for them. Sign-off's
checks on that bench caught 27 of 30 mutants over all modules and 19 of 20
in control logic (one more proved equivalent), and covered 539 of 539 lines
and 234 of 234 branches.

Hold buffer names
-----------------

Hold repair was seen to name every buffer and delay cell that it inserts
``hold<N>`` on a scratch database (the placed lane, a quick clock tree,
then ``repair_timing -hold``): all 1,419 inserted cells were named
``hold<N>``, 909 BUFx4 and 510 BUFx2. The hold buffer check of Own checks
rests on that prefix.
