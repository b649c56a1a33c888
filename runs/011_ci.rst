CI from a clean checkout
========================

``.ci/run`` was run in a fresh clone of the repository, with the constraints, designs, signoff
configurations and flow changes of the working copy laid over it, and with HOME set to an empty
folder. The first clone stood where the lock folder could not be found beside it, and signoff's lock
check then reported not applicable and went on. ``make test`` now begins with ``signoff lock`` and
fails unless the lock passes. A second clone, placed so that the lock is found, ran the rest.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - lock of the locked limits
     - pass
     - under 1 s
   * - tl_lane lock, design, bench
     - pass (17 of 17 bench items)
     - 51 s
   * - tl_lane mutants
     - fail, 11 surviving mutants
     - 215 s
   * - usb4_tl lock, design, bench
     - fail, the RTL does not elaborate (``rtl/usb4_tl.sv:990``, pin ``region_request``)
     - 30 s
   * - tl_lane synthesis and layout to placement
     - pass
     - 35 s
   * - flow checks on faulty inputs
     - pass, each of the 4 cases stopped on its fault
     - 6 s
   * - equivalence of the placed lane netlist
     - EQUIVALENT
     - 17 s
   * - early sign-off of tl_lane (placed DEF)
     - PARTIAL, 5 passed
     - 152 s
   * - early sign-off of usb4_tl (synthesized netlist)
     - PARTIAL, 4 passed, taps not applicable
     - 241 s
   * - floorplan check of tl_lane, and its faulty-input case
     - pass
     - 5 s

The steps after the signoff runs took 7 min 38 s, and the whole run is estimated at about 13 minutes
plus the top's bench, which did not run. CI fails today on the lane's surviving mutants and on the
top's RTL, both outside the flow. The top's mutants are not in the run yet, because its bench does not
pass.
