Run 36: the counter-clear revisions
===================================

Commits 7b741b9 to the commit of this record, on the metal revisions'
routed databases of release 1.4 (run 33). ``make clear`` built
``dsr_top_clear`` on ``dsr_top_metal`` and ``dsr_top_eco_clear`` on
``dsr_top_eco_metal``. ``signoff run signoff/NAME.toml --only
frozen,equiv,structure,crossings,timing,placement,routing,antenna,goals -j
4`` judged each try (folders ``build/signoff/try_clear_1``,
``try_eco_clear_1`` and ``try_eco_clear_2``), and one whole run of each
revision followed (``build/signoff/full_clear_1`` and
``full_eco_clear_1``). ``make checks-clear`` and ``make
check-eco-budgets-clear`` ran the own checks.

Derivation
----------

``eco/clear/derive.py`` simulates the patched RTL's synthesis and each
routed netlist on 16,384 random states, matches registers by name and
proves each register of the ring node and the status block that the words
cannot tell apart. 356 of them are proved unchanged, 160 have a new next
state (the 153 count bits and the six ``low_ones`` and ``high_ones`` flags
of the five counters, and ``ring_out_data[0]``, which reads bit 0 of
``ID``), and 22 are new.

.. code-block:: text

   derive: 160 registers with a new next state, 22 new registers, 356 registers of the patched modules proved unchanged
   derive: 148 registers keep their old next state under a clear term, 12 take a copy of their new cone, 11 clear terms
   derive: cells added 314: AND2x2 156, AND3x1 5, ..., INVx1 52, INVx2 11, ..., SDFHx1 22
   derive: cells removed 16: AND3x1 1, AO21x1 1, AO221x1 2, INVx1 2, NOR2x1 1, OA211x2 6, OA331x1 3
   derive: 1 spares of the metal change left without a load return to their tie net: spare_18_14_mux

.. list-table::
   :header-rows: 1

   * - attempt
     - derivation
     - result
   * - 1
     - copy every changed register's cone from the patched synthesis,
       reading routed nets that are proved equal (401 nets reused)
     - 514 cells added, 342 removed; on global routes the copied 32-bit
       carry chain of ``u_drop`` (13 gates of OR2 and OR3) reached
       ``count[31]`` 47.4 ps late at SS, where the routed chain had been
       repaired
   * - 2
     - keep a register's routed next state where the new one is the old
       one unless a clear term holds, with the term taken from the cone
       of that register
     - 106 registers gated, 54 copied: six of the 8-bit counters have no
       clear net of their own in the synthesized netlist
   * - 3
     - take the term from any patched net that reads the new flops and no
       changed register, or build it as an AND of a new flop's output and
       such a net
     - 148 gated, 12 copied (the eleven count bits 0, whose clear loads
       the event, and ``ring_out_data[0]``); 314 added, 29 removed
   * - 4
     - count a rewired register's data pin as a load in the sweep
     - 16 removed: the third attempt had also swept 13 gates ahead of
       ``_05041_``, the routed net that ``ring_out_data[0]`` now reads,
       which the router reported as a net with no driver

Placement and routing
---------------------

``eco/clear/place.tcl`` creates the cells, rewires the registers, removes
the swept gates and puts ``spare_18_14_mux`` back on
``spare_18_tie_lo``. Each new cell starts at the mean place of the cells
it meets over nets of up to 12 pins, the fillers within 4 um and three
rows of that place are cleared, and the new cells are legalized with
every other cell locked: 1.22 um from their places on average, at most
8.37 um (``clear_38``), 6,325 fillers cleared on the base revision and
6,324 on the ECO revision. The new flops take ``clknet_leaf_1_ring_clk``
or ``clknet_leaf_3_ring_clk``, the leaf whose ring node flops lie nearest
on average (the flops behind the copy's clock gate are left out), and
the scan enable of the nearest ring node flop. All the edits stand
inside one incremental global route, which then routes the 605 touched
nets, and ``eco/clear/route.tcl`` routes them in detail with every other
wire kept: no router marker and no antenna violation on either revision.

.. list-table::
   :header-rows: 1

   * - try
     - what failed
     - cause and fix
   * - placement of attempt 1
     - ``clear_314`` legalized 25.6 um from its place at (209.2, 104.3),
       over the 25 um reach
     - its reused input ``_05364_`` is driven in the horizontal channel
       west of the central one; the reach is 30 um, and attempt 3 has no
       such cell
   * - the ring leaves
     - a ring node flop on ``clknet_leaf_0__04438_``
     - that leaf is behind the copy's clock gate; only leaves of
       ``ring_clk`` itself are taken
   * - global route in the routing session
     - ``GRT-1271``: 305 new nets without a route
     - the route started after the session that made the nets; the
       edits now stand between ``global_route -start_incremental`` and
       ``-end_incremental`` in the placement session
   * - detailed route
     - ``DRT-9953``: 628 supply pins on no net
     - the supply rules of the grid's session are not in the database;
       the placement adds them again before ``global_connect``

Timing and repair
-----------------

``eco/clear/repair.tcl`` sets every kept cell dont-touch and repairs on
OpenROAD's extraction to +12 ps of setup at SS and +4 ps of hold at every
corner, routing again only what repair adds.

.. list-table::
   :header-rows: 1

   * - revision
     - before repair (flow)
     - repair
     - after (flow)
     - sign-off
   * - ``dsr_top_clear``
     - setup +59.2 ps, hold +8.2 ps
     - none
     - the same
     - setup +72.6 ps at SS, hold +8.1 ps at FF
   * - ``dsr_top_eco_clear``
     - setup -10.2 ps, hold +0.3 ps
     - 29 cells in round 1, none in rounds 2 and 3
     - setup -10.5 ps, hold +5.4 ps
     - setup +33.8 ps at SS, hold +7.7 ps at FF

The flow's setup miss on the ECO revision is the port path to
``ref_data[16]``, whose cells the change does not touch. The port budgets
count from the register nearest the mean clock arrival, and the mean
moved by 0.4 ps (507.9 to 508.3 ps at SS), so the flow took another
register, 29 ps earlier on the capture side, as the reference. Sign-off
reads +33.8 ps on the same layout (+37.2 ps on ``dsr_top_eco_metal``), so
the setup part of the repair did nothing and the hold part added the 29
cells. Through the new cells, setup at SS is +82.8 ps on global routes
(``u_status.busy_event`` to ``u_enc_cycles.count[30]``), and the clear
paths from ``ring_clear`` keep over 480 ps of their 889 ps bound.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsr_top_clear``
     - ``dsr_top_eco_clear``
   * - cells added, removed, resized, moved
     - 314, 16, 0, 0
     - 343 (29 repair cells), 16, 0, 0
   * - changed instances (goal 1,500)
     - 330
     - 359
   * - nets routed again
     - 651
     - 766
   * - frozen (ports, pins, pin order, outline, clock tree, placement)
     - PASS, the 22 new flops and 16 removed gates excepted
     - PASS, the same
   * - setup at SS (metal revision)
     - +72.6 ps (+72.6)
     - +33.8 ps (+37.2)
   * - hold at FF (metal revision)
     - +8.1 ps (+8.1)
     - +7.7 ps (+3.8)
   * - equiv, structure, crossings, placement, routing, electrical,
       clocks, sdc, constrained, exceptions
     - PASS
     - PASS
   * - drc, lvs, grid, macros, levels
     - PASS (DRC on 173 of 861 windows, 48 minutes)
     - PASS (the same windows, 47 minutes)
   * - bench, gatesim, mutants, coverage, power, IR, bench goals
     - FAIL: the bench expects ``ID`` 0x44535202 and reads 0x44535203 at
       cycle 144 of every test
     - the same
   * - record
     - no row in ``runs/signoff.csv``
     - the same
   * - fillers (metal revision)
     - 275,162 (276,208), 6,325 cleared and the rows filled again
     - 274,788 (275,909), 6,324 and 637 cleared
   * - verdict
     - SIGNOFF FAIL, 23 checks passed; the failures are the bench's and
       the record's, listed in ``tb/pending`` after the run
     - SIGNOFF OPEN, 23 checks passed, the same eight open

No bench patch for the counter clears exists yet, so the revisions run the
metal revisions' bench, and every check that runs the bench fails at the
first read of ``ID``. The counters' new function is proved only by
equivalence with the patched RTL, not simulated.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - ``dsr_top_clear``
     - ``dsr_top_eco_clear``
   * - equivalence of the final netlist with the patched RTL
     - EQUIVALENT
     - EQUIVALENT
   * - scan shift and capture (48 chains, chain 7 of 208 flops)
     - PASS
     - PASS
   * - four-state reset check, 10 runs
     - PASS
     - PASS
   * - flat timing, four modes at SS and FF
     - PASS
     - PASS
   * - spares (19 used, ``spare_18_14_mux`` back on its tie net)
     - PASS
     - PASS
   * - the ECO's port budgets, and the base budgets seen failing
     - -
     - PASS, ``s_axis_t*`` at 489 ps and ``ref_*`` at 445 ps

The placement stage's check for a touched net without a driver missed a
patch that rewired ``ring_out_data[0]`` onto a net that nothing drives,
because it did not count the nets that rewired registers take. It now
does, and stops on that patch (``clear: net clear_fault_net loads 1 pins
and has no driver``). Both revisions built again with the changed stage
gave byte-identical final DEFs and netlists.

The check-eco-budgets rule of the ECO revision cannot be pointed at
another layout by overriding ``ECO_LAYOUT``, because the ECO metal
revision's rules take their base from that variable and are then remade.
``make check-eco-budgets-clear`` runs the same script on the counter-clear
layout instead.
