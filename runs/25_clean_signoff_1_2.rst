Run 25: clean sign-off of release 1.2 with both metal revisions
===============================================================

A clean clone of commit 2c028b8 with an empty build folder: ``make -k -j3
signoff SIGNOFF_ARGS="--record -j 5" THREADS=6``, from 05:29 to 07:19.
Make ended with exit 0, so every own check passed and every fault run
failed as it must.

.. code-block:: text

   SIGNOFF PASS dsr_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_eco_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   SPARES PASS dsr_top_metal: 0 failures
   SPARES PASS dsr_top_eco_metal: 0 failures
   check-spares-fault: PASS, the check fails on each faulty lane
   make equiv-metal: both metal netlists EQUIVALENT, exit 0
   MAKE-EXIT 0

The equivalence line is given in the project's terms; the checker's own
line of this run stands in the Tools document, section Log excerpts.

The final DEFs of ``dsr_lane``, ``dsr_encoder``, ``dsr_top`` and
``dsr_top_eco`` are byte-identical to run 22's, and those of both metal
revisions to run 24's working build, so the base figures of run 22 stand
unchanged and ``runs/signoff.csv`` only gains the metal revisions' rows.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsr_top``
     - ``dsr_top_metal``
     - ``dsr_top_eco``
     - ``dsr_top_eco_metal``
   * - setup at SS
     - +72.6 ps
     - +72.6 ps
     - +36.0 ps
     - +37.2 ps
   * - hold at FF
     - +8.5 ps
     - +8.1 ps
     - +4.7 ps
     - +3.8 ps
   * - standard-cell area
     - 2,892.4 um2
     - 2,892.4 um2
     - 2,901.9 um2
     - 2,901.9 um2
   * - wire
     - 292,230 um
     - 293,630 um
     - 311,330 um
     - 312,720 um
   * - whole design's power at TT
     - 180.35 mW
     - 180.35 mW
     - 180.25 mW
     - 180.25 mW
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
     - 23, 0, 262, 285 (570 of 1,500)
     - 0, 0, 0, 0
   * - nets routed again
     - -
     - 43 of at most 100
     - -
     - 43 of at most 100

The metal revisions' own checks (``make checks-metal``) passed: scan shift
through every chain, the whole scan pattern through all 48 chains against
the patched RTL's synthesized netlist for both values of ``test_mode``,
the four-state check (10 runs) and flat timing in every mode at SS and FF.

``make correlate`` on this build compared the flow's setup at SS and hold
at FF with sign-off's on the worst 20 endpoints of each level:

.. code-block:: text

   correlate: dsr_lane largest difference 1.0 ps, limit 3 ps, 0 over
   correlate: dsr_encoder largest difference 0.4 ps, limit 3 ps, 0 over
   correlate: dsr_top largest difference 0.2 ps, limit 3 ps, 0 over

.. image:: img/dsr_top_eco_metal_change.png
   :width: 800

The picture shows the ECO revision's metal change, whose wires follow
the base revision's.
