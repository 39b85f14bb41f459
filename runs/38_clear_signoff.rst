Run 38: sign-off of the counter-clear revisions
===============================================

Commit 725f29b's build folder (the one of runs 32 and 33) made both
counter-clear revisions with ``make dsr_top_clear`` and ``make
dsr_top_eco_clear`` from the committed stages. Their final DEFs and
netlists came out byte-identical to the trial builds of run 36. The bench
patch of the counter clears and the saturating counter's unit bench had
landed by then. Both configurations then ran whole, side by side, with
``--record -j 4`` (23:02 to 00:08), and ``make -k signoff-checks-clear``
ran the own checks.

Sign-off
--------

Every check passes on both revisions, and the one failure of each run is
the record check's note that the pending row for the missing
``runs/signoff.csv`` rows has nothing left to cover. The run wrote the 17
figures of each configuration, and the row was then removed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 76 s
   PASS  slack        42 of 42 items passed, 412 s
   PASS  bench        16 of 16 items passed, 1403 s
   PASS  gatesim      24 of 24 items passed, 1881 s
   PASS  mutants      12 of 12 items passed, 2727 s
   PASS  drc          3 of 3 items passed, 3966 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dsr_top*clear:record: remove the row
   SIGNOFF FAIL dsr_top_clear (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsr_top_clear``
     - ``dsr_top_eco_clear``
   * - setup at SS, functional (metal revision)
     - +72.6 ps (+72.6)
     - +33.8 ps (+37.2)
   * - hold at FF (metal revision)
     - +8.1 ps (+8.1)
     - +7.7 ps (+3.8)
   * - cells added, removed, resized, moved
     - 314, 16, 0, 0
     - 343, 16, 0, 0
   * - changed instances (goal 1,500)
     - 330
     - 359
   * - nets routed again
     - 651
     - 766
   * - registers (synthesis of the patched RTL)
     - 4,033
     - 4,033
   * - power at TT on the workload (metal revision)
     - 180.36 mW (180.35)
     - 180.27 mW (180.25)
   * - static IR drop
     - 0.57%
     - 0.57%
   * - mutants, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - coverage, lines and branches
     - 99.23%, 98.80%
     - 99.23%, 98.80%
   * - bench figures
     - latency 10 cycles, 1.0 RE and 37.5 coded bits a cycle
     - the same

The bench reads ``ID`` 0x44535203 on the patched RTL and on both final
netlists (bench and gatesim). No uncovered line or branch lies in the
ring node, the status block or the saturating counter. The mutants are
drawn from those three modules (``[[mutants.keep]]`` keeps the others,
which the metal revisions' runs drew from), and three survive:

* ``low_ones & high_ones`` stuck at 0 in the step of ``u_enc_cycles``, a
  32-bit counter that wraps after 2^32 busy cycles in place of
  saturating, which no run of the bench can reach. ``make
  check-sat-counter`` drives the module at widths 8, 10 and 12 to
  saturation and catches it (``check-sat-counter-fault``).
* ``round_start`` inverted as the load condition of ``ring_control``: the
  copy of ``CONTROL`` then follows the register every cycle but the
  round's first, so the core's copy changes sooner, within the free
  window that a ``CONTROL`` write has. A zero-delay simulation cannot
  tell it from the design at the ports.
* ``byte_index != 3'd5`` stuck at 1 in ``copy_take``: the copy of a
  snapshot is then held off on byte 5 of a frame as well as on bytes 2 to
  4, so some copies come one ring cycle later. A read still sees one
  snapshot, and whether it sees an update within 64 ring cycles is free,
  so no test from the specification can tell this mutant from the design
  (by reasoning, not proved). A check that reads ``DROP_COUNT`` back to
  back while it counts, and fails on a read lower than the one before,
  was written against it and seen failing on a node that copies during
  bytes 2 to 4, but it does not kill this mutant and is not part of this
  release's bench.

The other status-block survivor of release 1.4, ``~core_ack`` stuck at 1,
was not drawn in this run; a copy of the RTL with it fails ``misc``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - ``dsr_top_clear``
     - ``dsr_top_eco_clear``
   * - spares (19 used, ``spare_18_14_mux`` back on its tie net)
     - PASS
     - PASS
   * - equivalence with the patched RTL (``make equiv-clear``)
     - EQUIVALENT
     - EQUIVALENT
   * - scan shift and capture, 48 chains, chain 7 of 208 registers
     - PASS
     - PASS
   * - four-state check, 10 runs
     - PASS
     - PASS
   * - flat timing, four modes at SS and FF
     - PASS
     - PASS
   * - SLVT share
     - 0.0% of 18,670 cells
     - 0.0% of 18,722 cells
   * - the ECO's budgets (489 and 445 ps), base budgets seen failing
     - -
     - PASS
   * - saturating counter unit bench and its fault
     - PASS, the wrapping counter fails
     - (the same module)

Clock response
--------------

The core's skew across the levels is that of the metal revisions (54.8
and 48.1 ps at SS and FF on ``dsr_top_clear``, 54.7 and 48.0 ps on
``dsr_top_eco_clear``), with the same latest register
(``u_lane0/u_precode.re_data[49]``, 563.0 ps at SS). The 20,875 core
register clock pins are unchanged, and the ring registers go from 188 to
210. The 22 new registers load ``clknet_leaf_1_ring_clk`` and
``clknet_leaf_3_ring_clk``, whose extracted capacitance rises from 2.55 to
5.58 fF and from 1.05 to 5.79 fF. The ring registers' arrivals then
span 145.4 to 155.7 ps at SS (145.1 to 152.5 ps on the metal revision)
and 82.8 to 90.3 ps at FF (81.2 to 87.1 ps). Of the other 311 clock
nets, 23 change their extracted capacitance by the new wires near them,
the largest ``clknet_7_9_0_core_clk`` from 5.37 to 6.86 fF, which moves
no extreme register.
