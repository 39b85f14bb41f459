Run 22: one clean sign-off of release 1.2
=========================================

A clean clone of commit c281146 with an empty build folder, ``make -k -j4
signoff SIGNOFF_ARGS="--record -j 7" THREADS=6``, from 01:46 to 02:43.
It renewed ``runs/signoff.csv`` for the four base configurations.

.. code-block:: text

   SIGNOFF PASS dsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   make: *** [eco/metal.mk:74: build/dsr_top_metal/layout/final.def] Error 1
   make: *** [eco/metal.mk:75: build/dsr_top_eco_metal/layout/patch.tcl] Error 1

Every project check of the base layers passed: the floorplan checks of
every level and of the ECO's pins, the four-state reset check, the SLVT
share (lane 1.7%, encoder 2.0%, top 0.0%), scan shift and capture
through every chain of both revisions, flat timing in both modes at SS
and FF (skew 54.0 ps at SS, 47.7 ps at FF), the spare check of every level
and of the ECO revision, and each check's run on its faulty input. The
partitions' final layouts equal those of the working build byte for
byte; the top's differ from the working build of run 20 in placement
detail.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - hold at TT
     - placed cells (spares)
     - power
     - IR drop
   * - ``dsr_lane``
     - +14.3 ps
     - +7.4 ps
     - +10.0 ps
     - 23,258 (391)
     - 37.3 mW
     - 0.20%
   * - ``dsr_encoder``
     - +26.0 ps
     - +6.9 ps
     - +11.6 ps
     - 25,879 (442)
     - 22.8 mW
     - 0.17%
   * - ``dsr_top``
     - +72.6 ps, minimum period +23.2 ps over the lane view
     - +8.5 ps
     - +19.1 ps
     - 18,372 (340)
     - 180.4 mW, whole design
     - 0.57%
   * - ``dsr_top_eco``
     - +36.0 ps
     - +4.7 ps
     - +15.6 ps
     - 18,395; 570 changed (23 added, 262 resized, 285 moved)
     - 180.3 mW
     - 0.57%

Placed cells without the spares: 134,937 (limit of the job 138,000),
2,816 of them hold buffers (``make cell-classes``).

The metal revisions
-------------------

The clean build's I/O ECO netlist gave the derivation of ID bit 0 only
fourteen of its fifteen sources, and no realization followed; sharing the
sources between the two ID bits (commits fdb36e9 and e798ad2) derived it.
The top's layout here differs from that of run 21 in detail, and the
reroute of both metal revisions then left two to five router markers
where a new branch met a held wire. The metal stage now connects the
change again without the clusters next to the markers, up to four tries;
on this build every try left markers, and the fourth ran out of BUFx6f
spares. ``make signoff`` therefore builds no metal layout from a clean
checkout, and the metal revisions stay open (``tb/pending``,
``metal-revisions``). Their figures stand in run 21.
