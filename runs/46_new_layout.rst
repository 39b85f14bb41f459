Run 46: a new layout of the lane and both tops with the slot close
==================================================================

The RTL with ``ID`` 0x44535206 (the slot close of run 45, which changes the
lane and the top's ingress) was laid out again in the build folder of run
44: the lane and both tops of each grade and the I/O ECO revision of each
top, with ``make`` and the committed stages. The content stamps redid the
lanes from synthesis and the tops from their floorplans. The encoders'
stages were kept (``make -o`` on their routed stage, whose inputs had not
changed), so their layouts, GDS and sign-off runs are those of run 44.
Each configuration then ran whole with ``signoff run ... --record``, the
partitions before the tops, and ``make -k signoff-checks
signoff-checks-eco signoff-checks-1200 signoff-checks-eco-1200`` ran the
own checks on the final layouts. The figures below are those of the
layouts of commit 484d58b, whose RTL is that of commit 7b6eb29.

The first layout met every limit of the sign-off command but failed the
own skew check across the levels at both grades:

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - mend
   * - skew across the levels 115.0 ps at SS at 1.125 GHz and 100.1 ps at
       1.2 GHz, against 100 (own flat check); lanes 0 and 2 at 645.1 and
       634.2 ps mean at SS, the top's registers at 582.7 ps
     - the routed stage put a level buffer in front of each early
       partition's clock pin, set on the pin's corner over the macro. The
       legalizer moved the buffers of lanes 0 and 2 55 to 60 um off
       (``DPL-9537 ... clkbuf_level_19938 by 56.2 um``), beyond the full
       rows of the channel between the west lanes, and their wires took
       those lanes 50 to 62 ps past the top's mean edge. Lanes 1 and 3,
       whose buffers landed beside their pins, came to the mean. Freeing
       the cells within 6 um of the pin did not help, because the
       legalizer does not push placed cells aside and the rows there had
       no gap.
     - the top's floorplan keeps a placement blockage of 4 by 0.54 um
       outside the halo at each partition's clock pin, which placement,
       the tree and the repairs keep clear, and the routed stage removes
       the blockages and seats the level buffers there (commit 484d58b).
       Every level buffer then landed within 2 um of its pin:

.. code-block:: text

   first layout   eco: clkbuf_level_19938 in front of u_lane0/core_clk, 59.7 um from the pin
                  eco: slow spread of the levels' mean edges 64.1, 7 level buffers
   second layout  eco: 5 of 5 rooms at the partitions' clock pins freed
                  eco: clkbuf_level_19131 in front of u_lane0/core_clk, 2.0 um from the pin
                  eco: slow spread of the levels' mean edges 8.2, 6 level buffers
                  (1.2 GHz: 21.4, 2 level buffers)

The lanes' layouts of the first run were kept for the second, and only the
tops and their ECO revisions were built again.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_eco_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The encoders' verdicts of run 44 stand on the same GDS, which this run did
not touch, and the tops' ``levels`` check read them. The tops started after
their grade's lane run had passed. No ``make`` ran in the build folder
while the sign-off runs read it, but the bench source, which the runs read
from the build folder, is that of commit 7b6eb29: it differs from the
final bench by the repair tests ``given_up_slots`` and
``close_contention`` and the new monitor of ``bank_order``, none of which
is among the twelve runs of the sign-off bench.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - power at TT (mW)
     - IR drop
   * - ``dsr_lane``
     - +11.3 (+22.1)
     - +4.5 (+6.6)
     - 37.27
     - 0.27%
   * - ``dsr_encoder`` (run 44)
     - +26.0
     - +6.9
     - 22.84
     - 0.17%
   * - ``dsr_top`` (whole design)
     - +65.2 (+26.9)
     - +10.8 (+5.1)
     - 180.21
     - 0.57%
   * - ``dsr_top_eco`` (whole design)
     - +22.1 (+27.2)
     - +10.8 (+4.9)
     - 180.17
     - 0.57%
   * - ``dsr_lane_1200``
     - +12.3 (+12.0)
     - +6.5 (+6.3)
     - 39.76
     - 0.24%
   * - ``dsr_encoder_1200`` (run 44)
     - +9.1
     - +4.4
     - 25.09
     - 0.21%
   * - ``dsr_top_1200``
     - +52.2 (+91.4)
     - +8.6 (+5.5)
     - 193.16
     - 0.61%
   * - ``dsr_top_eco_1200``
     - +46.5 (+61.3)
     - +8.5 (+5.4)
     - 193.07
     - 0.61%

Figures of run 44 are in parentheses where they moved. The I/O ECO
revisions change 606 instances at 1.125 GHz (16 added, 260 resized, 330
moved) and 554 at 1.2 GHz (1 added, 272 resized, 281 moved), against the
goal of 1,500. Mutants: the lane 4 of 30 survive and 2 of 20 in control
logic, as in run 44; the one survivor of run 43's logic (``newest_bank``
stuck at 1) was not drawn this time, and a mutant of bit selection that
was not drawn before survives in its place: the state constant of
``SETUP_PREP`` inverted in the block that loads the staged constants, which
loads them in every idle cycle instead of the cycle after. By reasoning it
loads the same values, because the descriptor of the staged bank does not
change while that bank holds a descriptor, and the bank select changes
only at a block start, which cannot meet the setup's first cycle; the
constants it loads in other idle cycles are dead until the next setup. The
top keeps its one survivor, the 32-bit counter that wraps (``make
check-sat-counter``). None of the hand-drawn mutants of run 45 is in the
draw.

Own checks
----------

Every own check passed on both grades: the floorplan checks, the
four-state reset check, the SLVT share (lane 1.4%, encoder 2.0%, top 0.0%;
1.2 GHz lane 5.3%, encoder 28.1%, top 4.5%), scan shift and capture of all
48 top chains and each partition's eight, flat timing in every mode at SS
and FF, the spares of every level (worst distance lane 25.2, encoder 21.4,
top 40.9 um; 1.2 GHz lane 25.7, encoder 21.2, top 40.7 um), the ECO
budgets of both ECO revisions, the saturating counter's unit bench, and
the fault run of each check. Skew across the levels::

   1.125 GHz  core_all_spread 67.8 ps at SS, 45.2 ps at FF (ECO 69.3, 46.0; limit 100)
   1.2 GHz    core_all_spread 56.9 ps at SS, 53.9 ps at FF (ECO 61.5, 53.9)

``make cell-classes`` counts 136,397 placed cells without spares at
1.125 GHz (limit 138,000) and 137,670 at 1.2 GHz (limit 140,000), every
cell in exactly one class. ``make signoff-checks-handoff`` wrote the views
of the four revisions; ``make handoff-ports`` passed on all four (every
port group within 1.0 ps of sign-off), ``make check-models`` passed on
every view and hand-off model at SS and FF, and each hand-off check failed
on its bad input.

The pending row ``eco-port-budgets`` was tried again on the new
``dsr_top_eco``: a copy of its constraints with 470 and 400 ps in place of
489 and 445 ps still passes ``signoff run ... --only sdc`` (``PASS  sdc
21 of 21 items passed``), so the row stays and ``make check-eco-budgets``
stands in (it passes).

What is weak
------------

* The 1.125 GHz lane's hold at FF is +4.5 ps (+6.6 in run 44), and its
  setup at SS +11.3 ps (+22.1); both are the layout of the new RTL, not
  examined path by path.
* The 1.125 GHz ECO revision keeps +22.1 ps of setup at SS, against +65.2
  ps in the base revision. Its worst paths run from ``s_axis_tdata`` to the
  ingress's pin registers (``s_axis_tdata[123]`` to
  ``u_ingress.in_data[123]``), under the ECO's input budget of 489 ps.
* The top's own registers spread 67.8 ps at SS at 1.125 GHz, and they are
  the whole spread across the levels; the level buffers bring the
  partitions to the top's mean edge, not the top's branches to each other.
* The encoders were not laid out or signed off again; their runs of run 44
  stand.
