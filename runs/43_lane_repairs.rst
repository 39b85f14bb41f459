Run 43: two repairs of the lane and their tests
===============================================

Two defects of the lane partition gave wrong REs at ``ref_data`` in legal
operation of the RTL whose ``ID`` reads 0x44535204. Both are reached when
a strobe names a symbol older than the lane's previous strobe, which the
modulo-256 tag compare produces whenever sensing on a carrier pauses while
its slot tags move on by 128 to 255 slots. Run 41 listed the first as a
weakness found by reading and took the interface's strobe rules to exclude
it; they do not.

Both were mended at their cause in commit eb8cf8c (``ID`` 0x44535205), and
the top's bench (``tb/dsr_top_tb.patch``) has three new tests, in commit
e4e0b25. Each failed on the lane RTL before the mend (commit 48bc017, with
the bench of e4e0b25 and its expected ``ID`` set back to 0x44535204), and
``make check-repairs`` passes all nine tests on the mended RTL.

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - a weight bank freed at its header while its slot's symbols could
       still be written and read
     - ``lane_records`` freed a bank once its slot's last symbol was at or
       older than the latest request, taking for granted that the symbol
       would be discarded as it was written. A later request for an older
       symbol moved that mark back, so the slot was written, recorded and
       read from a bank that the next slot's weights had overwritten.
     - the writer reports where it starts and leaves each slot; a bank is
       freed once the writer has left its slot and no live record has the
       bank. A slot that the writer never starts, because its blocks were
       all discarded or not sent, is left when the writer starts the slot
       of the newer weight header. The bank and last-symbol compares are
       gone.
   * - a symbol read out after losing its first REs
     - ``lane_window`` decided the drop afresh for every RE against the
       latest request. When a request for an older symbol came in
       mid-symbol, the REs after it were stored from the symbol's first
       word and the record was pushed with the full length.
     - once an RE of the symbol being written is dropped, the drop holds to
       the end of the symbol, and it gets no record

The other places where the lane frees space or decides the fate of a symbol
were read for the same fault. The window's free space follows the held
drop. The record test in the cycle of a request (``push_kept``) and the
drop in the flush state act after all of the symbol's REs are written. The
circular-buffer banks are freed by the writer after a block's last RE, and
selection and readout do not read the requests. The interface states the
new rules in its sections Flow control (when a weight bank is freed) and
Normal operation (a symbol is discarded whole, and a later strobe for an
older symbol does not bring it back).

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - what it does and checks
     - first failure before the mend
   * - ``bank_reuse``
     - the reported sequence on carrier 2: strobe for slot 100, slot 60's
       descriptor and weights, strobe for slot 55, slots 60 and 61, slot
       62's descriptor and weights, then strobes for slot 60's symbols and
       later slots 61 and 62. ``weight_ready`` must stay 0 and slot 62's
       weights untaken until the readout of slot 60's last symbol starts,
       and must return within 16 cycles of its last RE; every RE compared
     - ``carrier 2 has weight_ready 1 at cycle 389 while slot 60's bank
       holds symbols still to be read``, then all 96 REs of slot 60 wrong
       (``slot 60 symbol 0 RE 0 of 24: port 0 I 19018 Q -2193, expected I
       32767 Q -1757``)
   * - ``half_discard``
     - a strobe back behind a slot of 14 symbols whose REs are being
       discarded: at a held block that starts on a symbol's first RE, in
       mid-symbol (RE 600 of 1,200) and on its last RE (731 of 732); one
       cycle either side of the write of a symbol's first RE, found by a
       bisection over equal slots (offsets 451 and 452); and with the slot
       sent whole on 120 PRBs. A symbol that lost REs must miss, every
       later one must be read with the model's REs
     - ``slot 60 symbol 3 ... ref_valid/first/last/miss 1100, expected
       0001`` (mid-symbol), the same on the last RE and one RE in, and
       ``slot 60 symbol 3 RE 0 of 1440: port 0 I -7508 Q -6455, expected I
       1787 Q -4539`` with the slot sent whole
   * - ``sensing_pause``
     - a slot read out, ``CONTROL`` bit c cleared and set with no strobe,
       six slots whose tags compare as older (44 to 49, or 94 to 99 after
       150), in eight variants of sizes, held slots and strobe orders. Each
       strobe is judged by a model of the records, the eight-record limit
       and the weight banks, which also holds ``weight_ready`` to the banks
       that the rules leave free
     - variants 0, 2, 3, 4 and 7: ``variant 0, carrier 0 took slot 46's
       weight message while both weight banks hold slots whose symbols can
       still be read``, then ``slot 44 symbol 1 RE 0 of 24: port 0 I 18780
       Q 2185, expected I 7687 Q -15518``

The test log of the RTL before the mend::

   select_wrap: PASS in 3 s
   strobe_edge: PASS in 36 s
   sensing_gap: PASS in 4 s
   older_tag: PASS in 0 s
   bank_free: PASS in 2 s
   reset_edge: PASS in 1 s
   bank_reuse: FAIL in 0 s
   half_discard: FAIL in 32 s
   sensing_pause: FAIL in 8 s
   check-repairs: 3 failed

On the mended RTL all nine passed (bank_reuse 1 s, half_discard 29 s,
sensing_pause 9 s, 1 min 35 s with the build). The sign-off bench on commit
eb8cf8c (``make bench``: lock, design, bench, coverage and mutants) passed,
bench 16 of 16 items in 189 s and mutants 2 of 2, with one survivor named,
in the saturating counter, as in run 42. ``bank_free``, the test of run
41's bank repair, still passes, so a slot whose last symbol was asked for
before its data came still gets its bank back once that symbol has been
discarded.

The per-bank slot and last-symbol registers and their compares are gone,
and the slot marks and the held drop are added. Sign-off's synthesis count
of the lane stays at 21,596 cells (1.2 GHz: 22,152 to 21,716), and its
timed endpoints fall from 16,508 to 16,420 (run 44).

What is weak
------------

* ``half_discard`` holds a block to place the strobe, except in its round
  with the slot sent whole, which is checked for its shape (misses first,
  then exact reads), not against a symbol worked out in advance. Strobes 2
  to 17 REs into a symbol are not reached, and the placement one RE in
  rests on equal slots having equal timing.
* ``sensing_pause`` spaces its strobes 400 cycles apart only where no block
  arrived between them, so its first strobe meets a held slot, not a
  running stream, and its model leaves out a full window.
* ``bank_reuse`` holds ``weight_ready`` low up to the first RE of the last
  readout: the mended lane frees the bank two cycles before the last RE
  reaches the port, and the interface gives no cycle for it.
* Sign-off's mutants check runs the sign-off bench, not these tests, so
  the new logic's mutants are judged by the sign-off runs alone.
