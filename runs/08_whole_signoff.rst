Run 08: whole sign-off of every level on the rebuilt layouts
=============================================================

Run with ``signoff run signoff/LEVEL.toml --record`` on the layouts of run
07: the encoder and the lane on commit 14ccc43, the encoder with its own
testbench, and the top on commit 5047bd5 and again on fe004af, once both
partitions had passed. Reports stand in ``build/signoff/final_top``,
``dsr_encoder_rec`` and ``dsr_lane_rec``.

Encoder testbench
-----------------

Tested where it stands, through the top's bench, the encoder caught 25 of
its 30 drawn mutants, one short of the bar. Its survivors change the
encoder's outputs only where the lanes never look, or nothing at all. The
encoder now has a bench of its own at its ports (``tb/dsr_encoder_tb.sv``,
eleven runs, about 0.5 s together in Verilator), which checks every coded
word against the model and the one-bit outputs in and right after each
core reset, and drives junk on the inputs while they are not valid::

    PASS  mutants      2 of 2 items passed
          all: 86.7 % (at least 85), 26 of 30 caught
          control: 75 % (at least 70), 15 of 20 caught
    PASS  coverage     lines 100 %, branches 100 %

The survivors of the draw, and why no legal input reaches them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 2
     - ``input_tb_first`` reloads while no job is valid
     - it is read only at a segment's first beat, which follows its job in
       the next cycle
   * - 20
     - reset value of ``chunk_bits`` 128 instead of 0
     - its low seven bits are 0 either way, and every other use waits for
       a held column, whose load overwrites it
   * - 21
     - ``enc_cw_lane`` keeps another value between words
     - it changes only while ``enc_cw_valid`` is low, where the interface
       gives the lane no value
   * - 23
     - the column issue ignores the output stall
     - the stall never binds: the output drains one word a cycle with no
       ready, and output columns stand at least two entries apart in both
       base graphs. The twelve top-level runs, on a copy of the RTL with
       counters, count 0 stall cycles in 11,877 column writes, and a
       property check of a copy of the issue and output stages (lifting
       sizes up to 384, free information writes, the stall term brought
       out to a port) found the term never true. Neither copy is part of
       the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - dsr_lane
     - dsr_encoder
     - dsr_top
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, func, SS (ps)
     - +16.5
     - +3.9
     - +73.9
   * - hold, FF (ps)
     - +9.2
     - +11.1
     - +3.7
   * - static IR drop
     - 0.16%
     - 0.18%
     - 0.89% (limit 1.0%)
   * - DRC violations
     - 0
     - 0
     - 0
   * - clock skew (ps)
     - 20.2
     - 18.8
     - 52.2
   * - mutants, all and control
     - 26 and 18
     - 26 and 15
     - 28 and 20 of 20
   * - coverage, lines and branches
     - 98.9% and 98.7%
     - 100% and 100%
     - 99.1% and 98.6%
   * - placed cells
     - 24,504
     - 27,910
     - 17,865

The lane's survivors of the draw are 10 (the lost reset of ``out_miss``
behind the lane's reset stages), 14, 27 and 29 (a bit of the insertion
place, a row credit's low bit and a row's ready after its first write in
the selection), which the top's short runs do not reach; its bar is met.

The first top run (commit 5047bd5) passed every check but ``levels``,
which read the encoder's earlier report. The second, started while the
lane's own run was still going, failed ``levels`` on the lane (no run of
its own had judged that GDS yet). The third, once both partitions had
passed, ended SIGNOFF PASS; ``drc`` takes 44 minutes of its 50::

    PASS  levels       2 of 2 items passed
    SIGNOFF PASS dsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
The top's mutant survivors are 21 (the status block's capture term
``req_seen & ~core_ack``) and 22 (the 32-bit saturation of a counter),
which no short run reaches.

.. image:: img/dsr_lane_routed.png
   :width: 400

.. image:: img/dsr_encoder_routed.png
   :height: 400

The routed lane (its eight SRAMs upright in one row of mirrored pairs,
the logic above and between them, and its pins on the north edge) and the
routed encoder strip (its two information SRAMs at the ends).

Rebuild from a clean checkout
-----------------------------

A fresh clone of commit fe004af with an empty build folder rebuilt every
level's layout and the partitions' views (``make final-dsr_lane
final-dsr_encoder views final-dsr_top``) in 7.5 minutes on 4 threads. Its
final DEFs and netlists are the same files as those signed off here (equal
MD5 sums), and KLayout's ``strmcmp`` finds no difference between the GDS
files, which differ only in their header dates. CI (``.ci/run`` with an
empty ``HOME``) passed in the same clone: 11 passed, 0 failed.

Not done or not met
-------------------

The encoder's setup margin is 3.9 ps at SS, and the top's minimum period
keeps 1.7 ps over the encoder's view. The flow's eleven-period budget for
``scan_en`` and ``test_mode`` at the top rests on the test protocol, which
changes them only between shift bursts: the flat shift run times their
paths at the shift clock (+7.3 ns at SS), but no testbench toggles
``scan_en`` around a capture cycle. SRAM power and IR drop rest on the
typical-only SRAM views and are estimates. The encoder's power figure
(30.3 mW) comes from its own bench's workload run, which keeps it busier
than the top's workload does.
