Run 45: weight banks of slots that never reach the lane
=======================================================

The RTL whose ``ID`` reads 0x44535205 stopped a carrier for good in legal
operation. After two slots of a carrier in a row whose weight messages were
taken and whose code blocks never reached the lane (segments discarded with
sensing off in ``CONTROL``, or not sent), ``s_axis_weight_ready[c]`` never
rose again, so the carrier's next slot could not be sent and the lane
served no echo until a core reset. A slot whose first block was written and
whose later blocks were discarded held its bank the same way.

.. list-table::
   :header-rows: 1

   * - cause
     - mend
   * - ``lane_records`` freed a bank once the writer had left its slot
       (``slot_end``) or had started a slot of the other bank. A slot with no
       block in the lane never got ``slot_end``, and a writer waiting
       mid-slot for a block that never came got it only when a later block
       arrived. Both waited for a later slot to be written, which needed
       the other bank, so with both banks held by such slots nothing could
       free either.
     - the ingress sends the carrier's lane a slot close (a kind 3 word with
       ``lw_addr`` 1) when it takes a descriptor, after every code-block
       descriptor of the earlier slots and ahead of the carrier's next
       weight header and segment. The lane marks its held slots closed,
       and frees a closed slot's bank once no block of that weight bank
       waits in the circular buffer or as a complete symbol in the writer
       and no record of the slot is held (commit 7b6eb29, ``ID``
       0x44535206)

Two rules came with the mend. A ``slot_end`` counts only for a slot that
the writer started after the bank's header, because the writer may still
sit in a closed slot once its bank holds a newer header. The ingress fills
the banks in turn, so the bank with the newer header waits while the other
is held; with closes, a newer slot without records could otherwise be freed
first and the next weight message would overwrite the older slot's
weights (seen with the order removed, below). With that order two banks
never free in one cycle, so the register that held the second return is
gone, and the rule that took a never-started slot as left when the writer
started the newer slot is gone too, because the close always comes first.
A bank is still never freed while blocks of its slot can be written, so the
repairs of run 43 stand. Interface, Flow control states the rule, the order
and the hold of one more cycle after a segment header that directly follows
a descriptor; the ``dsr_lane`` section gives the close word.

Tests
-----

``given_up_slots`` (commits 0ac0609, 0df2530, aa45517) runs the three cases
of the defect on carriers 1 to 3: slots 20 and 21 each with one segment
discarded with ``CONTROL`` at 0xD and set back to 0xF; slots 20 and 21 sent
as descriptor and weight message alone; slot 20 with five code blocks (14
symbols on 48 PRBs, 16QAM) whose segment 0 is written and symbol 0 read,
and the rest of it and slot 21's segment discarded. A strobe for slot 21's
last symbol must get ``ref_miss``; slot 22's weight message must be taken
within 4 cycles of its descriptor, which the bench sends only once slot
20's bank is due back by the rule, and slot 22's four symbols must be read
with the model's REs. A bank monitor flags ``weight_ready`` 1, or a weight
message taken, while both banks are held by the rule, and ``weight_ready``
0 more than 100 cycles after a bank is due. The interface gives no time for
the return; the 100 cycles are those that ``bank_free`` allows after a
descriptor, and the RTL returned the banks 9 to 10 cycles after the
descriptor and 7 cycles after the strobe that dropped slot 20's records.

.. code-block:: text

   RTL 0x44535205 (commit f19001b), bench of aa45517 with its expected ID:
   ERROR cycle 1861: given_up_slots: carrier 1 has weight_ready 0 at cycle 1861, though
     slot 20's bank is due back since cycle 1860 (free from slot 21's descriptor, ...)
   ... weight_ready still 0, 20005 cycles after slot 22's descriptor
   errors: 6
   BENCH FAIL
   RTL 0x44535206:
   given_up_slots: case a, slot 22's weight message taken 1 cycles after its descriptor (bound 4, ...)
   20 strobes answered (17 read, 3 ref_miss), 1680 REs compared
   BENCH PASS

``bank_order`` encoded the superseded sentence of Flow control: a slot whose
segments were discarded held its bank until the next slot's first segment.
Its monitor now follows the new rule and the order of the banks (commit
f807d99); carrier 3 checks that ``weight_ready`` stays 0 for 1,000 cycles
while the older slot holds its bank, which carrier 2 checked under the old
rule. Its mutant of a lane that never takes a slot as skipped no longer
applies, because that rule is gone; it still fails on ``newest_bank`` stuck
at 1 and at 0. ``sensing_pause`` encodes only the sentence that still
stands and is unchanged.

Each new or changed check was seen failing on a scratch copy of the RTL
built outside the tree:

.. list-table::
   :header-rows: 1

   * - bad input
     - ``bank_order``
     - ``given_up_slots``
   * - RTL 0x44535205
     - fails
     - fails in all three cases
   * - order of the banks removed
     - fails (slot 50 read with wrong REs)
     - passes
   * - ``newest_bank`` stuck at 1
     - fails
     - passes
   * - ``newest_bank`` stuck at 0
     - fails
     - fails
   * - slot close never taken
     - fails
     - fails
   * - a closed bank freed while its records are held
     - fails
     - fails
   * - one bit of one RE of slot 22 in the case file
     - -
     - fails

Mutants of the new logic
------------------------

Twenty-nine mutants of the close logic were drawn by hand, one for each of
its decisions, and run as scratch copies against the repair tests and the
twelve runs of the sign-off bench, each to its first failure. Fifteen
passed every test with the bench above. Two tests were then added:

* ``given_up_slots`` now also sends slot 22's segments, slot 23 whole and
  slot 24's descriptor while slot 22 is still unread, and holds the
  readout for 1,000 cycles; slot 24's weights must wait for slot 22's bank,
  and slots 22 to 24 are read against the model (commit e4a5911). In the
  third case the writer still sits in slot 20 when slot 22's first block
  comes.
* ``close_contention`` (commits 1339ab7, 05eae25, b3f0fd4) keeps the lane
  bus busy with one code block of carrier 3, then queues carrier 0's eight
  weight words with carrier 2's messages behind them, in 48 trials of
  three kinds: carrier 2's descriptor, weights and next slot held unread;
  carrier 2 giving up a slot with carrier 1's weight header behind its
  descriptor; carrier 1's descriptor between carrier 2's descriptor and
  weights.

.. list-table::
   :header-rows: 1

   * - mutant
     - first failure with the final bench
   * - ``slot_end`` counted without ``started``; ``started`` kept over a
       header
     - ``given_up_slots: carrier 3 has weight_ready 1 while slots 22 and 23
       hold both weight banks``, then wrong REs in slot 22
   * - the weight header granted while its carrier's close waits
     - ``close_contention: carrier 2 has weight_ready 1 while slots 128 and
       129 hold both weight banks``
   * - the close loaded while the side-word register is full
     - ``lane 0 slot 44 symbol 0 RE 168 of 192: port 0 I -16560 Q 22442,
       expected I 13700 Q -8684``
   * - the close loaded over another side word
     - ``close_contention: carrier 2 has weight_ready 0 ... though slot
       160's bank is due back``
   * - the weight grant tests the close of the last message's carrier
     - ``close_contention: carrier 2 has weight_ready 1 while slots 192 and
       193 hold both weight banks``
   * - twelve more (the block and flush terms, their bank selects, closed
       kept over a header, a close taken as a header, ``younger`` removed
       or inverted, records ignored, the close for carrier 0 alone or
       never cleared, ``started`` never set)
     - fail ``given_up_slots``, ``bank_order`` or ``reset_edge``

Eight survive, each argued equivalent at the ports. This is reasoning, not
a proof:

* the close set at the descriptor's payload beat: it still reaches the lane
  ahead of the carrier's weight header and segments, which come after that
  beat, only later;
* a close lost when a second descriptor of the carrier comes in the cycle
  that the first close is loaded: nothing of that carrier passes between
  the two descriptors, so one close lands where the two would;
* every weight header also taken as a close: the header follows its
  descriptor's close, which has closed both banks already, and clears its
  own bank's mark;
* a segment granted while its carrier's close waits: only a slot whose
  weight message was not sent has such a segment, its blocks carry the
  bank of the slot before last, which the earlier close has freed or which
  its own records or blocks hold;
* the close allowed between the words of a segment descriptor or a weight
  message (three mutants): the close is then another carrier's, and on a
  busy bus it delays that word by at most one free bus cycle;
* a flushing symbol that holds either bank: a newer bank waits for the
  flushing older one anyway, and an older bank was freed by the close
  before the newer slot's blocks came, or was marked written;
* a close sent for a discarded descriptor too: it frees only slots that
  can get no more blocks, since the carrier's messages are discarded up to
  its next taken descriptor, whose own close frees the same bank.

The hold after a segment header
-------------------------------

``ready_hold`` (commits 5c273a9, 657a77c, f3d31ba) tests the hold of
``s_axis_tready`` that Flow control gives, 7 cycles after a segment header
and 8 after one that directly follows a descriptor. Carrier 3's large
blocks keep the lane bus busy with coded words while carriers 0 to 2 send
one-block slots whose headers follow their own descriptor with no weight
message between, another carrier's descriptor, two descriptors, a weight
message or a segment, released 0 to 149 cycles after a block's first
coded word, in 96 trials. Every low cycle of ``tready`` is charged to the
last segment header unless a weight word taken at the stream has not yet
reached its lane; the test fails on a charge over the bound, on a low
cycle with no header before it, and on a kind of header or a meeting with
a coded word that never happens. It runs in the repair build alone, which
reads the lanes' bus ports.

.. list-table::
   :header-rows: 1

   * - header after
     - headers
     - longest hold (bound)
     - holds that met a coded word
   * - its own descriptor
     - 24
     - 5 (8)
     - 13
   * - another carrier's descriptor
     - 72
     - 5 (8)
     - 8
   * - two other carriers' descriptors
     - 24
     - 5 (8)
     - 18
   * - a weight message
     - 107
     - 6 (7)
     - 17
   * - a segment
     - 87
     - 3 (7)
     - 5

It failed on a scratch copy of the RTL that holds a segment header 3
cycles longer before its first descriptor word (``carrier 0 segment header
of cycle 11270 after a weight message: tready low for 8 cycles ... bound
7``), and passes on the new RTL.

``make check-repairs`` passes its thirteen tests on the new RTL, and the
twelve runs of the sign-off bench pass.

What is weak
------------

* No test sends the next descriptor while a block of a given-up slot is
  still waiting to be written: ``given_up_slots`` waits until that block is
  written, and the lane's mutants that ignore waiting blocks fail on the
  slots that follow it instead.
* ``close_contention`` reaches its races only through the encoder's
  pattern of coded words: a probe inside the ingress saw them in a few of
  the 48 trials. If the encoder's timing changes, the test may stop
  reaching them and still pass. The bench cannot see them at the ports,
  because it also runs on the netlists.
* The bench's bank monitor samples ``weight_ready`` after the last weight
  header taken, so a round with a discarded weight header would read a
  false miss; no test has one.
* The 100-cycle return bound is the bench's choice; the interface gives
  no time for the return.
* ``ready_hold`` sees at most 3 coded words in a row on the lane bus, not
  the 4 of the derivation, and a header that follows its own descriptor
  never meets that descriptor's close, because ``carrier_ready`` holds the
  segment until the descriptor is derived (about 230 cycles); the 8-cycle
  case is reached only through other carriers' descriptors. Its excuse for
  waiting weight words also covers their cycles in the ingress, so it is a
  few cycles generous beside weight messages.
