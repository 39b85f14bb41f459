Run 40: encoder load of retransmissions
=======================================

Four full-band carriers were run at rv 0 to 3 on the top's bench with
``make check-throughput THROUGHPUT_CASE=throughput_rv<rv>_lbrm<tbs_lbrm>
THROUGHPUT_ORDER=<order>`` on commit 030830c (the RTL with ``ID``
0x44535204), in a build folder of their own. Each case is a slot of 14
symbols on 264 PRBs on every carrier, DMRS at symbol 0 with
``cdm_nodata`` 0, 256QAM and ``rate`` 841 (A = 540,776, 65 code blocks of
Z = 384). The strobes of all four carriers come in the same cycle once a
symbol period (10,045 cycles) from cycle 30,102, and the sender obeys
every ready output. Each run took 11 to 19 s.

Cause
-----

For a retransmission the encoder sends every column of d up to the end
of the span that selection reads. At rv 2 and 3 that span reaches nearly
the end of N_cb, so the load follows ``tbs_lbrm`` and not the code rate.
At ``tbs_lbrm`` 950,984 (three layers of 256QAM on 273 PRBs) N_cb is
21,945, 58 columns a block, and four carriers need 41.2 coded bits a
cycle. The encoder gave 38.3 (``ENC_BITS`` 5,790,720 over ``ENC_CYCLES``
151,257). At 638,984 (two layers) N_cb is 14,745, 39 columns, and the need
is 27.7. The goal of 36 coded bits a cycle was set against first
transmissions, whose need is 20.2.

.. list-table::
   :header-rows: 1

   * - rv
     - tbs_lbrm
     - sender order
     - ``ref_miss`` of 56
     - encoder bits a cycle
   * - 3
     - 950,984
     - segment whose symbol is needed first
     - 42 (carrier 3 from symbol 2, the others from symbol 4)
     - 38.3
   * - 3
     - 950,984
     - carriers in turn
     - 42
     - 38.3
   * - 2
     - 950,984
     - segment whose symbol is needed first
     - 39
     - 37.9
   * - 1
     - 950,984
     - segment whose symbol is needed first
     - 0
     - 35.5
   * - 0
     - 950,984
     - segment whose symbol is needed first
     - 0
     - -
   * - 3
     - 638,984
     - segment whose symbol is needed first
     - 0
     - 35.2
   * - 3
     - 638,984
     - carriers in turn
     - 0
     - 35.2
   * - 3
     - 638,984
     - random among the ready carriers (seed 1)
     - 2
     - -
   * - 3
     - 638,984
     - lowest-numbered ready carrier first
     - 6 (symbols 2, 4, ..., 12 of carrier 3)
     - 35.4

.. code-block:: text

   throughput: 56 symbols strobed from cycle 30102 every 10045 cycles, sender order earliest
   throughput: 42 of 56 symbols answered by ref_miss, 14 read
   FIGURE encoder_bits_per_cycle 38.284

Result
------

The design is not changed for this load. The interface's section
Real-time load states the loads that are served and the sender order
that they need, and the plan's section Rates gives the need of
retransmissions. ``make check-throughput`` runs the first row of the
table, fails, and stays listed in ``tb/pending``. Loads between 638,984
and 950,984, other code rates and other slot shapes were not run, and the
random order ran with one seed. The same runs on the RTL before the
repairs of run 41 gave the same figures.
