Run 23: release bars of release 1.2
===================================

On the clean build of run 22 (commit c281146), with the record of that
run: ``signoff run signoff/LEVEL.toml --release -j 4`` on each of the four
base configurations side by side, from 02:44 to 03:50, then ``make
handoff-base handoff-eco`` and ``make equiv-eco``. A CI dry run in a clean
clone with an empty ``HOME`` ran at commit b2fd52b, whose later commits
change documents and records only.

.. code-block:: text

   SIGNOFF PASS dsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsr_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dsr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   make equiv-eco: EQUIVALENT, exit 0
   12 passed, 0 failed    (CI dry run)

The equivalence line is given in the project's terms; the checker's own
line of this run stands in the Tools document, section Log excerpts.

``make handoff-base handoff-eco`` wrote GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF, SDC by mode and the spare list of each level for both
revisions. The metal revisions' release bars and hand-off views were not
run, because no clean metal layout exists (run 22).

On the layouts of run 21, the whole sign-off of ``dsr_top_eco_metal``
(``signoff run signoff/dsr_top_eco_metal.toml``, without ``--record``)
passed every check but electrical and the record, which holds no row for
it. The same run of ``dsr_top_metal`` passed every check it reached but
electrical, and ended after gatesim, before mutants, DRC, levels and
goals, when its process ended without a verdict; it was not run again:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 1 pins over; worst spare_7_3_buffer/A 0.3396 ns (at most 0.32)
   SIGNOFF FAIL dsr_top_eco_metal (not signed off): 29 passed; failed: electrical, record

Equivalence, rtl, bench, gatesim (the patched bench on the metal netlist),
coverage, frozen, routing and LVS pass on both, mutants and DRC on
``dsr_top_eco_metal``, and the equivalence checker proves both metal
netlists equal to the patched RTL.
