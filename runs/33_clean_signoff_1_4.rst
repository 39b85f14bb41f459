Run 33: one clean make signoff of twelve configurations
=======================================================

A clean clone of commit 6a5b9cf with the build folder of run 29 (release
1.3's clean build, whose content stamps keep every layout whose inputs
did not change), ``make -k -j3 signoff SIGNOFF_ARGS="--record -j 5"
THREADS=6``, from 16:12 to 20:05. No layout stage ran: the ten layouts of
release 1.3 and the two metal revisions of the grade built in run 32 were
current, and ``make check-release-layouts`` holds the ten to release
1.3's checksums. ``make`` exited with 0.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``dsr_lane``
     - SIGNOFF PASS
     - +14.3
     - +7.4
   * - ``dsr_encoder``
     - SIGNOFF PASS
     - +26.0
     - +6.9
   * - ``dsr_top``
     - SIGNOFF PASS
     - +72.6
     - +8.5
   * - ``dsr_top_eco``
     - SIGNOFF PASS
     - +36.0
     - +4.7
   * - ``dsr_top_metal``
     - SIGNOFF PASS
     - +72.6
     - +8.1
   * - ``dsr_top_eco_metal``
     - SIGNOFF PASS
     - +37.2
     - +3.8
   * - ``dsr_lane_1200``
     - SIGNOFF PASS
     - +12.9
     - +7.7
   * - ``dsr_encoder_1200``
     - SIGNOFF PASS
     - +9.1
     - +4.4
   * - ``dsr_top_1200``
     - SIGNOFF PASS
     - +71.6
     - +6.3
   * - ``dsr_top_eco_1200``
     - SIGNOFF PASS
     - +54.7
     - +6.3
   * - ``dsr_top_metal_1200``
     - SIGNOFF PASS
     - +53.7
     - +6.2
   * - ``dsr_top_eco_metal_1200``
     - SIGNOFF PASS
     - +32.4
     - +6.2

Every own check passed on both grades: floorplan and its faults, the
four-state check, SLVT share, scan shift and capture of every level,
flat timing of every revision in every mode at SS and FF with port paths
judged, skew across the levels, spares of every level and revision,
equivalence of both metal revisions of each grade with the patched RTL,
the ECO revisions' and ECO metal revisions' budgets, the release layouts
against their checksums, and each check's fault run. ``make
signoff-checks-handoff`` wrote the hand-off views of all eight revisions
and read every revision's constraints alone against its sign-off run
of this run (``make handoff-ports``: eight times ``handoff_ports: PASS,
every port group within 1.0 ps of sign-off``), and ``make handoff-fault``
passed.

The sign-off figures of the ten release 1.3 configurations equal run 29's,
and those of the grade's metal revisions equal run 32's.

The hand-off models of this run were still written over the partitions'
views (commit 6a5b9cf). Run 34 wrote them again from the flat layout at
commit 7dfea87 and ran the model check, which ``make signoff`` runs from
that commit on.

The content stamps kept every layout of the build of run 29, so this run
is a clean checkout on a warm build folder, not an empty one. The
``--record`` option renewed ``runs/signoff.csv``: it adds the 32 rows of
the grade's metal revisions and leaves every other row as it was.
