Run 32: the metal revisions of the 1.2 GHz grade
================================================

Commits 17b2f9a to 6a5b9cf, on the grade's base layers of release 1.3
(the build of run 29, whose DEFs and netlists ``make
check-release-layouts`` holds to release 1.3's checksums). ``make
metal_1200`` built both revisions, ``make signoff-dsr_top_metal_1200`` and
``signoff-dsr_top_eco_metal_1200`` (``SIGNOFF_ARGS="-j 4"``, no
``--record``) signed them off, and ``make signoff-checks-metal-1200`` ran
the own checks. ``make handoff`` then wrote all eight revisions.

Tries
-----

The derivation and the spares are the same on both revisions (13 spare
gates, 17 spares, 39 nets, chains of carriers 2 and 3 from
``sensing_on[2]`` and ``sensing_on[3]`` at x = 72 um; see the
specification, section Metal revisions of the 1.2 GHz grade).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1 (scripts of release 1.3)
     - none
     - try 1: a short between the chain net ``metal_m7`` and ``net1199``
       along 40 um of M4 at y = 96.96 um (``net1199``'s wire was left out
       under its branch pin), and a minimum-area marker on a lone M3 via
       enclosure of ``_06006_`` below its M5 landing; try 2 left out
       cluster 19, after which no chain reached the readers of carrier 3
       and the build stopped
   * - 2
     - a marker against a kept net holds that net outside its branch pins
       in the next try; the trim removes a via below a landing wire
     - the short went, a minimum-area marker on the M4 landing of
       ``_06006_`` (76 nm against 83 nm) stayed, and same-net overlaps and
       dead ends at the joins of ``net4510`` and ``net4515`` failed the
       check in all four tries
   * - 3
     - the removed via's metal stays on the landing layer; a lone-net
       marker near a join moves the join; dead ends and overlaps of a kept
       net within 0.1 um of its join are accepted and printed
     - both revisions clean on try 2 (below)

.. code-block:: text

   metal: dsr_top_metal_1200 try 1 ...
   metal_check: 1 router markers, 0 antenna violations, 0 wiring faults
   avoid: 1 markers against kept nets, holding the wires of net1199 outside their branch pins
   metal: dsr_top_metal_1200 try 2, clusters left out: , joins moved: 0, kept nets held: net1199
   metal_check: accepted stub DeadEnd _06006_ M4 (235.845, 78.252)
   metal_check: accepted stub DeadEnd net1199 M4 (241.785, 96.972)
   metal_check: accepted join Overlap net4510 M4 (230.22, 98.796)
   metal_check: accepted join DeadEnd net4510 M4 (230.229, 98.796)
   metal_check: accepted join Overlap net4515 M2 (230.337, 101.565)
   metal_check: PASS build/dsr_top_metal_1200/layout/final.def
   metal: dsr_top_eco_metal_1200 try 2, clusters left out: , joins moved: 1, kept nets held: net1199
   metal_check: accepted join Overlap net4510 M4 (145.057, 98.364)
   metal_check: PASS build/dsr_top_eco_metal_1200/layout/final.def

The ECO revision's first try left two markers, one at the join of
``net4510``, which moved to the far end of that net at x = 145 um. The
accepted stubs of ``_06006_`` (also on M4 at 235.884 and M5) are the
trimmed net's landing, as at 1.125 GHz.

The 1.125 GHz metal revisions were built again with the changed scripts:
both routed clean at their first try, with the one accepted stub of
release 1.3 (``_06163_``) and no accepted join, and their DEFs and
netlists equal release 1.3's byte for byte; their GDS equal it but for
the stream dates (``scripts/gds_compare.py``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsr_top_metal_1200``
     - ``dsr_top_eco_metal_1200``
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 39
     - 39
   * - frozen (base layers, ports, pins, pin order, outline, clock tree,
       V4 to M9)
     - PASS, 0 changes
     - PASS, 0 changes
   * - setup at SS (base layers in run 29)
     - +53.7 ps (+71.6)
     - +32.4 ps (+54.7)
   * - worst path
     - ``sensing_on[2]``/QN to ``overrun_event[2]``/D, the chain of
       carrier 2
     - the same
   * - hold at FF (base layers)
     - +6.2 ps (+6.3)
     - +6.2 ps (+6.3)
   * - worst slew at SS (limit 320 ps)
     - 275 ps at ``spare_0_9_and/B``, the input of the chain's second
       stage
     - 293 ps at ``spare_18_14_mux/A2``, at the end of ``net4510``'s
       moved branch
   * - equiv, rtl, gatesim, bench
     - PASS (4,011 registers' next states proved)
     - PASS
   * - routing, drc, lvs
     - PASS
     - PASS
   * - power at TT, IR
     - 193.42 mW, 0.61%
     - 193.31 mW, 0.61%
   * - verdict
     - all 30 checks pass but ``record`` (no row yet)
     - the same

The change costs the base revision 17.9 ps and the ECO revision 22.3 ps
of setup at SS, because the chain of carrier 2 becomes the worst path of
each: three stages of 106, 130 and 134 um from the west at x = 72 um
(estimate 321 ps). Both stay above the +10 ps goal without sizing. The
flow's timing of each used spare gave +53.6 ps (base) and +32.3 ps (ECO)
on the same path, and hold through every used spare of at least +48 ps
at FF.

Own checks
----------

``make signoff-checks-metal-1200``: spares PASS on both (the change leaves
AND and AO22 spares 94 um from the status block's far cells; every other
kind within the 44 um stated distance), equivalence of both final netlists
with the patched RTL EQUIVALENT, scan shift (48 chains) and capture PASS,
four-state PASS, flat timing PASS in every mode at SS and FF with the port
paths judged, the ECO metal revision's budgets PASS (``s_axis_t*`` 459,
``ref_*`` 417 ps), and ``make check-release-layouts`` PASS (20 files equal
to release 1.3's) and its fault run fails as it must.

Pictures: ``runs/img/dsr_top_metal_1200_change.png`` and
``runs/img/dsr_top_eco_metal_1200_change.png`` show the changed nets from
the west channel along the central channel to the status block.

Not checked here
----------------

The ``record`` check fails until runs/signoff.csv has the two new rows
(run 33 writes them). The slew of each chain stage at every corner is
judged by sign-off's electrical check, which names only the worst pin.
