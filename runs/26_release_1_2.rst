Run 26: release bars of release 1.2 on all six configurations
=============================================================

On the clean build of run 25 (commit 2c028b8), with its record:
``signoff run signoff/LEVEL.toml --release`` on each of the six
configurations, the partitions with ``-j 3`` and the tops with ``-j 4``,
four side by side, from 07:19 to 08:45. Then ``make handoff`` on the same
build, and a CI dry run in a clean clone of commit 1244e7f with an empty
``HOME`` (later commits change documents and records only).

.. code-block:: text

   SIGNOFF PASS dsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsr_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dsr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dsr_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dsr_top_eco_metal: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 3355 s   (dsr_top_metal)
   PASS  record       18 of 18 items passed         (dsr_top_metal)
   12 passed, 0 failed    (CI dry run, CI-EXIT 0)

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF,
SDC by mode and the spare lists for all four revisions (folders ``base``,
``eco``, ``metal`` and ``eco_metal``). The metal revisions' spare lists
mark the 20 spares that the change uses, and the base revisions' none.
