Run 44: a new layout of the lane and both tops with the lane repairs
====================================================================

The RTL with ``ID`` 0x44535205 (the lane repairs of run 43) was laid out
again in the build folder of run 42: the lane and both tops of each grade
and the I/O ECO revision of each top, with ``make`` and the committed
stages. The content stamps redid the lane from synthesis and the tops
from their floorplans; the encoder's stages were redone only from its
routed stage, whose inputs had changed, and both encoder layouts came out
byte for byte as in run 42 (``final.def`` and ``final.v``), but for the
GDS, which was streamed again. Each configuration then ran whole with
``signoff run ... --record``, the partitions before the tops, and ``make
-k signoff-checks signoff-checks-eco signoff-checks-1200
signoff-checks-eco-1200`` ran the own checks on the final layouts. The
figures below are those of the layouts of commit 19d4f19.

The first layout of the new RTL met every limit but two at 1.125 GHz,
and both came from the top's clock tree:

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - mend
   * - hold at FF -0.97 ps by sign-off (-1.1 ps in the flow) from
       ``u_desc_queue.filler[11]`` to ``u_desc_queue.reach[11]``; the
       routed repair ended ``No room was found in the rows for more hold
       cells``
     - the capture clock stood 94 ps after the launch clock at FF, and the
       rows of the channel between the west lanes, where the descriptor
       queue sits, were full beside the register
     - a last routed step on the top (``flow/hold_pads.tcl``) puts one
       buffer on each path that the repair leaves under its hold margin,
       in front of the input nearest the end whose setup slack keeps 200 ps
       beyond the margin, and lets the cells within 4 um shift. A first
       form put the pad in front of the register: it landed 26.8 um away
       and took 197 ps from a path with 175 ps of setup slack (-22.4 ps)
   * - skew across the levels 128.9 ps at SS against 100 ps (own flat
       check); encoder registers 542.5 to 569.7 ps, the top's 589.8 to
       671.4 ps
     - one branch of the top's tree routed 66 ps later than the tree
       builder's estimate (``u_desc_queue.reach[11]``: 597.8 ps late at SS
       on the built tree, 669.3 ps routed), and a third of the top's
       registers with it, while the partitions' pins kept their edges
     - the top's routed stage (``flow/top_clock_balance.tcl``, before the
       repairs) gives each partition whose registers stand over 12 ps ahead
       of the top's mean edge at SS a buffer in front of its clock pin: the
       levels' mean edges went from 67.3 to 9.5 ps apart (encoder three
       buffers, lanes 1 and 3 one each), and at 1.2 GHz from 39.9 to
       13.7 ps (encoder one, lanes 0 and 2 two each)

The partitions run the same commands as before with the second change of
``flow/eco.tcl`` (the hook of ``eco_after_tree``, which their settings do
not set), so the layout runs kept their layouts (``make -o``). The
1.125 GHz lane's routed stage, built again with it in a scratch folder,
came out byte for byte the same, and the own checks' ``make`` later redid
all four partitions' routed stages with it, with the same DEFs and
netlists (below).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_encoder_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_eco_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions' first whole runs passed, and the tops' first whole runs
started after them. While the tops ran, the own checks' ``make`` redid the
four partitions' routed stages, whose stamp of ``flow/eco.tcl`` the second
change had made stale (the layout runs had kept them with ``make -o``).
Their DEFs and netlists came out byte for byte the same, which checks
the second change of ``flow/eco.tcl`` on all four, but the GDS files were
streamed again with new dates, and the tops' GDS merged again from them.
The 1.125 GHz tops' first runs then failed ``levels`` alone (``no run of
its own has judged this GDS``, for ``dsr_lane`` and ``dsr_encoder``), with
every other check passed; the 1.2 GHz tops' runs had read ``levels``
before their partitions' GDS changed and passed. All four partitions then
ran whole again on the new GDS (the verdicts above) and the 1.125 GHz
tops ran whole again. The 1.2 GHz tops' passing runs were kept: their
recorded inputs are the current files, which the partitions' second runs
judged, but their LVS ended (568 and 594 s into the runs) before their
GDS was merged again, so it read the earlier stream of the same DEFs.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - power at TT (mW)
     - IR drop
   * - ``dsr_lane``
     - +22.1 (+10.0)
     - +6.6 (+7.5)
     - 37.28
     - 0.26%
   * - ``dsr_encoder``
     - +26.0
     - +6.9
     - 22.84
     - 0.17%
   * - ``dsr_top`` (whole design)
     - +26.9 (+83.7)
     - +5.1 (+6.5)
     - 180.28
     - 0.57%
   * - ``dsr_top_eco`` (whole design)
     - +27.2 (+39.1)
     - +4.9 (+6.5)
     - 180.18
     - 0.57%
   * - ``dsr_lane_1200``
     - +12.0 (+13.0)
     - +6.3 (+2.9)
     - 39.74
     - 0.20%
   * - ``dsr_encoder_1200``
     - +9.1
     - +4.4
     - 25.09
     - 0.21%
   * - ``dsr_top_1200``
     - +91.4 (+94.9)
     - +5.5 (+5.4)
     - 192.85
     - 0.61%
   * - ``dsr_top_eco_1200``
     - +61.3 (+71.6)
     - +5.4
     - 192.78
     - 0.61%

Figures of run 42 are in parentheses where they moved. The I/O ECO revisions change
516 instances at 1.125 GHz (20 added, 272 resized, 224 moved) and 541 at
1.2 GHz (39 added, 271 resized, 231 moved), against the goal of 1,500.
Mutants: lane 86.7% of 30 and 90% of 20 in control
logic, encoder 86.7% and 75%, top 96.7% and 100% (1.2 GHz 95%), as in run
42. One of the lane's two survivors in control logic is logic of run 43
that legal input reaches: ``newest_bank`` stuck at 1, which frees the bank
of the newer slot when the writer starts the older one. The sign-off bench
does not reach it, so the repair test ``bank_order`` (commit f8905c2) was
written for it: it fails on that mutant (weights taken while both banks
hold slots still to be read, then wrong REs in slot 31), on its converse
stuck at 0, and on a lane that never takes a slot as left (``weight_ready``
still 0 4,000 cycles after the next slot's first segment), and passes on
the RTL with the other nine repair tests. The sign-off runs read the bench
of commit e4e0b25, which differs from f8905c2's by that test alone. Coverage of the top's bench: 99.28% of lines and
98.88% of branches, as in run 42.

Own checks
----------

Every own check passed on both grades: the floorplan checks, the
four-state reset check, the SLVT share (lane 1.8%, encoder 2.0%, top 0.0%;
1.2 GHz lane 5.8%, encoder 28.1%, top 6.7%), scan shift and capture of all
48 top chains and each partition's eight, flat timing in every mode at SS
and FF, the spares of every level (worst distance lane 25.1, encoder
21.4, top 42.3 um; 1.2 GHz lane 24.7, encoder 21.2, top 42.3 um), the ECO
budgets of both ECO revisions, the saturating counter's unit bench, and
the fault run of each check. Skew across the levels::

   1.125 GHz  core_all_spread 83.3 ps at SS, 72.9 ps at FF (limit 100)
   1.2 GHz    core_all_spread 44.2 ps at SS, 39.4 ps at FF

At 1.125 GHz the spread is now the top's own registers alone, from the
late branch above; the partitions lie inside it. ``make cell-classes``
counts 135,958 placed cells without spares at 1.125 GHz (limit 138,000)
and 134,355 at 1.2 GHz (limit 140,000), after it had failed on four
cells in no class (three hold pads and a wire buffer of the slew repair).
``make signoff-checks-handoff`` wrote the views of the four revisions,
and ``make handoff-ports`` passed on all four against the tops' first
whole runs, whose slacks the second runs of the 1.125 GHz tops repeated:
their constraints read alone give sign-off's port slacks within 1.0 ps
from the same reference registers, so the pending row of the 1.2 GHz ECO revision (run 42) is
removed. ``make check-models`` passed on every view, and each hand-off
check failed on its bad input.

The pending row ``eco-port-budgets`` was tried again on the new
``dsr_top_eco``: a copy of its constraints with 470 and 400 ps in place
of 489 and 445 ps still passes ``signoff run ... --only sdc`` (``PASS  sdc
21 of 21 items passed``), so the row stays and ``make check-eco-budgets``
stands in (it passes).

What is weak
------------

* The 1.125 GHz top keeps +26.9 ps of setup at SS, against +83.7 ps
  in run 42. Its worst paths end in the descriptor queue, whose
  registers straddle the late branch of the tree, so the hold buffers on
  their short paths sit on shared stretches of the long ones.
* The top's own registers spread 83.3 ps at SS; the routed stage brings
  the partitions to the top's mean edge but does not balance the top's
  branches against each other.
* Two of the three hold pads found room only 24.5 and 26.8 um away, on
  paths with the setup slack for it.
* The layouts were built in the warm build folder of run 42 and run
  configuration by configuration; no single ``make signoff`` from a clean
  checkout ran.

.. image:: img/dsr_top_routed.png
   :width: 520

.. image:: img/dsr_top_1200_routed.png
   :width: 520
