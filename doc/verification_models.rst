Verification models of usb4_tl
==============================

Per-path ordering and credit flow control are the protocol that usb4_tl
implements, so they are model-checked in Murphi apart from the RTL. Two
models were written from the Interface of usb4_tl and the plan before the
RTL of tl_route, tl_ingress, tl_credit and tl_egress was relied on:

* model/credit_messages.m, the messages between two routers on one link,
* model/credit_pipeline.m, the credit update pipeline of one port, cycle by
  cycle.

They are checked with rumur (Debian package rumur), whose C output is
compiled with gcc -O2 -mcx16. ``make model`` builds and runs both into
build/model/ and fails if either fails or if rumur is missing.
``make model-counterexamples`` switches each rule of the specification off in
turn and fails unless the run then finds its counterexample, which shows that
every check can fail. Neither runs in CI.

Message model
-------------

Router A sends data packets on two paths to router B over one link. B stores
them in a region of two rows per path, lets them leave, and returns credit
words. B also sends packets of its own on a third path, so that its credit
words meet packet words on the return link. Every word carries a flag for a
control block pair, and the receiving side of each router parses packets
from data block pairs only. A word that its receiver does not expect in its
state is an error: a header inside a packet, a payload word outside one or of
another packet, a credit word or credit sync in a data block pair inside a
packet, or a packet out of order on its path.

.. list-table::
   :header-rows: 1

   * - Part
     - Modelled
   * - A's egress
     - per path: partner's granted total, spent total, count of words sent.
       One granted packet at a time, sent word by word. Credit syncs for the
       paths in turn, only between packets, with the sent count. An adapter
       going down after the first word ends the packet with an abort word
   * - link
     - one word in flight each way, in order. A whole packet, a credit word
       or a credit sync may be lost
   * - B's ingress
     - per path: queue of words, rows with the half-row rules, open row,
       packet leaves when complete and its path is not blocked
   * - B's credit unit
     - granted and received totals per path, with the updates of the
       specification's table applied at once, a pending credit word per path,
       a credit word in a control block pair inside one of B's packets
   * - reset
     - core reset of A or of B alone, both ends then restarted by the
       connection manager in the model's order, an abort word first from
       the router that reset (section What the models leave out)
   * - restart at one end
     - a path of B written invalid and then valid, its totals at any offset
       against A's, which keeps its own. A core reset of A with B's paths left
       open and A's sources not stopped, A's totals at any offset against
       B's. B checks every header against the path's free room
   * - blocking
     - path 1's output may be blocked for good at any point

Checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Property
   * - ownership
     - invariant and assertions
     - A's window plus the words granted and not yet stored never exceeds
       the free room of B's region, in words and in rows (not checked on a
       path once one end has restarted alone, whose sender is then out of
       step by design)
   * - region
     - invariant and assertions
     - a region never holds more words than its rows, and no word is stored
       beyond them, whatever A's totals
   * - free room
     - invariant
     - B's granted less received total equals its free room plus the words of
       an unfinished packet
   * - data and order
     - assertions
     - every payload word belongs to the packet in progress, every header of
       a path follows the last one delivered (skipping only lost packets)
   * - no lost or duplicated credit
     - invariant and liveness
     - the ownership bound from above, and from every state A can get its
       whole allotment of each path back (path 1 only when not blocked)
   * - freed credit returned (R12)
     - invariant
     - on a path with no credit word pending, in flight or lost, A's view of
       the granted total equals B's
   * - no deadlock
     - liveness
     - the credit liveness above: every path can move again from every state

Pipeline model
--------------

The model advances tl_credit by one clk_core cycle per rule. Each cycle takes
one event from the receive side (last word of a packet, a credit sync, a
path written valid, or the header of a one-word packet, counted only if the
path has a free credit), one free from the ingress buffer, and whether the
egress takes the waiting credit word. It holds the credit RAM with its
registered read and the collision of a read with a write to the same path in
one cycle, the issue, update and write stages, the near and far forwards, the
free held while a link event takes the cycle, the credit word register with
its merge, and the pending set with its zero-update reissue. It starts with
the RAM cleared, as after the sweep, and has no stall or bypass beyond those
of the specification.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Property
   * - counts
     - invariant
     - the credit RAM entry of every path without an update in flight equals
       the totals computed from the events in their order
   * - forwarding
     - assertion
     - an update never uses read data that met a write of its own path
   * - merge
     - invariant
     - a waiting credit word of a path without an update in flight carries
       the path's granted total
   * - freed credit returned (R12)
     - invariant
     - a path with nothing in flight, nothing pending and no waiting word has
       had its granted total taken by the egress
   * - no deadlock
     - liveness
     - from every state the pipeline can drain, with no pending path and no
       waiting word

Sizes and runs
--------------

Both models use the smallest sizes at which the rules collide, and both keep
only differences of totals: after every step each path's totals are shifted
so that its received total is zero. The checks depend on differences only,
so the shift loses nothing, and a total restarted at zero is placed at every
possible offset against the other end's totals.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
   * - messages
     - two paths of two credits and two rows, packets of one or two words,
       totals modulo 4, packet numbers modulo 2, one word in flight each way,
       one credit sync on the link at a time, at most one lost packet in a
       row on a path
   * - pipeline
     - two paths, counts of one word, sync totals equal to the received total
       or one ahead, totals modulo 3, headers of one-word packets only

The message model with every event at once is too large to finish, so it
runs five times, each with a part of the events:

.. list-table::
   :header-rows: 1

   * - Run
     - Events
     - States
     - Time
   * - messages, losses
     - lost packets, credit words and syncs, aborts, path 1 blocked
     - 5,166,448
     - 241 s
   * - messages, resets
     - reset of either router with the restart at both ends, aborts
     - 2,227,020
     - 147 s
   * - messages, path restart
     - path 0 restarted at B alone, once, packets on path 0 only
     - 240,962
     - 6 s
   * - messages, partner reset
     - core reset of A with B's paths open, once, packets on path 0 only
     - 1,367,870
     - 34 s
   * - messages, framing
     - B's own packets on the return link, aborts, path 1 blocked
     - 648,000
     - 46 s
   * - pipeline
     - every event in every cycle
     - 466,461
     - 208 s

The message model gained the check of every header against the free room
and the two runs with a restart at one end. Its states and times are those
of single runs of ``make`` at that change, with MODEL_THREADS=2 for the
losses, path restart and partner reset runs and 1 for the resets and framing
runs, on a shared 15-core machine, and include the liveness proofs, which
take most of each run. All five passed. The restart abort now also restarts
the order check behind it, which took the resets run from 2,345,195 to
2,227,020 states. The pipeline model gained the header of a one-word packet
as an event, and its run, with MODEL_THREADS=2, passed too.

What the models leave out
-------------------------

* Losses, resets and B's own packets never occur in one run, so a reset
  during a loss repair or a credit word of a restarted path meeting B's own
  packet is not checked. The resets run can also reach a full window by a
  reset, so its liveness check says less than that of the losses run.
* Losing part of a packet is not modelled. A lost block inside a packet
  leaves the receiver taking later words as the packet's payload, which the
  transport layer cannot detect, and its credits are still repaired by the
  next sync.
* After a loss of alignment the receiver is assumed to resume at the next
  packet boundary, which the position in the align word gives it
  (Specification of usb4_tl, section Restart of a path). The count from
  the position is not modelled.
* One word in flight each way means that two credit words of one path are
  never on the link together.
* The pipeline model has no clearing sweep, no path written invalid, and
  counts of one word only. The sweep is run by the reset_core task of the
  top testbench.
* Neither model has the crossbar, the allocator, the egress queue or the
  link block timing. The egress is one granted packet at a time.
* The restart of a path takes the drain as a condition (both links empty and
  the egress idle), not as a time.
* The restart abort is one message. In the design it is the first all-zero
  word of the zero payload control blocks that the restarting router's lanes
  send, which the partner's receiver takes as the end of the packet in
  progress.
* The sending end restarts with its totals at zero. The order of the
  Interface of usb4_tl (section "Reset of a link partner") keeps the totals
  of the sender that did not reset and holds its sources until its next
  credit sync is answered. That wait is not modelled, and is run only by
  the partner_reset task of the top testbench.
* The runs with a restart at one end restart path 0 only, once each, and
  send packets on path 0 only, because with both paths they did not finish
  in five minutes. Packets of at most two words take as many rows as
  credits, so these runs cannot tell a check of rows from a check of words.
* The pipeline model checks the headers of one-word packets only, whose
  check and count are one update. The check of a longer packet's header,
  which counts nothing, and the cancelled end or abort of a refused packet
  are left to the restart region tests of the top testbench.

What the models found
---------------------

The models found no fault in the rules as the specification states them. The
counterexamples below come from switching one rule off each; ``make
model-counterexamples`` finds all of them. Each is a case for the benches.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 20

   * - Counterexample
     - Rule switched off
     - What fails
     - Top testbench task
   * - sync_answer
     - a credit sync is answered by a credit word
     - a credit word that returned a path's whole allotment is lost, the
       path goes quiet, and its credits never come home
     - errors
   * - sync_count
     - the sync counts words gone from the egress
     - a sync from the spent total, sent while a granted packet is still in
       the egress, returns the packet's credits before it arrives (overflow)
     - workload
   * - sync_boundary
     - no sync between the words of a packet
     - a sync in a control block inside a packet counts its arrived words as
       lost and returns their credits (overflow)
     - workload, registers
   * - return_threshold
     - every free asks for a credit word
     - with a threshold of two, one freed credit on a quiet path is never
       returned (R12)
     - workload
   * - row_credit
     - one row per credit
     - two credits to a row: two 1-word packets of one path split by a half
       row write need two rows of a one-row region
     - blocked
   * - half_row
     - half row written at a packet's end
     - with a path of one credit and the other path blocked, a 1-word packet
       waits in its open row for good
     - blocked
   * - abort_count
     - the sync counts an aborted packet's unsent words
     - their credits never come home
     - registers
   * - credit_block
     - a credit word inside a packet goes in a control block pair
     - the sync answer placed in a data block pair inside B's own packet is
       taken as payload
     - registers
   * - restart_abort
     - the partner ends a packet cut by a reset before the next word of the
       router that reset
     - the partner, inside a packet cut by the reset, takes the next word as
       its payload
     - partner_reset
   * - restart_ends
     - a path restarts at both ends in order
     - a restart at one end leaves the other end's totals unrelated, with no
       credit word on its way
     - reset_core
   * - room_check
     - every header is checked against the path's free room
     - a path restarted at B while A keeps its spent total: the credit word
       of the valid write gives A a window against its old total, and its
       packets overflow the region
     - the restart region tests
   * - room_check_reset
     - every header is checked against the path's free room
     - A resets and takes B's credit word with the old granted total as
       credit, and its packet overflows the region
     - the restart region tests
   * - forward_near
     - forward from the update stage
     - two frees of one path one cycle apart lose a count
     - short_packets, 1-word packets of one path
   * - forward_far
     - forward from behind the write stage
     - two frees of one path two cycles apart read the entry being written
     - short_packets, 1-word packets of one path
   * - merge_waiting
     - a later total replaces a waiting credit word of its path
     - the waiting word leaves with an old total
     - workload
   * - reissue_pending
     - pending paths get a zero update
     - a free of one path while another path's word waits is never sent
     - short_packets ending in silence
   * - hold_free
     - a free never merges into a header's update
     - a free merged into the update of a refused one-word packet is lost
       with the update that is not written
     - the restart region tests

Decisions taken to write the models
-----------------------------------

These rules were settled to write the models. The first two are stated in
the interface as well, and the third and fifth in the specification. The
restart of the fourth is the model's own, and the design follows the order
of the Interface of usb4_tl (section "Reset of a link partner"), in which
the router that reset sends no abort word and its partner takes the first
all-zero word in a control block pair as the end of the packet in
progress.

* A credit sync is answered by a credit word even when its difference is
  zero (found by sync_answer).
* The receiver counts a packet when its last word arrives, and an abort word
  or a loss of alignment frees and counts only the words that arrived. The
  sender's sync counts an aborted packet with its full length.
* A free that meets a link event of another path waits in tl_ingress, and a
  link event never waits.
* After a core reset of one router, a path is restarted at both ends: the
  other end is written invalid, the links drain, the sending end is written
  valid with its output's totals at zero, and then the receiving end. A
  router that reset sends an abort word first on each port.
* A path written invalid discards its region without freeing credits and
  ignores credit syncs.
* A packet that exceeds its path's free room when its header arrives is
  dropped whole and counts neither as received nor as freed, so the next
  credit sync returns its credits as for a packet lost on the link (found by
  room_check and room_check_reset).
