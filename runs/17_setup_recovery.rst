Run 17: less setup repair, and slack given back
============================================

Run on the layouts of run 10 for the counts of release 1.0, then, from
commit 9241275 with the changes below alone, ``make
final-dsr_encoder final-dsr_lane views final-dsr_top`` with the changes
below, ``signoff run signoff/LEVEL.toml --only slack,electrical,power`` on
each partition and ``--only slack,electrical,clocks,power`` on the top
(folders ``build/signoff/setup_try1_lane``, ``setup_try1_lane_power``,
``setup_try2_encoder`` and ``setup_try3_top``). The power of release 1.0
was measured again with the same command on a rebuild of its layouts,
which gave the same cell counts and flow slacks.

Release 1.0 placed 145,353 cells, of which 10,846 were setup repair
buffers and 8,563 rebuilt logic. Counting them in the database of each
stage shows where they came from:

.. list-table::
   :header-rows: 1

   * - stage
     - encoder buffers
     - encoder rebuilt
     - lane buffers
     - lane rebuilt
     - top buffers
     - top rebuilt
   * - timed global placement
     - 1,251
     - 0
     - 1,579
     - 0
     - 2,924
     - 0
   * - repair before the tree
     - 1,463
     - 3,958
     - 1,586
     - 603
     - 2,551
     - 238
   * - repair behind the tree
     - 1,438
     - 3,927
     - 1,586
     - 603
     - 2,478
     - 234
   * - repair on global routes
     - 2,024
     - 5,917
     - 1,586
     - 603
     - 2,478
     - 234
   * - routed repair and ECO
     - 2,024
     - 5,917
     - 1,586
     - 603
     - 2,478
     - 234

Timed on the final encoder's extracted wires at SS, no repair buffer or
rebuilt cell lay on a path with under 25 ps of slack. Of the buffers,
1,341 lay on paths with 100 ps or more, and of the rebuilt cells, 4,029
on paths with 50 ps or more. The rebuilt cells were the accumulator cones
behind the rotate network (4,529) and the CRC (1,250). In the lane, 1,254
of the 1,586 buffers lay on paths with 100 ps or more. Repair kept buffers
from the placer's rough placement, and rebuilt logic with an area price of
10, long after the paths had slack.

Four settings were changed, in the partitions only. Slack beyond each
repair's target is given back for area and power. The lane leaves all
buffering to the repairs on the spread placement. The encoder drops its
area price of 10 and sizes down the paths with slack after the repair on
global routes. The top is built as before, on the new partition views.

Three other tries were dropped. The encoder without the placer's buffering
came out at 26,443 cells and +8.3 ps in the flow. The top without it came
out at 17,421 cells on the first encoder views, but on the final ones its
routed repair could not route the hold buffers and ended at -14.5 ps of
hold at SS. The top that gives slack back came out at 19,723 cells, with
+38.4 ps of setup, +1.8 ps of hold at FF and 8.40 mW of cell power
.

Recovery on the routed design was tried on the encoder and dropped. The
routed repair's recovery round sized 2,347 cells down, read -6.7 ps on the
new wires, mended them to +0.4 ps and was undone. Size recovery on
extracted wires took back every move. Removing the repair buffers with 40
or 70 ps of slack (2,018 or 1,664 of them) also unbuffered high-fanout
nets, and the repair that followed ended at +6.1 and +7.7 ps, under the
10 ps that sign-off needs.

.. list-table::
   :header-rows: 1

   * - level
     - cells before
     - cells after
     - setup SS before (ps)
     - setup SS after (ps)
     - hold FF before (ps)
     - hold FF after (ps)
     - cell power before (mW)
     - cell power after (mW)
     - SLVT after
   * - dsr_lane (x4)
     - 24,538
     - 23,846
     - +15.5
     - +23.6
     - +10.6
     - +5.0
     - 4.75
     - 4.68
     - 1.8%
   * - dsr_encoder
     - 27,732
     - 25,959
     - +26.3
     - +19.7
     - +11.1
     - +11.0
     - 11.45
     - 11.12
     - 9.6%
   * - dsr_top
     - 19,469
     - 19,938
     - +81.4
     - +43.5
     - +6.8
     - +18.9
     - 8.23
     - 8.20
     - 0.0%
   * - whole design
     - 145,353
     - 141,281
     -
     -
     -
     -
     -
     -
     -

Cell power is sign-off's power of each instance on the workload at TT,
summed over the standard cells, so the SRAMs are left out.

The design is still 3,281 cells over the 138,000 that release 1.1 asks
for, and the top grew by 469 cells, most of them hold buffers behind the
new partition views. The lane's worst hold, the input path from ``lw_data[64]`` through three
hold buffers to ``bus_data[64]``, fell from +10.6 to +5.0 ps at FF, where
the flow read +12.1 ps. Its register is clocked 19 ps after the register
that sets the port's reference edge. The cause of the gap to the flow was
not found. The encoder's SLVT swap under 25 ps took
2,493 cells, against 306 before, since more paths now end near the
margin. Flat timing across the hierarchy and the whole sign-off of
each level were not run, so the top's ``levels`` check fails for want of
the partitions' own whole runs.

The figures of the release, with these settings and the hold and
correlation changes of runs 15 and 16 together, are those of run 18.
