Run 35: skew across the levels of the metal revisions
=====================================================

The skew across the levels that the README gives for the metal revisions
(54.8 and 54.7 ps at SS on ``dsr_top_metal`` and ``dsr_top_eco_metal``,
90.4 ps on both metal revisions of the 1.2 GHz grade) comes from the flat
skew runs of ``make signoff`` (``flat-<revision>-skew_ss`` and
``skew_ff`` of ``scripts/metal_checks.mk``): runs 24 and 32 first, run
33 again. Only run 24's record gave its figures. All sixteen figures of
the eight top revisions were measured again on the final layouts of run
33 with ``make flat-skew_ss`` and ``flat-skew_ff`` (each revision's
netlist and extraction as ``metal_flat_run`` passes them), and came out
the same, with byte-identical arrival lists. ``make clock-levels`` then
compared each metal revision with its base revision.

Cause
-----

The clock tree of a metal revision is the base revision's: every clock
net (322 at 1.125 GHz, 264 in the grade) has the same pins and the same
wires in both final DEFs, no spare register's clock pin leaves its tie
net, and the same 20,875 core registers, 34 SRAM clock pins and 188 ring
registers are counted. What moves is the extraction. The change's new M3
and M4 signal wires run beside or under clock wires and add capacitance
to 76 of the 322 clock nets at 1.125 GHz (4.9 fF in all) and 99 of 264 in
the grade (8.0 fF). The resistance of every clock net is unchanged.

.. list-table:: Skew across the levels at SS, base to metal revision
   :header-rows: 1

   * - revision
     - skew (ps)
     - latest register, arrival (ps)
     - clock net that moved it
   * - ``dsr_top_metal_1200``, ``dsr_top_eco_metal_1200``
     - 87.8 to 90.4
     - ``u_desc_queue.entry_e_quarter[1][4]``, 611.4 to 614.0
     - ``clknet_6_5_0_core_clk``, 4.02 to 4.91 fF, of which 1.92 fF is
       coupling to ``metal_m5_stage_1`` on the next M4 track for 18 um
   * - ``dsr_top_metal``
     - 54.0 to 54.8
     - ``u_lane0/u_precode.re_data[49]``, 562.2 to 563.0
     - the M6 trunk ``clknet_2_2__f_core_clk``, 34.15 to 35.03 fF of
       ground capacitance, under which 32 new M3 wires cross
   * - ``dsr_top_eco_metal``
     - 54.2 to 54.7
     - the same, 562.4 to 563.0
     - the same trunk, +0.49 fF

The earliest register stays where it was (``u_encoder/u_output``,
523.6 ps in the grade, 508.2 ps at 1.125 GHz). In the grade the 0.88 fF
adds 2.5 ps of slew and 1.26 ps at ``clkbuf_6_5_0``, and 1.28 ps more at
``clkbuf_7_6_0``. At FF the extremes are other registers: 62.5 to 62.4 ps
in the grade, 47.7 to 48.1 and 48.0 ps at 1.125 GHz. The README gave
54.0 ps for the 1.125 GHz ECO revision, which measures 54.2 ps; it is
corrected.

Flat timing reads coupling capacitance as load to ground, so no crosstalk
delay is computed for these nets. Sign-off's own skew reports were not
read for this record.

Counter-clear revisions
-----------------------

The functional ECO routes on every layer and adds 22 registers on ring
clock leaf nets, so its record gives the same comparison against each
metal revision: the core count must stay 20,875 and the ring count go
from 188 to 210; the ring leaf nets' sinks, load, slew and arrival
(``clkbuf_leaf_1_ring_clk`` has 23 sinks, 12.8 fF, 46.5 ps of slew and
146.6 ps of arrival at SS in ``dsr_top_metal``, ``clkbuf_leaf_3_ring_clk``
10 sinks, 5.5 fF and 150.7 ps); the ring registers' spread (7.4 ps at
SS); the core spread with its extreme registers; and the clock nets whose
extracted capacitance changed.
