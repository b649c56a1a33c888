usb4_tl: scan_clk across the levels, balanced at the lane muxes (trials)
========================================================================

Run 032 missed flat hold in shift at FF by 16.1 ps at outputs that the top's
registers launch. Read flat on run 032's routed levels, the partitions'
registers took scan_clk after the top's own: at FF the means were 314.1 ps
for the partitions and 287.5 ps for the top (308.3 ps over both levels), at
SS 500.6 and 483.0 ps. The flat reference is the register nearest the mean
over both levels, so it lay about 21 ps later than in the top's own session.

Two causes were measured on lane 0. The lane muxes' scan branch left the
trunk after the tap, so the rx_clk and tx_clk pins, which carry 88% of a
partition's registers, arrived 4 to 13 ps after its clk_core pin at SS and
3 to 10 ps at FF. And the top was padded to the middle of the partition
view's latency range, while the partition's registers lie at its late end:
its clk_core registers sat 98.5 ps behind the pin at FF (view 81 to 97 ps)
and 174.4 ps at SS (view 144 to 171 ps), 21.5 and 22.4 ps after the top's
mean in func. The flow change answers both (finding D1, Design review,
section Findings D1 to D6).

Method
------

Each trial rebuilt the top's clock tree and global route from run 034's
placement (layout of 2aa625b) with the partition of run 032, then wrote the
top's netlist and the global-route estimate of its parasitics as SPEF and
read both levels flat with the sign-off constraints, the partitions on run
032's extraction. Global-route estimates before the routed repair are
pessimistic on setup and on the top's own scan hops; the baseline row is
the same method on run 034's own global route, against which each trial is
judged.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Shift FF, worst output hold
     - Func SS, worst setup
   * - baseline
     - run 034's tree
     - -15.2 ps (ad_in_dst_ready_3)
     - -28.1 ps
   * - 1
     - scan branch ahead of the tap pads
     - not read: the clk_core pins spread 95 ps across the partitions
     - not read
   * - 2
     - scan branch behind the tap pads, clk_core pin 6 ps at SS after the
       later lane pin; top balanced at FF to the view's latest clk_core
       latency
     - -3.3 ps
     - -30.2 ps
   * - 3
     - top balanced at FF against the partitions' registers in shift,
       counted by pin with each pin's latest latency
     - -1.8 ps
     - -46.7 ps
   * - 4
     - trial 3 with 10 ps for the trunk's routing
     - +6.2 ps
     - -51.7 ps
   * - 5
     - trial 4 with the core roots balanced at SS and moved together at FF
       by a pad in front of their feed
     - +4.8 ps
     - -48.8 ps

In trial 2 the partitions' pins read 9 to 12 ps later at FF after global
routing than on the estimate that the tree was built on (lane 0:
clk_core 215.4 against 202.9 ps), while the top's registers moved by 2 ps,
which is the trunk allowance of trial 4. Trial 4 padded each root at FF, and
at SS the roots then spread from 477 to 522 ps; the worst setup paths ran
from ad_in inputs into registers that the spread had left early. Trial 5
restored the balance at SS (roots 505 to 522 ps) and kept the level at FF.
Its worst func SS path, egress 2's entry_abort to tx_data[11] at -48.8 ps,
is inside the top, launched through clock_gates_7 and captured through
clock_top, and lies before the routed repair.

At SS in shift trial 5 read the top's registers at 532.8 ps mean and the
partitions' at 495.2 ps, and the worst top insertion was 562.4 ps against
the specification's 600 ps.

Trial 5 is the flow at fa4d5c9. It was routed to the final stage, extracted
by sign-off's parasitics check (--only parasitics) and read flat with the
sessions of check-flat-timing, the partitions again on run 032's extraction.
Every session passes.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup, run 032
     - Setup, trial 5
     - Hold, run 032
     - Hold, trial 5
   * - func SS
     - +8.8 ps
     - +26.1 ps
     - +18.3 ps
     - +18.3 ps
   * - func TT
     - +121.4 ps
     - +121.4 ps
     - +10.7 ps
     - +10.7 ps
   * - func FF
     - +143.8 ps
     - +143.8 ps
     - +3.3 ps
     - +3.3 ps
   * - shift SS
     - +84.9 ps
     - +130.1 ps
     - +18.3 ps
     - +8.0 ps
   * - shift TT
     - not read
     - +324.4 ps
     - not read
     - +10.3 ps
   * - shift FF
     - +405.3 ps
     - +428.3 ps
     - -16.1 ps
     - +3.3 ps

The func TT and FF figures and the func FF hold are paths inside the
partitions, which the trial did not change. The closing run (run 036) gives
the figures of the closing commit, whose RTL also carries findings D2, D3
and D5.
