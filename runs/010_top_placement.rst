usb4_tl placed
==============

The top was placed for the first time, on the RTL as it stood (65,044 cells and 17,814 registers at
synthesis, with an estimated clk_core miss of 123 ps), to prove the scripts. A second run followed on
the reduced RTL that landed during the first one; it is described at the end. The flow ran floorplan,
scan swap, first placement, stitching of the top's own 4 chains (scan ports 48 to 51) and
timing-driven placement with repair, with ``constraints/usb4_tl.flow.sdc`` and the SS views of the
placed lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core WNS
     - +0.09 ps at ``u_route_0.link_credit_valid``
   * - cfg_clk WNS
     - +2,237 ps
   * - rx_clk_N WNS
     - +1,819 ps (every lane)
   * - tx_clk_N WNS
     - +1,460 ps (every lane)
   * - TNS
     - 0
   * - Worst hold, before hold repair
     - -6.3 ps
   * - Cells (taps left out)
     - 95,338, of which 29,611 are repair buffers
   * - Standard cell area
     - 14,063 um2
   * - Utilization of the L's core, macros included
     - 70.3%
   * - SLVT share
     - 9.6%
   * - Global placement overflow
     - 0.099
   * - Floorplan check
     - 19 of 23 (the four chains)

Before the last repair pass the worst path ran from ``u_adapter_in_3.remaining[4]`` to
``u_egress_1.g_path[8].avail_value[10]`` at -7.6 ps; synthesis had estimated the same family of paths
(``u_alloc.lock_source`` through the grant and credit check into ``avail_value``, about 35 levels) at
-430 ps. Repair closed it by resizing 42,604 cells, 17,979 of them to another threshold voltage, and
by 5,217 buffers. These paths meet with no margin, so the RTL owners were asked to register the
credit check between the allocator and the partner credit update.

The four scan chains hold 4,451 and 4,452 flops each against the limit of 1,500. The top's 17,806
scan flops need 12 chains at that limit, or a top of at most 6,000 flops on 4 chains; the floorplan
check fails until one of these holds. Clock tree, hold repair and routing are not scripted, so hold,
slew and the clock figures are not judged.

Second run
----------

The RTL of the switch units was then cut to 59,835 cells and 16,323 registers at synthesis. The same
flow placed it with clk_core missing by 99 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - clk_core WNS
     - +0.09 ps
     - -99.0 ps
   * - TNS
     - 0
     - -8,019 ps
   * - Worst hold, before hold repair
     - -6.3 ps
     - -5.1 ps
   * - Cells (taps left out)
     - 95,338
     - 89,642
   * - SLVT share
     - 9.6%
     - 12.6%
   * - Scan flops a chain
     - 4,451 to 4,452
     - 4,078 to 4,080

::

    Startpoint: u_alloc.src_grant[1]$_SDFF_PP0_
    Endpoint: u_alloc.src_grant[5]$_SDFF_PP0_
                     0.0    0.0    0.0 ^ u_alloc.src_grant[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
        12    8.2   22.0   34.3  611.0 v _102963_/Y (OR2x6_ASAP7_75t_SL)
                    31.2    0.5  981.4 ^ u_alloc.src_grant[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
                                 981.4   data arrival time
                                 -99.0   slack (VIOLATED)

The path from one grant of the allocator to the next runs through 38 cells, every one of them SLVT
after repair, so neither the threshold voltage (12.6% SLVT against the limit of 32%) nor placement
can close it. A trial that let repair swap pins reached -95.1 ps. The loop needs a register in the
RTL, and the path was posted to its owner.

Third run
---------

The RTL of 06:51 brought the top to 51,684 cells and 16,079 registers at synthesis. Placed, it misses
clk_core by 9.9 ps at ``u_alloc.lock_waiting[0]`` (TNS -66 ps), within the 47 ps allowed before the
clock tree, with cfg_clk +2,213 ps, rx_clk_N +1,734 ps and tx_clk_N +1,644 ps. Hold is -5.3 ps before
hold repair, 77,946 cells take 12,027 um2, SLVT is 12.2%, and the floorplan check fails only the four
chains (4,017 to 4,019 flops).

A fourth run, on the RTL of 07:00 (50,791 cells, 16,091 registers at synthesis), met every clock:
clk_core +8.8 ps at ``u_ingress_1.record_more[0]``, cfg_clk +2,230 ps, rx_clk_N +1,734 ps, tx_clk_N
+1,644 ps, hold -2.2 ps before hold repair, 76,326 cells in 11,899 um2 and SLVT 11.3%. The chains
hold 4,020 to 4,022 flops.
