Run 11: release bars on every configuration
===========================================

After run 10 had written its figures to ``runs/signoff.csv``, the same
clean clone of commit 58b9b33, with the record of run 10 in its working
tree and the layouts of run 10 in its build folder, ran
``signoff run signoff/NAME.toml --release`` for each configuration, each
into a folder of its own. The partitions ran two at a time with three
cores each while the top's runs of run 10 went on, the two tops together
with seven cores each. Nothing was rebuilt between the runs.

::

    SIGNOFF PASS dsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsr_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dsr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check compared its figures with run 10's and passed
(17, 14, 18 and 19 items); the figures are the same as in run 10. The
pending list holds only the project's own item on the ECO's port budgets,
which the release bars do not read, and the project's own check for it
passed in run 10.

The later commits of the release change documents and records only, so
a ``make signoff`` of the release commit from a clean checkout rebuilds
the same layouts and gives the same figures.
