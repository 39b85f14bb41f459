Run 16: the flow's timing correlated with sign-off's
====================================================

Release 1.0's top met hold at FF by +6.8 ps while its flow read +20.2 ps,
so the top's flow kept 20 ps of hold in hand and paid about 1,550 hold
buffers for it. Sign-off's slack check (``signoff run --only slack``) ran
on release 1.0's layouts, and the same endpoints were timed in the flow's
own session on the same layouts.

Cause
-----

Both sides read the same rules file and model, the same via resistance of
17.2, 11.8 and 8.2 ohm a cut, and the same 5% derates, and they give the
same wires nearly the same total resistance (the flow's capacitance is
5.5% higher). They differ in the network that they build. The router's
extraction cuts a wire into pieces of about 48 ohm with its capacitance
spread along them, where OpenRCX, which sign-off runs, keeps one resistor
a wire segment with that segment's capacitance at one end. On a long
straight M6 or M7 shape this roughly doubles the Elmore delay:

.. list-table:: SS SPEF of release 1.0's top
   :header-rows: 1

   * - net
     - R sign-off / flow (ohm)
     - C sign-off / flow (fF)
     - delay to the far sink, sign-off / flow (ps)
   * - ``clknet_0__04444_`` (gated trunk of the lane bus's west registers)
     - 1695 / 1686
     - 31.4 / 29.1
     - 23.7 / 13.6
   * - ``clknet_2_0_0_core_clk`` (core trunk)
     - 2944 / 2932
     - 43.7 / 40.1
     - 37.0 / 22.2
   * - ``clknet_3_1__f_core_clk``
     - 2456 / 2440
     - 26.7 / 24.4
     - 17.8 / 11.4

On the top's worst hold path (into ``u_desc_queue.re_symbol[8]``),
sign-off's capture clock arrived 30 ps later and its launch 11 ps later
than the flow read. Two smaller differences added to it: the router times
the inputs of a gate that switch together, which read an OA332 7 ps slower
than sign-off, and the flow read the constraints before any wire was
extracted, so each port budget counted from a register that stood 15 to
17 ps off the mean arrival once extracted.

Fix
---

The routed stages write the DEF, extract it with OpenROAD's OpenRCX with
the session's cut resistances, and read the SPEF into both corners
(``flow/extract_routed.tcl``). The ECO stage and the finish stage read the
constraints again on extracted wires, the router times a gate's inputs one
by one, and after the router's own routed repair the ECO stage repairs on
the OpenROAD extraction. The top's flow-only hold uncertainty on the lane
bus's west registers, which stood in for this error, is gone.
``make correlate`` reads sign-off's worst 20 endpoints of each level and
corner, times them in the flow's session and fails on a difference over
3 ps; ``make correlate-fault`` moves sign-off's hold slacks of the lane by
10 ps and sees the comparison fail.

.. list-table:: Largest difference between the flow and sign-off over the worst 20 endpoints (ps)
   :header-rows: 1

   * - level
     - check
     - flow of 1.0 on 1.0's layouts
     - new flow on 1.0's layouts
     - new flow on its own layouts
   * - dsr_lane
     - setup SS
     - 2.6
     - 1.1
     - 0.4
   * - dsr_lane
     - hold FF
     - 0.6
     - 0.2
     - 0.6
   * - dsr_encoder
     - setup SS
     - 5.5
     - 0.2
     - 0.8
   * - dsr_encoder
     - hold FF
     - 1.2
     - 0.3
     - 0.1
   * - dsr_top
     - setup SS
     - 17.3
     - 1.3
     - 1.8
   * - dsr_top
     - hold FF
     - 21.3
     - 0.9
     - 0.1

The last column comes from layouts rebuilt from commit 9241275 with this
change alone. The residual of 1.8 ps is a constant offset on the stream
input's setup paths. The routed hold margin is now 4 ps at every level,
which covers it with 2 ps to spare; the release's own comparison is in
run 18.
