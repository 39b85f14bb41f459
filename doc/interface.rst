Secunda-DSR interface
=====================

Secunda-DSR takes transport blocks, allocation descriptors and precoder
weights for four carriers on one AXI4-Stream input, and gives back the
precoded data resource elements (REs) of each data symbol when the echo
divider strobes for it. This document states what you see at the ports of
``dsr_top`` and of its two partitions, the message formats, the register map
and the reset rules. It is written so that a testbench can be built from it
alone.

Bit 0 is the least significant bit of every field. A field ``[a:b]`` of a
beat or word holds its value with bit ``b`` as the least significant bit.

Top-level ports
---------------

All ports except the ring ports are timed to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.125 GHz (889 ps)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to every clock
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous to every clock
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 48
     - scan chain inputs (see `Scan chains`_)
   * - ``scan_out``
     - out
     - 48
     - scan chain outputs
   * - ``sector_id``
     - in
     - 2
     - static sector number, selects the ring node address
   * - ``s_axis_tdata``
     - in
     - 128
     - stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - stream beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - stream beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a message
   * - ``s_axis_tkeep``
     - in
     - 16
     - valid bytes of the beat; only the last beat of a segment may be partial
   * - ``s_axis_carrier_ready``
     - out
     - 4
     - bit ``c``: carrier ``c`` can take one more code-block segment
   * - ``s_axis_weight_ready``
     - out
     - 4
     - bit ``c``: carrier ``c`` can take one more weight message
   * - ``echo_strobe``
     - in
     - 4
     - bit ``c``: one-cycle request for a data symbol of carrier ``c``
   * - ``echo_slot``
     - in
     - 32
     - slot tag of the requested symbol, bits ``[8c+7:8c]`` for carrier ``c``
   * - ``echo_symbol``
     - in
     - 16
     - symbol number (0 to 13) of the requested symbol, bits ``[4c+3:4c]``
   * - ``ref_data``
     - out
     - 256
     - precoded REs, lane ``l`` port ``p`` at bits ``[64l+32p+31:64l+32p]``,
       I in the low 16 bits and Q in the high 16 bits
   * - ``ref_valid``
     - out
     - 4
     - bit ``l``: ``ref_data`` of lane ``l`` holds an RE
   * - ``ref_first``
     - out
     - 4
     - bit ``l``: the RE is the first data RE of the symbol
   * - ``ref_last``
     - out
     - 4
     - bit ``l``: the RE is the last data RE of the symbol
   * - ``ref_miss``
     - out
     - 4
     - bit ``l``: one-cycle answer to a strobe whose symbol is not in the window
   * - ``ring_in_data``
     - in
     - 8
     - ring byte from the previous node, timed to ``ring_clk``
   * - ``ring_in_frame``
     - in
     - 1
     - high on every byte of a ring frame
   * - ``ring_out_data``
     - out
     - 8
     - ring byte to the next node, timed to ``ring_clk``
   * - ``ring_out_frame``
     - out
     - 1
     - high on every byte of a ring frame

Lane ``l`` serves carrier ``l``. Every output is driven from a register.
``s_axis_tready``, ``s_axis_carrier_ready``, ``s_axis_weight_ready`` and all
``ref_`` outputs are 0 while the core is in reset and in the cycle after it.

Input stream
------------

Messages
~~~~~~~~

A message is one header beat followed by its payload beats, with
``s_axis_tlast`` on its last beat. Bits outside the listed fields are
ignored. The header's common fields are:

=========== ========= ===================================================
bits        field     meaning
=========== ========= ===================================================
``[3:0]``   type      1 segment, 2 allocation descriptor, 3 weights;
                      any other value is discarded to its ``tlast``
``[5:4]``   carrier   carrier and lane number
``[15:8]``  slot      slot tag, counted modulo 256
=========== ========= ===================================================

Messages of one carrier come in this order for each slot: the allocation
descriptor, then the weight message, then the segments of code blocks 0 to
C-1. The sender interleaves the carriers freely at message boundaries,
but at full load the order decides which symbols are ready in time (see
`Real-time load`_).

Allocation descriptor
~~~~~~~~~~~~~~~~~~~~~

Two beats: the header and one payload beat. One descriptor describes the
one PDSCH allocation of its carrier in its slot, with contiguous PRBs and
symbols, two layers on ports 1000 and 1001, DMRS configuration type 1.

Header beat:

============== ============ ==============================================
bits           field        meaning
============== ============ ==============================================
``[35:16]``    tbs          transport block size A in bits, a size of TS 38.214 section 5.1.3.2
``[45:36]``    rate         target code rate R times 1024
``[47:46]``    qm_code      0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM (Qm 2 to 8)
``[49:48]``    rv           redundancy version
``[65:50]``    rnti         n_RNTI
``[75:66]``    n_id         data scrambling identity n_ID
``[95:76]``    tbs_lbrm     TBS_LBRM of TS 38.212 section 5.4.2.1, up to
                            2^20 - 1, which covers three layers of 256QAM
                            or four of 64QAM on 273 PRBs (larger values are
                            not supported)
============== ============ ==============================================

Payload beat:

============== ============= =============================================
bits           field         meaning
============== ============= =============================================
``[3:0]``      start_symbol  first allocated symbol
``[7:4]``      num_symbols   allocated symbols, 1 to 14
``[16:8]``     start_prb     first allocated PRB, 0 to 263
``[25:17]``    num_prb       allocated PRBs, 1 to 264
``[39:26]``    dmrs_mask     bit ``s``: symbol ``s`` holds DMRS
``[40]``       cdm_nodata    0: one CDM group without data, so the odd
                             subcarriers of a DMRS symbol carry data;
                             1: two groups, a DMRS symbol carries no data
``[41]``       ptrs_on       PT-RS present
``[42]``       ptrs_k        0: K = 2, 1: K = 4
``[44:43]``    ptrs_l        0: L = 1, 1: L = 2, 2: L = 4
``[48:45]``    ptrs_re       PT-RS subcarrier within its PRB (k_ref)
``[50:49]``    ptrs_rb       PT-RS PRB offset within K PRBs (k_ref^RB)
``[54:51]``    prg_shift     weight index of PRB ``n`` is ``n >> prg_shift``,
                             1 to 8
============== ============= =============================================

Data REs, G, the code-block parameters and the PT-RS symbols follow from
these fields as given in `Derived parameters`_.

Weight message
~~~~~~~~~~~~~~

A header and one payload beat for each weight word. Word ``i`` of the
message is written at weight index ``first + i``, and ``first`` +
``count`` is at most 256.

============== ============= =============================================
bits           field         meaning
============== ============= =============================================
``[19:16]``    last_symbol   last symbol of the slot's allocation
``[27:20]``    first         first weight index
``[36:28]``    count         number of payload beats, 1 to 256
============== ============= =============================================

A payload beat holds one 2x2 complex matrix W, where W[p][v] maps layer v
to port p. Each part is signed 16-bit with 14 fraction bits.

============== =================
bits           part
============== =================
``[15:0]``     Re W[0][0]
``[31:16]``    Im W[0][0]
``[47:32]``    Re W[0][1]
``[63:48]``    Im W[0][1]
``[79:64]``    Re W[1][0]
``[95:80]``    Im W[1][0]
``[111:96]``   Re W[1][1]
``[127:112]``  Im W[1][1]
============== =================

Segment
~~~~~~~

A header and the payload beats that carry code block ``cb`` of the slot's
transport block. The payload is the block's share of the transport block,
without any CRC: K' - L_CB bits for a block other than the last, and
K' - L_CB - L_TB bits for the last, where L_CB is 24 when C > 1 and 0
otherwise. The segment's first transport block bit is at bit 0 of the
first payload beat, and bits follow in order through bit 127 and on into
the next beat. ``s_axis_tkeep`` marks the valid bytes of
the last beat.

============== ============= =============================================
bits           field         meaning
============== ============= =============================================
``[22:16]``    cb            code-block index r, 0 to C-1
============== ============= =============================================

Flow control
~~~~~~~~~~~~

``s_axis_tready`` is high whenever the core is out of reset, except while
the ingress holds a segment or weight message whose carrier has no free
place (see below), while weight words wait for the lane bus, and for up to
7 cycles after each segment header, while its code-block descriptor goes to
the lane bus. The hold is up to 8 cycles when the segment header directly
follows a descriptor, because the descriptor's slot close for the lane
goes to the lane bus first. The sender should never rely on the first
kind of hold, because it stops all four carriers.

``s_axis_carrier_ready[c]`` is high when carrier ``c`` has a descriptor for
the slot, its lane has an unreserved circular-buffer bank and the encoder
has an unreserved information place. Accepting a segment header reserves
one of each. The output follows a reservation in the second cycle after the
header beat. Because the encoder's information places are shared, a header
of any carrier can change every carrier's output, so you must sample it at
least two cycles after the header of the previous segment of any carrier.
A descriptor counts until the carrier's next descriptor, so the output can
stay high after the slot's last segment.

``s_axis_weight_ready[c]`` is high when lane ``c`` has a free weight bank,
and you must sample it at least two cycles after the header of the
carrier's previous weight message. A weight bank is freed once the lane
has written or discarded every RE of its slot and holds no record of the
slot, that is once the slot's last symbol with data REs has been read
out, its record dropped, or the symbol discarded as it was written. A
slot that is not written to its end, because one of its messages was
discarded or not sent, has its bank freed once the carrier's next
descriptor has been taken, every code block of the slot that the lane
took has been written or discarded, and the lane holds no record of the
slot. The two banks are freed in the order of their weight messages, so
a bank waits while the bank of the carrier's previous slot is held.

Discarding
~~~~~~~~~~

The ingress discards, up to and including their ``tlast`` beat:

* every message of a carrier whose sensing is switched off in ``CONTROL``;
* segments and weight messages of a carrier that has had no descriptor since
  the last core reset;
* after a core reset, the beats up to and including the first ``tlast``,
  because the stream position is not known;
* messages of an unknown type.

A discarded message is counted in ``DROP_COUNT``.

Once a segment or weight message of a slot is discarded, every later
segment and weight message of its carrier is discarded too, up to the
carrier's next descriptor. The lane takes a slot's code blocks
in order, so the rest of the slot is never written after a gap. Symbols that
were written in full before the gap are read out as usual, and the slot's
other symbols are answered by ``ref_miss``. The discard leaves
``s_axis_carrier_ready`` as it was, so you can send the rest of the slot. The
carrier's next slot and the other carriers are not affected.

Derived parameters
------------------

The descriptor queue derives the following for each transport block, as in
TS 38.212 sections 5.2.2, 5.3.2, 5.4.2, 6.1.4 and 7.2, with the downlink's
limited-buffer rate matching (I_LBRM = 1).

* L_TB is 16 when A is at most 3,824, else 24. B = A + L_TB.
* Base graph 2 when A is at most 292, or A is at most 3,824 and
  ``rate`` is at most 686, or ``rate`` is at most 256; base graph 1
  otherwise.
* C, K', K_b, Z, K (22Z or 10Z) and N (66Z or 50Z) by the standard's
  segmentation.
* N_cb = min(N, floor(3 TBS_LBRM / (2C))).
* k_0 by the standard's table for ``rv``.
* G = 2 Q_m N_RE, where N_RE counts the data REs of all allocated symbols.
* E_r by the standard's formula with N_L = 2 and C' = C.

A symbol's data REs are its allocated subcarriers, less the even
subcarriers of a DMRS symbol (``cdm_nodata`` = 0) or all of them
(``cdm_nodata`` = 1), and less the PT-RS REs. PT-RS symbols are found by
the rule of TS 38.211 section 7.4.1.2.2 from the first allocated symbol,
``ptrs_l`` and ``dmrs_mask``. In a PT-RS symbol, relative PRB ``i`` of the
allocation holds PT-RS at subcarrier ``ptrs_re`` when ``i`` mod K equals
``ptrs_rb``.

Scrambling uses c_init = n_RNTI 2^15 + n_ID (codeword 0). Layer 0 takes
the even modulation symbols of the codeword and layer 1 the odd ones.

Echo strobes and the RE output
------------------------------

Normal operation
~~~~~~~~~~~~~~~~

Each lane writes the modulation indices of its data symbols into its
4,096-RE window, one RE a cycle, and keeps a record of each symbol (slot
tag, symbol number, place, length). A symbol is in the window once all its
data REs are written. A lane holds at most eight symbol records, and each
symbol starts on a new window word (four REs). Writing waits while the
window is full, and a complete symbol waits for its record while eight are
held. A symbol without data REs (a DMRS symbol with ``cdm_nodata`` = 1)
gets no record, so a strobe for it is answered by ``ref_miss``.

A strobe on ``echo_strobe[c]`` in cycle 0 asks for the symbol that
``echo_slot`` and ``echo_symbol`` name for carrier ``c``. Lane ``c`` drops
every record of an older symbol. Slot tags compare modulo 256: tag ``a`` is
older than ``b`` when ``(b - a) mod 256`` is 1 to 127. If a held record
is the requested symbol and it is in the window, the lane reads it out:
``ref_valid[c]`` is high in cycles 10 to 10 + n - 1 for its n data REs,
with no gap, ``ref_first[c]`` in cycle 10 and ``ref_last[c]`` in the last.
REs leave in increasing subcarrier order. ``ref_data`` has no defined value
while ``ref_valid`` is 0. Otherwise ``ref_miss[c]`` is high
in cycle 10 alone, ``MISS_COUNT`` counts it, and a symbol that was asked for
but not complete is freed and its remaining REs are discarded, together with
those of any older symbol, so that the next symbol is written in full.
A symbol is discarded whole, with no record, when one of its REs is
written while the symbol is at or older than the last strobe that the lane
took, hit or miss. A later strobe for an older symbol does not bring it
back.

Discarded REs pass through selection and the writer at one RE a cycle
once their blocks arrive, so the symbols after them are written only then.

Strobes of one carrier must be at least n + 16 cycles apart. A strobe that
comes while its lane still reads out is ignored and counted in
``OVERRUN_COUNT``. The strobes of different carriers are independent.

RE format
~~~~~~~~~

The modulation index of each layer is scrambled and mapped by TS 38.211
section 5.1. Each I or Q value is the standard's value times 2^14, rounded
half up, as signed 16-bit. The precoder computes, for port p,
y_p = W[p][0] x_0 + W[p][1] x_1 with full-precision products and sums,
adds 2^13, shifts right arithmetically by 14 and saturates to -32,768 to
32,767, for I and Q alike. The weight index of an RE is its absolute PRB
number shifted right by ``prg_shift``, from the bank that holds its slot's
weights.

Latency
~~~~~~~

The first RE, or ``ref_miss``, is at the port 10 cycles after the strobe
for every lane. The specification's bound is 13.

Real-time load
~~~~~~~~~~~~~~

A strobe finds its symbol only if the symbol's code blocks have been
encoded and written by then. For redundancy versions 1 to 3 the encoder
sends the columns of d up to the end of the selected span (see
`dsr_encoder`_), which at rv 2 and 3 is nearly all of N_cb, so its load
grows with ``tbs_lbrm`` and not with the code rate. Redundancy versions 1
and 2 never send more columns of a block than rv 3.

For redundancy versions 1 to 3 the block serves four full-band carriers in
real time up to ``tbs_lbrm`` 638,984 (two layers of 256QAM on 273 PRBs),
if you send the carriers' segments in turn or always the segment whose
symbol is needed first. A sender that prefers one carrier, or picks among
the ready carriers at random, can starve another and lose symbols at that
load. At ``tbs_lbrm`` 950,984 (three layers) the block serves rv 0 and rv 1
but not rv 2 or rv 3. Loads between those two values were not run.

The figures come from run 40, with a slot of 14 symbols on 264 PRBs on
each carrier, DMRS at symbol 0 (``cdm_nodata`` 0), 256QAM, ``rate`` 841
(65 code blocks of Z = 384), and the strobes of all four carriers in the
same cycle once a symbol period (10,045 cycles), from 30,000 cycles after
the stream starts. The sender obeyed every ready output.

======== ============ =========================================== ==============
rv       tbs_lbrm     sender order                                ``ref_miss``
======== ============ =========================================== ==============
3        638,984      carriers in turn                            0 of 56
3        638,984      segment whose symbol is needed first        0 of 56
3        638,984      random among the ready carriers             2 of 56
3        638,984      lowest-numbered ready carrier first         6 of 56, all
                                                                  of carrier 3
3        950,984      carriers in turn                            42 of 56
3        950,984      segment whose symbol is needed first        42 of 56
2        950,984      segment whose symbol is needed first        39 of 56
1        950,984      segment whose symbol is needed first        0 of 56
0        950,984      segment whose symbol is needed first        0 of 56
======== ============ =========================================== ==============

Lane bus and partition ports
----------------------------

Every data port of a partition is registered inside the partition with no
logic between pin and flop. ``core_clk``, ``core_rst_n``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out`` are exempt. The top passes a
registered copy of its synchronized core reset to each partition's
``core_rst_n``, which the partition uses as a synchronous reset. After
every rising edge of ``core_clk`` at which a partition's ``core_rst_n`` is
low, and after the first edge at which it is high again, the partition's
one-bit outputs are 0.

dsr_encoder
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``enc_job_valid``
     - in
     - 1
     - a code-block job is on ``enc_job_data`` this cycle
   * - ``enc_job_data``
     - in
     - 64
     - job fields (table below)
   * - ``enc_job_free``
     - out
     - 1
     - one-cycle pulse: an information place is free again
   * - ``enc_job_busy``
     - out
     - 1
     - high while a code block is being encoded
   * - ``enc_tb_valid``
     - in
     - 1
     - a segment payload beat is on ``enc_tb_data``
   * - ``enc_tb_data``
     - in
     - 128
     - payload beat, first bit at bit 0
   * - ``enc_tb_last``
     - in
     - 1
     - last payload beat of the segment
   * - ``enc_cw_valid``
     - out
     - 1
     - a coded word is on ``enc_cw_data``
   * - ``enc_cw_data``
     - out
     - 128
     - coded bits d_(128a) to d_(128a+127) of the circular buffer
   * - ``enc_cw_addr``
     - out
     - 8
     - word address a in the lane's circular-buffer bank
   * - ``enc_cw_lane``
     - out
     - 2
     - lane of the word
   * - ``enc_cw_last``
     - out
     - 1
     - last word of the code block

Job fields (``enc_job_data``):

============== ============= =============================================
bits           field         meaning
============== ============= =============================================
``[1:0]``      lane          carrier
``[2]``        bg2           1 for base graph 2
``[5:3]``      ils           lifting-set index i_LS
``[14:6]``     z             lifting size Z
``[28:15]``    kprime        K'
``[29]``       cb_crc        attach CRC24B (C > 1)
``[31:30]``    tb_crc        0 none, 1 CRC16, 2 CRC24A: attach after this
                             segment's payload (last block)
``[32]``       tb_first      first segment of the transport block
``[46:33]``    payload_bits  payload bits of this segment
``[53:47]``    columns       coded columns of d to send, 1 to 66
============== ============= =============================================

The top sends a job in the cycle before the segment's first payload beat,
and the segment's payload beats follow at up to one a cycle. It sends a job
only when the encoder has a free information place (two after reset; each
``enc_job_free`` pulse returns one). The encoder encodes its jobs in the
order received and never stalls its input. ``columns`` counts whole
Z-bit columns of d = (c_2Z, ..., c_(K-1), parity); filler bits are sent as
0. The descriptor queue sets it to ceil(min(N_cb, k_0 + E_r + K - K') / Z),
which covers every bit that selection reads, filler included. For some
blocks of redundancy versions 1 and 2 this is up to three columns more
than selection reaches, because the filler is counted whether or not the
selected span crosses it. The CRC state of a transport block runs across its segments and is kept
per carrier; ``tb_first`` clears it. Coded words leave at word addresses
0, 1, 2 and so on, each address once; the last word is padded with zeros.

dsr_lane
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``lw_valid``
     - in
     - 1
     - a bus word is on ``lw_data``
   * - ``lw_kind``
     - in
     - 2
     - 0 coded word, 1 code-block descriptor word, 2 weight word,
       3 weight header or slot close
   * - ``lw_addr``
     - in
     - 9
     - word address (below)
   * - ``lw_last``
     - in
     - 1
     - last coded word of a code block
   * - ``lw_data``
     - in
     - 128
     - bus word
   * - ``lw_bank_free``
     - out
     - 1
     - one-cycle pulse: a circular-buffer bank is free again
   * - ``lw_weight_free``
     - out
     - 1
     - one-cycle pulse: a weight bank is free again
   * - ``rd_valid``
     - in
     - 1
     - readout request (the strobe, two cycles later)
   * - ``rd_slot``
     - in
     - 8
     - requested slot tag
   * - ``rd_symbol``
     - in
     - 4
     - requested symbol number
   * - ``re_valid``
     - out
     - 1
     - ``re_data`` holds an RE
   * - ``re_first``
     - out
     - 1
     - first RE of the symbol
   * - ``re_last``
     - out
     - 1
     - last RE of the symbol
   * - ``re_miss``
     - out
     - 1
     - answer to a request whose symbol is not in the window
   * - ``re_overrun``
     - out
     - 1
     - pulse: a request came during a readout and was ignored
   * - ``re_data``
     - out
     - 64
     - port 0 at ``[31:0]``, port 1 at ``[63:32]``, I low

Coded words (kind 0) fill the lane's two circular-buffer banks in turn:
``lw_addr[7:0]`` is the word address and ``lw_last`` ends the block. The
top sends a code block to a lane only when it holds a bank credit (two
after reset; each ``lw_bank_free`` pulse returns one).

Code-block descriptors (kind 1) come as two words, ``lw_addr`` 0 then 1,
one descriptor for each code block in the same order as the blocks. A bank
is selected once it holds both its descriptor and its last word.

Descriptor word 0:

============== ============= =============================================
bits           field         meaning
============== ============= =============================================
``[19:0]``     e             E_r
``[34:20]``    k0            k_0
``[49:35]``    ncb           N_cb
``[64:50]``    fill_start    K' - 2Z, first filler position in d
``[79:65]``    fill_end      K - 2Z, first position after the filler
``[81:80]``    qm_code       as in the allocation descriptor
``[82]``       tb_first      first block of the transport block
``[83]``       wbank         weight bank of the slot
``[114:84]``   c_init        scrambler initial value
============== ============= =============================================

Descriptor word 1 carries the allocation of the slot, bits ``[54:0]`` as in
the allocation descriptor's payload beat, and the slot tag at
``[62:55]``.

Weight headers (kind 3, ``lw_addr[8]`` the bank, ``lw_addr[0]`` 0) carry
the slot tag at ``[7:0]`` and ``last_symbol`` at ``[11:8]``. Weight words
(kind 2) are written at ``lw_addr[7:0]`` of bank ``lw_addr[8]``. The top
assigns the banks of each lane in turn, and sends a weight message only
with a weight bank credit (two after reset; each ``lw_weight_free`` pulse
returns one), so the lane returns the banks in the order of their headers.

A slot close (kind 3 with ``lw_addr`` 1, ``lw_data`` unused) tells the lane
that the top has taken its carrier's next descriptor, so no code block of
an earlier slot follows. The top sends it after every code-block
descriptor of the earlier slots and ahead of the carrier's next weight
header and code-block descriptor.

The lane bus gives coded words priority; descriptor and weight words take
the other cycles, so the encoder never waits for the bus.

Readout requests reach the lane two cycles after the strobe at the top. The
lane's ``re_`` outputs are registered in the lane in cycle 9, and the top's
``ref_`` output register in cycle 10.

Register ring
-------------

Frames
~~~~~~

A frame is six bytes on consecutive ``ring_clk`` cycles with
``ring_in_frame`` high:

========= =================================================================
byte      contents
========= =================================================================
0         bit 7: 1 write, 0 read; bits ``[1:0]``: node address
1         register address
2 to 5    data, most significant byte first
========= =================================================================

The node passes every byte to ``ring_out_data`` and ``ring_out_frame`` one
``ring_clk`` cycle later. When the node address equals ``sector_id``, a
write takes bytes 2 to 5 into the register and passes them on unchanged,
and a read replaces bytes 2 to 5 with the register's value. Frames to other
nodes pass unchanged. A frame may start in the cycle after the previous
frame's byte 5. During a ring reset the node drives
``ring_out_frame`` and ``ring_out_data`` to 0, so a frame that meets the
reset is cut, and the sender must repeat it. Writes to read-only or unknown addresses are ignored;
reads of unknown addresses return 0.

Registers
~~~~~~~~~

======== ================== ===== ==========================================
address  name               reset meaning
======== ================== ===== ==========================================
0x00     ``ID``             -     0x44535206 (read-only)
0x01     ``CONTROL``        0xF   bits ``[3:0]``: sensing on, per carrier,
                                  bits ``[31:4]`` read 0
0x02     ``MISS_COUNT``     0     ``ref_miss`` answers, 8 bits a carrier
0x03     ``OVERRUN_COUNT``  0     ignored strobes, 8 bits a carrier
0x04     ``DROP_COUNT``     0     discarded messages
0x05     ``ENC_BITS``       0     coded words sent by the encoder, times 128
0x06     ``ENC_CYCLES``     0     cycles with a code block in the encoder
======== ================== ===== ==========================================

Counters saturate. ``MISS_COUNT`` and ``OVERRUN_COUNT`` hold carrier ``c``
at bits ``[8c+7:8c]``. ``DROP_COUNT`` and ``ENC_CYCLES`` are 32 bits wide.
``ENC_BITS`` steps by 128 and stops at 0xFFFFFF80. Registers 0x02 to 0x06
are counted in the core domain.
The ring node exchanges values with the core in repeated four-phase
handshakes: each round carries ``CONTROL`` to the core and a snapshot of
the counters back. A read therefore returns a value at most 64
``ring_clk`` cycles old, and whether it sees an update made within that
time is free. A write to ``CONTROL`` reaches the core within 64
``ring_clk`` cycles, and so does the ring's value after either reset. The
core's copy of ``CONTROL`` is 0xF after a core reset.

Counting and sensing
~~~~~~~~~~~~~~~~~~~~

``MISS_COUNT`` and ``OVERRUN_COUNT`` count an event of carrier ``c`` only
while bit ``c`` of the core's copy of ``CONTROL`` is set. The lane signals
an event to the top for one cycle, and the core's event register takes
it at the end of that cycle together with the sensing bit of the same
cycle. A miss answer that is high on ``ref_miss[c]`` in cycle n is
therefore counted when the core's copy holds bit ``c`` set in cycle
n - 1, because the output register of ``ref_miss`` takes the same
signal at the same edge. An ignored strobe is sampled the same way, a
fixed number of cycles after the strobe. Because a write to
``CONTROL`` reaches the core's copy within 64 ``ring_clk`` cycles,
whether an event within that time of the write is counted is free.
``ref_miss``, the readout and the ignored strobe itself do not depend on
the sensing bit.

Counter clears
~~~~~~~~~~~~~~

A ring write to a counter clears it while traffic runs.

================== ==========================================================
written register   what is cleared
================== ==========================================================
``MISS_COUNT``     the count of carrier ``c`` for each bit ``c`` of
                   ``[3:0]`` that is 1, as in ``CONTROL``
``OVERRUN_COUNT``  the count of carrier ``c`` for each bit ``c`` of
                   ``[3:0]`` that is 1
``DROP_COUNT``     the register, whatever the data
``ENC_BITS``       the register, whatever the data
``ENC_CYCLES``     the register, whatever the data
================== ==========================================================

Bits ``[31:4]`` of a write to ``MISS_COUNT`` or ``OVERRUN_COUNT`` are
ignored, and a write with ``[3:0]`` at 0 clears nothing. The write frame
passes on the ring unchanged, as every write does.

The node holds each clear until the next handshake round starts, and that
round carries it to the core. The core clears the counter at the
``core_clk`` edge at which it takes the round's snapshot, within 64
``ring_clk`` cycles of the ``ring_clk`` edge that takes byte 5 of the
write. Outside resets, every write clears each counter that it names
exactly once.

* A read between the write and the clear returns the count without the
  clear. The round that takes the clear brings back the count up to the
  clearing edge, and later rounds the count since. A read whose byte 2
  comes more than 128 ``ring_clk`` cycles after the write returns only
  events counted after the clear.
* An event that reaches the counter at the clearing edge is counted after
  the clear: the counter holds 1 (``ENC_BITS`` reads 128), and the
  snapshot of that round does not hold the event. No event is lost and
  none is counted twice.
* A saturated counter is cleared in the same way and counts again.
* Writes whose clears wait in the node when a round starts are carried by
  that one round: each counter that any of them names is cleared once, at
  one edge. A write taken in the ``ring_clk`` cycle that starts a round,
  or while a round is under way, waits for the next round. The bound of
  64 ``ring_clk`` cycles holds for each write.
* A ring reset drops every clear that waits in the node. A clear that the
  round under way carries is taken if the core took that round before the
  reset ended the request. The carried clears have no reset and change
  only when a round starts, so the core takes a clear whole or not at
  all. Whether a clear written within 64 ``ring_clk``
  cycles before the ring reset begins is taken is therefore free. One
  written earlier has been taken, and a write in the first frame after
  the ring reset ends is taken within the bound.
* A core reset clears every counter and leaves the node's clears as they
  are. A clear that the core has not taken when the core reset begins is
  taken after the reset ends, within 64 ``ring_clk`` cycles of its end,
  and clears what was counted since. The core may also take again the
  round that the core reset interrupted, if it took it before. Whether an
  event within 64 ``ring_clk`` cycles after the core reset ends is counted
  is therefore free when a clear was written within 64 ``ring_clk`` cycles
  before the core reset began, or while it lasted.

The minimum reset lengths are those of the base layers. At those lengths
each side's synchronizer has settled before the other side starts a new
round, so a clear is never carried by two rounds.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - the whole core: ingress, queues, encoder, lanes, echo timing, the
       output register, the core counters and the core half of the ring
       crossing
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node, ``CONTROL`` and the ring half of the crossing; the
       core keeps its copy of ``CONTROL``

Both resets may be asserted at any time, alone or together, and release in
any order. Each reset pin is synchronized in its own clock domain, and the
logic sees the synchronized reset change only at a rising edge of its clock,
so every output changes only at an edge, during a reset as at any other
time. A reset takes effect at the second rising edge of its clock after the
pin falls and ends at the second rising edge after the pin rises.

Count the rising edges of ``core_clk`` after the fall of ``core_rst_n`` as
edge 1, 2 and so on. The core reset takes effect at edge 2, or at edge 3
when the pin falls less than a setup time before edge 1. At that edge
``s_axis_tready``, both ready outputs and every ``ref_`` output fall to 0,
and they stay 0 until the reset ends, so no port accepts a transfer while
the core is in reset. Up to edge 2 the ready outputs hold their earlier
values, so a beat that meets ``s_axis_tready`` at 1 at edge 1 or edge 2
completes its transfer, but the reset discards it together with the rest
of its message.
Strobes from edge 1 on are ignored. A strobe in the cycle that follows the
core reset's end is taken, and tready rises in that cycle or the next. A
ring frame whose first byte is in the ``ring_clk`` cycle that follows the
ring reset's end is taken. After a ring reset alone the core goes on with
its traffic, and ring reads return reset values until the next copy. A
core reset alone ends every readout at once, clears every window and
queue, and leaves the ring's registers as they were.

Scan chains
-----------

Each chain stays in one clock domain and holds at most 1,000 flops. The
top's ``scan_in`` and ``scan_out`` bits are assigned as follows.

==================== ==========================================
bits                 chains
==================== ==========================================
``[6:0]``            the top's own core-domain chains
``[7]``              the top's ring-domain chain
``[15:8]``           encoder chains 0 to 7
``[8l+23:8l+16]``    lane ``l`` chains 0 to 7
==================== ==========================================

Each partition declares ``scan_in[7:0]`` and ``scan_out[7:0]``. The
reset synchronizers are on no chain.

A test pattern shifts with ``scan_en`` and ``test_mode`` at 1, then sets
``scan_en`` (and ``test_mode``, for a functional capture) to 0, gives one
capture edge and sets them back to 1 before it shifts out. The flops read
both controls only after a fan-out tree that is timed for eleven core
periods, so no edge of ``core_clk`` or ``ring_clk`` may come within
9.779 ns (11 x 889 ps) after either control changes. At the 100 MHz shift
clock this means one idle shift period around each change. The scan
capture check (``make check-scan``) asserts this rule in its testbench and
compares each unloaded chain with the capture of the synthesized netlist
from the same loaded state.
