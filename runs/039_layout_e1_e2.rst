Layout of findings E1 and E2, stopped before the top's sign-off
===============================================================

Run 039 was started as the closing run of 8827c60 (RTL of finding E1, the
clock tree of E2, the bench of E4, the make of E5 and E6) from a clean clone
beside the locked limits, with ``make signoff THREADS=8 SIGNOFF_FLAGS="--record
-j 12"``. Both levels were laid out and tl_lane was signed off beside the
top's layout. The top's sign-off was stopped a few minutes after its start,
at 13:59, because the RTL of finding E3 had then passed its review and its
benches, and the closing run had to carry it (run 040). No check of the top
reported in run 039.

tl_lane
-------

SIGNOFF PASS, 27 checks passed, lock among them (frozen, macros, antenna,
rebuilt, levels, faults and record not applicable). Setup +66.4 ps, hold
+3.1 ps, 17,357 cells, the same figures as run 036.

usb4_tl layout
--------------

Synthesis gave 52,388 cells (bar 54,000). The flow's own timing at SS, with
the hold margin of the repair at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst hold (ps)
     - Worst path
   * - placed, tree estimate
     - +7.0
     - +28.1
     - u_alloc to src_grant
   * - clock tree
     - 0.0 (met)
     - +2.1
     -
   * - global route, before repair
     - -38.7
     - -15.8
     -
   * - global route, after repair
     - -34.8
     - -51.8
     - ad_in_valid_3 to an entry clock gate of u_adapter_in_3
   * - detailed route, before the routed repair
     - +7.3
     - -29.3
     -
   * - final, extracted
     - +7.3
     - +12.0
     - u_ingress_1.slot_front[95]

In run 036 the same stages read -13.4 ps after the tree, -80.8 ps at global
route and -38.4 ps after detailed route, on the credit update from tl_route
into the egress. That path no longer appears among the worst: the link
credit word is registered at the egress input (finding E1). The global
route's estimate was pessimistic on the adapter input path by about 40 ps
against the extracted routes. That path starts at an input whose budget
counts from the core registers' latency (590.5 ps at SS) and ends at an
entry clock gate, whose clock pin lies 243 ps earlier in the tree.

The clock tree of finding E2, read on the tree's estimate in the tree
stage's log:

.. code-block:: text

    clock_cfg with pads on R: registers 313.1 ps at FF, +35.1 ps from the core roots at SS
    clock_cfg with pads on L: registers 313.5 ps at FF, -11.4 ps from the core roots at SS
    clock_cfg with pads on SL: registers 313.7 ps at FF, -47.5 ps from the core roots at SS
    SRAM branch moved up past clock_feed, clock_feed_pad_5, clock_feed_pad_4, 41.7 ps earlier at FF
    u_path_table_0.u_macro: clock 247.0 ps at FF, earliest launching register 300.2 ps, lead 53.2 ps at FF and 98.7 ps at SS
    u_ingress_ram_1.u_macro: clock 232.2 ps at FF, earliest launching register 285.7 ps, lead 53.4 ps at FF and 121.8 ps at SS

The twelve SRAMs were led by 53.0 to 56.6 ps at FF and 93.2 to 121.8 ps at
SS on that estimate. The register port's root took its pads on LVT. No own
check ran on run 039's levels, so the lead and skew on the routed top are
those of run 040.

A layout trial of the E3 RTL (d1d78c2, its own build folder, 6 threads
beside run 039) read -24.0 ps after the global route's repair, on
u_adapter_in_0.read_pointer to u_adapter_out_2.ad_data, and +5.4 ps on the
detailed routes before the routed repair. It was stopped there so that run
040 had the machine alone.
