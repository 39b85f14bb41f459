Run 14: where the cells and the power of release 1.0 go
=======================================================

``make repair-classes`` ran on the final layouts of run 10 (commit 58b9b33)
and on the power reports of run 12's power runs with the limits of release
1.0. It follows each chain of hold buffers to the pins where it ends,
places each setup repair buffer and rebuilt cell by the logic it stands in,
and breaks each level's standard-cell power (``power_mw`` less
``macro_power_mw``) into cell classes. The timing behind the hold classes
is OpenSTA on the flow's final SPEF with the flow's constraints, at SS and
FF. The script fails on a cell that it cannot class
(``make repair-classes-fault`` renames one hold buffer of the lane and sees
the run fail) and on a missing input.

Hold buffers
------------

"Slack without" is the median hold slack of a class less the delay of its
chain, an estimate of the slack with the chain taken out. "Met without"
counts the chains for which that estimate is 0 ps or more.

::

    ===========  ==============================  ======  =======  ==========  ==============  ============  =============  =================  ================  ==================  ===========  =======
    level        chain ends at                   chains  buffers  from ports  from registers  launch gated  capture gated  capture late (ps)  chain delay (ps)  slack without (ps)  met without  untimed
    ===========  ==============================  ======  =======  ==========  ==============  ============  =============  =================  ================  ==================  ===========  =======
    dsr_lane     scan hop (SI pin)                  551      571           8             543           425            394                  3                15                   8          525        0
                 functional path (D pin)            157      462         157               0                                                                46                 -34            2        0
                 SRAM input pin                     148      171           0               0                                                                53                 -24           27        0
                 all                                856     1204
    dsr_encoder  scan hop (SI pin)                  399      433           8             391           296            325                  1                16                  12          383        0
                 functional path (D pin)            175      625         175               0                                                                50                 -34            2        0
                 SRAM input pin                     183      214           0               0                                                                33                  12          145        4
                 all                                757     1272
    dsr_top      scan hop (SI pin)                  911     1012           5             906            63             84                  0                15                  18          897        0
                 functional path (D pin)            417     1160         312             105             0             92                 12                31                  19          258        0
                 output port                        127      233          12               0                                                                43                  29          127        0
                 partition pin                        1        1           1               0                                                                18                  25            1        0
                 lane bus register (u_lane_bus)     321      842         140             181            53            112                  6                36                   4          260        0
                 scan enable (SE pin)                 2        3           2               0                                                                39                  11            1        0
                 all                               1779     3251
    ===========  ==============================  ======  =======  ==========  ==============  ============  =============  =================  ================  ==================  ===========  =======

Whole design, the lane counted four times::

    ==============================  ======  =======
    chain ends at                   chains  buffers
    ==============================  ======  =======
    scan hop (SI pin)                 3514     3729
    functional path (D pin)           1220     3633
    SRAM input pin                     775      898
    output port                        127      233
    partition pin                        1        1
    lane bus register (u_lane_bus)     321      842
    scan enable (SE pin)                 2        3
    all                               5960     9339
    ==============================  ======  =======

Setup repair and rebuilt logic
------------------------------

A cell takes the first place that fits: a net from ``scan_en``,
``test_mode`` or a reset; the logic between a partition pin and the top's
registers and ports; the encoder's rotate network (logic that follows a
registered shift amount and feeds a row accumulator or the output column);
an SRAM read cone; a long wire (a span over 50 um from the driver to the
farthest load); or other.

::

    ===========  ==========================  =============  =======  =============  =========
    level        stands                      setup buffers  on nets  rebuilt logic  span (um)
    ===========  ==========================  =============  =======  =============  =========
    dsr_lane     scan enable and reset nets            209        2              0        165
                 other long wire                       588      290             31         88
                 other                                 789      512            572         15
                 all                                  1586                     603
    dsr_encoder  scan enable and reset nets            160        2              0        192
                 encoder rotate network                452       86           4083         47
                 SRAM read cone                         60       33            426        109
                 other long wire                       312      130             93         68
                 other                                1040      487           1315         25
                 all                                  2024                    5917
    dsr_top      scan enable and reset nets            238        5              0        463
                 to or from a partition pin            411      268              5        104
                 other long wire                      1609      755            190        114
                 other                                 220      185             39         18
                 all                                  2478                     234
    ===========  ==========================  =============  =======  =============  =========

Whole design::

    ==========================  =============  =============
    stands                      setup buffers  rebuilt logic
    ==========================  =============  =============
    scan enable and reset nets           1234              0
    to or from a partition pin            411              5
    encoder rotate network                452           4083
    SRAM read cone                         60            426
    other long wire                      4273            407
    other                                4416           3642
    all                                 10846           8563
    ==========================  =============  =============

Standard-cell power
-------------------

The top's figures cover its own cells, since the partitions' Liberty views
carry no power, and the design column applies one lane's workload activity
to all four lanes. Activity comes from a simulation without cell delays,
so glitch power is left out.

::

    ==================================  =============  ================  ============  ============  ===============  ===========  ===========  ==========
    cells                               dsr_lane (mW)  dsr_encoder (mW)  dsr_top (mW)  dsr_lane (%)  dsr_encoder (%)  dsr_top (%)  design (mW)  design (%)
    ==================================  =============  ================  ============  ============  ===============  ===========  ===========  ==========
    clock buffers                               1.190             0.853         2.094          25.1              7.5         25.5        7.707        19.9
    clock gates                                 0.024             0.015         0.009           0.5              0.1          0.1        0.121         0.3
    SRAM clock and root delay buffers           0.175             0.045         0.000           3.7              0.4          0.0        0.746         1.9
    registers                                   2.657             2.692         4.566          56.0             23.5         55.5       17.884        46.3
    combinational logic                         0.573             3.869         0.253          12.1             33.8          3.1        6.414        16.6
    hold buffers                                0.034             0.404         0.388           0.7              3.5          4.7        0.928         2.4
    setup repair buffers                        0.077             1.459         0.462           1.6             12.7          5.6        2.229         5.8
    slew repair buffers                         0.001             0.001         0.066           0.0              0.0          0.8        0.069         0.2
    port buffers                                0.000             0.001         0.376           0.0              0.0          4.6        0.377         1.0
    logic rebuilt by setup repair               0.014             2.111         0.013           0.3             18.4          0.2        2.181         5.6
    scan chain buffers and tie cells            0.000             0.000         0.000           0.0              0.0          0.0        0.000         0.0
    taps, end caps, fillers and decaps          0.000             0.000         0.000           0.0              0.0          0.0        0.000         0.0
    standard cells                              4.745            11.449         8.227         100.0            100.0        100.0       38.656       100.0
    clock tree                                  1.389             0.914         2.103          29.3              8.0         25.6        8.574        22.2
    repair cells                                0.126             3.975         1.305           2.7             34.7         15.9        5.784        15.0
    ==================================  =============  ================  ============  ============  ===============  ===========  ===========  ==========

Causes attacked in release 1.1
------------------------------

* Hold buffers that later stages left with slack to spare. At the top most
  hold buffers of release 1.0 stood on paths with 30 to 100 ps of hold
  slack at FF, because hold was repaired on estimated wires and before the
  last setup repair. The ECO stage now takes them out (run 15).
* Scan hops. 3,729 buffers, almost all one a hop. Without its buffer 525 of
  543 lane hops still meet hold, but only 38 meet the 12 ps margin of the
  flow. The chains are now ordered by clock leaf after the tree is built,
  and the margins follow the measured difference between the flow and
  sign-off (runs 15 and 16).
* Input ports with a minimum delay of 0. 3,633 buffers end at D pins, most
  behind the partitions' data inputs, which come from registers of the top
  with at least 21.8 ps of clock-to-output. The partitions now count 20 ps
  of minimum input delay, and the top meets hold at their pins (run 15).
* The lane bus at the top. 842 buffers, 584 of them on the encoder's
  ``enc_cw_data`` into ``word_data``, placed by the top's 20 ps routed hold
  margin.
* Setup repair on long nets (4,273 buffers, 1,609 of them at the top on the
  enables and selects of ``u_ingress``, ``u_lane_bus`` and
  ``u_desc_queue``) and in the encoder's rotate network (452 buffers and
  4,083 rebuilt cells, with 2.11 mW of the encoder's 11.45 mW in rebuilt
  logic). These are the subject of run 17.
* The ``scan_en`` trees carry 1,234 setup buffers whose paths keep 69 to
  760 ps of slack.
