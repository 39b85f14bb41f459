Secunda-DSR integration notes
=============================

These notes give chip integration what it needs to place Secunda-DSR: the
outline and its derivation, the pin sides, the views and what they were
made from. Figures name the run that made them (see the table of runs).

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

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``s_axis_`` (data, valid, ready, last, keep and both ready outputs)
   * - east
     - ``ref_`` and ``echo_``
   * - south
     - ``ring_in_``, ``ring_out_``, scan ports, ``scan_en``, ``test_mode``,
       both clocks and both resets, ``sector_id``

In each lane the pins sit on the edge that faces the central channel, with
the write bus and readout requests towards its west end and the RE outputs
towards its east end; lanes 0 and 1 are mirrored about the x axis. The
encoder takes its job and payload pins on its west edge and drives its
coded words from its east edge.

Routing layers and reservation
------------------------------

The partitions route on M1 to M6 and bring their supply pins out on M6.
The top routes up to M7, north-south only on M7, and keeps routing
obstructions 1.28 um wide every 3.84 um over the whole die, which reserves
33.3% of the M7 tracks for the baseband fabric. Supply straps of 0.544 um
on M7 stand between them. Over lane 1 this leaves about 1,150 of its 2,357
M7 tracks for the top's own nets and the ECO's routes to the north edge,
which need about 300.

Views
-----

``make`` writes each partition's LEF and one Liberty file for each corner
(SS, TT and FF) from its layout, each corner in a session of its own and
from constraints without the slow driving cell. The top reads those views.
Views written from a placed partition carry no clock tree and no routing,
so timing figures that rest on them are estimates.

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
     - a setup or hold miss between registers, across partition pins too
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
netlists, parasitics or constraints. Port paths are reported but not
judged here: the constraints count port budgets from the mean register
arrival, which flat timing takes over all levels and sign-off over the
top's own registers. The SRAMs keep the partitions' doubled derate, since
their Liberty is a typical view at every corner. ``make check-flat-fault``
shows each check failing on a bad input (a lane whose clock wires are
three times slower, and a top scan flop with an open clock pin).
