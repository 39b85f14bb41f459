Run 42: a new layout of four revisions in both grades
=====================================================

The RTL with ``ID`` 0x44535204 (the miss counting and counter clears of
release 1.5 and the six repairs of run 41) was laid out from synthesis in
one build folder, starting empty: both partitions and both tops of each
grade and the I/O ECO revision of each top, with ``make`` and the
committed stages. Each configuration then ran whole with ``signoff run
... --record``, and ``make -k signoff-checks signoff-checks-eco
signoff-checks-1200 signoff-checks-eco-1200`` ran the own checks on the
final layouts. The figures below are those of commit 929554b.

The encoder's RTL is unchanged, and both encoder layouts came out byte for
byte as in release 1.4 (``final.def`` sha256 f250fd99... and 7544d5a8...).
The first whole runs of the lanes and tops showed six faults, each mended
at its cause before the runs that count:

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - mend
   * - the 1.125 GHz lane's routed stage stopped: ``eco: a root buffer
       did not delay the tree`` (205.0 ps, then 204.8 ps, target 235 ps)
     - the first root buffer takes the root wire off the port's driving
       cell, which then switches faster by about the buffer's own delay
     - only a later buffer that adds nothing stops the stage; the second
       buffer brought the tree to 227.3 ps
   * - the I/O ECO stopped: a moved input buffer legalized 15.2 um from
       its pin (reach 12 um)
     - the top rows under the north pins were full, and fillers were
       cleared over two rows only
     - fillers are cleared over six rows (1.6 um), so a buffer goes a few
       rows down
   * - the 1.2 GHz I/O ECO stopped: no stronger cell for an INVx6 driver
       with 262 ps of slew
     - the list of stronger cells skipped INVx6
     - INVx6 steps to INVx8
   * - ``crossings`` failed on both tops: stage 1 of the core reset
       synchronizer fed a second flop
     - the first form of the reset repair of run 41 copied stage 1
     - the logic takes the OR of stage 2 and its clocked copy, which
       asserts and releases at the same edges as before
   * - flat timing missed hold at SS by 1.9 ps on two encoder-to-lane-bus
       paths, and the top's flow read -2.2 ps there
     - the top's registers are clocked 75 ps after the encoder's output
       registers, and the routed repair judged hold at FF and TT only
     - the routed repair takes the worst hold of every corner: +31.2 ps at
       SS on the top
   * - the 1.2 GHz lane ended at 34.9% SLVT (limit 32%)
     - after the tree 106 precoder endpoints missed by up to 57 ps, and
       that repair swapped 8,676 cells' threshold, most on paths with room
     - the routed stage gives SLVT logic with 25 ps of slack at its output
       the LVT flavor again and takes back any swap on a path that falls
       below the margin: 7,107 cells went back, none returned, setup and
       hold unchanged, 5.2% SLVT
   * - ``clocks`` failed on both 1.125 GHz tops: 27 ingress input registers
       up to 44.9 ps from the mean edge at FF (limit 44.45 ps)
     - the tree clustered them on late leaves; the step that moves such
       registers ran in the 1.2 GHz top only
     - both tops run it; a leaf takes moved registers up to a quarter of
       its own, the latest first, after a first form with no cap put 31 on
       one leaf and its clock slew at 63.5 ps at TT (limit 60 ps)

The partitions' and the 1.2 GHz top's layouts were built again in scratch
folders after each change of a shared stage (``flow/eco.tcl``,
``flow/top_port_clocks.tcl``, the tops' settings) and came out byte for
byte the same, so their sign-off runs stand.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_encoder_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dsr_top_1200 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL dsr_top_eco_1200 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
           fail dsr_lane: no run of its own has judged this GDS; see 'signoff help levels'

The encoder runs are those of the byte-identical encoder layouts, made
before the lanes and tops were laid out. The 1.2 GHz tops' first whole
runs started while the 1.2 GHz lane's own run was still going, so
``levels`` found no finished run of that lane; every other check passed.
Run alone once the lane's run had ended, ``levels`` passes (``PASS levels
2 of 2 items passed``), and the second whole runs of both 1.2 GHz tops,
started after the lane's run, ended ``SIGNOFF PASS dsr_top_1200: 29
passed`` and ``SIGNOFF PASS dsr_top_eco_1200: 30 passed``, with the same
figures and the whole design's power (193.74 and 193.68 mW, IR drop 0.61%
at the top).

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - power at TT (mW)
     - IR drop
   * - ``dsr_lane``
     - +10.0
     - +7.5
     - 37.30
     - 0.13%
   * - ``dsr_encoder``
     - +26.0
     - +6.9
     - 22.84
     - 0.17%
   * - ``dsr_top`` (whole design)
     - +83.7
     - +6.5
     - 180.49
     - 0.57%
   * - ``dsr_top_eco`` (whole design)
     - +39.1
     - +6.5
     - 180.40
     - 0.57%
   * - ``dsr_lane_1200``
     - +13.0
     - +2.9
     - 39.93
     - 0.20%
   * - ``dsr_encoder_1200``
     - +9.1
     - +4.4
     - 25.09
     - 0.21%
   * - ``dsr_top_1200``
     - +94.9
     - +5.4
     - 193.74
     - 0.61%
   * - ``dsr_top_eco_1200``
     - +71.6
     - +5.4
     - 193.68
     - 0.61%

The I/O ECO revisions change 522 instances at 1.125 GHz (271 resized,
251 moved) and 496 at 1.2 GHz (7 added, 263 resized, 226 moved), against
the goal of 1,500. Mutants: lane 86.7% of 30 and 90% of 20 in control
logic, encoder 86.7% and 75%, top 96.7% and 100% (1.2 GHz 95%). Coverage
of the top's bench: 99.28% of lines and 98.88% of branches.

Own checks
----------

Every own check passed on both grades: the floorplan checks, the
four-state reset check, the SLVT share (lane 1.7%, encoder 2.0%, top 0.0%;
1.2 GHz lane 5.2%, encoder 28.1%, top 6.8%), scan shift and capture of all
48 top chains and each partition's eight, flat timing in every mode at SS
and FF, the spares of every level (worst distance lane 25.2, encoder
21.4, top 42.3 um), the ECO budgets of both ECO revisions, the saturating
counter's unit bench, and the fault run of each check. Skew across the
levels::

   1.125 GHz  core_all_spread 81.1 ps at SS, 71.0 ps at FF (limit 100)
   1.2 GHz    core_all_spread 64.9 ps at SS, 45.1 ps at FF

``make cell-classes`` counts 135,946 placed cells without spares at
1.125 GHz (limit 138,000) and 136,920 at 1.2 GHz (limit 140,000). ``make
handoff`` wrote the views of the four revisions, and ``make check-models``
passed on every view, the 1.2 GHz lane's SS view included, so the pending
row of that view is removed. ``make handoff-ports`` passed on three
revisions and failed on the 1.2 GHz ECO revision: every port group's slack
agrees within 0.01 ps, but at SS its hand-off constraints count the ring
ports from ``u_ring_node.enc_words_copy[6]`` (155.264 ps) and sign-off
from ``u_ring_node.miss_copy[15]`` (155.270 ps), two registers 0.006 ps
apart at the mean arrival. The miss stays listed in ``tb/pending``.

The pending row ``eco-port-budgets`` was tried again on the new
``dsr_top_eco``: a copy of its constraints with 470 and 400 ps in place
of 489 and 445 ps still passes ``signoff run ... --only sdc`` (``PASS  sdc
21 of 21 items passed``), so the row stays and ``make check-eco-budgets``
stands in (it passes).

A CI dry run of commit a419765 from a clean clone with an empty build
folder and an empty ``HOME`` (``.ci/run``, 26 minutes) ended ``21 passed,
1 failed``, the failure being ``check-throughput``, which ``tb/pending``
lists.

What is weak
------------

* The 1.2 GHz lane holds +2.9 ps of hold at FF, and the 1.125 GHz lane
  +10.0 ps of setup at SS.
* Moving 86 late stream-input registers to earlier leaves raised the
  1.125 GHz skew across the levels from 68.6 to 81.1 ps at SS.
* The layouts were built and run configuration by configuration in one
  build folder; no single ``make signoff`` from a clean checkout ran.

.. image:: img/dsr_top_routed.png
   :width: 520

.. image:: img/dsr_top_1200_routed.png
   :width: 520

