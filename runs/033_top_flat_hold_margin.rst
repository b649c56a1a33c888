usb4_tl: a flow hold margin on the adapter outputs (trial)
==========================================================

Run 031 left one flat miss, hold at the adapter outputs in shift at FF
(-4.2 ps), where the partitions' registers take scan_clk about 57 ps after
the top's. The trial gave the layout's constraints a hold margin of 20 ps
on every adapter output, in func and in shift (the sign-off constraints
unchanged), and built the tree and routing again from the closing run's
placement (commit 8e638b0 with the margin in constraints/usb4_tl.flow.sdc).
Sign-off's parasitics check extracted it and check-flat-timing ran.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - func SS
     - -0.8 ps (ad_in_data into u_adapter_in_0's entry registers)
     - +2.6 ps
   * - func TT
     - +121.4 ps
     - -0.4 ps (ad_in_dst_ready_3)

The margin did not carry the outputs through: the layout repairs hold at SS
and FF only, and the TT session missed by 0.4 ps at an adapter output, while
setup at an adapter input came out 19 ps worse than in run 031 at the same
corner. The sessions at FF and in shift were not run, because the closing
run needed the machine's memory. The margin was not committed. The cause
that remains is the clock arrival of the partitions against the top, above
all in shift, where the partitions' pins wait for the lane muxes' scan
branch; the fix is there, not in the budgets.
