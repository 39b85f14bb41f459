Run 30: release bars of release 1.3, hand-off and CI
====================================================

On the clean build of run 29 (commit 8cbd6f7), with its record: ``signoff
run signoff/CONFIG.toml --release -j 2`` on each of the ten
configurations, each started once its run 29 sign-off had ended (see
below for the tops). Then ``make handoff`` on the same build, and a CI dry
run in a clean clone of commit a123985 with an empty ``HOME``.

.. code-block:: text

   SIGNOFF PASS dsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsr_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsr_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsr_encoder_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dsr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dsr_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dsr_top_eco_1200: 31 passed; not applicable: antenna, rebuilt, faults

``make -j2 handoff`` (exit 0) wrote GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF, SDC by mode and the spare lists of all six revisions in
folders ``base``, ``eco``, ``metal``, ``eco_metal``, ``base_1200`` and
``eco_1200``. The grade's timing models were written at 833 ps, and their
libraries are named ``dsr_top_1200_ss``, ``dsr_top_1200_tt`` and
``dsr_top_1200_ff``. The four 1.125 GHz folders equal release 1.2's
(the clean build of run 25): LEF, Liberty and netlists byte for byte, and
the GDS in every record but the dates that each stream records. Their
SDC copies are the rewritten constraint files, which give the same clock
and budgets (889 ps; 445, 400 and 356 ps).

The CI dry run (``.ci/run``) passed all 20 checks in 25 minutes, while
run 29 and the release bars loaded the machine to 25 processes on 15
cores:

.. code-block:: text

   ci: lock-1200 passed
   ci: early-dsr_top_1200 passed
   ci: place-dsr_lane_1200 passed
   ci: early-dsr_lane_1200 passed
   20 passed, 0 failed
   CI-EXIT 0

Eight of the ten configurations passed the release bars. The release
runs of ``dsr_top_metal`` and ``dsr_top_eco_metal`` were started last, at
14:25, and stopped unfinished at 14:37 (10 of 173 DRC windows), because
they could not end in the time left. Their release bars rest on run 26,
whose layouts are byte-identical to run 29's.

The first release run of ``dsr_top`` ran beside five other sign-off runs
and the memory ran out: the kernel stopped it (out of memory, 6.5 GB
resident). A second one, started at 13:00 with the first claim to be
stopped so that no run of run 29 could be, was stopped the same way. The
release runs of the 1.125 GHz tops were then stopped at 13:42 to let the
grade's tops finish, and ``dsr_top`` and ``dsr_top_eco`` ran again from
13:44 with six jobs each and passed. Each release run of a top spends
most of its time in DRC (173 windows).
