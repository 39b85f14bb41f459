Run 29: clean sign-off of all ten configurations
================================================

A clean clone of commit 8cbd6f7 with an empty build folder: ``make -k
-j3 signoff SIGNOFF_ARGS="--record -j 5" THREADS=6``, from 10:46 to
13:30. Make ended with exit 0, so every own check of both grades passed
and every fault run failed as it must.

.. code-block:: text

   SIGNOFF PASS dsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_encoder_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_eco_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dsr_top_eco_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func, shift, shift_free, skew at ss and ff: PASS on both revisions of both grades
   check-eco-budgets-fault: PASS, the check fails on the base revision's budgets   (both grades)
   MAKE-EXIT 0

The final DEFs of the six 1.125 GHz configurations are byte-identical to
release 1.2's (run 25), and so are the three levels' synthesized
netlists, so release 1.2's figures stand and its rows in
``runs/signoff.csv`` are unchanged. The flow's edits since release 1.2
(the grade's settings read only where a grade names them, the SDC's
period and budgets as variables with release 1.2's values, the comment
and dependency fixes) change no 1.125 GHz database.

The grade's lane and top differ from run 28's by the two fixes. The lane's
widest scan enable net now drives 56 loads, and its setup at SS rose from
+9.9 to +12.9 ps. The top's port register step moved no register on this
tree (its worst port register stood within 10 ps of the mean on the built
tree), and its port skew at sign-off is 33.7 ps at SS and 20.6 ps at FF,
within the 41.65 ps allowed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsr_lane_1200``
     - ``dsr_encoder_1200``
     - ``dsr_top_1200``
     - ``dsr_top_eco_1200``
   * - setup at SS
     - +12.9 ps
     - +9.1 ps
     - +71.6 ps (minimum period over the views +9.1 ps)
     - +54.7 ps
   * - hold at FF
     - +7.7 ps
     - +4.4 ps
     - +6.3 ps
     - +6.3 ps
   * - standard-cell area
     - 3,661.8 um2
     - 3,466.0 um2
     - 2,868.1 um2
     - 2,876.6 um2
   * - placed cells without spares
     - 23,768
     - 25,400
     - 17,553
     - -
   * - SLVT
     - 13.1%
     - 28.1%
     - 8.3%
     - 8.3%
   * - static IR drop
     - 0.25%
     - 0.21%
     - 0.61%
     - 0.61%
   * - power at TT (level with its SRAMs, or whole design)
     - 39.89 mW
     - 25.09 mW
     - 193.42 mW
     - 193.31 mW

The I/O ECO changed 491 top-level instances (2 added, 0 removed, 272
resized, 217 moved) with the clock tree frozen; sign-off proved it
equivalent to the RTL, and the bench measured 10 cycles from strobe to
first RE on every revision. Flat timing of the grade passed in every
mode at SS and FF, with skew across the levels of 87.8 ps at SS and 62.5
ps at FF (the ECO revision 87.8 and 62.6 ps). Flat timing reports the
top's input paths at -8.0 ps of hold at SS and -4.2 ps at FF without
judging them, because it takes the port budgets' reference from every
level's registers where sign-off takes the top's own; sign-off's hold at
those inputs passes (+6.3 ps at FF). ``make correlate`` on this build put
the flow's setup at SS and hold at FF within 0.4 ps (lane), 1.2 ps
(encoder) and 0.4 ps (top) of sign-off's on the worst 20 endpoints of
each grade level (the bar is 3 ps).

Power
-----

Sign-off's power at TT on the workload, both grades (1.125 GHz from run
25, which run 29 repeats):

.. list-table::
   :header-rows: 1

   * - level
     - standard cells 1.125 / 1.2 GHz
     - of it leakage
     - clock
     - logic (combinational)
   * - lane
     - 4.69 / 5.14 mW (+9.6%)
     - 0.020 / 0.056 mW
     - 1.37 / 1.52 mW
     - 0.65 / 0.73 mW
   * - encoder
     - 10.82 / 12.28 mW (+13.4%)
     - 0.019 / 0.071 mW
     - 0.91 / 1.06 mW
     - 7.24 / 8.30 mW
   * - top, own cells
     - 8.17 / 8.76 mW (+7.2%)
     - 0.008 / 0.030 mW
     - 2.04 / 2.25 mW
     - 1.57 / 1.56 mW
   * - whole design
     - 180.35 / 193.42 mW (+7.2%)
     - -
     - -
     - -

The standard cells' leakage is the level's leakage less the SRAMs'
(0.129 mW each in their Liberty). The clock's 6.7% explains 2.5 of the
standard cells' 3.8 mW; the rest is the clock trees (the encoder's +17%,
the lane's +11%) and the logic that repair sized up and made SLVT (the
encoder's +15%). Leakage at TT triples with SLVT but stays 0.32 mW in
all. The SRAMs give 9.2 mW of the rise, since their power scales with the
clock.

``runs/img/dsr_top_1200_routed.png`` shows the grade's routed base
revision: the same floorplan as release 1.2, with the channel cells in
yellow.
