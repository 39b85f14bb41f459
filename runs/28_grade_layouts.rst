Run 28: first layouts of the 1.2 GHz grade
==========================================

Commits 77a1650 to 3a2515c in the working build: ``make final-LEVEL_1200
views_1200 eco_1200`` for the four configurations of the grade, then
``signoff run CONFIG -j 4`` on each without ``--record`` (so each run
fails the record check, and the tops' levels check with it), the
project's own checks of the grade (``signoff-checks-1200`` and
``signoff-checks-eco-1200`` rule by rule) and ``make correlate`` on the
three levels.

The first attempt took both measures of the plan at once, because each
is a setting of the grade and the partitions' gap was one class deep:
synthesis with the grade's constraints and SLVT allowed in every repair.
Judged at placement, the lane stood at +23.1 ps and the encoder at +20.8
ps in the flow's timing (release 1.2 at 833 ps: -32.8 and -30.0 ps at
sign-off). Routing cost the encoder 28 ps (-18.1 to -46.4 ps, 12% of its
area over the router's capacity at the tightest gcells, as at 1.125 GHz),
and its SLVT step after routing (853 cells) and the extracted repair took
it back to +9.1 ps.

.. code-block:: text

   dsr_lane_1200     28 passed; failed: record      setup_slack_ns=0.009871 hold_slack_ns=0.005362
   dsr_encoder_1200  28 passed; failed: record      setup_slack_ns=0.009069 hold_slack_ns=0.004444
   dsr_top_1200      27 passed; failed: clocks, levels, record   setup_slack_ns=0.057473 hold_slack_ns=0.005365
       fail port_skew/func/FF/core_clk: 0.042467 ns (at most 0.04165), u_ref_out.ref_miss[0]$_SDFF_PP0_/CLK
            at 0.3602, mean 0.3178; 2 of 469 port registers over
   dsr_top_eco_1200  28 passed; failed: clocks, levels, record   setup_slack_ns=0.03122 eco_changed_cells=560
   floorplan check of dsr_lane_1200: FAIL: scan_en tree drives at most 64 loads a net (65)

Every other check passed, sign-off's and the project's own: flat timing
of the grade at 833 ps (setup +8.9 ps at SS, hold +1.5 ps at FF over all
levels, skew across the levels 77.5 ps at SS and 69.4 ps at FF), scan
shift and capture, the four-state check, SLVT (lane 13.3%, encoder 28.1%,
top 6.1%), the spares of every level, the ECO's budgets (459 and 417 ps)
and every fault run. The flow agreed with sign-off within 0.4, 1.2 and
0.4 ps on the lane, encoder and top. The grade placed 138,620 cells
without spares (lane 23,724, encoder 25,400, top 18,324), under the
140,000 of the goal.

Two misses followed, neither in timing:

* Port skew at the grade's top. The tree builder hung ``ref_miss[0]`` on
  the leaf of a branch that also clocks the lane bus's west registers.
  On the built tree that leaf was 15 ps late at FF, and routing made the
  branch 42.5 ps late at sign-off, over the 5% of the period (41.65 ps)
  that sign-off allows at a port register. At 1.125 GHz the limit is
  44.45 ps and the top's port registers stood within 18.3 ps. Fix: a
  step after the tree (``flow/top_port_clocks.tcl``, in the grade's top)
  moves each port register that lies more than 10 ps from the mean edge
  at any corner to the nearest leaf of the same gate within 40 um that
  lies nearer the mean. On this top's tree it moves ``ref_miss[0]``
  (15.2 to 5.3 ps) and ``u_ingress.carrier_ready[3]`` (10.5 to 0.5 ps).
* The scan enable's tree in the grade's lane. Global placement hung 64
  scan enables and a buffer on one net, one load over the floorplan
  check's limit of 64 (the 1.125 GHz lane's widest net has 44). Fix: the
  grade's lane caps every net at 56 loads before placement's repair.

The sign-off command's constraint check was tried again on the grade's
ECO revision: a copy of its constraints with 440 and 400 ps for
``s_axis_`` and ``ref_`` passed it (``PASS sdc 21 of 21``), as for the
1.125 GHz ECO, so the tool row stays pending for both, and the project's
budget check of the grade stands in.

The ECO revision's ``ref_`` outputs kept +96.4 ps at SS against their
417 ps budget, so +90.4 ps against the 423 ps that the chip's longer
routes would need if they did not shrink with the period (design review
G7); its ``s_axis_`` inputs kept +31.2 ps against 459 ps (+29.2 ps
against 461 ps).

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2 at 833 ps (run 27)
     - first layout of the grade
   * - lane setup / hold
     - -32.8 / +7.4 ps
     - +9.9 / +5.4 ps
   * - encoder setup / hold
     - -30.0 / +6.9 ps
     - +9.1 / +4.4 ps
   * - top setup / hold
     - +16.6 (min period -32.8) / +8.5 ps
     - +57.5 / +5.4 ps, port skew over by 0.8 ps
   * - ECO setup / hold
     - +8.0 / +4.7 ps
     - +31.2 / +5.3 ps, port skew over by 1.2 ps
