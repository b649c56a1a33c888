Release runs of both levels
===========================

Both levels were given a release run in the clone of run 046, at 4bd7c26,
on run 046's build folder and against the figures that run 046's --record
run wrote to runs/signoff.csv, each in a folder of its own::

    signoff run signoff/tl_lane.toml --release -j 6 --out build/release/tl_lane
    signoff run signoff/usb4_tl.toml --release -j 12 --out build/release/usb4_tl

Both started at 00:11. The partition's run took 19 minutes beside the
top's, and the top's 6,272 s to its last audit. The CI test ran beside the
top's run from 00:12 to 00:55, niced.

.. code-block:: text

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tl_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS usb4_tl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals run 046's: the record check compared 15 of 15 at the
partition and 18 of 18 at the top. The top's setup slack is +16.9 ps and its
hold slack +9.3 ps, with 54,076 cells after synthesis (53,845 with buffers
and ties aside), bench 32 of 32 and data share 0.6343. The mutant checks
passed with the survivors of run 046 at the top. The run's lines are in
the report excerpts of both levels.

The hand-off views of run 046 were built from the same databases that
these runs judged, so they are the release's views. No own check was run
again: the own checks of run 046 read the same databases.
