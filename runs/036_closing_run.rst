Closing run of findings D1 to D6
================================

Both levels were built from a clean clone of fa4d5c9 in an empty build
folder and given a whole sign-off run each, then every own check and the
hand-off views, with one command::

    make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"

The commit carries the RTL of findings D2, D3 and D5, the bench of D3 to D6
with its eleven runs, and the clock tree of D1 (run 035). The clone lay in
a folder without the locked limits beside it, so both runs report lock as
not applicable. ``signoff lock`` from the project's checkout passed on the
same limits (LOCK PASS, 0 of 2 locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - tl_lane synthesis, layout, GDS and views
     - 06:38
     - 3 min
   * - usb4_tl synthesis, layout and GDS
     - 06:41
     - 20 min
   * - tl_lane sign-off
     - 06:41
     - 33 min
   * - usb4_tl sign-off
     - 07:01
     - more than 3 h: every check but the timing audits had reported by
       08:12 (drc last, after 68 min); the audit of shift finished at
       09:22, and that of func was still running at 10:00
   * - own checks and hand-off views, by hand
     - 09:45
     - 4 min (hand-off); checks in part, see below

tl_lane
-------

SIGNOFF PASS, 26 checks passed (lock, frozen, macros, antenna, rebuilt,
levels, faults and record not applicable). Setup +66.4 ps and hold +3.1 ps,
17,357 cells, die 6,936 um2, 3.287 mW. The partition's RTL and flow are
those of run 032, and its figures came out the same. A release run of its
own followed in the same clone::

    signoff run signoff/tl_lane.toml --release --out build/release_tl_lane -j 3

It gave SIGNOFF PASS with 27 checks passed, the record compared on 15 of 15
figures, in 53 min beside the top's run.

usb4_tl
-------

No verdict line by 10:00. Two checks failed:

.. code-block:: text

    FAIL  gatesim      21 of 22 items passed, 1084 s
            fail final/test=partner_reset,reset_mid_packet: fails from seed1, seed2, seed3, ones: BENCH FAIL,
            after: BENCH ERROR 7619000 ns cycle 8088: port 0 sent no credit sync for HopID 8 in 2896 cycles
    FAIL  slack        41 of 42 items passed, 1899 s
            fail setup/func/SS: -0.032836 ns (at least 0), u_route_1.link_credit_hop[8]$_DFF_P_/QN to
            u_egress_1.g_path[2].avail_value[8]$_SDFF_PP0_/D; 308 of 34192 endpoints miss, by 4.605 ns in all

Every other check that reported passed: size, structure, design,
placement, bench (31 of 31), coverage, crossings, equiv, grid, lvs,
mutants, power, rtl, electrical, parasitics, corners, ir, macros, routing
and drc. The timing audits (exceptions, constrained, clocks, sdc), levels,
goals and record had not reported, so run 036 gives the top no verdict line
and no record in runs/signoff.csv.

Worst slack of the top's own sessions (sign-off's timing, the partitions by
their views):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -32.8 ps
     - +118.7 ps
     - +184.6 ps
     - +29.5 ps
     - +18.8 ps
     - +8.7 ps
   * - shift
     - +145.3 ps
     - +344.2 ps
     - +457.2 ps
     - +5.6 ps
     - +7.6 ps
     - +8.7 ps

Gate-level fault
~~~~~~~~~~~~~~~~

The gate-level failure is the bench's. Its register accesses drive the
register port from an initial block right after the cfg_clk edge, which the
simulator runs as blocking assignments. On the routed netlist the request
flop reads reg_req through a scan-flop input net that the simulator
evaluates later in the same time step, so every access lands a cfg_clk
cycle later than on the RTL and the synthesized netlist. partner_reset then
started its wait for the cut path's credit sync after the turn had sent it,
and its check looked for the last sync's HopID, not for a count, so it
waited for the next turn and ran out. The routed and synthesized netlists
sent the same syncs in the same cycles (compared flop by flop from the same
start). The bench of f49b4a7 counts the cut path's syncs from the moment
the cut packet is gone. With it, sign-off's gatesim check on this run's
netlists (``-D build=... --only gatesim``) passed 22 of 22, and the bench
check 31 of 31. The register port's drive on the clock edge stays a
weakness of the bench (Verification of usb4_tl).

Setup miss
~~~~~~~~~~

The miss is the credit update of port 1's egress from a credit word, from
tl_route's link_credit_hop through the path select, the 12-bit difference
and the write mux into the path's avail register, behind its clock gate.
Against run 032 the data path grew from 770 to 869 ps at SS (four load
buffers on a longer wire from u_route_1 to u_egress_1 and more logic ahead
of the adder), and the capture clock lost 22 ps against the launch. The
flow saw it too (setup -38.4 ps at its final stage); its routed repair and a
setup repair on sign-off's extraction found no move. A trial on a copy of
the routed database delayed the clocks of the 32 failing path gates of
u_egress_1 by two buffers each: setup rose to -16.0 ps, at tx_data of the
same egress and at adapter 3's entry gates, and hold fell to -15.2 ps, so
skew alone does not close it. The fix lies in the RTL or the placement of
the credit path, and is open.

Own checks and hand-off
-----------------------

The flat timing and clock tree checks were run on run 036's routed levels
and sign-off's extraction with the project's scripts (scripts/flat_timing.tcl
and scripts/clock_tree.tcl, the sessions of check-flat-timing and
check-clock-tree-usb4_tl) while the top's audits were still running; their
verdict lines are in runs/036_closing_run_checks.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 036
   * - flat hold, shift FF / SS / TT
     - -16.1 / +18.3 / +5.5 ps
     - +3.3 / +5.6 / +7.6 ps
   * - flat setup, func SS
     - +8.8 ps
     - -33.1 ps (the credit path of sign-off's miss)
   * - flat hold, func FF
     - +3.3 ps
     - +3.3 ps (inside the partitions)
   * - clk_core skew across the levels, SS / TT / FF
     - 59.4 / 49.2 / 49.2 ps
     - 63.7 / 55.5 / 52.9 ps
   * - clk_core skew within the top, SS
     - 53.5 ps
     - 32.9 ps
   * - scan_clk skew across the levels, SS / TT / FF
     - 59.4 / 60.0 / 73.4 ps
     - 101.2 / 57.0 / 52.9 ps
   * - clk_core insertion, SS
     - 504.5 ps
     - 530.1 ps (scan_clk 569.2 ps)
   * - SRAM clock lead, FF
     - 49.3 ps
     - 33.0 ps

Run 032's scan_clk figures are those of the check's shift sessions on run
032's levels (Own checks). The SRAM lead is still scheduled at SS (115 ps),
and the top's registers now sit later at FF, so the lead at FF fell below
the specification's 45 ps. The register port's root is padded at FF, and
at SS its 90 registers land about 40 ps after the core roots, which sets
the scan_clk skew at SS. Both are listed in signoff/pending.

The own checks and the hand-off views follow the top's sign-off in
``make signoff``. They were started by hand in the clone at 09:45, while the
top's func audit was still running: ``make -j 4 handoff`` and ``make -k -j 4
checks checks-fail check-floorplan-tl_lane check-floorplan-usb4_tl``.
make handoff built every view of both levels in 4 min, and the SDC load
test passed in all 12 sessions (both levels, both modes, SS, TT and FF).
Of the checks, the partition's clock tree and Gray table passed and the
bad inputs failed as they must, but the make stopped the top's hold-buffer,
threshold, scan, reset and floorplan checks after two of its jobs stamped
the partition's synthesis at once (``mv: cannot stat
build/tl_lane/synth.sha.new``). Those figures are still run 032's, and the
race in the stamps of a parallel make is open.
