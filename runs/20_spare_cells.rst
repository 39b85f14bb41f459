Run 20: spare cells in every level
==================================

From commit ca8e343 on, the flow creates spare cells after global
placement and scan stitching (``flow/spares.tcl``), then from commit
55eb292 with the two timing fixes below, ``make eco`` rebuilt every level
and both revisions of the top, ``signoff run LEVEL --only
slack,electrical`` was run on each level (folders ``build/signoff/q_*``),
then ``make -k signoff`` on the working build, and ``make check-spares``
on every final layout.

Placement of the spares
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - functional cells at global placement
     - standard-cell area
     - clusters (spares)
     - farthest point from a centre
     - stated distance
     - worst measured, final layout
   * - lane
     - 21,436
     - 5,067 um2
     - 23 (368)
     - 23.4 um
     - 29 um
     - 25.5 um (inverter)
   * - encoder
     - 24,196
     - 6,291 um2
     - 26 (416)
     - 17.9 um
     - 23 um
     - 21.4 um (inverter)
   * - top, both revisions
     - 15,674
     - 11,004 um2
     - 20 (320)
     - 38.9 um
     - 44 um
     - 42.3 um (inverter)

The first build placed each cluster at its centre as ordinary cells and
let legalization place them with the rest. At the top the legalizer moved
cluster 0, in the full central channel, 27 um west, and the worst cell
then lay 51.3 um from an inverter spare (``check-spares``, 17 clusters
at 1.75%). The clusters are now put into the free stretches of the rows
nearest their centres and fixed there, the top takes 2% of its cells,
and the worst distance fell to 42.3 um. In the lane some row stretches
between the SRAMs are only 1.9 um long, so a cluster there fills several
rows one cell a row.

``make check-spares-fault`` deletes the cluster whose loss hurts most,
moves a NAND input onto a logic net, an inverter input onto a clock net
and a buffer input onto a scan net, and sees all eleven distance items,
the tie, clock and scan items fail.

Timing with the spares
----------------------

The first quick sign-off of the levels with spares (before commit
55eb292) found two misses against the margins of release 1.1.

.. code-block:: text

   dsr_lane setup_slack_func_SS  +9.8 ps   scan_in[7] -> hold7122 (HB3) -> hold7123 (HB2)
                                            -> u_precode.weight_code[246]/SI
   dsr_top  fail hold/func/TT: -0.005123 ns, u_encoder/enc_cw_data[81] to
            u_lane_bus.word_data[81]$_DFF_P_/D; 6 of 8807 endpoints miss

The top's flow repaired hold at SS and FF only, and the encoder's TT view
puts its clock-to-output and the top's tree between the corners in
different measure, so six paths missed at TT alone. The top now defines
the typical corner too. In the lane the spares moved the first register
of a chain, and the two hold buffers on its scan input cost 137 ps of
setup in the functional mode. The ECO stage now takes each remaining hold
buffer one size down where its path keeps the routed hold margin and the
cushion (38 in the lane, 60 in the encoder).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1
     - first build with spares
     - after the fixes
   * - lane setup at SS
     - +13.3 ps
     - +9.8 ps
     - +14.3 ps
   * - lane hold at FF
     - +4.7 ps
     - +8.5 ps
     - +7.4 ps
   * - encoder setup at SS / hold at FF
     - +27.2 / +9.1 ps
     - -
     - +26.0 / +6.9 ps
   * - top setup at SS / hold at FF / hold at TT
     - +61.1 / +7.0 / - ps
     - +84.3 / +4.8 / -5.1 ps
     - +71.5 / +12.5 / +19.4 ps
   * - ECO setup at SS / hold at FF
     - +60.8 / +6.8 ps
     - +68.1 / +4.8 ps
     - +71.5 / +12.4 ps

The whole ``make -k signoff`` on the working build then gave SIGNOFF PASS
for ``dsr_lane``, and for ``dsr_encoder`` after ``--record``, whose first
run failed only the record check (cell area 3,537.7 against 3,426.3 um2,
power 22.84 against 23.32 mW). ``dsr_top`` and ``dsr_top_eco`` passed
every check but the record: cell area +4%, wire length +2% and the ECO's
changed instances 585 against 531. Flat timing failed on the 2,208 open
outputs of the unused spares, which no extraction annotates; the check
now lets them pass by name. Both are settled by the clean run 22.

Skew across the levels
----------------------

The skew across the levels at SS (flat timing of all levels, ``make
flat-skew_ss``) grew from 46.5 ps in release 1.0 to 60.7 ps in release
1.1. The same check run on the layouts of both releases gives the parts:

.. list-table::
   :header-rows: 1

   * - mean register arrival at SS
     - release 1.0 (run 10)
     - release 1.1 (run 18)
     - release 1.2 (run 22)
   * - top's own registers (their spread)
     - 526.0 ps (41.1)
     - 562.1 ps (45.2)
     - 539.1 ps (45.9)
   * - encoder
     - 509.4 ps
     - 536.4 ps
     - 520.2 ps
   * - lanes 0 and 2
     - 519.7, 519.3 ps
     - 550.9, 550.5 ps
     - 548.5, 548.1 ps
   * - lanes 1 and 3
     - 520.9, 520.9 ps
     - 534.4, 534.4 ps
     - 523.0, 523.0 ps
   * - spread of all registers
     - 46.5 ps
     - 60.7 ps
     - 54.0 ps

Two things grew. The lanes of the two columns, whose own trees are alike,
were clocked within 1.6 ps of each other in release 1.0 and 16.5 ps apart
in release 1.1, and the top's own registers moved from 6 ps to 11 to
28 ps behind the lanes. With the spares and the typical corner (release
1.2) the columns lie 25.5 ps apart, and the spread of all registers,
54.0 ps, runs from the encoder's output registers (508.2 ps) to lane 0's
precoder (562.2 ps). The clock tree step balanced the levels alike in
both releases (lane pins 265.0 to 270.3 ps in 1.0, 261.0 to 266.8 ps in
1.1, on estimated wires), so the difference arose when the top's trunks
were routed. Release 1.1 halved the pitch of the top's M5 straps to 2.7 um
(run 13), the layer on which the tree is estimated, and the flow's mean
register arrival at the top after routing went from 495.1 to 529.8 ps
with the same tree. That the straps pushed the trunks onto other layers
and longer ways is inferred from these figures; no run isolates it. The
skew stays within the limit of 100 ps, and the port registers' window is
judged by sign-off's clocks check, which passes.
