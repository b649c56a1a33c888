tl_lane sign-off pass
=====================

The whole sign-off run of the lane was repeated on the layout of run 015,
unchanged, after its configuration listed the 18 scan lockup latches under
``[[allow]]`` (commit bfaf74b). It ended in SIGNOFF PASS: 27 checks passed and
seven had nothing to judge. The report is kept in
``runs/018_lane_signoff_pass_report.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Verdict
     - SIGNOFF PASS, 12.5 minutes
   * - Setup slack, worst mode and corner
     - +23.8 ps
   * - Hold slack, worst mode and corner
     - +1.0 ps
   * - Cells at synthesis
     - 17,328
   * - Cell area
     - 4,537.5 um2 in a core of 6,544.6 um2
   * - Wire length
     - 165,230 um
   * - Power on the lane workload
     - 3.46 mW

The sign-off command does not judge the hold-cell share, which the own check
measures at 10.39% of the lane's cell area against 8%. That miss stays open
in signoff/pending until the shift constraints stop putting the pins'
mismatch on hops inside one clock tree.
