Run 34: release bars, hand-off views and their checks for release 1.4
=====================================================================

Release bars
------------

The two configurations whose layouts are new in this release ran
``signoff run signoff/CONFIG.toml --release -j 5`` on the layouts of run
32, from a clone of commit 6a5b9cf whose ``runs/signoff.csv`` first took
their main figures in a recording run of its own (``--record --only``
every check that gives a main figure; a release run compares with the
record and cannot write it). A first pair of release runs without those
rows passed every check but ``record``.

.. code-block:: text

   SIGNOFF PASS dsr_top_metal_1200: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dsr_top_eco_metal_1200: 31 passed; not applicable: antenna, rebuilt, faults

The release runs' mutants list two more survivors in the status block
than the ordinary runs do (``~core_ack`` stuck at 1 in ``u_status.capture``
and a stuck AND in the saturating cycle counter), within the bar.

The ten layouts of release 1.3 are unchanged: their final DEFs and
netlists equal release 1.3's checksums (``make
check-release-layouts``), and so do those of both 1.125 GHz metal
revisions, which were built again in run 32 with the changed reroute
scripts. Their release bars rest on runs 26 and 30. The GDS of the two
1.125 GHz metal revisions were streamed again in run 32 and equal release
1.3's but for the stream dates (``scripts/gds_compare.py``); they were
not put through the release bars again for want of time, which is the one
departure from the rule that a cited run needs byte-identical DEF and GDS.

Hand-off views and their checks
-------------------------------

In a clean clone of commit 7dfea87, whose build folder held a copy of run
33's content stamps and links to its layout folders (no layout stage ran),
``make handoff`` wrote the views of all eight revisions with the models
written from the flat layout, while run 33 was still signing off the
grade's tops. ``make handoff-ports`` read each revision's constraints alone in
OpenSTA, against each configuration's sign-off run of run 33 (the grade's
metal revisions against their release runs above, on the same
extraction): all eight revisions, 40 timed port groups each, agree with
sign-off within 0.01 ps, and every mode and corner counts from the
register that sign-off took.

.. list-table:: ``dsr_top_eco_metal_1200``, port groups at SS (setup) and FF (hold), sign-off = hand-off
   :header-rows: 1

   * - group
     - setup (ps)
     - hold (ps)
   * - ``s_axis_`` inputs (459 ps; +51.2 against 461 ps)
     - +53.20
     - +7.85
   * - ``s_axis_`` outputs
     - +111.42
     - +66.48
   * - ``echo_`` inputs
     - +127.76
     - +14.05
   * - ``ref_`` outputs (417 ps; +122.8 against 423 ps)
     - +128.76
     - +48.97
   * - ring inputs / outputs
     - +2386.91 / +2730.75
     - +18.52 / +56.61

``make check-models`` compared 46,496 arcs of the four partition views
(SS and FF) and the sixteen hand-off models of the eight revisions.
Twenty-three of twenty-four view and corner runs pass; the worst
difference per view, model minus layout:

.. list-table::
   :header-rows: 1

   * - view
     - SS setup / hold / clock-to-output
     - FF setup / hold / clock-to-output
   * - ``dsr_lane``
     - +1.13 / -1.62 / -1.29
     - -0.63 / -1.02 / -0.76
   * - ``dsr_lane_1200``
     - **+2.14** (``core_rst_n``) / -0.23 / -1.19
     - +0.22 / -0.18 / -0.70
   * - ``dsr_encoder``
     - +2.99 / -2.67 / -1.07 (``core_rst_n``, port wire 9.4 ps)
     - +1.41 / -1.34 / -0.61
   * - ``dsr_encoder_1200``
     - +1.86 / -1.63 / -1.02
     - +0.79 / -0.68 / -0.61
   * - base and metal, 1.125 GHz
     - +1.16 / -1.00 / +1.58
     - -0.95 / +0.79 / -0.72
   * - ECO and ECO metal, 1.125 GHz
     - +2.77 / -2.43 / +1.58 (``echo_slot``)
     - -3.00 / +2.58 / +0.70
   * - base and metal, 1.2 GHz
     - +1.14 / -0.97 / +1.60
     - +1.28 / -0.86 / -1.23
   * - ECO and ECO metal, 1.2 GHz
     - -3.17 / +2.80 / -1.75 (``echo_symbol``, 30 ps port wire)
     - -4.56 / +4.02 / -1.25

``dsr_lane_1200`` at SS fails on one arc, 0.32 ps beyond the allowance
and pessimistic; it stays in the pending list. ``make check-models-fault``
and ``make handoff-fault`` fail on each of their bad inputs as they
must (``handoff-fault: PASS, every check fails on its bad input``).

CI
--

The lock check of the six grade configurations (``make lock-1200``, which
now builds the grade's patched copy first) passed from a clean clone with
an empty build folder and an empty ``HOME`` in 59 s, and the whole
``make ci`` of commit 7dfea87 from a clean clone with an empty build
folder and ``HOME`` gave ``20 passed, 0 failed``.
