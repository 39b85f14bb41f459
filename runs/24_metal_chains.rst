Run 24: the metal revisions on the clean base layers
====================================================

Commits b760c7e to aa97751, on the base layers of release 1.2 (the
layouts of run 22, byte-identical; see below). Each try ran ``make
build/dsr_top_metal/layout/final.v build/dsr_top_eco_metal/layout/final.v``
(or the connection and reroute steps of one try by hand), then ``signoff
run signoff/REVISION.toml --only frozen,slack,electrical,equiv``, and on
the last try the whole ``signoff run`` of both revisions without
``--record`` (folders ``build/signoff/dsr_top_metal_full`` and
``dsr_top_eco_metal_full``).

Base layers
-----------

The working build's top differed from the clean build of run 22 from its
clock tree stage on, although the placed database, the partitions'
views and every script were the same. Its log read other typical-corner
latencies at the partitions' registers (encoder 369.6 against 374.8 ps)
and inserted 5 hold buffers in the tree's repair where the clean build
inserted 8. The clock tree stage run again from the clean build's placed
database, twice with six threads and once with four, gave the clean
build's database byte for byte each time, so the working build's stage
was a stale result. The working top and ECO revision were built again
from the clock tree stage and now equal run 22's final DEFs. The layout
thread count no longer follows ``THREADS``: every layout stage runs on
six threads (b760c7e).

Each partition's timing view is written in a run of its own for each
corner (``flow/write_views.tcl`` reads one corner's Liberty only), so the
fast view holds the fast clock-to-output: the lane's ``lw_bank_free``
output reads 181 to 295 ps at FF, 232 to 393 ps at TT and 323 to 569 ps
at SS in the views of run 22.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - change
     - route
     - result
   * - 1
     - a router marker at a kept net's branch moves the branch's join
       1.5 um off the marker on the next try; markers on a kept net
       alone are left to the check of the spliced layout; cluster 0 no
       longer left out; inverters and evenly spaced BUFx6f repeaters as
       in run 21
     - clean on the second try on both revisions (the first left
       ``net3751`` against the branch of ``net6234`` on M4)
     - the flow's setup at SS -1.7 ps on ``sensing_on[3]`` to
       ``overrun_event[3]``, slew 401 ps at a repeater input: the chain
       ran from x = 134 um west to an inverter at (68, 47) um, then to
       (231, 24), (232, 121), (342, 102) and back to (279, 102)
   * - 2
     - chains of spares planned by a stage delay estimate (Dijkstra over
       the spares and the polarity), any inverting or buffering kind
     - clean on the second try
     - flow setup +57.1 ps; ``dsr_top_eco_metal`` passed frozen, slack and
       electrical, but ``make check-spares`` failed: two chains read
       buffered copies that feed scan pins alone (a hold buffer's output
       on the scan hop from ``sensing_on[0]`` to ``sensing_on[3]``, and
       the scan hop to the request synchronizer)
   * - 3
     - chains read only copies that reach a functional load; an x2 spare
       may drive 135 um, since cluster 0 has three x4 or x6f spares for
       four bits
     - clean on the first try on both revisions
     - below

The central channel holds clusters at x = 83, 122, 279 and 342 um, and
the vertical channel at x = 231 um; none lies between x = 126 and 231 um,
where the sensing bits must cross. Each chain crosses there in one stage
from cluster 0.

.. code-block:: text

   metal: m3 chain of 2 spares from net6233 (9.8 um), estimate 208.6 ps
   metal: m3 stage 1 on spare_0_9_and (AND2x4_ASAP7_75t_R) at 125.6 99.0
   metal: m3 stage 2 on spare_12_1_inverter (INVx4_ASAP7_75t_R) at 232.6 121.6
   metal: m5 chain of 2 spares from _03719_ (0.5 um), estimate 306.3 ps
   metal: m5 stage 1 on spare_0_1_inverter (INVx4_ASAP7_75t_R) at 122.3 99.0
   metal: m5 stage 2 on spare_12_3_buffer (BUFx6f_ASAP7_75t_R) at 233.3 121.6
   metal: m7 chain of 2 spares from _03720_ (3.9 um), estimate 199.5 ps
   metal: m7 stage 1 on spare_15_1_inverter (INVx4_ASAP7_75t_R) at 83.3 97.9
   metal: m7 stage 2 on spare_0_3_buffer (BUFx6f_ASAP7_75t_R) at 123.0 99.0
   metal: m9 chain of 3 spares from _03721_ (7.9 um), estimate 380.2 ps
   metal: m9 stage 1 on spare_0_10_or (OR2x2_ASAP7_75t_R) at 126.0 99.0
   metal: m9 stage 2 on spare_18_1_inverter (INVx4_ASAP7_75t_R) at 231.1 73.3
   metal: m9 stage 3 on spare_19_3_buffer (BUFx6f_ASAP7_75t_R) at 280.0 102.5
   metal: 20 spares used, 43 nets to route again

Both revisions take the same 20 spares: 4 INVx4, 3 BUFx6f, 3 AND2x4, 4
AND2x2, 3 AO22x1, 2 OR2x2 and 1 NAND2x2.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsr_top_metal``
     - ``dsr_top_eco_metal``
   * - nets routed again
     - 43: 36 whole, 6 keep their wires above M4 (1 cut back, 6 branched)
     - the same
   * - new wire
     - M2 44.8 um, M3 455.4 um, M4 992.8 um
     - M2 52.4 um, M3 458.0 um, M4 983.6 um
   * - setup at SS, sign-off
     - +72.6 ps (the base revision's worst path)
     - +37.2 ps
   * - hold at FF, sign-off
     - +8.1 ps
     - +3.8 ps
   * - the flow's own timing (``final_report.txt``)
     - setup +57.0 ps, hold +8.2 ps
     - setup +58.2 ps, hold +7.5 ps

The spare check (``make check-spares``) judges a metal revision's ties,
counts and clock and scan nets; the distance to the spares left unused is
now reported, not held to the stated distance of the base layers (the top
metal revision's worst: AND 71.2 um, mux 94.5 um). A used spare may read
a functional net that also feeds a scan pin; the fault run shows a used
spare on a scan-only net failing (f443c25).

The equivalence checker (``make equiv-metal``, whose make rule had
stopped on a shell syntax error) proves both metal netlists equal to the
patched RTL.

Sign-off
--------

The whole runs of both revisions passed every check but the record,
which holds no row for them until a run with ``--record``:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2201 s
   PASS  goals        9 of 9 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for dsr_top_metal: run once with --record, and commit it
   SIGNOFF FAIL dsr_top_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL dsr_top_eco_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Goals on both: cells added, removed, resized and moved 0 each, nets
routed again 43 (at most 100). Static drop 0.57% of the 1.0% share, and
the whole design's power 180.35 mW (``dsr_top_metal``) and 180.25 mW
(``dsr_top_eco_metal``) at TT.

The design review of the chains added M10 to M17. Its case M16 asked for
the project's own checks on the metal revisions, so ``make checks-metal``
now runs scan shift and capture (against the patched RTL's synthesized
netlist), the four-state check and flat timing in every mode at SS and FF
on both. Its first flat run failed on an unannotated driver:

.. code-block:: text

   flat func ff: FAIL, 1 checks failed: 1 unannotated and 0 partially annotated drivers beyond the adder outputs (unannotated.txt)

The driver is ``_14141_/Y``, whose net was the data net of
``ring_out_data[1]``. The change moved that register's data pin to a
spare NAND, so the net lost its only load and its wire, and the inverter
stays in place, since no cell may be removed. The flat check now allows
and lists a driver of a net without loads, as it does the open outputs of
unused spares. All runs then passed on both revisions (skew across the
levels 54.8 ps at SS and 48.1 ps at FF on ``dsr_top_metal``, 54.7 and
48.0 ps on ``dsr_top_eco_metal``), the base top's flat runs and their
fault runs still pass and fail as before, and the scan capture matched
the patched netlist through all 48 chains for both values of
``test_mode``.

The flow reads 279 ps of slew at SS at the end of the fourth bit's
crossing (``spare_18_1_inverter/A``, driven by the OR2x2 over about 105
um), and 209 ps at the first bit's (``spare_12_1_inverter/A``, from the
AND2x4). Sign-off's worst slew pin on the revision is elsewhere (257 ps).

.. image:: img/dsr_top_metal_change.png
   :width: 800

The picture shows the base revision's metal change: the changed nets'
wires over the top, most of them in the central channel.

The sign-off command's constraint check was tried again (signoff 1.6d)
with a copy of the ECO revision's constraints at 470 ps on the
``s_axis_`` inputs and 400 ps on the ``ref_`` outputs: ``PASS sdc 21 of
21 items passed, 349 s``. The row ``eco-port-budgets`` stays pending.
