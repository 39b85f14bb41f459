Run 21: the change of function in metal alone
=============================================

Commits 5a38e54 to c281146 on the layouts of run 20: ``make
dsr_top_metal dsr_top_eco_metal``, then ``signoff run
signoff/dsr_top_metal.toml --only frozen,slack,electrical`` and the same
for ``dsr_top_eco_metal`` after each try (folders
``build/signoff/q_dsr_top_metal`` and ``q_dsr_top_eco_metal``), and
``signoff run signoff/dsr_top_metal.toml --only design,bench`` for the
patched bench on the patched RTL.

Derivation
----------

The patched copy of the RTL synthesizes to 12,899 cells. ``derive.py``
compares its registers with the frozen RTL's netlist: 1,262 have the same
logic ahead of them, 2,733 more are proved unchanged by the SMT solver,
and ten have a new next state, the eight event registers of the status
block and bits 0 and 1 of the ring node's output byte. On each
revision's routed netlist it proves that those ten still compute the
frozen next state, then realizes the new one:

.. code-block:: text

   u_ring_node.ring_out_data[0]: m0 or(A=_05025_, B=_05029_); m1 and(A=_05041_, B=m0)
   u_ring_node.ring_out_data[1]: m2 nand(A=_05054_, B=m0)
   u_status.miss_event[0]: m3 inverter(A=_03718_); m4 and(A=_06163_, B=m3)
   ...
   u_status.overrun_event[0]: m11 and(A=_12829_, B=m3)
   derive: 15 spare gates for 10 registers

A first version drew 200 random states and missed the ID bits, whose new
term is true in 3 of 32,768 states of the 15 sources it reads; the
derivation now takes states from the solver, finds the sources that each
difference reads, simulates every combination of them, and proves each
choice. It gave each register gates of its own (20 spares up to 131 um
away) until gates were shared: one inverter a carrier for both of its
registers, and one address term for both ID bits.

Placement and routing of the change
-----------------------------------

The sensing bits' registers stand in the central channel at x = 131 to
141 um, their event registers 190 um east at x = 324 um. Each try below
connected the spares and routed the changed nets on M1 to M4 with every
other net held.

.. list-table::
   :header-rows: 1

   * - try
     - route
     - setup at SS
     - worst slew at SS (limit 320 ps)
   * - inverters next to the event registers, changed nets above M4 rejected
     - stopped: 13 changed nets have wires above M4
     - -
     - -
   * - the same, nets above M4 kept, lost pins cut back, gained pins branched
     - clean
     - +5.3 ps (sensing bit into the ingress)
     - 442 ps at an inverter input, 40 um branch on the sensing register's output
   * - inverters next to the sensing registers, INVx1 or INVx4
     - 2 markers at a branch pin of a kept net
     - -
     - -
   * - the same, input from a buffered copy without wires above M4, INVx4
     - clean
     - +24.7 ps
     - 960 ps at the AND inputs, 190 um of M2 to M4
   * - repeaters every 60 or 100 um from any buffer spare
     - 5 markers at cluster 0, where its tie net could not pass net4352
     - -
     - -
   * - cluster 0 left out, BUFx2 or BUFx6f every 100 um
     - clean
     - +71.5 ps
     - 454 ps
   * - BUFx6f every 70 um
     - clean
     - +71.5 ps (+63.3 ps on the last rebuild)
     - 347 ps (ECO revision 340 ps), two repeater inputs
   * - BUFx6f every 55 um
     - clean
     - -
     - 2,239 ps, repeaters up to 196 um off their places
   * - BUFx6f every 70 um, none farther than 60 um off its place
     - clean
     - -
     - 519 ps

The last but two stands (commit 509524e). The repeaters lie up to 110 um
off the points that split the way evenly, because the central channel
holds few clusters between the two register groups, and two repeater
inputs on ``dsr_top_metal`` (one on ``dsr_top_eco_metal``) stay over the
limit. They are listed in ``tb/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsr_top_metal``
     - ``dsr_top_eco_metal``
   * - spares used
     - 24: 4 AND2x2, 2 AND2x4, 3 AO22x1, 9 BUFx6f, 4 INVx4, 1 NAND2x2,
       1 OR2x2
     - the same kinds and clusters
   * - nets routed again
     - 50 (45 whole, 5 kept with wires above M4: 1 cut back, 5 branched)
     - 50
   * - new wire
     - M2 84 um, M3 819 um, M4 1,117 um
     - M2 92 um, M3 817 um, M4 1,108 um
   * - layers changed
     - M1 to M4 and V1 to V3 only
     - the same
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - frozen (base layers, ports, pins, pin order, outline, clock tree, V4
       to M9)
     - 16 of 16 items pass
     - 16 of 16 items pass

The patched bench passes on the patched RTL (``bench 16 of 16 items
passed``, 12 runs, 12.4 s of simulation), and it fails on the frozen RTL:
every run on the ID read (``ring: ID reads 44535201, expected
44535202``), and ``misc`` also on the counts of a carrier switched off.
