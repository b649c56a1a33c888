Port faults H1 to H10: tests before and after, synthesis and a layout trial
===========================================================================

Ten faults at the top's ports (H1 to H10) were mended in one pass of the
RTL, each in a commit that names it: the ad_out credit count (H1), packets
held by ad_in when its stream goes down (H2), the form of a cut packet at
ad_out (H3), the ingress region check after restarts (H4), refusal at an
output that is down (H5), the first packet after a core reset to a partner
that syncs between packets (H6), header-only packets at one word a cycle
(H7), the first frame after a transmit reset (H8), one credit sync for each
aborted HopID (H9) and the credit-return assertion under contention (H10).
H4, H5 and H7 changed specified behaviour or the grant pipeline and went to
a design review before their RTL (Design review, sections Findings H5 and
H7 and Finding H4). H4 also changed the message and pipeline models (make
model, Verification models of usb4_tl).

Twelve new tasks of the top testbench check the faults at the ports
(Verification of usb4_tl, sections Restarts of paths, partners and lanes
and Adapter stream tasks). ``make check-streams`` and ``make
check-link-restart`` run them, and ``make test`` runs both.

Tests on the RTL before and after
---------------------------------

Both targets were run on the testbench of c1a054d, once with
STREAMS_RTL and LINK_RTL naming a copy of the RTL of 62486a0 and once on the
RTL of c1a054d, in the simulator. Every task fails on the RTL before the
mends and passes after them.

.. list-table::
   :header-rows: 1

   * - Task (fault)
     - RTL of 62486a0
     - RTL of c1a054d
   * - adapter_credit_wide (H1)
     - a 1-word packet did not reach adapter 1 within 400 cycles with 64
       credits offered
     - BENCH PASS, seeds 1 and 2
   * - stream_down_after_packet (H2)
     - port 2 sent an abort word after a packet that crossed ad_in whole;
       adapter 1 got the abort word as payload word 25
     - BENCH PASS, seeds 1 and 2
   * - stream_down_mid_packet (H3)
     - adapter 1 got the abort word as payload word 9 of a packet of length
       30, and the next packets were not delivered whole
     - BENCH PASS, seeds 1 and 2
   * - output_down_adapter (H5)
     - 0 of 24 packets of the open path delivered in 8,000 cycles
     - BENCH PASS, seeds 1 and 2
   * - output_down_port (H5)
     - 0 of 24 packets of the open path delivered in 8,000 cycles
     - BENCH PASS, seeds 1 and 2
   * - header_only_rate (H7)
     - 0.500 words a cycle adapter to adapter; 0.902 of a port's free link
       slots filled
     - BENCH PASS, seeds 1 and 2
   * - restart_region_receiver (H4)
     - port 1 sent words with a bad HEC (output of no path)
     - BENCH PASS
   * - restart_region_partner (H4)
     - 0 drops counted for 31 packets not delivered; the 3 held packets not
       delivered
     - BENCH PASS
   * - partner_sync_between_packets (H6)
     - no packet left port 1 within 1.00 us of its alignment
     - BENCH PASS
   * - transmit_reset_first_frame (H8)
     - the first frame after lane 2's transmit reset is no code word,
       syndromes 77afaa
     - BENCH PASS
   * - abort_syncs (H9)
     - no credit sync for HopID 4 within 16 block pairs of its abort word
     - BENCH PASS
   * - credit_return_contention (H10)
     - the design's assertion: credit word of path 13 later than 8 cycles
       after its free
     - BENCH PASS, no assertion

Synthesis
---------

The top's synthesis (make synth-usb4_tl, 4 threads) gave 53,952 cells at
3ac704c against sign-off's size bar of 54,000 (1.5 times 36,000), and 52,992
at 62486a0 in the same command. The lane partition gave 17,330 cells
(17,357 in run 041). Synthesis at high effort (on the RTL of the allocator
change alone) and with the area goal (on 2a3f4ba) gave the same cell counts
as the default, so the margin of 48 cells is that of the RTL.

Layout trial
------------

``make layout THREADS=8`` built both levels from 3ac704c in the main build
folder. The figures are the flow's own timing with the platform's
extraction rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - clock tree, after repair
     - -34.2
     - +1.2
     - u_ingress_1.src_valid to u_ingress_ram_1 address
   * - global route, after repair
     - -17.2
     - +1.3
     - the same
   * - final (routed, 0 routing violations)
     - +2.2
     - +3.3
     -

The ingress buffer's read address is the top's worst path at the clock tree
and global route stages: 24 levels from src_valid through the prefetch's
choice of row, ending at an SRAM whose clock leads the launching register by
137 ps at SS (the SRAM lead scheduled at FF, finding E2). The lane partition
ended at +43.9 ps setup and +2.1 ps hold in the flow.

The clock tree stage chose the feed pads on the super-low threshold again:

.. code-block:: text

    partitions' registers in shift 461.4 to 526.4 ps at SS with the trunk's allowance
    clock_feed with pads on R: core registers 316.1 ps at FF, 526.8 to 556.9 ps at SS, 95.5 ps across the levels
    clock_feed with pads on L: core registers 317.2 ps at FF, 508.7 to 538.9 ps at SS, 77.5 ps across the levels
    clock_feed with pads on SL: core registers 320.3 ps at FF, 495.0 to 525.1 ps at SS, 65.0 ps across the levels
    u_ingress_ram_1.u_macro: clock 242.3 ps at FF, earliest launching register 295.4 ps, lead 53.0 ps at FF and 87.2 ps at SS

Sign-off's slack check alone (``--only slack -j 8``, 18 min) on the trial's
routed top:

.. code-block:: text

    FAIL  slack        41 of 42 items passed, 1105 s
            fail setup/func/SS: -0.002283 ns (at least 0), ad_in_data_1[40] to u_adapter_in_1.g_entry[3].entry_data[40]$_DFF_P_/D; 2 of 34920 endpoints miss, by 0.002739 ns in all
    figures: period_ns=0.94118 setup_slack_ns=-0.002283 hold_slack_ns=0.005238

The failing path is an input budget into an adapter FIFO entry behind four
hold cells, which the flow read at +2.2 ps and sign-off's extraction 4.5 ps
later. The routed repair of the top now aims 8 ps of setup slack
(d92bc55), and the closing run of the pass builds with it. The other own
checks were not run on this trial.
