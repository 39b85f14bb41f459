Secunda-DSR release notes
=========================

Release 1.8
-----------

Release 1.8 is a new layout of the lane and both tops, in both grades,
from the RTL whose ``ID`` reads 0x44535206, which repairs a hang of a
carrier's weight messages. The block is delivered in the four revisions of
release 1.7, and every one of them carries the repair. The encoder
partition's RTL and layouts are unchanged. All eight configurations were
signed off whole with SIGNOFF PASS in run 46 (layouts of commit 484d58b;
the encoders' runs are those of run 44).

What changed
~~~~~~~~~~~~

* Weight bank return: after two slots of a carrier whose weight messages
  were taken and whose segments never reached the lane (discarded with
  sensing off, or not sent), ``s_axis_weight_ready`` stayed low for good.
  The ingress now tells the lane when it takes the carrier's next
  descriptor, and the lane frees the bank of a slot that can no longer be
  written once its taken blocks are written and it holds no record of the
  slot. The two banks are freed in the order of their weight messages.
* The interface specification states the rule in its section Flow
  control, with the hold of up to 8 cycles after a segment header that
  directly follows a descriptor, and the slot close word of the lane bus in
  the ``dsr_lane`` section. The sentence on a slot's last symbol now names
  the last symbol with data REs.
* The top's bench adds three tests (``given_up_slots``,
  ``close_contention`` and ``ready_hold``), and ``bank_order`` follows the
  new rule (``make check-repairs`` runs thirteen).
* The top's floorplan keeps room beside each partition's clock pin for the
  level buffer of the routed stage, so that it lands at the pin.

What moved
~~~~~~~~~~

The figures of the new layouts (run 46) against release 1.7 (run 44):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
   * - setup at SS, 1.125 GHz (lane, encoder, top, ECO)
     - +22.1, +26.0, +26.9, +27.2 ps
     - +11.3, +26.0, +65.2, +22.1 ps
   * - hold at FF, 1.125 GHz (lane, encoder, tops)
     - +6.6, +6.9, +5.1 and +4.9 ps
     - +4.5, +6.9, +10.8 and +10.8 ps
   * - setup at SS, 1.2 GHz (lane, encoder, top, ECO)
     - +12.0, +9.1, +91.4, +61.3 ps
     - +12.3, +9.1, +52.2, +46.5 ps
   * - hold at FF, 1.2 GHz (lane, encoder, tops)
     - +6.3, +4.4, +5.5 and +5.4 ps
     - +6.5, +4.4, +8.6 and +8.5 ps
   * - skew across the levels at SS and FF
     - 83.3 and 72.9 ps; 1.2 GHz 44.2 and 39.4 ps
     - 67.8 and 45.2 ps; 1.2 GHz 56.9 and 53.9 ps
   * - I/O ECO changed instances
     - 516; 1.2 GHz 541
     - 606; 1.2 GHz 554
   * - placed cells without spares
     - 135,958; 1.2 GHz 134,355
     - 136,397; 1.2 GHz 137,670
   * - power of the whole design at TT, 1.125 and 1.2 GHz
     - 180.3 and 192.9 mW
     - 180.2 and 193.2 mW

Still open
~~~~~~~~~~

* Four full-band carriers at redundancy version 2 or 3 lose symbols when
  ``tbs_lbrm`` is above the limit that the interface specification gives.
  The bench's case of it stays in the pending list.
* ``eco-port-budgets``, a fault of the sign-off command, stands as in
  release 1.7.
* The SRAM views are typical-only.

Release 1.7
-----------

Release 1.7 is a new layout of the lane and both tops, in both grades,
from the RTL whose ``ID`` reads 0x44535205, which repairs two defects of
the lane. The block is delivered in the four revisions of release 1.6,
and every one of them carries the repairs. The encoder partition's RTL
and layouts are unchanged. All eight configurations were signed off whole
with SIGNOFF PASS in run 44 (layouts of commit 19d4f19).

What changed
~~~~~~~~~~~~

* Two repairs of the lane, both reached when a strobe names a symbol
  older than the lane's previous strobe, as after a pause of sensing
  while the slot tags move on by 128 or more:

  * Weight bank return: a bank is freed once the lane has written or
    discarded its slot and holds no record of it, no longer at the
    request that passes the slot's last symbol, so a slot written after
    a strobe for an older symbol is read with its own weights.
  * A symbol that loses an RE to the discard is discarded whole, so a
    strobe for an older symbol in mid-symbol no longer lets its later REs
    be read out as the symbol.

* The interface specification states both rules in its sections Flow
  control and Normal operation.
* The top's bench adds four tests of the repairs and of the weight
  banks' order (``make check-repairs`` runs ten).
* The top's routed stage brings each partition whose registers stand
  over 12 ps ahead of the top's mean clock edge back to it (the
  specification, section Floorplan), and puts a hold buffer where the
  repair found no room beside the register.

What moved
~~~~~~~~~~

The figures of the new layouts (run 44) against release 1.6 (run 42):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup at SS, 1.125 GHz (lane, encoder, top, ECO)
     - +10.0, +26.0, +83.7, +39.1 ps
     - +22.1, +26.0, +26.9, +27.2 ps
   * - hold at FF, 1.125 GHz (lane, encoder, tops)
     - +7.5, +6.9, +6.5 ps
     - +6.6, +6.9, +5.1 and +4.9 ps
   * - setup at SS, 1.2 GHz (lane, encoder, top, ECO)
     - +13.0, +9.1, +94.9, +71.6 ps
     - +12.0, +9.1, +91.4, +61.3 ps
   * - hold at FF, 1.2 GHz (lane, encoder, tops)
     - +2.9, +4.4, +5.4 ps
     - +6.3, +4.4, +5.5 and +5.4 ps
   * - skew across the levels at SS and FF
     - 81.1 and 71.0 ps; 1.2 GHz 64.9 and 45.1 ps
     - 83.3 and 72.9 ps; 1.2 GHz 44.2 and 39.4 ps
   * - I/O ECO changed instances
     - 522; 1.2 GHz 496
     - 516; 1.2 GHz 541
   * - placed cells without spares
     - 135,946; 1.2 GHz 136,920
     - 135,958; 1.2 GHz 134,355
   * - SLVT share of the 1.2 GHz lane
     - 5.2%
     - 5.8%
   * - power of the whole design at TT, 1.125 and 1.2 GHz
     - 180.5 and 193.7 mW
     - 180.3 and 192.9 mW

Still open
~~~~~~~~~~

* Four full-band carriers at redundancy version 2 or 3 lose symbols when
  ``tbs_lbrm`` is above the limit that the interface specification gives.
  The bench's case of it stays in the pending list.
* ``eco-port-budgets``, a fault of the sign-off command, stands as in
  release 1.6.
* The SRAM views are typical-only.

Release 1.6
-----------

Release 1.6 is a new layout of the lane and both tops, in both grades,
from the RTL whose ``ID`` reads 0x44535204. That RTL holds the function
of release 1.5's counter-clear revisions and six repairs, so the block is
delivered in four revisions: the base and I/O ECO revisions at 1.125 GHz
and at 1.2 GHz, from the configurations ``dsr_lane``, ``dsr_encoder``,
``dsr_top`` and ``dsr_top_eco`` and the same with ``_1200``. The encoder
partition's RTL is unchanged. All eight configurations were signed
off whole with SIGNOFF PASS in run 42 (commit 929554b).

What changed
~~~~~~~~~~~~

* ``MISS_COUNT`` and ``OVERRUN_COUNT`` count a carrier's events only
  while its bit of ``CONTROL`` is set, and a ring write clears a counter
  (the interface specification, section Counter clears), in every
  revision.
* Six repairs of the RTL:

  * Bit selection: every row of the interleaver reads the right bits,
    also where its start reaches 32,768 before the reduction modulo the
    buffer length, as at low code rates and in retransmissions.
  * Readout records: a strobe in the cycle in which its symbol's record is
    stored drops that record like an older one, so the next symbol is
    written in full.
  * Readout records: a strobe drops exactly the records of older symbols,
    wherever they stand, and a finished readout removes the record it read.
  * Weight bank return: a bank is freed when its slot's last symbol is
    dropped before or as the slot's weights reach the lane.
  * Sensing switched off in mid-slot: once a message of a slot is
    discarded, the rest of the slot is discarded up to the carrier's next
    descriptor, and its symbols not written in full are answered by
    ``ref_miss``.
  * Ready outputs at a core reset: they fall at an edge of ``core_clk``
    (the interface specification, section Resets), not between edges.

* The top's bench is the locked testbench with ``tb/dsr_top_tb.patch``
  applied (``make bench-src``), which adds the tests of the counting, the
  counter clears and the repairs. The saturating counter's unit bench runs
  in ``make checks``.
* The metal and counter-clear revisions are no longer built. Their flows
  (``eco/metal/``, ``eco/clear/``, their make files, own checks and
  sign-off configurations) stay in the tree outside the build and CI, and
  build at commit 33a4e0e (release 1.5).
* ``make signoff`` covers eight configurations and ``make handoff`` writes
  four revisions.
* The interface specification is corrected in the sections Flow control,
  Discarding, Normal operation, Messages, Allocation descriptor, Weight
  message, Frames, Registers and Resets, and the integration notes count
  the I/O ECO's changed instances on the delivered revision.
* The encoder's throughput is stated as a limit. The specification's
  Rates section derives the need of retransmissions, and the interface
  specification gives the loads that the block serves in real time for
  redundancy versions 1 to 3 and the sender order that they need.

What moved
~~~~~~~~~~

The figures of the new layouts (run 42) against release 1.5's base and
I/O ECO revisions (run 33):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup at SS, 1.125 GHz (lane, encoder, top, ECO)
     - +14.3, +26.0, +72.6, +36.0 ps
     - +10.0, +26.0, +83.7, +39.1 ps
   * - hold at FF, 1.125 GHz (lane, encoder, tops)
     - +7.4, +6.9, +8.5 and +4.7 ps
     - +7.5, +6.9, +6.5 ps
   * - setup at SS, 1.2 GHz (lane, encoder, top, ECO)
     - +12.9, +9.1, +71.6, +54.7 ps
     - +13.0, +9.1, +94.9, +71.6 ps
   * - hold at FF, 1.2 GHz (lane, encoder, tops)
     - +7.7, +4.4, +6.3 ps
     - +2.9, +4.4, +5.4 ps
   * - skew across the levels at SS and FF
     - 54.0 and 47.7 ps; 1.2 GHz 87.8 and 62.5 ps
     - 81.1 and 71.0 ps; 1.2 GHz 64.9 and 45.1 ps
   * - I/O ECO changed instances
     - 570; 1.2 GHz 491
     - 522; 1.2 GHz 496
   * - placed cells without spares
     - 134,937; 1.2 GHz 138,025
     - 135,946; 1.2 GHz 136,920
   * - SLVT share of the 1.2 GHz lane
     - 13.1%
     - 5.2%
   * - power of the whole design at TT, 1.125 and 1.2 GHz
     - 180.4 and 193.4 mW
     - 180.5 and 193.7 mW


Still open
~~~~~~~~~~

* Four full-band carriers at redundancy version 2 or 3 lose symbols when
  ``tbs_lbrm`` is above the limit that the interface specification gives.
  The bench's case of it stays in the pending list.
* ``eco-port-budgets``, a fault of the sign-off command, stands as in
  release 1.5; the model check's row of release 1.5 is closed, because
  every view of the new layouts agrees with its layout.
* ``handoff-ports-eco_1200``: the 1.2 GHz ECO revision's hand-off
  constraints count the ring ports from a register 0.006 ps from
  sign-off's reference; every port slack agrees within 0.01 ps.
* The SRAM views are typical-only.

Release 1.5
-----------

Release 1.5, signed off on its two new configurations in run 38 (commit
725f29b) and released with the release bars of run 39 (commit 389bd4a),
adds the counter-clear revisions ``dsr_top_clear`` and
``dsr_top_eco_clear`` (``ID`` 0x44535203): a ring write to
``MISS_COUNT``, ``OVERRUN_COUNT``, ``DROP_COUNT``, ``ENC_BITS`` or
``ENC_CYCLES`` clears the counter in the core while traffic runs (the
interface specification, section Counter clears). They are a functional
ECO on every layer of the 1.125 GHz metal revisions' routed databases, not
a new implementation, and keep their metal revision's pins, abstract,
partitions and clock tree. Release 1.4 stays as released: its twelve
configurations keep their layouts, whose final DEFs and netlists ``make
check-release-layouts`` holds to release 1.4's checksums.

What changed
~~~~~~~~~~~~

* The RTL change (ring node, status block, saturating counter, top) and
  the bench's change stand as patches in ``eco/clear/`` over the metal
  revisions' patch; ``make clear-src`` writes the patched copy and
  ``make clear`` builds both revisions from it.
* The ECO stages derive the patch on each metal revision's routed netlist
  (148 registers keep their old next state behind a clear term, 12 take a
  copied cone, 22 new registers), place the new cells with every kept cell
  locked, hang the new registers on two ring clock leaves and stitch them
  into the ring-domain chain, route the touched nets with every other
  wire kept, repair with new cells alone and fill.
* The bench follows every clear, and four of its runs end with clear
  tests: each register alone and together, clears in traffic with events
  at the clearing edge, clears at saturation, and each reset at its
  minimum length in every cycle of a clear's transfer. A unit bench of the
  saturating counter (``make check-sat-counter``) catches the counter that
  wraps, which the top's mutants leave alive.
* ``make signoff`` runs both new configurations and their own checks
  (``signoff-checks-clear``), ``make handoff`` writes ten revisions, and
  CI checks the new configurations against the locked limits.
* The release bars of ``dsr_top_metal`` and ``dsr_top_eco_metal`` ran
  again on their GDS of release 1.4 (run 37), and run 35 gives the cause
  of the metal revisions' skew.

What moved
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsr_top_clear`` (``dsr_top_metal``)
     - ``dsr_top_eco_clear`` (``dsr_top_eco_metal``)
   * - setup at SS
     - +72.6 ps (+72.6)
     - +33.8 ps (+37.2)
   * - hold at FF
     - +8.1 ps (+8.1)
     - +7.7 ps (+3.8)
   * - cells added, removed, resized, moved
     - 314, 16, 0, 0
     - 343 (29 repair cells), 16, 0, 0
   * - changed instances (limit 1,500)
     - 330
     - 359
   * - nets routed again
     - 651
     - 766
   * - spares used
     - 19 (20)
     - 19 (20)
   * - power at TT
     - 180.36 mW (180.35)
     - 180.27 mW (180.25)
   * - ring registers' arrival spread at SS
     - 10.3 ps (7.4)
     - 10.2 ps (7.4)

The skew across the levels, the IR drop (0.57%), the SLVT share (0.0%),
the latency and the bench's rates are those of the metal revisions. The
figures are sign-off's from run 38; the release bars are run 39.

Still open
~~~~~~~~~~

* The pending rows ``eco-port-budgets`` (a fault of the sign-off
  command) and ``check-models-dsr_lane_1200-ss`` stand as in release 1.4.
* No single ``make signoff`` of all fourteen configurations from a clean
  checkout has run. The new configurations ran whole on the build folder
  of release 1.4 (run 38), and the twelve others stand on run 33 with
  their layouts held to release 1.4's checksums.
* Three mutants of the changed modules survive the top's bench (run 38):
  the 32-bit counter that wraps, which the counter's unit bench catches,
  and two changes of when the ring node copies, equivalent at the ports by
  reasoning. The clear tests cannot put a write on the cycle that starts a
  round, and accept either outcome in the free windows around resets.
* The 1.2 GHz grade keeps the function of release 1.4 and has no
  counter-clear revision.

Release 1.4
-----------

Release 1.4, signed off in one ``make signoff`` of all twelve
configurations from commit 6a5b9cf (run 33) and released with its
hand-off views and release bars of run 34 (commit 7dfea87), makes the
change of function of release 1.2's metal revisions on the 1.2 GHz grade: ``dsr_top_metal_1200`` and
``dsr_top_eco_metal_1200`` take ``ID`` 0x44535202 and count a miss or an
overrun only while the carrier's bit of ``CONTROL`` is set, made in metal
alone on the grade's base layers of release 1.3. It also makes every
hand-off view readable without the sign-off environment and checks each
timing model against its layout. Release 1.3 stays as released: its ten
configurations are signed off by the same ``make signoff``, and every
final DEF and netlist of its layouts is byte-identical to release 1.3's
(``make check-release-layouts``).

What changed
~~~~~~~~~~~~

* Two new configurations, ``dsr_top_metal_1200`` and
  ``dsr_top_eco_metal_1200``, with the grade's locked limits and a frozen
  table on the grade's base layout of each revision. ``make metal_1200``
  builds them from the same patch and scripts as the 1.125 GHz metal
  revisions, with the grade's synthesis of the patched RTL.
* The reroute of a metal change holds a kept wire that a new wire ran
  over, keeps the metal of a removed via under a landing wire, and moves
  a join on a marker of its kept net alone; its check accepts a dead end
  or overlap of a kept net at its join, printed (the specification of
  release 1.4, section Routing). The 1.125 GHz metal revisions come out byte-identical
  with these rules.
* The hand-off constraints name, for each corner, the register that the
  port budgets count from (``port_reference.sdc``) and read with the
  hand-off folder and the kit alone; ``make handoff-ports`` times them in
  OpenSTA against each configuration's sign-off run.
* The tops' hand-off models are written from the flat layout, not over the
  partitions' views, and ``make check-models`` compares every arc of every
  model and partition view with its layout.
* ``make handoff`` writes eight revisions, and ``make handoff-fault`` shows
  every hand-off check failing, the three that had never been seen failing
  included.
* Flat timing takes the port budgets' reference from the top's own
  registers, as sign-off does, and judges the port paths in every mode.
* ``make signoff`` also runs the grade's metal revisions' own checks, the
  hand-off views and their constraint and model checks, and ``make
  clock-levels`` prints the clock arrivals by level.
* The README is shortened; the spare cells by kind, the metal revisions'
  detail and the lists of targets and folders moved to the integration
  notes.

What moved
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsr_top_metal_1200``
     - ``dsr_top_eco_metal_1200``
   * - setup at SS (base layers)
     - +53.7 ps (+71.6)
     - +32.4 ps (+54.7)
   * - hold at FF (base layers)
     - +6.2 ps (+6.3)
     - +6.2 ps (+6.3)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 39
     - 39
   * - spares used
     - 17
     - 17
   * - power at TT
     - 193.42 mW
     - 193.31 mW

The change's chain for carrier 2 becomes the worst path of each metal
revision, from the ``sensing_on`` registers in the west across the whole
central channel. The skew across the levels of the grade (87.8 ps at SS)
comes from the top's own registers and a routed clock branch far heavier
than the tree builder estimated (run 31); the plan is corrected and the
limit of 100 ps holds.

Still open
~~~~~~~~~~

* The 1.2 GHz lane's SS view sets one pessimistic arc 0.32 ps beyond the
  model check's allowance (``core_rst_n`` setup); fixing its writer would
  change the grade's signed-off tops.
* The sign-off command's constraint check holds both ECO revisions'
  ``s_axis_`` and ``ref_`` ports to the base budgets; the project's own
  budget check stands in, and the item stays pending.
* The release bars of the two 1.125 GHz metal revisions were not run
  again: their DEFs and netlists equal those of runs 25 and 29, but their
  GDS were streamed again and equal the earlier ones only but for the
  stream dates.
* The SRAM views are typical-only, and the mutants listed for release 1.0
  still survive.

Release 1.3
-----------

Release 1.3, signed off from commit 8cbd6f7 (run 29), adds a 1.2 GHz
speed grade (833 ps) of both revisions of the top, in the same outlines
and with the same pins, so that the faster block drops into the same
chip floorplan. It is the RTL frozen at commit
e5b7b20, built again by the same flow with the grade's clock, port
budgets and a few settings of its own. Release 1.2 stays as released:
its six configurations are built by the same ``make signoff``, and
their layouts come out byte-identical to those of release 1.2.

What changed
~~~~~~~~~~~~

* Four new configurations: ``dsr_lane_1200``, ``dsr_encoder_1200``,
  ``dsr_top_1200`` and ``dsr_top_eco_1200``, with the locked limits of
  the grade. The port budgets keep the specification's shares of the
  period (``s_axis_`` 417, ``echo_`` 375, ``ref_`` and the other ports 334
  ps; after the ECO 459 and 417 ps), and the SRAM power scales with the
  clock.
* Each level of the grade is synthesized with the grade's constraints,
  and its repairs may use SLVT within the specification's 32%.
* The grade's lane caps every net at 56 loads in placement, and the
  grade's top moves a port register that the clock tree leaves more than
  10 ps from the mean edge to a nearer leaf.
* The I/O ECO runs the same script on the grade's base layout.
* Every own check runs on the grade as on 1.125 GHz, and CI checks the
  grade's limits, synthesis, early sign-off and the lane's placement.
* ``make handoff`` writes the grade's two revisions (``base_1200`` and
  ``eco_1200``), whose Liberty libraries carry the grade in their names.
* Synthesis runs on six threads whatever ``THREADS`` says, the count of
  every recorded run, and ``make path-classes-LEVEL`` classes sign-off's
  setup endpoints by cause.

What moved
~~~~~~~~~~

The README gives release 1.2 and the 1.2 GHz grade side by side. At 833
ps the grade keeps +12.9 ps of setup at SS in the lane, +9.1 ps in the
encoder (its SRAM read cones, an estimate), +71.6 ps at the top and
+54.7 ps in the ECO revision, and the top's minimum period over the
partitions' views is 823.9 ps. Hold at FF holds at every level (+4.4 ps
in the encoder to +7.7 ps in the lane). The grade places 138,025 cells
without spares against 134,937, and the whole design's power at TT rises
from 180.4 to 193.4 mW, 9.2 mW of it in the SRAMs, whose power scales
with the clock.

The rise is 7.2%. The standard cells give 3.8 mW of it (37.8 to 41.6 mW,
10.2%), of which the clock's 6.7% accounts for 2.5 mW. The rest comes
from the clock trees and sizing, not from leakage. SLVT raises the
standard cells' leakage at TT from 0.11 to 0.32 mW in all, while the
encoder's clock power rises by 17% and its logic by 15% with its sized
and SLVT paths, and the lane's by 11% and 13% (run 29).

.. list-table::
   :header-rows: 1

   * - standard-cell power at TT
     - release 1.2 (run 25)
     - 1.2 GHz grade (run 29)
   * - lane
     - 4.68 mW
     - 5.14 mW
   * - encoder
     - 10.82 mW
     - 12.28 mW
   * - top
     - 8.17 mW
     - 8.76 mW
   * - ECO revision
     - 8.07 mW
     - 8.65 mW

The flow's setup at SS and hold at FF agree with sign-off's within 1.0 ps
on the worst 20 endpoints of every level at 1.125 GHz (``make
correlate``, run 25) and within 1.2 ps at 1.2 GHz (lane 0.4, encoder 1.2,
top 0.4 ps, run 29). The bar is 3 ps.

Still open
~~~~~~~~~~

* The sign-off command's constraint check holds both ECO revisions'
  ``s_axis_`` and ``ref_`` ports to the base budgets; the project's own
  budget check stands in, and the item stays pending.
* The grade has no metal revision. A metal change of the grade's top
  would need +10 ps of setup at SS over the revision, which its tops
  leave (+71.6 and +54.7 ps).
* The SRAM views are typical-only, and the mutants listed for release 1.0
  still survive.
* The release bars of the two 1.125 GHz metal revisions were not run
  again to the end for this release; run 26's stand on the same,
  byte-identical layouts.

Release 1.2
-----------

Release 1.2, commit 6ae980c, puts spare cells into every level and
makes the first change of function in the metal layers alone, on both
revisions. All six configurations are signed off from commit
2c028b8 (run 25): the base layers of both revisions with spares and
both metal revisions. The base layers are byte-identical to those of
commit ecc44f2, which released them first without the metal revisions.
Release 1.1 stays as released at commit d32a72b, which still builds its
own layouts with ``make``.

What changed
~~~~~~~~~~~~

* Every level carries clusters of sixteen spare cells and a tie cell
  (inverters and buffers of two strengths, NAND, NOR, AND, OR, AOI, OAI,
  XOR, an AO22 as multiplexer and a flip-flop), 1.7% to 1.9% of each
  level's placed cells, placed within the specification's stated
  distance of every functional cell (lane 29, encoder 23, top 44 um).
  ``make check-spares`` measures it, and the hand-off lists every spare.
  The integration notes give the count of each cell on each level.
* The top repairs hold at TT too, and the flow's last stage takes hold
  buffers one size down where their paths keep hold to spare. The hold
  buffers grew with the spares' moves of the registers and with the top's
  hold repair at TT (run 20).
* The metal revisions ``dsr_top_metal`` and ``dsr_top_eco_metal`` change
  the function: ``MISS_COUNT`` and ``OVERRUN_COUNT`` count a carrier's
  events only while its sensing bit is set in the core's copy of
  ``CONTROL``, and ``ID`` reads 0x44535202. The change is a patch to a
  copy of the frozen RTL and bench (``eco/metal/rtl.patch`` and
  ``eco/metal/bench.patch``), derived into spare
  connections on each revision's routed top: 20 spares, with each
  sensing bit carried across the central channel by a chain of spares,
  and 43 nets on M1 to M4, with no cell added, removed, resized or moved
  and V4 to M9 unchanged. ``make handoff`` writes the views of both
  metal revisions.
* Every layout stage runs on six threads whatever ``THREADS`` says, so a
  stage built again gives the same database.
* The encoder's limits add 2.57 mW to each 64x256 instead of 2.85 mW, so a
  64x256 counts the specification's 6 mW exactly.

Open items
~~~~~~~~~~

One fault of the sign-off command stays pending (its constraint check
holds the ECO revision's ports to the base budgets); the project's own
budget check stands in. The metal change leaves cluster 0's strongest
spares used, so a later change that crosses the central channel between
x = 126 and 231 um finds only x1 and x2 spares there.

Release 1.1
-----------

Release 1.1, commit d32a72b, recovers area and power from both revisions
without giving away the margins of release 1.0. The RTL, the floorplan, the outlines and
the pin maps are those of release 1.0, so the integration views keep
their ports and shapes. Release 1.0 stays as released at commit bf59d87,
which still builds its own layouts with ``make``.

What changed
~~~~~~~~~~~~

* The routed stages time on OpenROAD's extraction, as sign-off does, and
  read the constraints again on extracted wires. The flow's slack on the
  worst 20 endpoints of each level and corner agrees with sign-off's
  within 3 ps (``make correlate``), so the routed hold margin is 4 ps at
  every level instead of 20 ps at the top.
* Hold is repaired once, after the last setup repair. Hold buffers that
  later stages leave with slack to spare are taken out, the partitions'
  scan chains are ordered by clock leaf once the tree is built, and the
  partitions count 20 ps of minimum delay at their functional inputs,
  which come from registers of the top.
* The partitions give slack beyond each repair's target back for area and
  power, and the encoder sizes down the paths with slack.
* The top's M5 straps run at half the M6 pitch, so that every rail in the
  channels meets a via stack within 2.5 um.
* The locked limits restate the SRAM power: they add to each SRAM only
  what its Liberty leaves out of the specification's 3, 5 and 6 mW.
  Release 1.0's power and IR figures counted the SRAMs about twice.
* The I/O ECO is redone on the new base, timed on the same extraction.

What moved
~~~~~~~~~~

The README gives both releases side by side. The power of a partition
falls by the restatement (a lane from 62.0 to 37.3 mW), and the
standard-cell power of every level falls with the repair cells. The
setup margins stay above 10 ps and hold is met at every level, but hold
at FF in the lane and at the top is a few picoseconds lower than in
release 1.0, since the margins now follow the measured difference between
the flow and sign-off instead of covering it.

Still open
~~~~~~~~~~

* The SRAM macros have a typical Liberty view only. Every SS and FF figure
  of a path through an SRAM, the SRAM power and the IR drop are estimates.
* The sign-off command holds the ECO's stream and output ports to the
  base revision's port budgets, not to the tighter ones of the ECO's
  configuration. The project's own port budget check stands in, and the
  item stays pending.
* Mutants that no legal input reaches survive in the encoder (4), the lane
  (4) and the top (2); the reasons are in runs 08 and 09.
* The ECO counts no filler cells.

Release 1.0
-----------

Release 1.0 delivers Secunda-DSR in two revisions of the top level, each
with the same encoder partition and four lane partitions:

* the base revision, with the output bus and the echo strobes on the east
  edge, and
* the I/O ECO revision, with the output bus and the echo strobes on M7 in
  the eastern 40% of the north edge, made by a script on the base
  revision's routed database.

You build both from a clean checkout with ``make signoff``, and write their
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode with
``make handoff``. The integration notes describe the views, the pin maps
and the budgets of both revisions.

Sign-off
~~~~~~~~

Every configuration passes the sign-off command in a whole run from a
clean checkout, and the project's own checks pass on the final layouts of
both revisions (run 10). The release bars were applied in a second run of
each configuration (run 11). The figures are in the README and in the
table of runs.

Changes since the signed-off base of run 08
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The I/O ECO revision, its constraints, sign-off configuration, own
  checks and equivalence with the frozen RTL.
* Wider margins: the encoder's inputs keep 30% of the period, both
  partitions' functional modes hold the scan controls at 0, the encoder's
  near-critical logic is SLVT, and the top keeps more hold in hand.
* A whole scan pattern on every level's final netlist, with an assertion
  of the scan control protocol that the flow's multicycle rests on.
* The outline goals of the locked limits.
* The planned size of about 145,000 placed cells, with the growth over
  synthesis explained in the specification.

Known limitations
~~~~~~~~~~~~~~~~~

* The SRAM macros have a typical Liberty view only. Every SS and FF figure
  of a path through an SRAM, the SRAM power and the IR drop are estimates.
* The sign-off command holds the ECO's stream and output ports to the
  base revision's port budgets, not to the tighter ones of the ECO's
  configuration. The project's own port budget check stands in, and the
  item stays pending.
* Mutants that no legal input reaches survive in the encoder (4), the lane
  (4) and the top (2); the reasons are in runs 08 and 09.
* Hold at FF at the top is limited by the router reading long clock wires
  faster than sign-off does; the top and the ECO revision keep a few
  picoseconds at sign-off.
* The ECO counts no filler cells: it removes and adds about 3,000 of them
  around the moved and resized cells.
