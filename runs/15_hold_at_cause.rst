Run 15: hold repair at its cause
================================

Run 14 found three causes behind release 1.0's 9,339 hold buffers: hold
buffers left on paths that no longer needed them, scan hops padded to the
flow's margin, and the partitions' inputs timed with a minimum delay of 0.
Each change below was judged on rebuilt layouts with
``signoff run --only slack,electrical`` at every level and
``make cell-classes``.

Surplus hold buffers
--------------------

Timed by sign-off's extraction, most hold buffers of release 1.0's top
stood on paths with 30 to 100 ps of hold slack at FF. An input such as
``s_axis_tdata[5]`` into ``u_ingress.in_data[5]`` kept three buffers and
42.8 ps of slack::

    top_port_buffer_1097075/Y (BUFx12_ASAP7_75t_L)   14.3  303.4
    hold8409/Y (BUFx4_ASAP7_75t_R)                   27.0  330.4
    hold8410/Y (BUFx4_ASAP7_75t_R)                   16.5  347.0
    hold8411/Y (BUFx4_ASAP7_75t_R)                   16.6  363.5
                                                          42.8   slack (MET)

Hold was repaired on estimated wires, before the last setup repair, and
again in every routed round. The ECO stage now takes out each hold buffer
whose path keeps the routed margin and a cushion after losing the
buffer's delay, worst first, and a last round of repair on the extracted
wires adds back what the new routes need. A hold buffer on a port net
stays, because it is also the port's buffer. Alone, with the margins of
release 1.0, this took the design from 9,339 to 6,668 hold buffers
(commit 2cb0f49).

Scan hops
---------

A lane has 3,553 register-to-register scan hops. With the chains stitched
by location before the tree, 1,935 of them crossed clock leaves, and their
slack followed about 18.7 ps less 0.88 times the skew between the leaves.
Only 6 missed hold, but 393 missed the 12 ps margin, and every such hop
got a buffer (clock-to-QN 37.6 ps, SI hold 7 ps, uncertainty 8 ps). The
partitions' chains are now ordered once the tree is built
(``flow/scan_order.tcl``): by clock leaf, latest leaf first, nearest
neighbour within a leaf, with each chain's flops, length and ports kept.
The lane then had 3,375 hops within a leaf and 253 across, and 10 below
the margin.

Partition inputs
----------------

In each lane 462 buffers stood on ``lw_data`` into ``bus_data``. The input
budget counted from the register nearest the mean arrival (133.7 ps at
FF), while ``bus_data`` was clocked at 154.1 ps, so each input needed
about 36 ps of delay for its minimum input delay of 0. Every functional
input of a partition comes from a register of the top, whose
clock-to-output at FF is at least 21.8 ps after the early derate, so the
partitions now count 20 ps of minimum input delay, and the top meets hold
at their pins once for each pin instead of once in each lane.

Order of repairs and margins
----------------------------

The partitions repair hold once, on the global routes after the last
setup repair, with the HB delay cells freed for that repair alone (one of
them stands for three buffers on an input). The top still repairs hold at
the tree as well: without it, its routed repair could not route the hold
buffers. Once the flow timed as sign-off does (run 16), the margins became
6 ps before routing and 4 ps on extracted wires at every level, with a
cushion of 3 ps for the removal.

.. list-table:: Lane, one change after another (sign-off at SS and FF)
   :header-rows: 1

   * - try
     - hold buffers
     - setup (ps)
     - hold (ps)
   * - release 1.0
     - 1,204
     - +15.5
     - +10.6
   * - chains by leaf, HB cells, hold at tree and routes, 12/8 ps
     - 637
     - -0.3
     - +7.0
   * - chains by leaf, hold on global routes only, 12/8 ps
     - 731
     - +13.3
     - +8.8
   * - the same with 6/4 ps
     - 641
     - +11.4
     - +6.6
   * - the same with HB cells on the global routes
     - 472
     - +14.5
     - +5.0

Freeing the delay cells at the tree as well put an HB4 and a BUFx2 on an
``lw_data`` path and failed setup, so they are freed on the global routes
only. The clock gates stay where they were placed. No functional
register-to-register path of a partition needed hold repair, and at the
top the chains of hold buffers that end at the lane bus's west registers,
behind the gate at x = 144 um, went from 205 buffers in release 1.0 to 10
in run 18's layouts once the flow's timing agreed with sign-off's.

.. list-table:: Whole design, counted by make cell-classes
   :header-rows: 1

   * - layouts
     - hold buffers
     - placed cells
   * - release 1.0 (run 10)
     - 9,339
     - 145,353
   * - surplus taken out, margins of 1.0 (commit 2cb0f49)
     - 6,668
     - 142,942
   * - and the top's routed margin at 8 ps (commit 1e44b5a)
     - 6,125
     - 142,399
   * - and chains by leaf, hold once, input budget, run 16's timing
     - 1,698
     - 137,476

The release's figures, with the setup changes of run 17 as well, are
those of run 18.
