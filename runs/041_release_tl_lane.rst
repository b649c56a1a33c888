Release run of tl_lane
======================

The partition's release run was made in the clone of run 040, at 20890df,
on run 040's build folder and against the figures that run 040's --record
run wrote to runs/signoff.csv::

    signoff run signoff/tl_lane.toml --release --out build/release_tl_lane -j 6

It started at 17:11 and took 19 minutes, beside a clock tree trial of the
top in another build folder.

.. code-block:: text

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tl_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures are those of run 040: setup +66.4 ps, hold +3.1 ps, 17,357
cells, die 6,936 um2, 3.29 mW. The run's lines are in the release run's
report excerpt.

Not run: the top's release run, which takes a whole run of about two and a
quarter hours alone, and make handoff on the release databases.
