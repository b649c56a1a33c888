tl_lane sign-off
================

The routed lane was judged by the whole sign-off run (``signoff run signoff/tl_lane.toml``) four
times, each on a new layout from the full flow. The last run fails on one item only, the scan lockup
latches, which the configuration does not list yet. Its report is kept in
``runs/015_lane_signoff_report.txt`` and its figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Failed items
     - Setup / hold slack (ps)
     - Time
   * - 1
     - first routed layout
     - ``structure:latch``, ``electrical:port_buffers`` (six ``scan_in`` and ``tx_rst_n``),
       ``slack:hold/shift/FF`` (3 scan hops, -0.0006 ps), ``record`` (no row yet)
     - +37.5 / -0.0006
     - 11.5 min
   * - 2
     - hold repair of failing ends only, routed hold margin 1 ps, port buffers
     - ``structure:latch``, ``electrical:port_buffers`` (the buffers had been removed by repair),
       ``slack:output_hold/shift/FF`` (``scan_out[5]``, -2.8 ps)
     - +30.9 / -2.8
     - 9.3 min
   * - 3
     - port buffers kept by ``dont_touch``
     - ``structure:latch``, ``slack:output_hold/shift/FF`` (45 core outputs, -15.5 ps),
       ``slack:hold/shift/FF`` (2 scan hops, -0.0002 ps)
     - +32.2 / -15.5
     - 12.1 min
   * - 4
     - trees brought to one latency, routed hold margin 2 ps
     - ``structure:latch``
     - +23.8 / +1.0
     - 12.9 min

Runs 2 and 3 show the cause of the shift output misses. The shift constraints put one scan clock on
all three clock pins and count every port budget from its mean arrival over all registers, which the
receive tree dominates (4,174 of 7,124 sinks). The clk_core tree ended 50 ps before the receive tree,
so the core outputs, launched from clk_core registers, reached their hold window that much early in
shift, while func counts them from clk_core's own mean. The tree stage now adds delay cells at the
root of each early tree until its mean latency at SS is within 8 ps of the latest tree. The means are
then 297.3 ps (clk_core), 288.0 ps (rx_clk) and 305.3 ps (tx_clk), and every output meets hold in
shift without any change of the functional paths.

The hops of run 1 and run 3 met hold in the flow's own extraction but missed by a fraction of a
femtosecond in sign-off's. The routed repair now pads failing ends to 2 ps.

.. list-table::
   :header-rows: 1

   * - Figure (run 4)
     - Value
   * - Setup slack, func at SS / TT / FF
     - +23.8 / +106.5 / +132.1 ps
   * - Hold slack, func at SS / TT / FF
     - +52.8 / +34.6 / +14.4 ps
   * - Hold slack, shift at SS / TT / FF
     - +32.8 / +14.6 / +1.0 ps
   * - Clock latency, skew, slew at TT
     - 295 ps, 40 ps, 25.8 ps
   * - Cell area, utilization
     - 4,537 um2, 70.0%
   * - Wire, router violations, DRC violations
     - 165,230 um, 0, 0
   * - Power, IR drop
     - 3.46 mW, 0.47%
   * - Mutants caught, all / control
     - passed (the lane testbench of that time)

The own checks on the same layout (``make check-vt-tl_lane check-hold-buffers-tl_lane
check-clock-tree-tl_lane check-scan-tl_lane check-reset-x-tl_lane check-gray-tl_lane``) pass but one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 0.08%, pass
   * - Hold cells
     - 10.39% of cell area, fail (limit 8%, see run 013)
   * - Clock trees at SS / TT / FF
     - skew at most 24.3 / 18.1 / 15.9 ps, insertion at most 323.5 / 225.8 / 172.1 ps, pass
   * - Scan chains and shift
     - 6 chains of 1,173 to 1,175 flops, 1,538 bits shifted through, pass
   * - Control outputs after reset, RTL and netlist
     - 10 outputs known, pass
   * - Gray pointer spread at SS / TT / FF
     - 96.5 / 64.5 / 46.2 ps, pass

Both misses stand in ``signoff/pending``. The latch item needs an ``[[allow]]`` entry with
``what = "latch"`` and the names ``scan_lockup_*`` in ``signoff/tl_lane.toml``. The flat timing
check needs the routed top and was not run.
