Run 10: whole sign-off of both revisions from a clean checkout
==============================================================

One ``make -k -j2 signoff SIGNOFF_ARGS="--record -j 7" THREADS=6`` in a
fresh clone of commit 58b9b33, with its build folder empty at the start,
built every level to GDS (the ECO revision included), ran the sign-off
command on ``dsr_lane``, ``dsr_encoder``, ``dsr_top`` and
``dsr_top_eco``, then the project's own checks of both revisions and their
fault runs. It took about 65 minutes and ended with ``make`` exit 0. The final
DEFs of all four layouts are byte for byte those of the working build of
run 09, so the layouts rebuild from the committed files.

The first try of the same run had both ``--record`` and ``--release``;
the sign-off command refuses that (``CI and releases compare figures with
the record; write it in a run of your own``), so the release bars were
applied in run 11, which compares with this run's record.

Verdicts
--------

::

    SIGNOFF PASS dsr_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - dsr_lane
     - dsr_encoder
     - dsr_top
     - dsr_top_eco
   * - setup at SS (ps)
     - +15.5
     - +26.3
     - +81.4
     - +58.7
   * - minimum period margin at SS over the partitions' views (ps)
     - -
     - -
     - +19.5 (lane view)
     - +19.5 (lane view)
   * - hold at FF (ps)
     - +10.6
     - +11.1
     - +6.8
     - +6.9
   * - static IR drop, worse rail (limit)
     - 0.26% (1.5%)
     - 0.17% (1.5%)
     - 0.95% (1.0%)
     - 0.95% (1.0%)
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 15 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - line coverage
     - 98.9%
     - 100%
     - 99.1%
     - 99.1%
   * - die area (goal)
     - 14,502 (14,510) um2
     - 9,827 (9,830) um2
     - 82,785 (82,800) um2
     - 82,785 (82,800) um2

Report lines of the ECO revision::

    goals    pass eco_changed_cells: 634 (at most 1500)
    frozen   pass clock_tree: 0 changes
    frozen   pass logic: 0 changes
    slack    pass output_setup/func/SS: 0.06557 ns (at least 0), u_ref_out.g_lane[0].data[58]$_SDFF_PP0_/QN to ref_data[58]
    slack    pass setup/func/SS: 0.058658 ns (at least 0), s_axis_tdata[94] to u_ingress.in_data[94]$_DFF_P_/D
    equiv    pass outputs: 290 of 290 outputs proved equal to the synthesised netlist
    rtl      pass outputs: 290 of 290 outputs proved equal to the RTL
    levels   pass dsr_encoder: build/signoff/dsr_encoder/report.json says PASS

The frozen check counted 68 cells added, 0 removed, 269 resized and 297
moved (185 input buffers and 112 of the strengthened drivers, which the
legalizer shifted). The ``sdc`` check passes, but it holds the ECO's
``s_axis_`` and ``ref_`` ports to the locked base budgets (run 09); the
pending item stands, and ``make check-eco-budgets`` passed in this run::

    port budgets: pass input s_axis_t*: 146 ports at 489.0000 ps or more, budget 489 ps
    port budgets: pass output ref_*: 272 ports at 445.0000 ps or more, budget 445 ps

Own checks
----------

Every own check of both revisions passed, and every fault run failed its
bad input as it must (``check-faults`` and ``check-faults-eco``).

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - floorplan
     - lane 55, encoder 85, top 109 items
     - 89 items, moved pins on the north edge's eastern 40% on M7, every
       other pin as in the base
   * - four-state reset
     - 10 runs pass
     - 10 runs pass
   * - SLVT share
     - lane 1.2%, encoder 1.1%, top 0.0%
     - 0.0%
   * - scan shift and capture
     - 8, 8 and 48 chains; 3,636, 2,508 and 21,057 bits, no mismatch
     - 48 chains, 21,057 bits, no mismatch
   * - flat timing, all levels
     - func, shift and shift with the scan controls free at SS and FF
       pass; skew 46.5 ps at SS, 40.0 ps at FF
     - the same modes pass; skew 46.3 ps at SS, 39.9 ps at FF
   * - port budgets of the ECO
     - -
     - pass (``s_axis_`` 489, ``ref_`` 445, ``echo_`` 400 ps)

Not run here: the hand-off views (``make handoff``), which were written
from the same layouts in the working build and are not a sign-off item.
