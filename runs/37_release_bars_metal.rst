Run 37: release bars of the 1.125 GHz metal revisions
=====================================================

Run 32 streamed the GDS of ``dsr_top_metal`` and ``dsr_top_eco_metal``
again with the reroute rules of release 1.4. Their final DEFs and
netlists equal release 1.3's (``make check-release-layouts``), and the
GDS equal release 1.3's but for the stream dates, so their release bars
of run 26 no longer stood on byte-identical files. These layouts are the
start of the counter-clear revisions, so the bars ran again on them, on
the build folder of runs 32 and 33 at commit 8d56966 (release 1.4), two
runs side by side from 20:33 to 21:24::

    signoff run signoff/dsr_top_metal.toml --release -j 4 --out build/signoff/release_dsr_top_metal
    signoff run signoff/dsr_top_eco_metal.toml --release -j 4 --out build/signoff/release_dsr_top_eco_metal

Both end in SIGNOFF PASS.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 81 s
   PASS  bench        16 of 16 items passed, 592 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 2280 s
   PASS  drc          3 of 3 items passed, 3057 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_top_eco_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dsr_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - figure
     - ``dsr_top_metal``
     - ``dsr_top_eco_metal``
   * - setup at SS, hold at FF
     - +72.6 ps, +8.1 ps
     - +37.2 ps, +3.8 ps
   * - power at TT on the workload
     - 180.35 mW
     - 180.25 mW
   * - wire length
     - 293,630 um
     - 312,720 um

.. list-table:: Files judged (sha256)
   :header-rows: 1

   * - file
     - sha256
   * - ``dsr_top_metal/layout/final.def``
     - ``90d7dede45f35f1392c22e3d21c316c1d7bffe73f5150445fcf77f161b8e19b2``
   * - ``dsr_top_metal/layout/final.gds``
     - ``d33d1f711c2527c9619840504bdf76e3fa763b84c90609d3d1caa7dcc335804c``
   * - ``dsr_top_eco_metal/layout/final.def``
     - ``6350422ad6039af097f25bf1e762ad7c00585f7eda50aceb04f4f20ed8e684c4``
   * - ``dsr_top_eco_metal/layout/final.gds``
     - ``cf31c37e894ec4ddaea6418ec0cbe56213c78049d0c7d1f3d9df91bd68f380f9``

The mutants check passes with two survivors in the status block, listed in
both runs: ``~core_ack`` stuck at 1 in ``u_status.capture``, and
``low_ones & high_ones`` stuck at 0 in the step of the busy-cycle
counter (``u_enc_cycles``). The counter-clear bench addresses both
(run 36 and later).
