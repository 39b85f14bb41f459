Secunda-DSR specification
=========================

Secunda-DSR rebuilds the transmitted data grid of four 400 MHz NR carriers
from their decoded transport blocks, so that the echo divider of a
monostatic sensing receiver can divide each received symbol by what was
sent. Each carrier has 120 kHz subcarrier spacing, 264 PRBs (3,168
subcarriers), two layers and two antenna ports. The base station has one
Secunda-DSR for each sector.

The design runs at 1.125 GHz (889 ps) in ASAP7 and is hardened as three
levels: the top ``dsr_top``, one encoder partition ``dsr_encoder`` and four
instances of the lane partition ``dsr_lane``. Ports, message formats and
registers are given in the interface document; this document gives the
structure, the sizes and the budgets behind them.

Data flow
---------

Transport blocks, allocation descriptors and precoder weights arrive on a
128-bit AXI4-Stream at the west edge. The top's ingress parses each
message, and the descriptor queue derives the transport block's coding
parameters (C, K', Z, base graph, N_cb, k_0, G and each E_r) with a
sequential divider. The encoder attaches the transport-block and
code-block CRCs, fills the code block to K bits and encodes it with the
quasi-cyclic LDPC code of TS 38.212 section 5.3.2. Its coded words travel
over the lane bus to the lane of their carrier.

Each lane keeps two code blocks in its circular buffer, selects E_r bits
from k_0 with filler skipping and bit interleaving (TS 38.212 section
5.4.2), scrambles them (TS 38.211 section 5.2.1), and writes the
modulation indices of both layers into a window of 4,096 REs, one RE a
cycle. When the echo divider strobes for a symbol, the lane reads the
symbol out of its window one RE a cycle, maps the indices to QPSK up to
256QAM, applies the slot's 2x2 precoding weights, and the top drives the
REs of all four lanes on the 256-bit output bus.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - ``dsr_axis_ingress``
     - input register, message parsing, discard rules
   * - top
     - ``dsr_desc_queue``
     - descriptor queues, parameter derivation, credits, encoder jobs and
       lane descriptors
   * - top
     - ``dsr_lane_bus``
     - 128-bit write bus to the four lanes, with a pipeline stage between
       the lane columns
   * - top
     - ``dsr_echo_timing``
     - strobe registers and readout requests
   * - top
     - ``dsr_ref_out``
     - 256-bit output register
   * - top
     - ``dsr_status``
     - event counters of the register map, which count a carrier's misses
       and overruns only while its sensing bit is set, and clear a counter
       when a ring write asks for it
   * - top
     - ``dsr_ring_node``
     - register ring node in the ring clock domain, and its handshake with
       the core, which carries ``CONTROL`` and the counter clears to the
       core and a snapshot of the counters back
   * - encoder
     - ``enc_crc``, ``enc_segment``
     - CRCs with one context per carrier, code-block filling into the
       information memory
   * - encoder
     - ``enc_ldpc``
     - base-graph ROM, shift network, core and extension parity
   * - encoder
     - ``enc_output``
     - packing of coded bits into 128-bit words
   * - lane
     - ``lane_cbuf``, ``lane_select``
     - circular buffer and bit selection with the interleaver
   * - lane
     - ``lane_scramble``
     - Gold sequence, 16 bits a cycle
   * - lane
     - ``lane_window``
     - RE window and symbol records
   * - lane
     - ``lane_map``, ``lane_precode``
     - modulation mapping and 2x2 precoding

Rates
-----

A symbol with its cyclic prefix lasts 8.93 us at 120 kHz, which is 10,045
core cycles. A full-band carrier needs 3,168 REs a symbol, or 0.315 RE a
cycle. Four carriers at 256QAM on two layers need
4 x 3,168 x 8 x 2 / 10,045 = 20.2 rate-matched bits a cycle. A lane writes
one RE a cycle into its window and reads one RE a cycle out of it, 3.2
times the need.

The encoder has to produce more than the rate-matched bits. It sends every
column of d up to the end of the span that selection reads,
ceil(min(N_cb, k_0 + E_r + K - K') / Z) columns a block. For a first
transmission (k_0 = 0) that is E_r and the filler bits, rounded up to a
column, so the need stays near 20 coded bits a cycle. For a retransmission
k_0 moves into the buffer, and for rv 2 and 3 the span reaches the end of
N_cb, or nearly, whatever the code rate. With N_ref = floor(TBS_LBRM /
(C x 2/3)) and N_cb = min(N, N_ref), four carriers whose 14-symbol slots
carry C blocks each then need up to

   4 C ceil(N_cb / Z) Z / (14 x 10,045) coded bits a cycle.

While N_ref is below N, C N_cb is about 1.5 TBS_LBRM, so the need is about
TBS_LBRM / 23,400 and does not depend on the code rate. Full-band slots at
256QAM and ``rate`` 841 have C = 65 and Z = 384. At TBS_LBRM 638,984 (two
layers of 256QAM on 273 PRBs) N_cb is 14,745, or 39 columns, and the need
is 27.7 bits a cycle. At 950,984 (three layers) N_cb is 21,945, or 58
columns, and the need is 41.2.

The encoder retires one circulant, one nonzero entry of the base graph's
parity-check matrix, a cycle. At Z = 384 on base graph 1 a code block has
66 x 384 = 25,344 coded bits and 316 circulants, about 80 bits a cycle,
four times the need of first transmissions. The encoder's circulant width
(``CIRCULANT_WIDTH``, 192 to 384 bits) sets its shift network and parity
accumulators. At a width of 192 the same block takes 632 cycles plus 22
information-write stalls, 38.8 bits a cycle. The goal of 36 bits a cycle
is twice the need of first transmissions, less about 10% for those stalls
and per-block overhead. It is below the need of four full-band carriers at
rv 2 and 3 once TBS_LBRM passes about 832,000 (51 columns a block), and
the encoder's 38.8 bits a cycle is below it from about 898,000 (55
columns). Such loads lie outside the goal. The loads that are served in
real time, and the order in which the sender must interleave the carriers
for them, are given in the interface specification, section Real-time
load.

Memories
--------

All 34 macros are ASAP7 fakeram single-port memories. Read data is
registered in the macro and appears one cycle after the address. Each
stands behind a ``dsr_sram_*`` wrapper.

.. list-table::
   :header-rows: 1

   * - level
     - use
     - macro
     - count
     - organisation
   * - encoder
     - information bits of two code blocks
     - fakeram7_64x256
     - 2
     - read together as one 512-bit word, one column of up to 384 bits a
       word, 22 words a code block
   * - lane
     - circular buffer
     - fakeram_256x128
     - 2
     - one code block a bank, 32,768 bits against N = 25,344 at most
   * - lane
     - QAM-index window
     - fakeram_256x64
     - 4
     - 16 bits an RE, four REs a word, 4,096 REs
   * - lane
     - precoder weights
     - fakeram_256x128
     - 2
     - one 2x2 complex matrix a word, one bank a slot

The window holds 1.29 full-band symbols, so a lane writes the next symbol
while the current one is read out and freed. Readout has priority at the
window's macros, and the writer keeps up to two packed words.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 889 ps
     - all partitions and the core part of the top
   * - ``ring_clk``
     - 5 ns, asynchronous to ``core_clk``
     - the ring node and its half of the crossing

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` at 1. Setup uncertainty is
27 ps and hold uncertainty 8 ps on every clock in every mode. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation; power is taken at TT.

Both resets are asynchronous at the pins. Each is synchronized in its own
domain by ``dsr_reset_sync`` and used as a synchronous reset, because no
ASAP7 scan flop has an asynchronous reset. The top passes a registered
copy of the synchronized core reset to each partition.

Every flop except the reset synchronizers is on a scan chain. Chains keep
to one clock domain and hold at most 1,000 flops. The clock gates are
``dsr_clock_gate`` instances with their test enable tied to
``scan_en | test_mode``. The sign-off ``shift`` mode holds ``scan_en`` and
``test_mode`` at 1 by case analysis and the ``func`` mode holds both at 0,
at every level. The flow's own constraints leave both free, so that the
flow repairs shift hold behind the clock gates, and give their paths
eleven core periods (9.78 ns), because both change only between shift
bursts with no clock edge within that time. The scan capture testbench
asserts that rule.
Because the sign-off shift mode then sees no clock behind a gate, the
project's flat timing run also times the shift mode with ``scan_en`` and
``test_mode`` free, at SS and FF on the final layout of both revisions,
and fails on any violation or unclocked scan flop.

Latency from strobe to first RE
-------------------------------

The count starts with the strobe at the port in cycle 0 and ends with the
first RE, or ``ref_miss``, at the port.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - 1
     - strobe and its tags registered
     - top, central channel
   * - 2
     - readout request registered
     - top, central channel
   * - 3
     - request registered in the lane, tag compared with the head record
     - lane
   * - 4
     - window and weight addresses registered
     - lane
   * - 5
     - macros clocked
     - lane
   * - 6
     - read data registered
     - lane
   * - 7
     - RE unpacked and mapped
     - lane
   * - 8
     - precoder products
     - lane
   * - 9
     - precoder sums into the lane's output register
     - lane
   * - 10
     - output register
     - top, central channel

The bound is 13 cycles. The three spare cycles are margin and are not
available to the ECO, which may add no stage.

Port budgets
------------

Every data port of a partition is registered inside the partition with no
logic between pin and flop, and gets 25% of the period (222 ps) inside the
partition. A path between two partitions through the top therefore has
889 - 2 x 222 - 27 = 418 ps for the top's wire and buffers. The
partitions' constraints set input and output delays of 75% of the period
(667 ps) against the mean clock arrival at their registers.

The encoder's job, payload and scan inputs are the exception and keep 30%
(267 ps) inside. Hold at FF, with no delay outside, needs three or four
buffers behind each of these pins, which left only 4 ps of the 25% at SS.
The top reaches these pins in 220 to 330 ps, well inside the 622 ps that
it keeps.

The top's own budgets are the specification's:

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - after the ECO
   * - ``s_axis_`` inputs
     - 445 ps (50%)
     - 489 ps (55%)
   * - ``echo_`` inputs
     - 400 ps (45%)
     - 400 ps
   * - ``ref_`` outputs
     - 356 ps (40%)
     - 445 ps (50%)
   * - ``ring_in_``, ``ring_out_``
     - 2.0 ns (40% of the ring period)
     - 2.0 ns
   * - other ports
     - 356 ps (40%)
     - 356 ps

The AXI input flops stand next to their pins, so that 489 ps already holds
in the base revision.

Floorplan
---------

The die is a rectangle of about 2:1, long side east-west, and follows the
data from west to east. A 12-um channel along the west edge holds the
ingress and the descriptor queues. The encoder strip stands east of it,
with its two macros upright at its ends and their pins facing its logic.
A 12-um south channel under the encoder carries weights and lane
descriptors from the west channel to the lane bus, together with the ring,
scan and clock nets from the south edge, because no east-west route of the
top can cross a partition. A second 12-um channel runs north of the
encoder, so that logic that the placer puts on either side of the strip
has two ways round it. Two columns of lanes stand east of the encoder:
lanes 0 and 1 form the north row, lanes 2 and 3 the south row, with a
12-um central channel between the rows and a 12-um channel between the
columns. Echo timing and the output register stand in the central channel
between lanes 1 and 3. A 12-um east channel carries the ``ref_`` and
``echo_`` nets to their pins on the east edge. No channel is wider than
12 um.

In each lane the eight macros stand upright in one row along the outer
edge, in mirrored pairs whose pin edges face a shared gap that opens onto
the logic band. A macro is never turned by 90 degrees, because its pins are
on M4 along its long edge. The lane's pins are on the edge that faces the
central channel, inputs at its west end and outputs at its east end, so
lanes 0 and 1 are placed mirrored about the x axis.

Each partition's outline follows from its first synthesis at the starting
utilization of the specification (standard-cell area over the core less
the macros' area): 54% for the lane and 46% for the encoder, whose shift
network is wire-bound. The die follows from the partitions and the
channels. The outlines and their derivation are in the integration notes.

Partitions route on M1 to M6 with their supply pins on M6. The top routes
up to M7, and routing blockages keep a third of the M7 tracks free over
the whole outline, spread evenly, for the baseband fabric. Top M7 runs
north-south only.

Each partition builds its own clock tree to a shared insertion-delay
target. The top's tree feeds the partitions' clock pins from the south
clock port and delays its own flops to match, so that skew across all
levels stays within 100 ps. SRAM clock pins are balanced with the register
tree. Because the routed tree can differ from the tree builder's estimate
by tens of picoseconds on a long branch, the top's routed stage gives each
partition whose registers stand more than 12 ps ahead of the top's mean
edge at SS a buffer in front of its clock pin. The top's floorplan keeps
two rows of 4 um free outside the halo at each partition's clock pin for
that buffer, because the channel rows beside the west lanes' pins are full.

Power
-----

One supply pair, VDD and VSS. The static drop limit of 2.5% per rail is
shared as 1.0% for the top and 1.5% for each partition, because the drops
of the levels add. SRAM power is 3 mW for each 256x64, 5 mW for each
256x128 and 6 mW for each 64x256: 32 mW a lane and 12 mW for the encoder,
140 mW in all. The kit's Liberty already gives each SRAM about 3.16 mW at
1.125 GHz (1.345 pJ on each edge of ``clk`` and 0.13 mW of leakage), and
each 64x256 3.43 mW on the encoder's workload, so the sign-off limits add
only the rest: nothing to a 256x64, 1.85 mW to a 256x128 and 2.57 mW to a
64x256. SLVT cells stay within 32% of the cells
at each level.

Sizes
-----

The specification's estimates are 20,000 cells for the encoder, 20,000
for each lane and 12,000 for the top's own logic, 52,000 unique. With four
lanes they add up to the 112,000 cells that it gives as placed, so the
estimate holds only the logic that synthesis makes. The layout adds hold
buffers at the fast corner, setup and slew repair at 889 ps, the clock
trees and the port buffers, and the estimate has no allowance for them.
The planned size is therefore about 122,000 cells after synthesis and
134,000 as placed, with 34 SRAM macros.

A placed cell is any standard cell of a level's final layout other than a
tap, an end cap or a filler. SRAMs and partitions are counted apart, and
so are the spare cells with their tie cells. You can class
every cell of the final layouts with ``make cell-classes``. The figures
below come from the base layers of release 1.2 (run 22).

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed, without spares
     - spares and tie cells
     - growth
   * - encoder
     - 20,000
     - 23,079
     - 25,437
     - 442
     - 10.2%
   * - lane, each of four
     - 20,000
     - 21,437
     - 22,867
     - 391
     - 6.7%
   * - top, own cells
     - 12,000
     - 12,914
     - 18,032
     - 340
     - 39.6%
   * - whole design
     - 112,000
     - 121,741
     - 134,937
     - 2,346
     - 10.8%

Synthesis lies 8.7% above the estimates. A third of that is the encoder,
which stays 15% above its own estimate at a circulant width of 192 bits,
the narrowest width accepted. The width stays at 192, and no logic is
added or removed to reach a count.

.. list-table::
   :header-rows: 1

   * - cells added in layout, whole design
     - count
   * - setup repair buffers
     - 5,976
   * - slew and load repair buffers
     - 2,392
   * - hold buffers
     - 2,816
   * - logic rebuilt by setup repair
     - 4,985
   * - synthesized cells removed or merged
     - -4,452
   * - clock tree, SRAM clock and root delay buffers
     - 1,162
   * - port buffers
     - 305
   * - tie cells
     - 12

Scan adds no cell, because each flop is swapped in place for its scan
version and the chains reuse the output buffers of ``scan_out``. Only the
six flops of the reset synchronizers stay without scan, apart from the
spare flip-flops, which are on no chain and no clock net. The top grows
most, by setup repair on its long channel wires (2,493 buffers) and hold
buffers (1,612), which it repairs at TT as well as at FF. The partitions
give slack beyond each repair's target back, repair hold once after the
last setup repair and count 20 ps of minimum delay at their functional
inputs, so each lane keeps only 236 hold buffers. Release 1.0 placed
145,353 cells, 9,339 of them hold buffers, before the flow's timing
agreed with sign-off's (runs 14 to 17), and release 1.1 133,914.

I/O ECO revision
----------------

After base sign-off the chip floorplan moves the echo divider above the
block, so a second revision moves the output bus (``ref_data``,
``ref_valid``, ``ref_first``, ``ref_last``, ``ref_miss``) and the echo
strobe inputs (``echo_strobe``, ``echo_slot``, ``echo_symbol``) to the
eastern 40% of the north edge, x from 242.06 um to 403.434 um. Both
revisions are delivered. The ECO is a script on the base revision's
routed top database, and its rules are those of the specification:

* The clock tree is frozen. No clock buffer, inverter or gate is added,
  removed, resized or moved, and no register moves.
* The partitions are untouched: the same GDS, abstract and timing views
  in the same places.
* At most 1,500 top-level instances are added, resized or moved. The
  sign-off configuration counts removals too. Filler cells are physical
  only and are counted apart.
* No register stage is added, so the latency table above holds unchanged
  (10 of 13 cycles).
* The ECO netlist is equivalent to the frozen RTL and to the base
  netlist.

Pin map
~~~~~~~

The 324 moved ports (272 outputs, 52 inputs) are placed on M7, the only
top layer that runs north-south over lane 1. A pin stands on an M7 track
(0.064-um pitch) whose wire keeps 0.072 um, the spacing of a wide M7
wire, to the reserved stripes (1.28 um every 3.84 um) and to the M7
supply straps (0.544 um every 3.84 um, alternating VDD and VSS). The ECO
script counts these tracks on the base database; the pins are spread
evenly over them, at least three tracks (0.192 um) apart, and each pin is
0.032 um wide and 0.384 um long, above the layer's minimum area.

The order follows the logic that each pin serves: the ports are sorted by
the x position of the register that they meet (through the output's
driver, or through the buffers behind an input), so that no two routes
cross on their way north. Every other port stays where the base revision
has it.

Routes
~~~~~~

The output register and echo timing stand in the central channel between
lanes 1 and 3 (y from 96.7 um to 108.5 um). From there each moved net
climbs to M7 and runs north over lane 1, about 97 um, to its pin. Lane 1
uses M1 to M6 only, so its abstract leaves M7 free, and every M7 track
that is free at the north edge is free down to the central channel,
because the stripes and straps run the whole height.

Outputs keep their drivers, which stand in the central channel, and only
their nets from driver to pin are routed again. No cell can stand next to
the new pins, because lane 1 reaches to within 0.6 um of the north edge,
so the buffers behind each moved input move from the east edge to the
channel row under its pin (the top of the east channel for pins east of
lane 1). Buffers stand only in the top's channels. During legalization
every other instance is locked, and the script stops if a clock tree
cell, a register or a partition differs from the base afterwards.

Budgets at SS
~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, with
27 ps of setup uncertainty. The base figures below are the top's sign-off
timing of run 08.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside
     - base slack at SS
     - ECO effect
   * - ``ref_`` outputs
     - 356 ps, 445 ps after the ECO
     - +116.9 ps at 356 ps, +27.9 ps at 445 ps
     - each driver now drives about 100 um of M7 (0.147 fF and 12.5 ohm a
       micron) plus a jog on M4 to M6 from the driver to the pin's track,
       about 20 fF and 15 to 25 ps of wire
   * - ``echo_`` inputs
     - 400 ps
     - +94.3 ps
     - the external driver drives about 100 um of M7 to the moved buffer,
       which then stands next to the register
   * - ``s_axis_`` inputs
     - 445 ps, 489 ps after the ECO
     - +132.1 ps at 445 ps, +88.1 ps at 489 ps
     - none: pins and input flops stay

The worst ``ref_`` path at 445 ps runs from a register of the output bus,
which its clock gate clocks 60 ps after the mean arrival, through its
scan flop's QN (139 ps), an inverter (91 ps) and the port driver, a BUFx2
(92 ps), which leaves only a few picoseconds for the longer wire. Some
outputs are driven straight by an INVx1, whose slew on 20 fF exceeds
250 ps. After the first route the ECO therefore strengthens the driver of
every moved output that has less than 10 ps of setup slack at SS or more
than 250 ps of slew (INVx1 to INVx3, BUFx2 to BUFx4 and so on, one step a
round, two rounds), which gains about 40 to 60 ps on such a path.

Hold at FF
~~~~~~~~~~

With a minimum delay of 0 outside, the base revision's hold slack at FF
is +42.5 ps on ``ref_`` and +9.7 ps on ``echo_``. Hold can fall on both.
A stronger output driver on M7 is faster than the old one on M4 and M5.
An input's buffers move next to its register, so the wire that delayed
the input now lies ahead of the first buffer, where it adds little. The
ECO's timing step therefore adds a BUFx2 at the register of every moved
input whose hold slack at FF is below 8 ps, for up to five rounds. That
is the base flow's routed hold margin of 4 ps and as much again for the
moved wires, which the ECO times on the same OpenROAD extraction as
sign-off. Sign-off times hold at SS and FF in both modes on every path.

Changed instances
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - expected count
   * - buffers behind the moved inputs, moved to the channels
     - 150 to 200 (one to four for each of the 52 inputs)
   * - output drivers strengthened
     - up to 272 a round
   * - hold buffers added at the moved inputs' registers
     - up to 52 a round, five rounds
   * - clock tree cells, registers, partitions
     - 0

At most about 1,000 of the 1,500 allowed, all outside the clock tree. The
fillers under the new places are removed and the gaps filled again by the
base flow's last stage; they carry no logic, the sign-off frozen check
counts no filler, and the ECO's log gives their count.

Spare cells
-----------

Every level carries spare cells, so that a change of function after the
base layers are committed can be made in the metal layers alone, with
cells that are already placed. The mix follows the changes that a block
like this one is likely to need: gating an enable or a strobe (AND, NAND,
NOR), forcing a bit (OR), inverting a sense
(inverter), selecting between two values (an AO22 with an inverter on the
select, because the kit has no 2:1 multiplexer cell), a decode or parity
term (AOI21, OAI21, XOR), a state bit (a flip-flop) and repowering a load
(buffers). Each cluster holds sixteen spares and one tie cell.

.. list-table::
   :header-rows: 1

   * - kind
     - cells in a cluster
   * - inverter
     - INVx1, INVx4
   * - buffer
     - BUFx2, BUFx6f
   * - NAND, NOR
     - NAND2x1, NAND2x2, NOR2x1, NOR2x2
   * - AND, OR
     - AND2x2, AND2x4, OR2x2
   * - AOI, OAI
     - AOI21x1, OAI21x1
   * - XOR
     - XOR2x1
   * - multiplexer
     - AO22x1
   * - flip-flop
     - DFFHQNx1
   * - tie
     - TIELOx1

All are of the regular threshold flavor. The weaker cell of a pair drives
a load of a few gates next to it; the stronger one serves a path with
less slack or a longer wire. Every input of a spare is tied low by its
cluster's tie cell, and every output is open, so a spare draws leakage
only. The flip-flop has its data and clock pins on the tie net. It is no
scan flop, so it joins no chain, and it is on no clock net, so it joins no
tree. A change that uses it connects its clock to a leaf of the tree
beside it, which changes a clock net and adds an unscanned register, so
such a change needs its own entries in the frozen clock tree of its
sign-off configuration and in the scan statement, and a bench test of the
new state.

Placement
~~~~~~~~~

The spares are created after global placement and scan stitching, so
that they stay off the chains. Each cluster is placed in the free stretches
of the rows nearest its centre and fixed there, so that legalization moves
the other cells around it.
The flow reads the level's standard-cell area from the database: its rows,
less the macros with their halos and the hard placement blockages. At the
top that leaves the channels and the strips along the die's edges. The
number of clusters is 1.75% of the level's functional cells at global
placement divided by 16 and rounded, and 2% at the top, whose channels are
long and narrow. With their tie cells the spares make 1.7% to 1.9% of each
level's final placed cells. Their centres are chosen by farthest-point selection over points of
that area 1 um apart, and each centre is then moved to the middle of the
points it serves while the farthest point comes no farther. Repair keeps
the gates, the tie cells and the tie nets (dont_touch). The flip-flops
stay free, because the clock tree builder stops at a kept register.

Distance to a spare
~~~~~~~~~~~~~~~~~~~

A change uses the nearest spare of the kind it needs, so every functional
cell must lie within a stated distance of a spare of each kind. The
distance follows from the share and the shape of the area. With N
clusters spread over an area A in square tiles, no point is farther than
the tile's pitch, sqrt(A/N), from a centre (Manhattan distance). The
lane's standard-cell area is broken by its row of SRAMs into a main area
and narrow strips between the macros, and the top's into channels 11.88 um
wide, so the farthest point lies further
out than the square-tile figure, and the placement step reports it. A
cluster takes about 4 um of two rows, or more rows where the rows are
short, so 5 um is added to the farthest point from a centre.

.. list-table::
   :header-rows: 1

   * - level
     - functional cells
     - standard-cell area
     - clusters
     - square-tile pitch
     - farthest point from a centre
     - stated distance
   * - lane
     - 21,436
     - 5,067 um2
     - 23
     - 14.8 um
     - 23.4 um
     - 29 um
   * - encoder
     - 24,196
     - 6,291 um2
     - 26
     - 15.6 um
     - 17.9 um
     - 23 um
   * - top
     - 15,674
     - 11,004 um2
     - 20
     - 23.5 um
     - 38.9 um
     - 44 um

The figures come from the placement step of the base layers of release
1.2. A spare at the stated distance adds at most twice that length of
wire to a changed net, for example 58 um of M2 to M4 in the lane. That
is about 12 fF, and about 40 ps at SS behind an x2 gate: 0.5 ps for
each micron of wire that the gate drives (0.25 ps behind an x4 or x6f
spare, 1 ps behind an x1), plus 0.004 ps/um2 times the length squared for
the wire's own RC. A change
on a path with less slack than that takes the stronger spare or a nearer
spare of a related kind. The project check ``make check-spares``
measures the distance on the final layout of every level and of the ECO
revision in both grades, and judges the ties, the counts and the clock
and scan nets of every spare.

A spare stays off the clock network and the scan chains. A used spare may
read a functional net that also feeds a scan pin, such as a register's
output that is the next flop's scan input, but not a net that serves the
scan chains alone, such as a hold buffer's output on a scan hop, and no
spare output may drive a scan or clock pin.

1.2 GHz speed grade
-------------------

A faster grade of the same block serves a chip whose sector fabric runs
at 1.2 GHz. It is built from the same RTL, with the same function,
``ID``, latency in cycles, outlines, pin places, macro places and spare
plan, by the same flow with the grade's clock, budgets and the few
settings named below. Both revisions of the top exist in both grades.

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - ``core_clk`` at SS
     - 889 ps
     - 833 ps
   * - ``s_axis_``, ``echo_``, ``ref_`` and other top ports (base)
     - 445, 400, 356, 356 ps
     - 417, 375, 334, 334 ps
   * - ``s_axis_`` and ``ref_`` after the ECO
     - 489, 445 ps
     - 459, 417 ps
   * - partition data ports inside / outside
     - 222 / 667 ps
     - 208 / 625 ps
   * - encoder job, payload and scan inputs inside / outside
     - 267 / 622 ps
     - 250 / 583 ps
   * - partition reset copy and scan controls outside
     - 222 and 556 ps
     - 208 and 521 ps
   * - SRAM power of the specification (256x64, 256x128, 64x256)
     - 3, 5 and 6 mW
     - 3.2, 5.33 and 6.4 mW
   * - SRAM power added to the Liberty's (256x128, 64x256)
     - 1.85 and 2.57 mW
     - 1.97 and 2.74 mW
   * - configurations
     - ``dsr_lane``, ``dsr_encoder``, ``dsr_top``, ``dsr_top_eco``
     - ``dsr_lane_1200``, ``dsr_encoder_1200``, ``dsr_top_1200``,
       ``dsr_top_eco_1200``

The specification's SRAM power scales with the clock. The kit's Liberty
gives a 256x64 or a 256x128 3.36 mW at 1.2 GHz (1.345 pJ an edge and 0.13
mW of leakage) and a 64x256 3.66 mW on the encoder's workload, so the
limits add the rest to the 256x128 and the 64x256 and nothing to the
256x64, whose Liberty figure already exceeds 3.2 mW.

The ring clock (5 ns), the scan shift clock (10 ns), the uncertainties,
the derates and every other target stay, the IR-drop shares too, though
the grid carries more current at the faster clock. The ECO's budgets keep
their shares of the period as the locked limits give them (459 and 417
ps). If the chip's longer routes to the north stay as long in ps as at
1.125 GHz (44 ps more for ``s_axis_`` and 89 ps more for ``ref_`` than
the base revision), they need 461 and 423 ps, so the ECO's ``ref_``
outputs are reported against 423 ps as well. The partitions' budgets keep
their shares of the period, so a path between two partitions through the
top keeps 833 - 2 x 208 - 27 = 390 ps for the top's wire and buffers,
against 418 ps at 1.125 GHz. The latency bound stays 13 cycles and the
design keeps 10, which is 8.3 ns at 1.2 GHz. The scan controls' flow
multicycle of eleven core periods becomes 9.16 ns, still inside one shift
period.

Starting gap
~~~~~~~~~~~~

Release 1.2's routed layouts, timed by sign-off at 833 ps with the grade's
constraints, miss as follows. The endpoints are sign-off's, classed by
their launch and capture points (``make path-classes-LEVEL``).

.. list-table::
   :header-rows: 1

   * - level
     - class
     - endpoints under 0
     - worst slack
   * - lane
     - precoding multiply (weights times mapped REs)
     - 196
     - -32.8 ps
   * - lane
     - QAM map into the precoding products
     - 32
     - -31.7 ps
   * - lane
     - circular-buffer bit selection, window and records, QAM map
     - 22
     - -20.7 ps
   * - encoder
     - SRAM read cones (information bits into the held banks)
     - 599
     - -30.0 ps
   * - encoder
     - CRC
     - 115
     - -27.8 ps
   * - encoder
     - rotate network into the accumulators
     - 31
     - -26.0 ps
   * - encoder
     - SRAM address and write data, LDPC control
     - 36
     - -21.7 ps
   * - top, both revisions
     - own paths (descriptor queue, then the ECO's ``ref_`` outputs)
     - 0
     - +16.6 ps, ECO +8.0 ps
   * - top, both revisions
     - minimum period over the lane's view
     - 1
     - -32.8 ps

The SRAMs have a typical view only, timed at every corner with a 10%
derate, so the read and write classes are estimates. Of an encoder read
path the macro's own clock-to-output (218 ps in its view, 240 ps with the
derate) is out of reach of any cell choice; only the logic behind it can
gain. No boundary path, scan enable or clock gate enable fails in any
level, and hold at FF holds as in release 1.2. The top's only miss is the lane's
own worst path, which its view carries, so the grade is closed inside the
partitions.

Measures
~~~~~~~~

Each measure is judged at placement or global route before the next, and
its gain is stated against the starting gap.

* Synthesis for 833 ps. Each level of the grade is synthesized with the
  grade's constraints. Synthesis maps the lane's multiply and the
  encoder's CRC and read cones for the shorter period, which raises the
  SLVT share of the synthesized lane from 9.8% to 19.2% and of the
  encoder from 5.1% to 9.2% (lane 22,583 cells against 21,437). It should
  win most of the lane's 33 ps.
* SLVT in repair. At 1.125 GHz the repairs add no SLVT. In the grade they
  may, within the 32% share that synthesis and the final SLVT check hold
  each level to. An SLVT NAND2 is about 15% faster than LVT and 32%
  faster than RVT at SS, and leaks ten times LVT's power, so the share is
  reported with the leakage at TT. This should win the rest of the
  partitions' gap and give the encoder's read cones and CRC their 30 ps.
* The encoder keeps its last SLVT step after routing (paths under 25 ps
  made SLVT), which took back the 20 to 45 ps that its routing costs at
  1.125 GHz.
* Clock tree and skew. The insertion target (235 ps), the partitions'
  skew target (25 ps) and the top's clock levels stay. They do not hold
  the skew across the levels, because the top's tree is balanced against
  the partitions' views on placement estimates, and the routed stage
  brings only each partition's mean edge back to the top's, not the top's
  own registers to each other. The plan expected the skew to stay
  near 55 ps. In the grade it is 87.8 ps at SS and 62.5 ps at FF (run 29),
  against 54.0 and 47.7 ps at 1.125 GHz, which leaves 12.2 ps within the
  100 ps limit. The partitions themselves span 49.6 ps at SS (the lanes
  took a third root delay buffer, 239 against 229 ps of insertion). The
  rest is the top's own registers, chiefly the descriptor queue and the
  ingress: their latest arrives 56 ps later than at 1.125 GHz, 20 ps on
  the built tree and 36 ps because the long branch that feeds them
  (``clkbuf_3_0_0`` to ``clkbuf_5_3_0``) routed a third to two thirds
  heavier than the tree builder estimated. The tree builder made this
  tree because the grade lets the repairs take SLVT, so the tree step
  sized five of the top's nine clock gates as SLVT. The amount of skew
  does not follow from that setting: the grade's top built again from the
  same placement gave 35 to 93 ps at SS, with and without SLVT on the tree
  (run 31). The limit stays 100 ps, and the shorter period needs no new
  target, because no class is a clock path.
* Macros, pins and channels stay, because the grade keeps the outlines
  and pins. The SRAM read cones are served by SLVT on the cone, not by
  moving a macro.
* Margins. The repair margins of each level stay, so the flow keeps the
  margin to sign-off that it keeps at 1.125 GHz (within 3 ps).

The top needs no measure of its own: its paths keep +8 to +17 ps at
833 ps, and its minimum period follows the lane's view.

Hold is repaired after the encoder's SLVT step, as at 1.125 GHz, and the
step leaves registers, clock cells and hold buffers in their flavor, so
the hold buffers behind the encoder's inputs keep their delay at FF.
Sign-off's hold at FF on the grade's layouts is the figure that counts.

The grade's starting utilization differs a little from the specification's
54% and 46%, because the outlines are those of 1.125 GHz and synthesis at
833 ps gives other cells: the lane's standard-cell area grows by 72 um2
(22,583 cells against 21,437) and the encoder's by 22 um2 (23,527 cells
against 23,079). The floorplan check reports the grade's figure against
the same tolerance.

The two grades have the same module names, pins and outlines, so the
chip cannot tell their views apart by name, and ``ID`` does not tell the
grades apart either. The hand-off keeps each grade in a folder of its
own, and the chip must take every view of a level from one grade's
folder (see the integration notes).

Results by class
~~~~~~~~~~~~~~~~

Both measures together closed the partitions at the first layout (runs 28
and 29). The classes' worst slack on sign-off's extraction at SS, before
(release 1.2 at 833 ps, run 27) and after (the grade's layouts, run 29):

.. list-table::
   :header-rows: 1

   * - level
     - class
     - before
     - after
   * - lane
     - precoding multiply
     - -32.8 ps
     - +27.6 ps
   * - lane
     - QAM map to precoding
     - -31.7 ps
     - +23.9 ps
   * - lane
     - scan inputs into the first flop of a chain
     - met
     - +12.9 ps (the lane's worst)
   * - encoder
     - SRAM read cones (estimates)
     - -30.0 ps
     - +9.1 ps (the encoder's worst)
   * - encoder
     - CRC
     - -27.8 ps
     - +25.2 ps
   * - encoder
     - rotate network
     - -26.0 ps
     - +27.3 ps

The SRAM read cones gained least, because the macro's own 240 ps of
clock-to-output with the derate is fixed and only the logic behind it
got faster. They stay the encoder's limit in the grade.


Timing models and their layouts
-------------------------------

Each Liberty view that the project writes is compared with the layout it
stands for: the partitions' views at SS and FF that the tops are signed
off with (``dsr_lane``, ``dsr_encoder`` and their 1.2 GHz grade), and the
tops' hand-off models of every revision of both grades. For each input,
the setup and hold requirement against its clock, and for each output,
the clock-to-output, are timed on the level's final netlist and
extraction under the constraints that the view was written from, and read
out of the view at the same input slew and output load (``make
check-models``). The tops are timed flat, with the partitions' own
netlists and extractions, and the hand-off models are written from that
same flat timing, because a model written over the partitions' views
took on each view's own error at the partition pins (up to 5.4 ps at
``scan_en`` in release 1.3's models).

An arc may differ from its layout by 1.8 ps plus 0.65 of the delay of the
wire between its port and the next pin. The base is derived as follows.
Table interpolation at the slews and loads that the constraints give (13
to 60 ps at the ports, 14 to 57 ps on the clocks, 5 fF plus the pin's
own capacitance) adds at most 0.6 ps: timing the layout at the tables'
own index points and interpolating differs from timing it at those slews
by 0.03 ps on the 10 to 20 ps steps, 0.6 ps on the encoder's 40 to 80 ps
steps and 0.4 ps on the top's clock-to-output. The view writer and the
check read the same netlist, extraction, constraints, derates and timer
settings, and the check takes out the drivers' delays by timing from the
pins, with reconvergence pessimism removal off as the model's pin-to-pin
arcs have it. The model writer sets its arcs up to 1.2 ps above the
layout at the index points, always on the pessimistic side, which with
the interpolation gives 1.8 ps. A model lumps the wire between a port and
its first cell into the pin's capacitance, and driving a port from the
constraints' driver or from an ideal edge of the same slew moves its arcs
by up to 0.65 of that wire's delay (6.0 ps on the 9.4 ps wire of the
encoder's ``core_rst_n`` at SS), so that share is allowed on top. The
longest input port wire is 30 ps, on the 1.2 GHz ECO's ``echo_symbol``
ports. Both allowances are measured on these layouts and are not
independent bounds.

A view that misses is fixed in its writer, not by a wider allowance. The
1.2 GHz lane's SS view sets the setup arc of ``core_rst_n`` 2.14 ps above
its layout at every index point, 0.32 ps beyond the allowance and on the
pessimistic side. The view written again comes out the same, so the
offset is the model writer's own, and the miss stays in the pending
list.

Revisions of release 1.5
------------------------

Up to release 1.5, two changes of function were made on routed tops
instead of in a new layout, each from an RTL and test patch applied to a
copy of the RTL. The metal revisions (``ID`` 0x44535202) counted a
carrier's misses and overruns only while its sensing bit was set in
``CONTROL``. They were made in metal alone, with spare cells and a
reroute on M1 to M4, on the base and I/O ECO revisions of release 1.2
(``dsr_top_metal``, ``dsr_top_eco_metal``) and, in release 1.4, on those
of the 1.2 GHz grade (``dsr_top_metal_1200``,
``dsr_top_eco_metal_1200``). The counter-clear revisions of release 1.5
(``dsr_top_clear``, ``dsr_top_eco_clear``, ``ID`` 0x44535203) let a ring
write clear a counter. They were a functional ECO on every layer of the
1.125 GHz metal revisions' routed tops.

Both functions now stand in the RTL from which both revisions of the top
are laid out in both grades, so none of these revisions is built. Their
flows stay in ``eco/`` (``eco/metal/``, ``eco/clear/`` and their make
files), outside the build and CI, and build at commit 33a4e0e (release
1.5). Their derivations are recorded in runs 21 and 24 (the metal
revisions), 32 (those of the 1.2 GHz grade) and 36 (the counter-clear
revisions), their sign-off and release runs in runs 22 to 26, 29, 30, 33
to 35 and 37 to 39, and their figures in the release notes of releases
1.2, 1.4 and 1.5.
