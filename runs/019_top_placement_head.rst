usb4_tl placed on the reviewed RTL
==================================

The top was synthesized and placed again from the committed files of
99ce61b (the egress fix for the lane word step and the lane restart), in a
build folder of its own, with the twelve top chains and the views of the
routed lane. The placement ran with 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core WNS at SS (target no worse than -47 ps)
     - -43.75 ps, u_alloc.src_grant[5] to u_alloc.src_grant[0]
   * - clk_core TNS
     - -2,451.9 ps
   * - rx_clk_n and tx_clk_n WNS
     - +1,039 ps and +1,554 ps
   * - Worst hold before repair
     - +23.1 ps
   * - Cells (taps left out)
     - 79,946
   * - Standard cell area
     - 12,162 um2, 68.5% of the free core
   * - Threshold mix
     - LVT 14.6%, RVT 71.8%, SLVT 13.6% of cells
   * - Floorplan check
     - PASS, 31 of 31 (12 chains of 1,330 to 1,332 flops, channels 10.04 um)

The worst path is the allocator's grant loop: the grant of one output feeds
the round-robin choice of the next in the same cycle. It is inside the 5%
target but leaves no margin for clock tree and routing. A later attempt to
place the same RTL after the top's floorplan settings had been edited for the
clock tree stopped in detailed placement (DPL-0033, filler rows under a
placement blockage); that run is not counted here.

The lane views that this placement read were built in the same folder from
the lane's constraints as they were committed later in 1119039 (the shift
hold change), which alters the lane's timing views slightly and the top's
own constraints not at all.
