Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was shown with a concrete failing case, and the plan was changed as the fix
column says. A second reading of the plan added the cases S1 to S6, and
the first top placement added R12, a change to the floorplan that was
worked through the same way. The I/O ECO plan was reviewed the same way,
by one reviewer given only the requirements and the specification with
the plan, and added E1 to E7. The spare cells and the metal revisions of
release 1.2 were reviewed the same way and added M1 to M9, and the
chains of spares that replaced the metal revisions' repeaters added M10 to
M17. The 1.2 GHz speed grade's plan was reviewed the same way, by one
reviewer given only the requirements and the specification with the
plan, and added G1 to G8. The plan of the grade's metal revisions was
reviewed by one reviewer given only the specification with the plan,
and added N1 to N17. The plan of the counter-clear revisions was
reviewed by one reviewer given only the specification with the plan, and
added C1 to C9. The
last column names the bench run or layout run that covers the case; a run
that does not exist yet is marked as planned. The metal and counter-clear
revisions were ECOs on the layouts of release 1.4; from release 1.6 their
functions stand in the RTL, so the rows M1 to M17, N1 to N17 and C1 to C9
cite sections of the specification of release 1.5 (commit 33a4e0e) and
runs of that release.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A 1,000-bit transport block on base graph 2 was given CRC24A and a
       code-block CRC, so K' was 1,048 and Z 112 where TS 38.212 gives
       CRC16, one block, K' = 1,016 and Z = 104. A single-block 8,000-bit
       transport block also got a code-block CRC. Every RE was wrong.
     - CRC16 up to A = 3,824, else CRC24A; CRC24B only when C > 1. The
       descriptor queue derives L from the same rule.
     - bench run ``crc_edges`` (A = 3,824, 3,840 and each side of 8,424)
   * - R2
     - high
     - Four full-band 256QAM carriers: carrier 0's 67-block transport
       block held the single input for about ten symbol periods because
       its lane holds about eleven blocks, and lanes 1 to 3 were empty at
       their first strobes. A carrier without strobes stopped all four.
     - Segments tagged by carrier and interleaved by the sender, one CRC
       and segmentation context per carrier, a block starts only with a
       free bank in its lane, ``s_axis_carrier_ready`` per carrier, and a
       carrier with sensing off discards its data.
     - bench runs ``workload`` and ``backpressure``
   * - R3
     - medium
     - With PT-RS (K = 2, L = 1) a full-band symbol has 3,036 data REs, not
       3,168, and a DMRS symbol with one CDM group without data carries
       1,584 data REs. G, E and every later RE were wrong.
     - The descriptor carries the PT-RS pattern and the CDM groups
       without data; G, E, symbol lengths and each RE's weight index
       follow from them.
     - bench run ``ptrs_dmrs``
   * - R4
     - high
     - Registering ``scan_en`` at a partition boundary put a scan flop on
       the enable, so every chain captured functional data at the second
       shift edge; a registered ``test_mode`` toggled the clock gates' test
       enable.
     - Clock, reset, ``scan_en``, ``test_mode`` and scan ports are exempt
       from the registered-port rule, buffered from the pin and kept off
       the chains.
     - scan shift simulation through every chain of the final netlists
       (``make check-scan``, run 07)
   * - R5
     - high
     - The strobe named no symbol. After a core reset alone in mid-slot the
       strobe for symbol 5 got symbol 0 or waited for the next slot.
     - Each strobe carries a slot tag and symbol number, older symbols are
       dropped, and a missing symbol is answered by ``ref_miss`` within the
       same bound and counted.
     - bench run ``reset_core``
   * - R6
     - medium
     - In ``shift`` the held ``scan_en`` and ``test_mode`` leave the gated
       banks unclocked in the timer, so the flow repairs no shift hold
       there and misses appear only at sign-off.
     - The flow's constraints leave both free; only the sign-off shift
       mode holds them.
     - sign-off hold in ``shift`` at FF on every level (runs 04, 05 and
       07)
   * - R7
     - high
     - A lane of about 154 x 96 um could not hold its 84-um macros with
       pins facing the logic, and started at 52 to 57% before halos.
     - Macros upright in one row of mirrored pairs sharing a pin gap; the
       lane outline derived from its first synthesis.
     - floorplan check of the lane's starting utilization
   * - R8
     - high
     - A 45-um encoder strip could not take its 64x256 macros, and with
       both upright it started at 62% against 46%.
     - Encoder strip about 56 um wide with the macros upright and
       stacked; the die grows to match.
     - floorplan check of the encoder's starting utilization
   * - R9
     - high
     - Weights and lane descriptors had no east-west path from the west
       channel past the full-height encoder: about 136 nets against at
       most 91 tracks in the edge gaps.
     - A 12-um south channel under the encoder joins the west channel to
       the lane bus and carries the ring, scan and clock nets.
     - top global route without overflow in the south channel (run 07)
   * - R10
     - medium
     - The 268 ``ref_`` nets climbing the east channel took about 80% of
       its vertical tracks, and the ECO routes north would have needed the
       reserved tracks.
     - Output register and echo timing between lanes 1 and 3 in the
       central channel; the ECO routes north on M7 over lane 1.
     - top global route of the base revision (run 07) and the ECO's
       whole sign-off (run 10: 0 router markers, DRC clean, 324 routes
       north on M7)
   * - R11
     - medium
     - At a circulant width of 192 on base graph 1 with Z = 384 a block
       took 632 cycles plus 22 write stalls, 38.8 bits a cycle against a
       goal of 40.
     - The goal is 36 bits a cycle: twice the need of 20.2 less about 10%
       for writes and per-block overhead.
     - bench run ``workload``, figure ``encoder_bits_per_cycle``
   * - S1
     - high
     - A strobe for a symbol 100 REs short gets ``ref_miss``, but the
       symbol then completes and stays, leaving 928 places for the next
       full-band symbol, which misses too, and so on for every later
       symbol.
     - After a miss the lane frees the requested symbol and discards its
       remaining REs and those of older symbols, while selection and
       scrambling advance.
     - bench run ``late_symbol``
   * - S2
     - high
     - A 10-PRB, 12-symbol carrier fills only 2,880 window places with two
       slots, so slot 2's weights were written into slot 0's bank while
       slot 0 was still unread.
     - A weight bank is freed only when its slot's last symbol is read or
       dropped, and the sender waits for ``s_axis_weight_ready``.
     - bench run ``small_alloc``
   * - S3
     - high
     - Limited-buffer rate matching was missing: for a two-layer 256QAM
       full-band cell with C = 72, N_ref is 13,312 against N = 25,344, so
       redundancy version 2 starts at 6,528, not 12,672, and wraps
       elsewhere.
     - The descriptor carries TBS_LBRM; N_cb = min(N, N_ref) sets k_0, the
       wrap and the parity columns sent.
     - bench run ``lbrm`` (every redundancy version with N_cb < N)
   * - S4
     - medium
     - Two segments accepted for full lanes took both information places
       while their lanes had no free bank, so the other carriers could
       load nothing until those lanes were strobed.
     - Accepting a segment reserves a lane bank and an information place
       at once; the ready output follows by the second cycle, and the
       sender samples it no earlier.
     - bench run ``backpressure``
   * - S5
     - medium
     - Sign-off's shift mode holds the gate enables, so a hold miss
       between gated scan flops after routing or the ECO is never timed.
     - The project's flat timing script also runs the shift mode with
       ``scan_en`` and ``test_mode`` free at SS and FF on both final
       layouts, and fails on a violation or an unclocked scan flop.
     - flat timing, shift mode with both ports free (``make check-flat``,
       run 07)
   * - S6
     - high
     - A core reset at beat 30 of a 66-beat segment made the ingress take
       beat 31 as a header.
     - After a core reset the ingress discards through the first
       ``tlast``, then each carrier's messages until its next allocation
       descriptor; the sender resumes at a slot boundary.
     - bench run ``reset_core``
   * - R12
     - high
     - With the encoder strip running from the south channel to the die's
       north edge, the placer put part of the west channel's logic east of
       the encoder, and global routing over the placed top overflowed
       19,604 gcell edges above the encoder, since the south channel was
       the only way round.
     - A second 11.88-um channel runs north of the encoder, which is
       shortened to match, and the top places at a density of 0.8:
       overflow 209.
     - top placement, run 03; top global route of the routed revision,
       run 07

   * - E1
     - high
     - The plan left filler cells out of the changed-instance count. A
       moved buffer whose hole no filler fits takes three filler changes,
       and a resized cell pushes its neighbours, which at the plan's own
       bounds gave 1,400 to 2,050 changes against 1,500.
     - The count is the sign-off frozen check's (cells added, removed,
       resized and moved, fillers apart, since they carry no logic). The
       ECO locks every other instance while it legalizes, and its log
       gives the fillers removed.
     - ECO sign-off, goal on the changed instances (634), run 10
   * - E2
     - medium
     - Upsizing a driver beside the output register's clock gate would
       make legalization shift the gate or a flop by a site, which the
       frozen tree forbids, and nothing in the plan held them.
     - Every instance but the moved, resized and added ones is locked
       during legalization, and the script stops if a clock tree cell, a
       register or a partition differs from the base.
     - ECO stage log, and the sign-off frozen check (clock tree, logic),
       run 10
   * - E3
     - medium
     - The ``ref_`` estimate did not follow from its own figures: the
       listed delays left 7 ps for the base wire, which its capacitance
       puts near 32 ps, and a driver 60 um from its pin's track misses the
       445 ps budget by 3 ps.
     - Pins follow the order of their registers, and after the first
       route every moved output with less than 10 ps of setup or more
       than 250 ps of slew gets a stronger driver, for two rounds.
     - ECO stage log, run 09, and ECO sign-off slack, run 10
   * - E4
     - low
     - Hold on the moved nets was said to only grow. A stronger driver on
       M7 is faster than the old route, and an input whose buffer moves
       next to its register loses the wire behind the buffer: one input
       at +9.7 ps fell to about +5.5 ps.
     - The argument is dropped. The ECO adds a hold buffer at each moved
       input's register below 20 ps at FF, and sign-off times hold at SS
       and FF in both modes.
     - ECO stage log, run 09, and ECO sign-off slack, run 10
   * - E5
     - low
     - The count of 1,177 free M7 tracks assumed one free gap a stripe
       period, where a strap apart from the stripe leaves two gaps and
       four spacing tracks.
     - The script counts the free tracks on the database, with each gap's
       spacing; the plan quotes no fixed figure.
     - ECO stage log, run 09
   * - E6
     - low
     - One track of spacing gives 0.065 to 0.071 um to a strap or stripe
       edge that falls off the track grid, where a wire wider than
       0.033 um needs 0.072 um.
     - A pin's track keeps 0.072 um from its wire to every stripe and
       strap.
     - ECO floorplan check and sign-off DRC, run 10
   * - E7
     - low
     - A reserved stripe whose edge fell on an M7 track centre would hold
       19 whole tracks, 31.7% of the outline.
     - No change: the stripes start on multiples of 3.84 um, off the
       track centres, and hold 20 tracks each. The floorplan check
       measures the reservation.
     - floorplan check of both revisions (33.4%), run 10

   * - M1
     - medium
     - The top's cluster count did not follow the stated rule: 1.75% of
       15,674 cells over 16 gives 17 clusters, not 20, and with 17 the
       farthest point would lie about 51 um out, over the stated 44 um.
     - The plan states the rule by level (1.75% in the partitions, 2% at
       the top), its base (functional cells at global placement) and its
       rounding, and the share of final placed cells that results.
     - spare placement log and make check-spares on every level, run 20
   * - M2
     - high
     - The eight event registers each need an AND, while a cluster has
       two AND2 cells, so a change with one gate a register reaches
       clusters 70 to 130 um away along the channels.
     - Gates are shared between registers (one inverter a carrier for
       both registers), and an AND may be an AND2 of either strength or
       an AO22 with its second pair tied low. The change takes 15 spares,
       all within 34 um of their registers.
     - metal connection log of both revisions, run 21
   * - M3
     - high
     - The bound of twice the distance holds only for the split data net.
       The new branch of a CONTROL bit's net can be of any length and
       loads a driver that may not be resized.
     - The run record lists every changed net's length, and the metal
       revisions' sign-off slew, capacitance and slack checks judge the
       new branches.
     - sign-off electrical and slack of both metal revisions, run 21 (two slew misses listed)
   * - M4
     - medium
     - The timing budget gave no slack for the changed paths, counted
       only wire, and the stronger spare does not exist for OR, XOR, AOI,
       OAI and AO22.
     - The run record tabulates each changed path's slack on both
       revisions. A one-strength kind is followed by a spare buffer where
       its path is short.
     - metal timing reports and sign-off slack, run 21
   * - M5
     - high
     - A changed net whose old wires reach M5 or above could not be
       changed without changing M5, and on the 1.2 top five of the
       changed nets do (the old data net of one event register, three
       sensing bits and an address term).
     - Such a net keeps its wires: the branch to a pin it loses is cut
       back on M4 and below, and a pin it gains is joined by a new branch
       on M2 to M4.
     - sign-off frozen check of V4 to M9 on both metal revisions, run 21
   * - M6
     - medium
     - The sampling cycle was stated in internal terms (the cycle in
       which the event reaches its register), which a bench written from
       the specification cannot check.
     - The interface states it in port terms: a miss high on ref_miss[c]
       in cycle n counts when the bit is set in cycle n - 1, and the
       outcome is free within 64 ring_clk cycles of a CONTROL write.
     - patched bench run misc (both changes, carriers switched off and on
       in mid-traffic)
   * - M7
     - low
     - No net of the base netlist means the low byte of a read of address
       0x00, so the ID change needs a new gate, which the plan did not
       allow.
     - The plan allows new gates on existing nets; the ID bits share one
       OR of two existing address and byte terms.
     - derivation log, proved by the solver, runs 21 and 22
   * - M8
     - medium
     - The specification said that only six flops are without scan, which
       138 spare flip-flops contradict; a used spare flop would also
       change a clock net.
     - The size section names the spare flip-flops as off the chains and
       clock nets, and the scan checks know them by name. No change of
       release 1.2 uses a spare flop.
     - make check-scan on every level with spares, run 20
   * - M9
     - low
     - A cluster's tie cell drives 32 input pins, and the plan stated no
       fanout limit.
     - The plan states that neither the Liberty nor the constraints set
       one; sign-off's electrical check passes every level.
     - sign-off electrical, run 20
   * - M10
     - high
     - The reach of an x2 stage (135 um) does not follow from the stage
       estimate, by which an x2 reaches about 60 um at the slew of an x4
       at 140 um. The fourth sensing bit crosses 105 um on an OR2x2, and
       no stronger spare is left in cluster 0. The lane example of 20 to
       30 ps for 58 um gives 42 ps by the same estimate.
     - The plan says that the reaches are the crossing that the layout
       needs, not derived figures, and that sign-off's slew check judges
       every stage. The example now reads about 40 ps.
     - sign-off electrical of both metal revisions, runs 24 and 25
   * - M11
     - high
     - The channel holds no cluster between x = 126 and 231 um, so a
       point at x = 178 um lies 52 um from a spare, over the stated 44 um.
     - No change: the rows between x = 150 and 220 um hold no functional
       cell, and the distance is stated for functional cells. The plan
       says so, and that a signal along the channel must span the
       stretch.
     - make check-spares on the top, runs 20 and 22
   * - M12
     - medium
     - A change that uses the spare flip-flop connects it to a clock
       leaf, which the frozen clock tree and the scan statement forbid.
     - The plan says what such a change needs (frozen and scan entries, a
       bench test of the new state); release 1.2 uses no flip-flop.
     - sign-off frozen (clock tree) of both metal revisions, run 25
   * - M13
     - medium
     - The metal revisions' setup goal could be missed on paths that the
       change never touches, if a base layout had less than +10 ps.
     - The goal holds over the whole revision, and the plan names the
       base layers' margins (+72.6 and +36.0 ps).
     - sign-off slack of both metal revisions, run 25
   * - M14
     - medium
     - The sampling rule names the core's copy of CONTROL, which a bench
       at the ports cannot see.
     - No change: the interface states the rule in port terms, with the
       outcome free within 64 ring_clk cycles of a CONTROL write (M6).
     - patched bench run misc
   * - M15
     - medium
     - The plan did not say what happens when the fourth try still
       leaves router markers.
     - The build stops without a layout after four tries.
     - make rule of the metal revisions, run 24
   * - M16
     - medium
     - The project's own scan, four-state and flat timing checks were not
       required on the metal revisions, although a chain may read a net
       that also feeds a scan pin.
     - ``make checks-metal`` runs scan shift and capture (against the
       patched RTL's netlist), the four-state check and flat timing in
       every mode at SS and FF on both metal revisions, within ``make
       signoff``.
     - make checks-metal, runs 24 and 25
   * - M17
     - low
     - An odd count of inverting stages is right only from an inverted
       tap, while a chain may start on a copy.
     - The plan says that a chain starts on the derived source net or a
       copy of it behind buffers only, which has the same sense.
     - sign-off equiv and make equiv-metal, run 25
   * - G1
     - high
     - A metal revision needs +10 ps of setup at SS with no sizing. At
       833 ps release 1.2's tops keep +16.6 ps (base) and +8.0 ps (ECO,
       whose ``ref_`` outputs lose 28 ps with the budget), so a metal
       change of the grade on those margins would fail, and the plan
       claimed the spare plan without saying so.
     - The plan states that release 1.3 has no metal revision of the
       grade and that a metal change of it needs +10 ps on its base
       layers; the grade's records give each base layer's margin.
     - run 28, run 29
   * - G2
     - medium
     - Both grades have the same module names, pins and outlines and the
       same ``ID``, so a chip can bind a 1.125 GHz lane GDS to 1.2 GHz
       timing views without any check noticing, and the grade reads the
       base revisions' ``ID`` and counting, not the metal revisions'.
     - The hand-off keeps each grade in a folder of its own and names the
       grade's Liberty libraries after it (``dsr_top_1200_ss``); the
       specification and integration notes say that ``ID`` does not tell
       the grades apart and which behaviour the grade has.
     - make handoff, run 30
   * - G3
     - medium
     - Synthesis at 833 ps gives the lane 22,583 cells against 21,437,
       which, counted by cells, would start the lane near 57% in the
       same outline against the specification's 54%.
     - Counted by area, as the floorplan check does, the lane grows by
       72 um2 and the encoder by 22 um2; the floorplan check runs on the
       grade against the same tolerance, and the plan gives both figures.
     - check-floorplan of the grade, run 28
   * - G4
     - medium
     - The encoder's SLVT step after routing could turn the hold buffers
       behind its inputs SLVT, which are 8 to 22 ps faster over four
       buffers at FF, with no hold repair after it.
     - None needed in the flow: the step leaves registers, clock cells
       and hold buffers in their flavor, and hold repair follows it. The
       plan says so, and the grade's hold at FF is reported from
       sign-off.
     - sign-off hold at FF, run 28
   * - G5
     - low
     - The plan gave 2.57 mW as the 1.125 GHz addition to a 64x256 where
       the Power section said 2.85 mW, and did not state how the SRAM
       figures scale with the clock.
     - The Power section now gives 2.57 mW (the locked limit since
       release 1.2, on the 64x256's 3.43 mW at the encoder's workload),
       and the plan states the rule: the specification's figures scale
       with the clock and the limits add the rest to the Liberty's
       figure at the workload (1.97 and 2.74 mW, nothing to a 256x64).
     - sign-off power and ir of the grade, run 29
   * - G6
     - low
     - The grade's budget table left out the encoder's scan inputs, which
       keep 30% inside like its job and payload inputs.
     - The table lists the encoder's job, payload and scan inputs at
       250 / 583 ps, as the grade's configuration already held them.
     - sign-off sdc of ``dsr_encoder_1200``, run 28
   * - G7
     - low
     - The ECO's budgets pay for longer chip routes in fixed wire. Scaled
       with the period they cover 6 ps less for ``ref_`` (417 against
       334 + 89 = 423 ps) and 2 ps less for ``s_axis_``.
     - The locked limits set 459 and 417 ps and stay. The plan says so,
       and the records report the ECO's ``ref_`` slack against 423 ps as
       well.
     - sign-off slack of ``dsr_top_eco_1200``, run 29
   * - G8
     - low
     - The SRAM read and write classes rest on a typical-only SRAM view,
       and the macro's own clock-to-output cannot gain from SLVT.
     - The plan marks them as estimates and names the macro's share of a
       read path (218 ps, 240 ps with the derate).
     - run 27
   * - N1
     - high
     - The check of the reroute's result accepts dead ends and overlaps
       near a join, and the plan named no sign-off check that would see a
       short or an open in the geometry, so a chain wire on a kept wire
       or a branch that stops short of its landing could pass.
     - The accepted kinds are single-net wiring faults only. A short
       between two nets is a router marker and an open a fault of its own
       kind, and neither is accepted. Each accepted case is printed and
       listed in the record. The Routing section names sign-off's routing
       trace, drc and lvs, which compare the GDS with the database for
       opens and shorts.
     - sign-off routing, drc and lvs of both grade metal revisions, run
       32
   * - N2
     - high
     - The session leaves a kept wire out under a branch pin, so a new
       wire could run there. The plan's hold rule acts only after a
       marker.
     - The spliced result is checked in a session of its own with every
       wire, and a short there fails the try (it did on the first try of
       the grade, run 32). The hold rule then keeps the rest of that wire
       in the next try. The Routing section says so.
     - run 32 (try 1 failed on the short, try 2 clean)
   * - N3
     - medium
     - The trim rule read as removing any via below a landing wire, which
       could open a branch that still serves a pin or touch a frozen V4,
       and it was unclear whether it applied at every try.
     - A wire or via goes only where the rest of the net stays connected
       without it, never a via that touches M5, and its metal on the
       landing layer stays as a patch. The rule applies at every try; the
       1.125 GHz trims came out identical.
     - trims of both 1.125 GHz metal revisions, sign-off frozen (V4 to
       M9) of both grade metal revisions, runs 32 and 33
   * - N4
     - medium
     - "Alone", "near" and the move of a join were undefined, and the
       tries used were not recorded.
     - A marker alone names one net, near is within 1 um of the join, and
       the join moves at least 1.5 um along the kept wire. The record
       gives each try's markers and the rule applied.
     - run 32
   * - N5
     - medium
     - The plan changed the shared reroute script but called it the
       section Metal revisions, and showed no result of the 1.125 GHz
       revisions under the new rules.
     - The rules stand in the Routing section for both grades. Both 1.125
       GHz metal revisions were built again: first try clean, DEFs and
       netlists byte-identical to release 1.3's, one accepted dead end as
       in release 1.3 and no accepted join.
     - run 32, make check-release-layouts in run 33
   * - N6
     - medium
     - The plan took the revision's worst setup as the lesser of the base
       margin and the chains' slack, and left out the event registers'
       lengthened data paths and the rerouted nets.
     - The argument is dropped. The flow times every path through a used
       spare at every corner, and the records give the worst path through
       the change and the revision's worst slack from sign-off.
     - run 32 and sign-off slack, run 33
   * - N7
     - medium
     - The plan put the inverse-sense nets near the status block while
       the chains start in the west, and gave no positions.
     - The sensing registers of carriers 2 and 3 stand at x = 72 um in
       the grade. The plan gives the registers, the stages' clusters and
       lengths and the 40 um that a register may drive, which puts the
       first stage at cluster 10.
     - run 32
   * - N8
     - medium
     - The chains' slack was not computed and the stage estimate is
       uncalibrated for 100 to 135 um stages.
     - The records give the flow's slack of every path through a chain
       spare at each corner and sign-off's revision slack; the estimate
       only orders the candidates.
     - runs 32 and 33
   * - N9
     - medium
     - Long stages may come near the 320 ps slew limit, and no stronger
       spare exists for a chain stage.
     - Sign-off's electrical check judges slew at every corner, the
       record gives the worst slew on a chain, and the plan names the
       spares left for a fourth stage and says the goal would stay open
       until then.
     - sign-off electrical, run 33
   * - N10
     - medium
     - The scope of the +10 ps goal was unclear; flat timing or the
       encoder's +9.1 ps would miss it.
     - The goal applies to the revision's sign-off timing with the
       partitions' views, as at 1.125 GHz. The partitions are unchanged
       and keep their signed-off margins; flat timing passes or fails on
       its own.
     - sign-off slack, run 33
   * - N11
     - medium
     - The cluster facts came from the 1.125 GHz layout and the grade's
       top might have other clusters.
     - The grade's top has the same 20 clusters at the same places (the
       spare components of both tops' DEFs are equal); the grade's spare
       check gives its distances.
     - run 32
   * - N12
     - low
     - The spares left for a later change were not stated.
     - The plan names what is left in cluster 0 and clusters 10 and 15,
       and the record lists the spares left per used cluster.
     - run 32
   * - N13
     - medium
     - The plan dropped the grade's report of the ECO's ``ref_`` outputs
       against 423 ps and of ``s_axis_`` against 461 ps.
     - The ECO metal revision keeps 459/417 ps in sign-off and
       check-eco-budgets, and the record reports ``ref_`` against 423 ps and ``s_axis_``
       against 461 ps.
     - run 34
   * - N14
     - low
     - ID and names do not tell the grades apart, so views of two grades
       could be mixed.
     - Each grade's views stand in their own hand-off folders with
       checksums, the frozen table names the grade's base DEF held to
       release 1.3's checksum, and a later metal change steps ID in both
       grades with the same patch.
     - make handoff, run 34
   * - N15
     - low
     - The frozen table's source was not pinned.
     - The frozen table names the grade's base DEF, and make 
       check-release-layouts holds it to the checksum of release 1.3's build
       (runs/release_1.3_layouts.sha256).
     - run 33
   * - N16
     - low
     - The ANDs' inputs of carriers 0 and 1 were ambiguous.
     - The plan lists every AND's two inputs and what each net is (old
       data, inverted copy of the sensing bit, chain).
     - run 32
   * - N17
     - medium
     - The records' content was not stated, and hold at FF was argued.
     - Hold at FF is reported from sign-off and the flow. The run record
       gives the tries, accepted faults, chains stage by stage, slacks,
       spares left, ``ref_`` against 423 ps and the frozen source.
     - run 32
   * - C1
     - medium
     - A ring reset that falls while the core takes a round right after a
       core reset would clear the carried clears under the core's sample,
       so the bits of one counter whose clear arrives late keep counting
       (0x00001234 read as 0x00001004).
     - The carried clears, like ``ring_control``, have no reset and load
       only when a round starts; a ring reset ends the request only. The
       interface specification says that a clear is taken whole or not at
       all.
     - bench ``reset_ring`` (its clear tests): each reset at its minimum
       length started at every ring cycle from 2 before to 18 after the
       write's last byte, and at 70; runs 38 and 39
   * - C2
     - medium
     - The frozen table kept the clock tree and placement, while the new
       registers join ring clock leaf nets and fill is cleared; the added
       sinks also move the arrival at the old registers of those leaves.
     - Exceptions listed with reasons for the new sinks, the removed cells
       and the cleared fill; the new registers are spread over the leaves
       with headroom, and timing judges every register of the changed
       leaves.
     - sign-off frozen (the 22 new registers and 16 removed gates
       excepted; the check does not count fill) and slack checks of both
       revisions, runs 36 and 38
   * - C3
     - medium
     - The ID term of release 1.2 loses its only load when bit 0 returns
       to 1, and the sweep would remove a used spare, or keep it on
       functional nets, which the spare check fails.
     - A spare left without loads goes back to the pool with its inputs
       on its cluster's tie net and its output open; it is not removed.
     - make check-spares-dsr_top_clear and -dsr_top_eco_clear
       (``spare_18_14_mux`` back on its tie net), runs 36 and 38
   * - C4
     - medium
     - The plan gave no cell count; copying every counter cone would add
       and remove about 1,150 cells, with 150 to 250 more for the ring
       node and repair, close to the 1,500 limit.
     - The derivation first looks for a gate of each register's old data
       net and the clear (about 170 gates), prints its count before
       placement, and stops above 1,200.
     - derivation log (314 cells added, 16 removed) and the goals check
       (330 and 359 changed instances), runs 36 and 38
   * - C5
     - medium
     - The timing estimate judged the counters' old slack and left out the
       wire; a clear net across the central channel's empty stretch would
       add about 90 ps.
     - The estimate starts at the handshake registers next to the
       counters (about 140 ps with the wire), the ANDs stand at the
       counters, and placement is judged against the goal before routing.
     - flow timing at global route (+82.8 ps through the new cells) and
       sign-off slack (+72.6 and +33.8 ps at SS), runs 36 and 38
   * - C6
     - low
     - The plan said the clusters near the status block hold no register;
       each cluster holds a DFFHQNx1.
     - Corrected: five unscanned DFFHQNx1 among the 66 unused spares, far
       short of 22 scan registers.
     - none needed (count from the metal revision's DEF)
   * - C7
     - low
     - The status block's place was given as one box in the central
       channel, which is 12 um tall.
     - The plan gives the column channel (counters, handshake, ring node)
       and the central channel (sensing bits, snapshot) from the database,
       with the free area of each.
     - none needed (positions from the metal revision's DEF)
   * - C8
     - low
     - A clear taken at the 64th cycle and a read copy 64 cycles old meet
       at 128 cycles, so "128 or more" could return the count without the
       clear.
     - The bound reads "more than 128".
     - bench ``basic`` (its clear tests) reads every cleared register 128
       ring cycles after the write, one cycle before the bound, which the
       design meets but which is stricter than the specification; runs 38
       and 39
   * - C9
     - low
     - ID 0x44535203 was given for the 1.125 GHz revisions only, while
       one value must mean one function in both grades; and the clearing
       edge cannot be seen at the ports.
     - ID 0x44535203 stands for the counter clears in either grade. The
       bench checks at the ports that the clearing round's count plus the
       later count equals the events, within the free windows.
     - bench ``misc`` (its clear tests): 12 clears each of ``MISS_COUNT``
       and ``DROP_COUNT`` in traffic, the clearing round seen in all; runs
       38 and 39

A further note on the latency budget was taken: counted from the strobe at
the port to the first RE at the port, the first latency table gave 12
cycles. With echo timing and the output register next to the lanes it now
gives 10 of 13.
