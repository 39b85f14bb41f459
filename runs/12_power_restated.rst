Run 12: SRAM power restated on the layouts of release 1.0
=========================================================

The locked limits of ``dsr_lane`` and ``dsr_encoder`` now add to each SRAM
only what its Liberty leaves out of the specification's figure. The kit's
Liberty already gives every SRAM about 3.16 mW at 1.125 GHz (1.345 pJ on
each edge of ``clk`` and 0.13 mW of leakage), and the limits of release
1.0 added the whole 3, 5 or 6 mW on top of it, so the power and static IR
checks counted the SRAMs about twice. The new limits add nothing to a
256x64, 1.85 mW to a 256x128 and 2.85 mW to a 64x256.

The power and IR checks ran alone on the layouts of run 10 (commit
58b9b33), first with the limits of release 1.0 and then with the locked
limits of commit 9241275, each as
``signoff run signoff/NAME.toml --only power,ir -j 3``::

    PASS  power        3 of 3 items passed, 235 s
    PASS  ir           2 of 2 items passed, 266 s
    figures: power_mw=37.39

.. list-table:: Power and static IR drop before and after the restatement
   :header-rows: 1

   * - level
     - power 1.0 limits (mW)
     - power restated (mW)
     - SRAMs 1.0 limits (mW)
     - SRAMs restated (mW)
     - standard cells (mW)
     - IR drop 1.0 limits
     - IR drop restated
   * - dsr_lane
     - 62.0
     - 37.4
     - 57.2
     - 32.6
     - 4.74
     - 0.26%
     - 0.26%
   * - dsr_encoder
     - 30.3
     - 24.0
     - 18.9
     - 12.6
     - 11.45
     - 0.17%
     - 0.15%
   * - dsr_top
     - 8.2
     - 8.2
     - 0
     - 0
     - 8.23
     - 0.88%
     - 0.88%

The top's run alone counts only its own cells (``macro_power_mw`` 0),
and its limits did not change. The lane's drop reads 1.85 mV with either limit, so its
worst node does not depend on the SRAMs' power.

SRAM power by macro kind, from the power report's instance figures (its
Liberty share) and the limit's addition:

.. list-table::
   :header-rows: 1

   * - macro
     - Liberty at the workload (mW)
     - added by the limits (mW)
     - total (mW)
     - specification (mW)
   * - fakeram_256x64
     - 3.16
     - 0
     - 3.16
     - 3
   * - fakeram_256x128
     - 3.16
     - 1.85
     - 5.01
     - 5
   * - fakeram7_64x256
     - 3.43
     - 2.85
     - 6.28
     - 6

The 64x256 reads 3.43 mW from its Liberty at the encoder's workload, more
than the 3.16 mW that the addition assumes, so it stands 0.28 mW over the
specification's figure. The SRAM views are typical-only, so every SRAM
figure is an estimate.
