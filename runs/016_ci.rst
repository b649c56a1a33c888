CI with the routed lane flow
============================

``.ci/run`` was run in a fresh clone of e0bf8fe placed beside the lock folder, with the flow's working
files laid over it and HOME set to an empty folder. It passed in 14 min 13 s, on a machine that other
jobs kept at a load of 9 to 18.

``make test`` now gates each sign-off run on its verdict as well as its exit status. A run passes the
gate at PASS, at OPEN (every failure stands in ``signoff/pending``) and at PARTIAL (a run with
``--only`` or ``--early`` in which nothing failed that is not pending). FAIL, ERROR and a run that
prints no verdict stop CI. The top's bench and mutants now run in CI as well, and stand open under
their pending rows. The lane is placed with ``make placed-tl_lane``, since ``layout-tl_lane`` now
routes it. The own checks' fault cases and the lane's scan and reset checks on the placed database
were added, as the checks' description proposes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Packages and the lock of the locked limits
     - LOCK PASS
     - 4 s
   * - tl_lane lock, design, bench, mutants
     - PARTIAL, 4 passed (bench 17 of 17, mutants passed)
     - 146 s
   * - usb4_tl lock, design, bench, mutants
     - PARTIAL, bench and mutants open (8 of 10 runs pass)
     - 195 s
   * - tl_lane synthesis and layout to placement
     - pass
     - 35 s
   * - Flow checks on faulty inputs
     - pass, each of the 4 cases stopped on its fault
     - 8 s
   * - Equivalence of the placed lane netlist
     - EQUIVALENT
     - 13 s
   * - Early sign-off of tl_lane (placed DEF)
     - PARTIAL, 5 passed
     - 134 s
   * - Synthesis and early sign-off of usb4_tl (synthesized netlist)
     - PARTIAL, 4 passed, taps not applicable
     - 297 s
   * - Floorplan check of tl_lane, and its faulty-input case
     - pass
     - 6 s
   * - Own checks on faulty inputs, scan and reset checks of the placed lane
     - pass
     - 14 s

The top's synthesis and early run are the longest layout-side step. The top's layout, the lane's
route and the whole sign-off run of the lane are not part of CI. The lane's route takes about two
minutes, and its sign-off run about 13.
