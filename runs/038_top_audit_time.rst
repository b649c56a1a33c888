usb4_tl: where the top's timing audits spend their time
=======================================================

The top's whole sign-off runs take far longer than its slack check. In run
036 the slack sessions of func at SS ran from 07:06 to 07:20, while the
audit session of the same mode and corner ran from 07:32 to 09:45, and the
shift one from 07:33 to 09:22. Runs 028 and 029 gave the audits' verdict
9,485 and 10,107 s after the start. The audit session is sign-off's own
script, run single-threaded (one OpenROAD session a mode and corner); its
script, command line and fact table were read in run 036's sign-off folder,
and nothing of it was changed or run again.

Where the time goes
-------------------

The fact table of the func SS audit holds 3,383 port rows (before-port and
after-port), 20 clock pairs with paths, 8 exception coverage rows and 35,100
timed endpoints. The script reads the layout and the extraction, sources the
constraints (their clock-tree-relative port delays need a timing update of
the whole design), and then makes two passes over the constraints, before
and after the path exceptions are replayed. Each pass searches the paths of
every pair of the 18 real clocks and, for each of the 842 input ports, the
paths that start there; outputs and the exception coverage are cheap.

The cost of one such search was measured in a timing session of its own
that loads run 036's routed top, its SS extraction, the sign-off Liberty
list and the func constraints as the audit does (own script, outside the
repository, openroad with one thread):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - read the constraints (port delays relative to the tree)
     - 342 to 502 s
   * - first full timing update
     - 82 to 95 s
   * - paths from one input port, min and max (ad_in_data, reg_wdata, phy_rx_data)
     - 3.1 to 3.5 s
   * - the same with the two clock-pair bounds and their hold cuts removed
     - 2.7 to 3.0 s
   * - the same with every path exception removed
     - 2.4 to 2.8 s
   * - paths to one output port
     - under 2 ms
   * - all paths between clk_core and cfg_clk, one direction
     - 1.4 to 2.0 s

So 842 inputs in two passes at about 3.3 s each take about 93 minutes,
and the clock-pair searches most of the rest. The cost of a search does not
follow the size of the port's fan-out cone (a lane input with 2 endpoints
took as long as an adapter input with 16): it is a fixed cost of a filtered
search over the whole graph. The constraints' exceptions add about a
quarter to it, and the two bounds between whole clocks (cfg_clk and
clk_core, each way) about a tenth.

What was done
-------------

Restating the two clock-pair bounds between the named registers would save
at most about a tenth of the audit, and the named sets would have to follow
the scan lockup latches that the chains add after placement, which the
early check reads before they exist. No constraint was restated, since the
cost lies in the number of the design's input ports and clocks, which the
constraints do not set. The top's whole run is instead made with nothing
heavy beside it: the partition's run now goes beside the top's layout and the top's run follows alone (run 039).
