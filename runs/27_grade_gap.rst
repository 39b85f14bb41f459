Run 27: starting gap of the 1.2 GHz grade
=========================================

Release 1.2's routed layouts (the clean build of run 25, commit 2c028b8)
were timed by sign-off at 833 ps with the grade's constraints:
``signoff run CONFIG --only slack,clocks,sdc -j 3`` on copies of the
grade's configurations that point at run 25's layouts and partition
views (commit 77a1650's constraints and limits). Then ``make
path-classes-LEVEL`` classed every endpoint that sign-off timed under the
limit by its launch and capture point, on sign-off's own extraction at
SS.

.. code-block:: text

   FAIL  slack  35 of 36   setup/func/SS: -0.032829 ns, u_precode.weight_code[114]$_DFF_P_/QN to
                           u_precode.g_port[0].g_layer[1].k2[27]$_DFF_P_/D; 250 of 8139 endpoints miss   (lane)
   FAIL  slack  35 of 36   setup/func/SS: -0.030033 ns, u_info_high.u_macro/rd_out[119] to
                           u_output.g_held[0].held_bank[148]$_DFF_P_/D; 782 of 5553 endpoints miss     (encoder)
   FAIL  slack  41 of 42   min_period/func/SS: -0.032845 ns, u_lane0/core_clk                          (top, ECO)
   PASS  clocks, sdc on every level

.. list-table::
   :header-rows: 1

   * - level
     - class
     - endpoints
     - worst (ps)
     - total (ps)
   * - lane
     - precoding multiply
     - 196
     - -32.8
     - -3,146.6
   * - lane
     - QAM map to precoding
     - 32
     - -31.7
     - -502.3
   * - lane
     - bit selection
     - 13
     - -20.7
     - -118.3
   * - lane
     - window and records
     - 6
     - -19.8
     - -57.4
   * - lane
     - QAM map
     - 3
     - -19.4
     - -45.2
   * - encoder
     - SRAM read cone
     - 599
     - -30.0
     - -6,562.2
   * - encoder
     - CRC
     - 115
     - -27.8
     - -1,712.1
   * - encoder
     - rotate network
     - 31
     - -26.0
     - -291.1
   * - encoder
     - SRAM address and data
     - 29
     - -21.7
     - -285.4
   * - encoder
     - LDPC control
     - 7
     - -14.1
     - -35.6
   * - top
     - own paths (descriptor queue)
     - 0 (16 under 40 ps)
     - +16.6
     - 0
   * - ECO revision
     - ``ref_`` outputs, descriptor queue
     - 0 (18 under 40 ps)
     - +8.0
     - 0

No boundary path, scan enable, reset copy or clock gate enable is under 0
ps at any level, and hold at FF keeps release 1.2's figures (lane +7.4,
encoder +6.9, top +8.5, ECO +4.7 ps), since hold does not depend on the
period. Both tops miss only their minimum period over the lane's view,
which is the lane's own worst path. The encoder's SRAM classes rest on
the macros' typical-only view, so they are estimates.

The class script first took its endpoints from its own timer. Its
internal paths agreed with sign-off's to 0.1 ps, but the ECO's
``ref_data[16]`` read -39.0 ps against sign-off's +8.0 ps: the port
budgets take their reference register from the clock arrivals, and the
router's session chose a register 80 ps earlier
(``u_ingress.pending_segment[0][1]`` against sign-off's
``u_status.g_lane[2].u_overrun.count[3]``). The script now takes sign-off's
endpoints and slacks from its table and uses its own timer only to name
each path's startpoint. A table with an unreadable line or an endpoint
that is not in the layout stops it: a copy of the lane's table with one
line added for ``u_precode.no_such_register$_DFF_P_/D`` ended the run with
"sign-off's endpoint ... is not in the layout" and make exit 2.

The gap set the grade's plan (specification, section 1.2 GHz speed
grade): synthesis for 833 ps and SLVT in repair for the partitions, and
nothing of its own for the top.
