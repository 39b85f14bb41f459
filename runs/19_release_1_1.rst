Run 19: release bars of release 1.1
===================================

After run 18 had written its figures to ``runs/signoff.csv``, the same
clean clone of commit 6bd9d13, with that record in its working tree and
the layouts of run 18 in its build folder, ran
``signoff run signoff/NAME.toml --release`` for each configuration, each
into a folder of its own, all four side by side (three cores for each
partition and four for each revision of the top). Nothing was rebuilt
between the runs.

::

    SIGNOFF PASS dsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsr_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dsr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check compared its figures with run 18's and passed
(17, 14, 18 and 19 items). The pending list holds only the project's own
item on the ECO's port budgets, whose own check passed in run 18.

From the layouts of run 18, ``make handoff`` wrote the hand-off views of
both revisions (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by
corner and SDC by mode) and exited 0, and ``make equiv-eco`` proved the
ECO revision's netlist equal to the frozen RTL. A clean clone of commit
dbb87fb with an empty home folder ran ``.ci/run``: 12 passed, 0 failed,
exit 0.
