Run 07: every level rebuilt from its floorplan, and the top closed
====================================================================

Run on commits 2f833f7 to 5047bd5. Every stage of every level now counts
its committed inputs by content, so the first ``make`` after that change
rebuilt all three levels from synthesis: ``make final-dsr_lane
final-dsr_encoder views final-dsr_top``, then ``make
signoff-slack-dsr_top``, ``make check-flat`` and ``make signoff-checks``.

Encoder minimum period
----------------------

The routed encoder met setup by exactly 0.0 ps at SS (run 05), and its
slow view asked the top for a minimum period of 889.9 ps. The paths run
from the upper information SRAM into the shift network, and the SRAM's
clock arrives late on the routed tree while its write paths have room::

    eco: u_info_high.u_macro read slack -0.9, write slack 9.0
    eco: sram_clock_buffer_0 made BUFx8_ASAP7_75t_SL: read slack 7.2, write slack 1.7

The ECO stage now gives that SRAM's clock buffer the SLVT flavor of the
same footprint where its read side is the worse one, which needs no new
wire. The encoder's slack in the router is +1.7 ps between registers, and
its slow view asks for 887.3 ps, inside the top's 888.9.

Top routing from a clean floorplan
----------------------------------

The routed top of run 06 did not come back from its committed scripts.
Built from the floorplan stage, the first global route ended with 69
overflowing gcell edges on the current encoder view, and was still at
1,489 when stopped on run 05's view::

    GRT-9011 Tightest area (98.0, 108.3) (100.3, 110.6) um: 136% of what detailed routing can fill
    GRT-0116 Global routing finished with congestion.

The overflow stood in one gcell column of the central channel at x = 93 um,
beside the inputs of lanes 0 and 2, and on two slew buffers' nets that the
router took over the encoder. Cells filled 70% of the channel from x = 78
to 146 um (494 um2 in 708 um2), mostly the descriptor queue and the lane
bus stages, while the channel between lanes 1 and 3 held 20 to 35%. Rows
now stay only along the lane edges there, and the middle three fifths of
the channel's height carry wires alone. The placer moves the cells into
the channel between the encoder and the lanes.

With that, the routed top still missed setup by 331 ps in the flow, all on
``scan_en`` and ``test_mode``, which the flow's constraints timed at the
functional period into the ring node and the partitions' scan pins. Each
routed repair round was undone for too little gain, and a functional path
of the descriptor queue stayed at -22.3 ps. The flow now reads a
constraints file of its own, which gives both ports eleven core periods
(9.8 ns, inside one 10 ns shift period). Sign-off's modes hold both ports
constant and never read it; the flat shift run with both ports free times
the same paths at the shift clock.

.. list-table::
   :header-rows: 1

   * - layout
     - overflow, first and second global route
     - WNS SS, flow (ps)
     - hold FF, flow (ps)
   * - rows across the channel
     - 69 (stopped)
     - -
     - -
   * - band of 0.3 to 0.7 of the height
     - 0 and 0
     - -351.9
     - +3.3
   * - band of 0.2 to 0.8
     - 0 and 0
     - -330.8
     - +10.7
   * - band of 0.3 to 0.7, scan controls at the shift period
     - 0 and 0
     - +45.4
     - +13.3
   * - band of 0.2 to 0.8, scan controls at the shift period (final)
     - 0 and 0
     - +62.1
     - +10.8

The final top has 17,865 cells (2,827.5 um2), 0 router markers after the
ECO stage and 0 antenna violations; the worst spot of the global route
reads 118% of what detailed routing can fill.

Sign-off slack and flat timing
------------------------------

``make signoff-slack-dsr_top`` passed ``electrical`` (13 of 13) and
``clocks`` (skew 52 ps, port skew 19 ps, clock slew 33.7 ps) and every
timing item of ``slack``; it failed only on the pending row of the
encoder's minimum period, which has nothing left to hold and was removed::

    setup/func/SS    +73.9 ps  lane_rst_n[2] to u_lane2/core_rst_n
    hold/func/FF      +3.7 ps  u_status.snap_enc_cycles[20] to u_lane_bus.west_data[74]/SI
    min_period/func/SS +1.7 ps  u_encoder/core_clk

Flat timing of all levels (``make check-flat``) passed all eight runs:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup between registers, functional (ps)
     - +1.7
     - +241.8
   * - hold between registers, functional (ps)
     - +31.2
     - +11.9
   * - hold, shift with scan_en and test_mode free (ps)
     - +29.7
     - +10.4
   * - scan flops without a clock, shift with both free
     - 0
     - 0
   * - core clock skew over all levels' registers (ps)
     - 37.7
     - 30.9

The skew across levels was 65.1 ps at SS in run 06; the new tree's mean
arrival is 483.6 ps against 539.0. ``make signoff-checks`` passed the
floorplan checks of every level, the four-state check (10 runs), the SLVT
share (lane 1.2%, encoder 0.9%, top 0.0% of the final cells), the scan
shift of every chain (8, 8 and 48), flat timing and the failing-input run
of each check.

.. image:: img/dsr_top_routed.png

Not done or not met
-------------------

The encoder's write paths into the upper SRAM keep 1.7 ps in the router
and the top's minimum period 1.7 ps at sign-off. Top hold at FF keeps
3.7 ps on a scan path. Flat timing does not judge port paths, whose
budgets count from a mean arrival that differs between flat and sign-off.
