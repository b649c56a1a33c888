tl_lane first placement
=======================

The lane of run 001 was taken through floorplan, scan swap, first placement, scan stitching and
timing-driven placement with repair, on ideal clocks at SS. The SDC was the stand-in of run 001.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core WNS
     - -176 ps at ``u_deskew_fifo.read_buffer[121]``
   * - rx_clk WNS
     - -200 ps at ``u_sync_fec_enable.meta``
   * - tx_clk WNS
     - -246.7 ps at ``u_tx_fifo.read_payload[74]``
   * - TNS
     - -56,519 ps
   * - Cells (taps left out)
     - 18,577, 3,733 um2, 60.2% of the core
   * - Global placement overflow
     - 0.099
   * - Scan
     - 6,502 flops on 6 chains of 1,084 to 1,087, 18 lockup latches
   * - Floorplan check
     - 19 of 19 passed

::

    Startpoint: u_deskew_fifo.g_entry[4].content[70]$_DFF_P_
    Endpoint: u_deskew_fifo.read_buffer[70]$_DFFE_PP_
                                -173.6   slack (VIOLATED)
    Startpoint: fec_enable_core$_DFF_P_
    Endpoint: u_sync_fec_enable.meta$_DFF_P_
                                -176.6   slack (VIOLATED)

Every failing path was a crossing between clk_core and a lane clock. The stand-in SDC had no crossing
bounds, so these figures were not taken as the lane's timing. Run 007 repeats the run with the flow
SDC.
