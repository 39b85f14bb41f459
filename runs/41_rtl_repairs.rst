Run 41: six repairs of the RTL and their tests
==============================================

Six defects of the RTL were seen at the top-level ports, three of them
with wrong or lost REs in legal operation. Each was mended at its cause
(lane commits 38c2c97 to 28d661b, top commits 0700bcb to eb99fa4), and
each has a test on the top's bench (``tb/dsr_top_tb.patch``) that failed
on the RTL before the repairs (commit 094bc07, ``ID`` 0x44535203, with the
same bench) and passes after them. ``make check-repairs`` runs the six
tests. On commit 030830c it passed in 69 s, build included::

   select_wrap: PASS in 3 s
   strobe_edge: PASS in 52 s
   sensing_gap: PASS in 5 s
   older_tag: PASS in 0 s
   bank_free: PASS in 2 s
   reset_edge: PASS in 1 s
   check-repairs: 0 failed

The sign-off bench on the same commit (``signoff run signoff/dsr_top.toml
--only lock,design,bench``) passed all twelve runs (bench 16 of 16 items,
272 s). The lbrm and small_alloc runs read their cases with the repair
slots added from ``tests/repair_cases``, and every run checks that each
output changes only at a rising edge of its own clock.

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - test, and its first failure before the mend
   * - bit selection past 32,768
     - the sum of the interleaver row start and the row step in
       ``lane_select`` was 15 bits wide and wrapped before the reduction
       modulo N_cb - F (up to 2 x 25,343)
     - a 16-bit sum
     - ``select_wrap`` and the lbrm run, both cases of the defect:
       ``lane 0 slot 41 symbol 0 RE 0 of 1368: ref_data 38e1698417af29e6,
       expected 29547fffff6d457d``
   * - a strobe in the cycle that stores its record
     - the record entered the store after the request had been answered,
       held 792 window words until the next strobe, and the next full-band
       symbol missed
     - a record stored in the cycle of a request at or past it is never
       made live
     - ``strobe_edge``: bisects the strobe of symbol 1 to the last cycle
       that still misses (5,410 cycles before, 5,411 after the mend);
       before: ``slot 62 symbol 2`` answered by ``ref_miss``
   * - sensing switched off in mid-slot
     - the ingress discarded the message but left the slot open, so the
       slot's later blocks were written in the places of the lost one
     - a discarded segment or weight message closes its carrier until the
       next descriptor
     - ``sensing_gap``: a segment and a weight message lost; before: a
       symbol not written in full was read out (``lane 1 slot 64 symbol
       1``)
   * - a strobe 128 slots after a held record
     - the head moved by the count of older records, as if they stood at
       the front, and a finished readout removed the head
     - a live bit a record: a strobe clears exactly the older ones, the
       read record is removed, and the head skips dead entries a cycle later
     - ``older_tag`` and the small_alloc run; before: slot 10 symbol 0
       missed and slot 11 was read out
   * - a weight bank whose last symbol was passed early
     - a request before or in the cycle of the weight header was never
       applied to the bank
     - each bank compares its last symbol with the latest request a cycle
       later
     - ``bank_free`` and the small_alloc run; before:
       ``weight_ready 0 3754 cycles after the descriptor of slot 12``
   * - ready outputs at a core reset
     - the ready registers were ANDed with a synchronizer output that the
       pin clears at once; by reading, the ring node's round start and two
       clock-gate enables took such outputs too
     - each reset synchronizer gives a clocked copy, which the top's logic
       takes; the AND gates are gone
     - ``reset_edge`` and the edge check of every run; before:
       ``s_axis_tready 0, carrier_ready 0000, weight_ready 0000 changed
       0.300 ns after the last rising edge of core_clk``

The other sums of buffer positions were read for the same fault and have
room: the row end in ``lane_select`` (below 2^15), the selection position
and length (25,368), the divider's trial (below 50,688), E/(2Q_m) and its
double (18 and 20 bits), the descriptor queue's 3 x TBS_LBRM (22 bits),
N_cb times the rv factor (21 bits), k_0 (21,504), E_r/4 (18 bits) and the
reach k_0 + F + E_r + 2Q_m (21 bits), and the encoder's column count (at
most 66 in 7 bits) and column position (14 bits). The encoder partition
is unchanged.

The lane's synthesis grew by 159 cells (21,437 to 21,596) and 18
registers; the top's went from 13,115 to 13,029 cells. The reference
model's window now drops older records wherever they stand, and its
drop-rule check fails on the model before that change.

What is weak
------------

* ``strobe_edge`` finds one edge, with QPSK, one block a symbol and a full
  window.
* In ``sensing_gap`` the split of a slot into read and missed symbols
  rests on the bench's even spread of REs over the code blocks.
  ``bank_free`` allows 4,000 cycles for the bank's return, a margin of the
  bench's own.
* Zero-delay simulation shows only the step in which an output changes:
  the third edge of a reset whose pin falls within a setup time of edge 1
  is not simulated, nor a torn load of the ring node's clears at a ring
  reset.
* By reading: two records of the same slot and symbol 256 slots apart
  would merge, and strobes that go back in time can let a record be
  written for a slot whose weight bank was already freed. The
  interface's strobe rules exclude both, and no test reaches them.
