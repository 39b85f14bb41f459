Run 31: skew across the levels in the 1.2 GHz grade
===================================================

Commit e83dd9c adds ``make clock-levels`` (``scripts/clock_levels.py``),
which reads the flat skew runs of both grades and prints the clock
arrivals by level, registers and SRAMs, late and early, at SS and FF. It
ran on the flat outputs of run 29. Timing sessions on the release
databases then read the top's clock tree at the tree step (on the
placement estimate) and at the end (extracted). The grade's top was built
again outside the build folder from its release placement through the
finish step, once with the release settings (byte-identical
``final.def`` and ``final.v`` to run 29) and eight times with one input
changed, each with a flat skew run.

Cause
-----

The partitions span 49.6 ps at SS between them, less than the 54.0 ps of
the 1.125 GHz grade. The lanes took a third 22 ps root delay buffer in
the routed tree step (insertion 239.3 against 229.0 ps, target 235 ps)
and the encoder's earliest register is 15.4 ps later (its leaf buffer is
a BUFx4 in place of a BUFx12). The top's own registers came 46.4 ps later
on average and 56.2 ps later at the latest. Of that, 20.2 ps is on the
built tree, where the tree builder left the top's registers 14 to 25 ps
behind the partitions' registers (the flow's log: slow spread of the
levels' mean edges 25.5 ps, against 16.6 ps at 1.125 GHz). The other
36.0 ps came from routing the branch ``clkbuf_3_0_0`` to
``clkbuf_5_3_0``, which runs from (68, 153) back down to (76, 70) um and
whose nets routed far heavier than estimated (``clknet_3_0_0`` 25.5 to
42.9 fF, ``clknet_4_2_0`` 10.0 to 15.9 fF). At 1.125 GHz routing added
5.6 ps.

.. list-table:: Late arrival at SS, min / mean / max in ps
   :header-rows: 1

   * - level
     - 1.125 GHz (run 29)
     - 1.2 GHz (run 29)
   * - top registers (3,823)
     - 509.3 / 539.1 / 555.2
     - 549.5 / 585.5 / 611.4
   * - encoder registers
     - 508.2 / 520.2 / 535.4
     - 523.6 / 535.5 / 546.9
   * - lanes 0 and 2
     - 538.3 / 548.5 / 562.2
     - 548.1 / 559.7 / 572.9
   * - lanes 1 and 3
     - 512.9 / 523.0 / 536.7
     - 524.1 / 535.7 / 549.0
   * - encoder SRAMs
     - 515.8 / 516.3 / 516.7
     - 538.7 / 539.8 / 540.9
   * - skew across the levels
     - 54.0 (encoder to lane 0)
     - 87.8 (encoder to ``u_desc_queue``)

.. code-block:: text

   core_all_spread 87.8
   worst_pair_earliest u_encoder/u_output.cw_data_q[3]$_DFF_P_/CLK 523.6
   worst_pair_latest u_desc_queue.entry_e_quarter[1][4]$_DFFE_PP_/CLK 611.4
   cts: slow spread of the levels' mean edges 25.5        (1.125 GHz: 16.6)

Settings
--------

.. list-table:: The grade's top built again from its placement
   :header-rows: 1

   * - trial
     - clock buffers / leaves
     - SLVT clock gates
     - skew SS / FF (ps)
   * - release settings
     - 233 / 168
     - 5
     - 87.8 / 62.5
   * - without the port-register clock step
     - the same layout
     - 5
     - 87.8
   * - tree skew target 24 ps
     - the same tree
     - 5
     - 87.8
   * - no SLVT in the top's repairs
     - 191 / 142
     - 0
     - 49.8 / 47.9
   * - SLVT clock gates withheld at the tree step only
     - 191 / 142
     - 0
     - 63.2 / 39.7
   * - all SLVT withheld at the tree step only
     - 191 / 142
     - 0
     - 51.0 / 48.3
   * - tree slew target 49 ps
     - 208 / 155
     - 9
     - 56.8 / 51.5
   * - tree slew target 49 ps, SLVT withheld at the tree step
     - 211 / 163
     - 0
     - 93.2 / 71.8
   * - the 1.125 GHz constraints
     - 219 / 165
     - 8
     - 34.7 / 40.4

The grade's SLVT setting let the tree step size five of the top's nine
clock gates as SLVT, and with them the tree builder built this tree. The
amount of skew does not follow from the setting: a 1 ps lower slew aim
gives 56.8 ps with SLVT gates and 93.2 ps without them, and run 28's
first grade layouts had 77.5 ps. The top's root delay target is 0, so no
stage balances the levels on routed wires. No fix is made, since the
grade's base layouts are released and the limit holds with 12.2 ps to
spare. The specification's plan (section 1.2 GHz speed grade, Measures)
is corrected with the cause.

Not checked
-----------

The rebuilt tops were judged by flat skew only, never by sign-off, and
only the top was rebuilt (the partitions are run 29's). One trial, with
the 1.125 GHz partition views, stopped at the ECO step on a constraint
message and was not pursued. Nine layouts are a small sample. The
per-stage delays and the partitions' pin arrivals come from timing
sessions whose scripts are not in the repository.
