Run 18: one clean sign-off of release 1.1
=========================================

A clean clone of commit 6bd9d13 with an empty build folder ran
``make -k -j2 signoff SIGNOFF_ARGS="--record -j 7" THREADS=6``. It
synthesized every level, laid out both partitions, their views, the top
and the I/O ECO revision, ran the sign-off command on all four
configurations and the project's own checks on both revisions' final
layouts, and ended with make's exit code 0 after 47 minutes::

    SIGNOFF PASS dsr_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of this run. ``make cell-classes``
gives the same count in every class as on the working build that runs 15
to 17 ended with.

.. list-table:: Release 1.0 (run 10) and release 1.1 (this run)
   :header-rows: 1

   * - figure
     - dsr_lane
     - dsr_encoder
     - dsr_top
     - dsr_top_eco
   * - setup at SS (ps)
     - +15.5 / +13.3
     - +26.3 / +27.2
     - +81.4 / +61.1
     - +58.7 / +60.8
   * - minimum period margin over the lane's view (ps)
     - -
     - -
     - +19.5 / +22.8
     - +19.5 / +22.8
   * - hold at FF (ps)
     - +10.6 / +4.7
     - +11.1 / +9.1
     - +6.8 / +7.0
     - +6.9 / +6.8
   * - placed cells
     - 24,538 / 22,932
     - 27,732 / 24,984
     - 19,469 / 17,202
     - 19,537 / 17,228
   * - hold buffers
     - 1,204 / 238
     - 1,272 / 202
     - 3,251 / 827
     - -
   * - standard-cell power at TT (mW)
     - 4.75 / 4.65
     - 11.45 / 10.76
     - 8.23 / 8.11
     - 8.18 / 8.00
   * - power with SRAMs or partitions (mW)
     - 62.0 / 37.3
     - 30.3 / 23.3
     - 286.5 / 180.6
     - 286.4 / 180.5
   * - static IR drop, worse rail (share)
     - 0.26% / 0.26% (1.5%)
     - 0.17% / 0.16% (1.5%)
     - 0.95% / 0.57% (1.0%)
     - 0.95% / 0.57% (1.0%)
   * - SLVT share
     - 1.2% / 1.9%
     - 1.1% / 2.3%
     - 0.0% / 0.0%
     - 0.0% / 0.0%
   * - mutants, all / control
     - 26 of 30, 18 of 20 (both)
     - 26 of 30, 15 of 20 (both)
     - 28 of 30, 20 of 20 (both)
     - 28 of 30, 20 of 20 (both)

The whole design places 133,914 cells (145,353 in release 1.0) with 1,981
hold buffers (9,339), 5,640 setup repair buffers (10,846) and 4,843 cells
of rebuilt logic (8,563). The 1.0 power figures with SRAMs count the SRAMs
about twice (run 12); the standard-cell figures compare like with like.

The ECO revision changed 531 top-level instances against this run's base
layout (26 added, 0 removed, 266 resized, 239 moved), with its clock tree
frozen::

    figures: ... power_mw=180.49 period_ns=0.889 setup_slack_ns=0.060794 hold_slack_ns=0.006803 ... eco_changed_cells=531

The project's own checks passed on both revisions: the floorplan checks
(109, 55 and 85 items), the four-state reset check, the SLVT share, scan
shift and the whole scan pattern through every chain, flat timing of all
levels (skew across the levels 60.7 ps at SS and 38.5 ps at FF in the
base revision, 56.5 and 38.7 ps in the ECO revision, flat hold at FF
+3.5 ps) and the ECO's port budgets, and each fault run failed as it
must. The skew across the levels at SS grew from release 1.0's 46.5 ps.

``make correlate`` on this run's layouts and sign-off folders found the
flow within 0.2 ps of sign-off on the lane, 1.0 ps on the encoder and
2.2 ps on the top, over the worst 20 endpoints of setup at SS and hold at
FF::

    correlate: dsr_lane largest difference 0.2 ps, limit 3 ps, 0 over
    correlate: dsr_encoder largest difference 1.0 ps, limit 3 ps, 0 over
    correlate: dsr_top largest difference 2.2 ps, limit 3 ps, 0 over

Every goal of the release is met: at most 138,000 placed cells and 6,000
hold buffers, lower standard-cell power at every level, the top's IR drop
at most 0.85%, setup at SS at least +10 ps and the top's minimum period
over the partitions' views at least +10 ps, hold met at FF, and the flow
within 3 ps of sign-off. Hold at FF is lower than in release 1.0 in the
lane (+4.7 ps) and the ECO revision (+6.8 ps), because the routed hold
margin of 4 ps now covers only the measured difference between the flow
and sign-off.

.. image:: img/dsr_top_routed.png
   :width: 600
