Run 09: thin margins, scan capture, survivors and the I/O ECO
=============================================================

Run 08 signed off every level, but with three thin margins, a flow
multicycle on the scan controls that had no testbench assertion, three
mutant survivors that legal inputs were thought to reach, and no ECO
revision. The layouts of this run were built on the way to commit
3ccece1 and judged with ``signoff run --only slack,electrical,clocks`` and
the ECO's ``frozen`` check; run 10 repeats every figure from a clean
checkout.

Thin margins
------------

The worst 20 paths behind each margin were read from the sign-off reports
of run 08 and timed again in the router's timer on sign-off's parasitics,
one corner a session.

.. list-table::
   :header-rows: 1

   * - margin (run 08)
     - what limits the worst 20 paths
   * - encoder setup at SS, +3.9 ps
     - the ``scan_en`` tree into the clock gates' SE pins, timed at
       functional speed (ICG clocked 90 ps before the mean arrival, SE
       setup 83 ps); the job and payload inputs, with three or four hold
       buffers (120 to 138 ps) inside their 222 ps; SRAM read cones behind
       a 240 ps clock-to-output and 55 to 130 um of M5
   * - top minimum period over the encoder view, +1.7 ps
     - the write cones into ``u_info_high`` from ``u_crc.tb_final``, which
       the router reads 11 ps slower than sign-off (its extraction and the
       SRAM clock that the ECO stage had made SLVT)
   * - top hold at FF, +3.7 ps
     - scan hops into ``u_lane_bus.west_*``, whose gated clock runs from its
       gate at x = 142 um west and back east on long M6 wires; the router
       reads those wires 13.7 to 17 ps faster than sign-off

The fixes, each at its cause, with the frozen RTL:

* The encoder's job, payload and scan inputs keep 30% of the period
  inside (the top reaches them in 220 to 330 ps of its 622 ps).
* Both partitions' functional modes hold ``scan_en`` and ``test_mode`` at
  0, as the top's does, and their flow gives both eleven core periods, as
  the top's flow does. The scan capture testbench below asserts the
  protocol that this rests on.
* The ECO stage gives the logic of paths under 25 ps in the encoder its
  SLVT flavor of the same footprint (136 cells) before the last repair.
* The top keeps 20 ps of hold in hand on extracted wires (8 before), and
  its flow-only constraints keep 25 ps of hold uncertainty at the clock
  pins of ``u_lane_bus.west_*``.
* A gate driving an output port gets a kept buffer: repair had left a
  NOR2 on ``s_axis_carrier_ready[0]`` (sign-off ``electrical`` failed on
  the first rebuild).

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - this run
   * - encoder setup at SS
     - +3.9 ps
     - +26.3 ps
   * - encoder hold at FF
     - +11.1 ps
     - +11.1 ps
   * - lane setup at SS / hold at FF
     - +16.5 / +9.2 ps
     - +15.5 / +10.6 ps
   * - encoder view's minimum period
     - 887.3 ps
     - 862.6 ps
   * - top minimum period margin at SS
     - +1.7 ps (encoder view)
     - +19.5 ps (lane view)
   * - top setup at SS / hold at FF
     - +73.9 / +3.7 ps
     - +81.4 / +6.8 ps
   * - top cells
     - 17,865
     - 19,469

The top's hold is still limited by the router reading its long clock
wires faster than sign-off. With the routed hold margin back at 8 ps and
the targeted uncertainty kept, the top had 17,923 cells but sign-off
read +0.6 ps on an echo input, so the 20 ps margin and its 1,546 hold
buffers stay.

Scan capture and the protocol assertion
---------------------------------------

``make check-scan`` now loads every chain, drops ``scan_en``, gives one
capture edge, raises it and unloads, on each level's final netlist, and
compares every unloaded bit with the capture that the synthesized netlist
gives from the same loaded state and inputs (lane 3,636 bits, encoder
2,508, top with its partitions 21,057, each with ``test_mode`` at 0 and
at 1: no mismatch). Its testbench asserts that no clock edge comes within
9.779 ns of a change of ``scan_en`` or ``test_mode``. The fault runs fail
as they must::

    core_clk edge 3.000 ns after scan_en changed, below eleven core periods (9.779 ns)
    core_clk edge 5.000 ns after test_mode changed, ...
    FAIL test_mode 0: chain 3: 1 of 455 bits mismatch: u_window.pack[8]$_DFFE_PP_ unloaded 0, held 0, expected 1

Not covered: one pattern for each ``test_mode`` value, which changes 10
to 30% of the registers, is a check of the protocol and the capture path,
not a fault coverage figure; the ring clock branch of the assertion was
never seen to fail.

Mutant survivors
----------------

Two directed steps were added to the top's bench: ``reset_core`` starts a
core reset in each cycle from a missing-symbol strobe to two cycles after
its ``ref_miss`` answer, and ``misc`` reads MISS_COUNT back to back while
260 misses arrive and holds each read to the window that the register map
allows. Both pass; the three survivors still survive (mutants 28 of 30
and 20 of 20 at the top, 26 of 30 and 18 of 20 for the lane).

* Lane 10 (``out_miss`` without its reset): a trace of the mutant against
  the design shows the stray ``out_miss`` for one cycle inside the reset,
  cleared at the next edge because its input is reset too. The lane's
  reset is a registered copy of the top's synchronizer, low for at least
  two edges, so the bit never reaches ``re_miss``::

      mutant  cycle 49042: lane rst_n 0 | map.out_miss 1 precode.miss_p 0 re_miss 0 | ref_miss[0] 0
      mutant  cycle 49107: lane rst_n 1 | map.out_miss 0 precode.miss_p 0 re_miss 0 | ref_miss[0] 0
      design  cycle 49107: lane rst_n 1 | map.out_miss 0 precode.miss_p 0 re_miss 0 | ref_miss[0] 0

* Top 21 (``capture = req_seen``): the mutant only gives a fresher
  snapshot (read 3 gives 5 where the design gives 3, both inside the
  window of 0 to 8 that the register map allows). Its harm would be a
  multi-bit value changing while the ring clock samples it, which a
  zero-delay simulation can't show. Listed as a weakness.
* Top 22 (ENC_CYCLES wraps instead of saturating): no register lets
  software preset the counter, and reaching 2^32 - 1 busy cycles takes
  about 22 hours of simulation. The sign-off bench rules forbid reaching
  inside the design, so no preload is in the bench. A probe outside the
  repository preloaded 0xFFFFFF00: the design read FFFFFFFF after the
  basic case, the mutant 000005DA, so a saturation check would catch it
  if the counter could get there.

Cell count
----------

``make cell-classes`` classes every placed cell of the final layouts. On
the layouts of run 08, 143,791 placed cells came from 121,776 synthesized:
setup repair added 12,238 buffers and 6,766 cells of rebuilt logic
(6,026 synthesized cells went), hold repair 7,263 buffers, the clock trees
1,186 and port buffers 296; scan added none. The specification's size
section now gives the planned size of about 144,000 placed cells. The
rebuild of this run adds about 1,600 hold buffers at the top (the 20 ps
margin above).

The I/O ECO revision
--------------------

The plan (specification, I/O ECO revision) was reviewed by one reviewer
given only the requirements and the plan; its seven cases are E1 to E7 of
the design review. The first trials showed what the review predicted:

.. list-table::
   :header-rows: 1

   * - trial
     - finding
     - fix
   * - input buffers sent to their pins, fillers kept in a 2-row window
     - 45 buffers legalized up to 173 um away, back at the east edge:
       ``echo_`` setup -11.8 ps
     - rows found by query under each pin, fillers cleared there, the ECO
       stops if a buffer lands more than 12 um away
   * - the buffers behind each input moved next to its register
     - ``echo_`` hold at FF -22.0 ps: the wire that delayed the input now
       lies ahead of the first buffer
     - hold buffers at the moved inputs' registers
   * - ``ref_`` outputs on the longer route
     - an INVx1 driving a port directly: 405 ps of slew, 0.1 ps of slack
     - stronger drivers
   * - a resize round after the hold buffers
     - the incremental router detoured ``ref_data[218]`` round a congested
       spot: -21.0 ps at sign-off
     - weak drivers strengthened before the first route, the timing-driven
       resize last
   * - hold buffers to 20 ps in the router's reading
     - sign-off read ``echo_symbol[8]`` at +3.5 ps, 17 ps lower
     - 32 ps, for up to five rounds

The last trial on the rebuilt base: 185 buffers moved, 269 drivers
strengthened, 68 hold buffers added, 0 router markers; sign-off frozen
check 68 added, 0 removed, 269 resized, 297 moved (634 of 1,500), setup
+58.7 ps, hold +6.9 ps. ``make equiv-eco`` proved the ECO netlist equal to
the frozen RTL with the partitions as boxes.

The sign-off ``sdc`` check holds the moved and stream ports to the first
matching port entry, which is the locked one: a copy of the ECO's
constraints with 470 ps on ``s_axis_`` inputs (the ECO's budget is 489)
and 400 ps on ``ref_`` outputs (445) passed it::

    PASS  sdc          21 of 21 items passed, 183 s

``make check-eco-budgets`` stands in: it reads the constraints back from
the timer and holds every port group to the ECO's budget, and fails on the
base revision's constraints. The item is pending with a ``tool:`` reason.

.. image:: img/dsr_top_eco_routed.png
   :width: 600
