Secunda-DSR integration notes
=============================

These notes give chip integration what it needs to place Secunda-DSR: the
outline and its derivation, the pin sides, the views and what they were
made from, and the make targets and folders of the repository. Figures name the run that made them (see the table of runs).

Outlines
--------

Each partition's outline follows from its synthesized standard-cell area
at the specification's starting utilization, which is the standard-cell
area over the core less the macros' area. Rows are 0.27 um and sites
0.054 um, and every partition keeps 0.54 um between die and core. The
arithmetic is repeated from the built netlists by ``make outline``.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - macros
     - cell area (um2)
     - starting utilization
   * - ``dsr_lane``
     - 150.876 x 96.12
     - 4 fakeram_256x128 and 4 fakeram_256x64, 8,427 um2
     - 3,127
     - 53.8% (target 54%)
   * - ``dsr_encoder``
     - 54.162 x 181.44
     - 2 fakeram7_64x256, 3,112 um2
     - 2,973
     - 46.0% (target 46%)
   * - ``dsr_top``
     - 403.434 x 205.2 (1.97:1)
     - the five partitions
     - 2,690 of its own
     - not applicable

The lane is 133.76 um of macros in one row plus four 4-um pin gaps wide,
and its height follows from the core area it needs. The encoder's height
is the top's two lane rows and the central channel, less a south and a
north channel, and its width follows from its area. The die is the west
channel, the encoder, two lane columns and three further channels wide,
every channel 11.88 um (44 rows).

The plan's first estimates were a lane of 170 x 105 um, an encoder of
56 x 210 um and a die of 450 x 225 um. The synthesized lane needs about
3,100 um2 of cells where the estimate assumed 5,000, so the lane is
narrower and lower, and the die is 10% narrower and 9% lower. The encoder
strip has a channel to its north as well as to its south (run 03).

Pins
----

The die is 403.434 um by 205.2 um. Positions are given along each edge,
from the west end of the south and north edges and from the south end of
the west and east edges. ``dsr_top.lef`` gives the exact position of every
pin.

.. list-table:: Base revision
   :header-rows: 1

   * - edge
     - ports
     - count
     - layer
     - span (um)
   * - west
     - ``s_axis_`` inputs and ready outputs
     - 155
     - M4
     - 10.26 to 194.94
   * - east
     - ``ref_`` outputs and ``echo_`` inputs
     - 324
     - M4
     - 4.10 to 201.10
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - 4
     - M5
     - 4.03 to 68.58
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``sector_id``, ``ring_in_``,
       ``ring_out_``
     - 22
     - M5
     - 229.96 to 240.04
   * - south
     - ``scan_in`` and ``scan_out`` of the 48 chains, with the top's own
       chains 0 to 7 spread evenly from 4.03 to 68.58 um
     - 96
     - M5
     - 4.03 to 399.40

In the ECO revision the 324 ``ref_`` and ``echo_`` ports move to the
eastern 40% of the north edge, x from 242.06 um to the north-east corner,
on M7. Each pin stands on an M7 track clear of the reserved stripes and
the supply straps, at least 0.192 um from the next. Every other port
stays where the base revision has it.

.. list-table:: ECO revision
   :header-rows: 1

   * - edge
     - ports
     - count
     - layer
     - span (um)
   * - west
     - ``s_axis_`` inputs and ready outputs
     - 155
     - M4
     - 10.26 to 194.94
   * - north
     - ``ref_`` outputs and ``echo_`` inputs
     - 324
     - M7
     - 242.06 to 403.434
   * - south
     - as in the base revision
     - 122
     - M5
     - as in the base revision

In each lane the pins sit on the edge that faces the central channel, with
the write bus and readout requests towards its west end and the RE outputs
towards its east end; lanes 0 and 1 are mirrored about the x axis. The
encoder takes its job and payload pins on its west edge and drives its
coded words from its east edge.

I/O ECO revision
----------------

The ECO revision differs from the base revision only in the places of the
324 ``ref_`` and ``echo_`` pins and in top-level cells outside the clock
tree. Its budgets outside the block are tighter, because the chip
floorplan puts the echo divider north of the block.

.. list-table::
   :header-rows: 1

   * - ports
     - base revision
     - ECO revision
   * - ``s_axis_`` inputs and ready outputs
     - 445 ps
     - 489 ps inputs, 445 ps outputs
   * - ``echo_`` inputs
     - 400 ps
     - 400 ps
   * - ``ref_`` outputs
     - 356 ps
     - 445 ps
   * - ``ring_in_``, ``ring_out_``
     - 2.0 ns
     - 2.0 ns
   * - other ports
     - 356 ps
     - 356 ps

The changed top-level instances of the delivered ECO revision, as the
sign-off frozen check counts them against the base revision's routed
layout (run 46):

.. list-table::
   :header-rows: 1

   * - kind
     - 1.125 GHz
     - 1.2 GHz
   * - buffers behind the 52 moved inputs, moved to the rows under their
       pins
     - 205
     - 188
   * - output drivers strengthened for the longer route
     - 260
     - 272
   * - hold buffers added at the moved inputs' registers
     - 16
     - 1
   * - cells added, removed, resized and moved, as the sign-off goal
       counts them (at most 1,500)
     - 606 (16 added, 260 resized, 330 moved)
     - 554 (1 added, 272 resized, 281 moved)

No clock buffer, clock gate, register or partition changed, which
the ECO script and the frozen check both test. Filler cells carry no logic
and are not counted; the ECO clears them around the moved and resized
cells and fills the rows again. The revision is equivalent to the frozen
RTL (``make equiv-eco`` and the sign-off command's equivalence checks).

Spare cells
-----------

Every level carries spare cells, in clusters named
``spare_CLUSTER_INDEX_KIND`` with a tie cell ``spare_CLUSTER_tie`` whose
net ``spare_CLUSTER_tie_lo`` ties every input of the cluster low. The
hand-off lists them for each level (``dsr_top_spares.csv`` and
``partitions/*_spares.csv``: instance, cell, kind, cluster, centre and
whether a change uses it). For a change in metal alone you take the
nearest unused spares of the kinds the change needs from that list, move
their inputs from the tie net to the change's nets, and route only the
nets whose pins change. The partitions' spares serve a change inside a
partition the same way. The metal revisions that releases 1.2 to 1.5
delivered were made this way (see `Retired ECO flows`_).

Every cluster holds one tie cell (TIELOx1) and the sixteen spares below,
so each level carries as many of each cell as it has clusters.

.. list-table::
   :header-rows: 1

   * - kind
     - cells in a cluster
     - lane (23 clusters)
     - encoder (26)
     - top (20)
   * - inverter
     - INVx1, INVx4
     - 46
     - 52
     - 40
   * - buffer
     - BUFx2, BUFx6f
     - 46
     - 52
     - 40
   * - NAND, NOR
     - NAND2x1, NAND2x2, NOR2x1, NOR2x2
     - 92
     - 104
     - 80
   * - AND, OR
     - AND2x2, AND2x4, OR2x2
     - 69
     - 78
     - 60
   * - AOI, OAI, XOR, multiplexer (AO22)
     - AOI21x1, OAI21x1, XOR2x1, AO22x1
     - 92
     - 104
     - 80
   * - flip-flop
     - DFFHQNx1
     - 23
     - 26
     - 20

Power and IR drop
-----------------

The figures are sign-off's, at TT on the testbench's sustained workload at
1.125 GHz, from the layouts of release 1.1 (run 18). Every SRAM has a
typical view only, so they are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - of it SRAMs (mW)
     - standard cells (mW)
     - static IR drop (share)
   * - dsr_lane, each
     - 37.3
     - 32.6
     - 4.65
     - 0.26% (1.5%)
   * - dsr_encoder
     - 23.3
     - 12.6
     - 10.76
     - 0.16% (1.5%)
   * - dsr_top, with its partitions
     - 180.6
     - 172.5 (partitions)
     - 8.11
     - 0.57% (1.0%)

Each SRAM counts the power of its Liberty view at the workload (3.16 mW
for a 256x64 or a 256x128, 3.43 mW for a 64x256) and what the sign-off
limits add to reach the specification's figure: 1.85 mW to a 256x128 and
2.57 mW to a 64x256 (2.85 mW up to release 1.1). Release 1.0's figures (a lane 62.0 mW, the encoder
30.3 mW, the whole design 286.5 mW) added the specification's whole 3, 5
and 6 mW on top of the Liberty share, so they counted the SRAMs about
twice. The top's drop fell from 0.95% to 0.57% with its M5 straps at half
the M6 pitch, which give every rail in the channels a via stack within
2.5 um.

Routing layers and reservation
------------------------------

The partitions route on M1 to M6 and bring their supply pins out on M6.
The top routes up to M7, north-south only on M7, and keeps routing
obstructions 1.28 um wide every 3.84 um over the whole die, which reserves
33.3% of the M7 tracks for the baseband fabric. Supply straps of 0.544 um
on M7 stand between them. Over lane 1 this leaves about 1,150 of its 2,357
M7 tracks for the top's own nets and the ECO revision's 324 routes to the
north edge. The ECO revision's pins keep 0.072 um to every stripe and
strap, and the fabric's stripes stay open in both revisions' abstracts.

Views
-----

``make`` writes each partition's LEF and one Liberty file for each corner
(SS, TT and FF) from its layout, each corner in a session of its own and
from constraints without the slow driving cell. The top reads those views.
Views written from a placed partition carry no clock tree and no routing,
so timing figures that rest on them are estimates.

Speed grades
------------

The block comes in two speed grades of the same design: 1.125 GHz
(889 ps) and 1.2 GHz (833 ps). Both grades have the same LEF outline, pin
places, pin layers, supply pins and M7 reservation, and the same cell
names (``dsr_top``, ``dsr_lane``, ``dsr_encoder``), so either drops into
the same chip floorplan. What differs is everything that timing made:
the netlists, the placement and routing inside the outline, the GDS, the
parasitics, the timing models and the constraints. Take every view of a
revision from one grade's folder, because a view of one grade read with
another grade's GDS or netlist passes every abstract check and still
misses timing.

.. list-table::
   :header-rows: 1

   * - grade
     - Liberty libraries
     - constraints
   * - 1.125 GHz
     - ``dsr_top_ss``, ``dsr_top_tt``, ``dsr_top_ff``
     - ``core_clk`` 889 ps; ``s_axis_`` 445, ``echo_`` 400, ``ref_`` 356
       ps; after the ECO 489 and 445 ps
   * - 1.2 GHz
     - ``dsr_top_1200_ss``, ``dsr_top_1200_tt``, ``dsr_top_1200_ff``
     - ``core_clk`` 833 ps; ``s_axis_`` 417, ``echo_`` 375, ``ref_`` 334
       ps; after the ECO 459 and 417 ps

Each grade has both revisions of the top, four revisions in all, built
from the same RTL. ``ID`` reads the same value in every revision, so the
grade cannot be read from the silicon.

.. list-table::
   :header-rows: 1

   * - revision
     - made by
     - hand-off folder
     - sign-off configuration
   * - base, 1.125 GHz
     - the flow
     - ``base``
     - ``dsr_top``
   * - ECO, 1.125 GHz
     - the I/O ECO on the routed top of ``base``
     - ``eco``
     - ``dsr_top_eco``
   * - base, 1.2 GHz
     - the flow
     - ``base_1200``
     - ``dsr_top_1200``
   * - ECO, 1.2 GHz
     - the I/O ECO on the routed top of ``base_1200``
     - ``eco_1200``
     - ``dsr_top_eco_1200``

The partitions have a sign-off configuration in each grade
(``dsr_lane`` and ``dsr_encoder``, ``dsr_lane_1200`` and
``dsr_encoder_1200``), and every revision of a grade reads the
partitions' views of that grade. The hand-off folder of each revision
carries its own partitions' netlists, parasitics and spare lists. The
latency is 10 core cycles in both grades (8.9 ns at 1.125 GHz, 8.3 ns at
1.2 GHz), and the SRAM power of the specification scales with the clock
(3.2, 5.33 and 6.4 mW a macro at 1.2 GHz).

Hand-off views
--------------

All four revisions of the top are handed over as the same set of views.
You write them with ``make handoff``, which puts the views of each
revision in its folder under ``build/handoff`` (``base``, ``eco``,
``base_1200`` and ``eco_1200``). ``make handoff-REVISION`` writes one
revision. The views are made from each revision's final layout
(``build/dsr_top/layout``, ``build/dsr_top_eco/layout`` and the same with
``_1200``), which make builds first where it is missing or out of date. A
missing input stops the rule. The cell name is ``dsr_top`` in every
revision.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dsr_top.gds``
     - the layout, with both partitions' GDS merged in
   * - ``dsr_top.lef``
     - the abstract: outline, pins, supply pins and obstructions
   * - ``dsr_top_ss.lib``, ``dsr_top_tt.lib``, ``dsr_top_ff.lib``
     - timing models at SS, TT and FF
   * - ``dsr_top.v``
     - the top's routed netlist, in which the partitions are instances
   * - ``dsr_top_ss.spef``, ``dsr_top_tt.spef``, ``dsr_top_ff.spef``
     - the top's extracted parasitics, one file for each corner
   * - ``partitions/dsr_lane.v``, ``partitions/dsr_encoder.v``
     - the partitions' routed netlists
   * - ``partitions/dsr_lane.spef``, ``partitions/dsr_encoder.spef``
     - the partitions' extracted parasitics
   * - ``sdc/``
     - the constraints of each mode, with ``modes.txt``
   * - ``dsr_top_spares.csv``, ``partitions/dsr_lane_spares.csv``,
       ``partitions/dsr_encoder_spares.csv``
     - the spare cells and their tie cells of each level: instance, cell,
       kind, cluster, centre in um and whether a change has used it
   * - ``SHA256SUMS``
     - a checksum of every file above

The kit has no layout for its fakeram SRAMs, so the 34 SRAM instances are
empty cells in the GDS. You must replace them with the memories of the
chip before tape-out.

The abstract closes M1 to M6 over the whole die, because the top and its
partitions route there. M7 is closed as well, except for the stripes that
are reserved for the baseband fabric (1.28 um wide every 3.84 um, starting
at the west edge), which stay open so that your nets can cross the block
on them. Before it opens the stripes, make checks that no M7 wire, via,
strap or pin of the top lies in one, and stops if any does.
Make also checks that each timing model and the abstract have exactly
the netlist's ports and directions, that the abstract closes M7 once
before its stripes are opened, and that every partition has a view at
each corner. ``make handoff-fault`` shows every check of ``make handoff``
failing on a bad input: the stripe check on a top with an M7 strap inside
a stripe, the constraints copy on a file that sources an unknown file,
the port check on an SS model without ``scan_en``, the obstruction check
on an abstract that closes M7 twice, and the view check on a lane
partition without its TT view. The port slack check (below) fails on a
copy whose core budgets at SS count from another register and on copies
that source the sign-off environment. The supply pins ``VDD`` and ``VSS``
are the M7 straps.

Each timing model is written in a session of its own for its corner,
with the kit's cells, the top's netlist and the partitions' own netlists
linked, and every level's extraction read, so the model times the block
as it is laid out and not through the partitions' views. ``make
check-models`` compares every arc of each model, and of the partitions'
views, with the layout under the same constraints and fails an arc that
differs by more than 1.8 ps plus 0.65 of its port wire's delay (the
specification derives the allowance). The 1.2 GHz lane's SS view misses
by 0.32 ps on one pessimistic arc (``core_rst_n`` setup), which the
pending list names. The models are written from the constraints that the
flow uses, with the ``set_driving_cell`` lines taken out so that the
driving cell is not counted into every arc. In those constraints
``scan_en`` and ``test_mode`` are free and reach their registers in
eleven core periods. The model writer leaves out path exceptions that end
on a clock (``-to``). At this top that is the 9.78 ns bound from ``scan_en``
and ``test_mode`` into the ring clock's scan flops, which the sign-off
shift mode and the flat timing run time instead. Each model holds the
clock tree delay from ``core_clk`` and ``ring_clk`` to the registers, so
that your tree can balance the block against its neighbours.

The kit has one set of extraction rules, so the flow extracts each layout
once and times every corner with the same parasitics.
``dsr_top_ss.spef``, ``dsr_top_tt.spef`` and ``dsr_top_ff.spef`` are
copies of that one extraction, named by corner. The partitions' SPEF
files serve every corner in the same way. To time the block flat, read
the three netlists, link ``dsr_top`` and read each partition's SPEF with
``-path`` for each of its instances. Set the port budgets against the
top's own registers, as described under `Flat timing`_.

The constraints are copies of the committed files that sign-off times,
one set for each revision. ``modes.txt`` lists the files of each mode in
the order in which you read them:

.. list-table::
   :header-rows: 1

   * - mode
     - base revision
     - ECO revision
   * - ``func``
     - ``dsr_top.sdc``, then ``dsr_top_func.sdc``
     - ``dsr_top_eco.sdc``, then ``dsr_top_func.sdc``
   * - ``shift``
     - ``dsr_top_shift.sdc``
     - ``dsr_top_eco_shift.sdc``

A file may source another from its own folder, which make copies with it.
No file outside the hand-off folder is read.

The port budgets count from the clock arrival at one register of the
revision's own layout: at each corner, the register whose arrival lies
nearest the mean over the clock's registers, which is the register that
sign-off takes. Make measures it on the final layout and its extraction at
SS, TT and FF and writes it into ``port_reference.sdc``, which every mode
reads from its own folder. The register differs between corners, so you
set ``handoff_corner`` to ``ss``, ``tt`` or ``ff`` before you read a
mode, and time one corner in each session. The budgets then come in with
``-reference_pin`` on that register's clock pin, so your session must link
``dsr_top.v`` and read that corner's SPEF. ``modes.txt`` names the
registers. The latency at the reference register (make handoff, runs 32 and 34):

.. list-table::
   :header-rows: 1

   * - revision
     - SS, ``core_clk`` / ``ring_clk``
     - TT
     - FF
   * - ``base``
     - 507.7 / 139.8 ps
     - 374.7 / 100.9 ps
     - 298.9 / 79.4 ps
   * - ``eco``
     - 507.7 / 139.8 ps
     - 374.8 / 100.9 ps
     - 298.8 / 79.4 ps
   * - ``base_1200``
     - 551.4 / 145.3 ps
     - 408.7 / 104.2 ps
     - 327.9 / 82.5 ps
   * - ``eco_1200``
     - 551.3 / 145.3 ps
     - 408.7 / 104.2 ps
     - 327.8 / 82.5 ps

``make handoff-ports`` reads each revision's copy in OpenSTA from the
hand-off folder, the kit and the partitions' Liberty views, and compares
the worst setup slack at SS and hold slack at FF of every port group, in
both modes, with sign-off's run of the same configuration. It fails over
1 ps, on a missing group or an unparsed line, on a sign-off extraction
that differs from the hand-off SPEF, and on a reference register that
differs from sign-off's. The partitions' views come from the build and
are the same files that sign-off reads, because sign-off times the top
with each partition as a Liberty cell. If you time the copy in OpenSTA,
read the kit's register views without the condition
``(ENA) + (!ENA * SE)`` on the clock gates' ``GCLK`` arcs, as sign-off
does: with that condition, OpenSTA stops every gated clock in the shift
mode.

Typical-only SRAM views
~~~~~~~~~~~~~~~~~~~~~~~

The kit gives each fakeram SRAM one Liberty view, at typical. The flow
reads that view at every corner, and the partitions' constraints derate
the SRAMs' cell delays by 10% (0.90 early and 1.10 late) in place of the
5% of every other cell. Every SS and FF figure of a path that starts or
ends at an SRAM is therefore an estimate. That covers the partitions'
setup and hold slack at both corners, in sign-off and in flat timing, and
the partitions' SS and FF views in so far as they contain such paths.
The top's own models are affected only through those views. Every data
port of a partition is registered beside its pin, so no port arc of the
top's models passes through an SRAM.

Flat timing
-----------

The partitions' views hide the registers behind their pins, so the skew
between levels and the paths that cross a partition pin are timed once
more with every level's routed netlist and extraction loaded as one
design. You run it with ``make check-flat`` (``make -j2`` runs two
corners side by side). Each run reads the kit's Liberty at one corner and
the top's and each of the five partition instances' parasitics, and
writes ``build/flat/<mode>_<corner>/summary.txt`` (one figure per line)
with the ten worst paths of each group.

.. list-table::
   :header-rows: 1

   * - run
     - constraints
     - fails on
   * - ``func`` at SS and FF
     - the sign-off functional mode
     - a setup or hold miss on any path, named by group: between registers,
       across partition pins, from the input ports or to the output ports
   * - ``shift`` at SS and FF
     - the sign-off shift mode
     - as ``func``
   * - ``shift_free`` at SS and FF
     - the shift mode with ``scan_en`` and ``test_mode`` free
     - as ``func``, or a scan flop without a clock
   * - ``skew`` at SS and FF
     - the functional mode
     - a spread of more than 100 ps in the core clock's late arrival over
       every register of all levels

A run also fails on an unannotated net (the extraction writes no net for
some full-adder outputs that drive a neighbouring cell; those are listed
in ``unannotated.txt`` and allowed) and on any message while it reads the
netlists, parasitics or constraints. The SRAMs keep the partitions' doubled
derate, since their Liberty is a typical view at every corner.

Port budgets count from the register whose clock arrival, midway between
early and late, is nearest the mean. Sign-off sees the partitions as
macros, so it takes that mean over the top's own registers alone. With
every level flat, the sign-off environment's ``at_mean_arrival`` would
also count the partitions' registers, whose mean arrival differs from the
top's own, and would move the reference. Each run therefore reads a copy
of the constraints without the line that sources ``sdc.tcl`` and sets the
reference with its own ``at_mean_arrival``, over the top's own
edge-triggered registers without the partitions' registers, SRAMs and clock
gates. The summary names each clock's reference register, the mean and
that register's arrival, and ``port_paths.rpt`` holds the worst port
paths.

``make check-flat-fault`` shows each check failing on a bad input: a lane
whose clock wires are three times slower, a top scan flop with an open
clock pin, and a copy of the constraints with the AXI4-Stream inputs
300 ps later and 200 ps of hold asked at the output bus.

Make targets
------------

The README gives the test command, ``make signoff`` and ``make handoff``.
The other targets are these:

.. list-table::
   :header-rows: 1

   * - target
     - builds
   * - ``make synth-LEVEL``
     - the synthesized netlist of ``dsr_lane``, ``dsr_encoder`` or
       ``dsr_top``, or of a 1.2 GHz level (``dsr_lane_1200`` and so on)
   * - ``make place-LEVEL``
     - floorplan, power grid, scan and placement
   * - ``make final-LEVEL``
     - the level's layout through GDS (``make views`` and ``make
       views_1200`` write the partitions' LEF and Liberty for the top of
       each grade)
   * - ``make bench-src``
     - the top's bench in ``build/bench``: the locked testbench with
       ``tb/dsr_top_tb.patch`` applied, which adds the tests of the current
       RTL
   * - ``make checks``
     - the four-state reset check, the SLVT share, the scan shift, the
       whole scan pattern through every chain and the saturating counter's
       unit bench
   * - ``make check-flat``
     - flat timing of all levels in every mode at SS and FF, port paths
       included, and the skew across the levels
   * - ``make eco``, ``make eco_1200``
     - the I/O ECO revision of the top from the base revision's routed
       database (``eco/``), through GDS, in each grade
   * - ``make checks-eco``
     - the project's own checks on the ECO revision
   * - ``make signoff-checks-1200``, ``make signoff-checks-eco-1200``
     - every own check of the 1.2 GHz grade's levels and ECO revision,
       fault runs included
   * - ``make equiv-eco``
     - equivalence of the ECO revision's netlist with the frozen RTL
   * - ``make handoff``
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and
       the spare list of every level, for both revisions of both grades, in
       ``build/handoff``
   * - ``make check-spares``
     - the spare cells of every level and of the ECO revision: the
       distance from every cell to a spare of each kind, their ties, clock
       and scan nets, and their counts (``make check-spares-fault`` shows
       it failing)
   * - ``make cell-classes``, ``make cell-classes-1200``
     - the placed cells of every level by class, and their growth from
       synthesis, in each grade
   * - ``make path-classes-LEVEL``
     - sign-off's setup endpoints of a level by cause (launch and
       capture point), under ``CLASS_SLACK`` ps
   * - ``make repair-classes``
     - the hold buffers of every level by the paths that they fix, the
       setup repair by where it stands, and the standard-cell power by
       class, from the final layouts and the sign-off power reports
   * - ``make correlate``
     - the flow's setup at SS and hold at FF on sign-off's worst 20
       endpoints of each level, against sign-off's slack
   * - ``make signoff``
     - the eight configurations (both partitions and both revisions of
       the top, in both grades), from a clean checkout through GDS and the
       sign-off command, then the project's own checks on the final
       layouts of every revision, and the hand-off views with their checks
       (``make -k signoff`` shows every verdict; ``SIGNOFF_ARGS=--record``
       renews ``runs/signoff.csv``)
   * - ``python3 -m model.gen_cases``
     - the top-level testbench vectors in ``tests/cases``
   * - ``python3 -m model.gen_encoder_cases``
     - the encoder testbench vectors in ``tests/encoder_cases``

The project's own checks are the floorplan checks of every level and of
the ECO's moved pins, the four-state reset check, the SLVT share, scan
shift and a whole scan pattern through every chain, flat timing of all
levels in both modes at SS and FF, the ECO's port budgets, and the spare
cells of every level and revision (``make check-spares``). They run on
both revisions of both grades (``make signoff-checks``,
``signoff-checks-eco``, ``signoff-checks-1200`` and
``signoff-checks-eco-1200``). Each is shown failing on a bad input.

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - Verilog of the top, the encoder, the lane and the shared wrappers
   * - ``sim/``
     - simulation models of the SRAM macros and the clock-gate cell
   * - ``model/``
     - the bit-exact reference model and the vector generator
   * - ``tb/``, ``tests/``
     - the top-level testbench and the patch that ``make bench-src``
       applies to it, the encoder's own testbench, their vectors, the unit
       benches of the lane and the saturating counter, and the pending list
       (``tb/pending``)
   * - ``constraints/``
     - SDC by level and mode, for both revisions of the top, in both
       grades (the 1.2 GHz files set the grade's clock and budgets and
       read the 1.125 GHz ones)
   * - ``eco/``
     - the I/O ECO script on the base revision's routed top, its settings
       and make rules, and the retired flows of release 1.5 (``eco/metal/``,
       ``eco/clear/``)
   * - ``flow/``, ``scripts/``
     - the layout stages and the project's own checks
   * - ``signoff/``
     - sign-off configurations and the locked limits
   * - ``doc/``
     - specification, interface, integration notes, release notes and
       design review
   * - ``runs/``
     - the table of runs and their records
   * - ``tools/``
     - everything that names the tools

Retired ECO flows
-----------------

The hand-off of release 1.5 also held six revisions that changed the
function on routed tops: the metal revisions (``ID`` 0x44535202)
``metal``, ``eco_metal``, ``metal_1200`` and ``eco_metal_1200``, made in
metal alone on the base layers of their revision and grade, and the
counter-clear revisions ``clear`` and ``eco_clear``
(``ID`` 0x44535203), a functional ECO on every layer of the 1.125 GHz
metal revisions. Their function now stands in the RTL of all four
revisions, so they are no longer built, handed off or signed off, and
nothing of them is in CI.

Their flows stay in the tree, outside the build:

.. list-table::
   :header-rows: 1

   * - files
     - flow
   * - ``eco/metal/``, ``eco/metal.mk``, ``flow/metal_route.tcl``,
       ``flow/metal_check.tcl``, ``scripts/metal_checks.mk``
     - the metal revisions of both grades: the RTL and bench patches, the
       derivation of the spare connections, the reroute and its check, and
       their own checks
   * - ``eco/clear/``, ``eco/clear.mk``, ``scripts/clear_checks.mk``
     - the counter-clear revisions: the RTL, bench and unit bench patches,
       the derivation of the patch on the routed netlist, its placement,
       routing and repair, and their own checks
   * - ``signoff/dsr_top_*metal*.toml``, ``signoff/dsr_top_*clear*.toml``
     - their sign-off configurations

They run at commit 33a4e0e (release 1.5), where ``make metal``, ``make
metal_1200`` and ``make clear`` build them and ``make signoff`` signs
them off with the other eight configurations. The make files in the
current tree are not included by the Makefile.
