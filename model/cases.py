"""Testbench cases"""

from dataclasses import dataclass

import numpy as np

from . import slot as slot_model
from . import stream, tbs
from .resources import Allocation

WEIGHT_ONE = 1 << 14

# TBS_LBRM for a 264-PRB carrier, two layers and the 256QAM table
FULL_BAND_LBRM = tbs.lbrm_size(264, 2, 8)


@dataclass
class Case:
    name: str
    summary: str
    slots: list
    interleaved: bool
    notes: str = ""


class Builder:
    """Hands out slot tags in order and draws every random value from one seed."""

    def __init__(self, seed, first_tag):
        self.rng = np.random.default_rng(seed)
        self.tag = first_tag
        self.slots = []

    def weights(self, alloc, extreme=False):
        first = alloc.start_prb >> alloc.prg_shift
        last = (alloc.start_prb + alloc.num_prb - 1) >> alloc.prg_shift
        table = {}
        for index in range(first, last + 1):
            if extreme:
                parts = self.rng.choice([-WEIGHT_ONE, WEIGHT_ONE], size=8)
            else:
                parts = self.rng.integers(-WEIGHT_ONE, WEIGHT_ONE + 1, size=8)
            table[index] = [int(v) for v in parts]
        return table

    def add(self, carrier, qm, rate, rv, alloc, size=None, tbs_lbrm=FULL_BAND_LBRM, bits=None,
            extreme=False):
        if size is None:
            size = tbs.from_allocation(re_per_prb(alloc), alloc.num_prb, rate, qm)
        if bits is None:
            bits = self.rng.integers(0, 2, size, dtype=np.uint8)
        new = slot_model.Slot(
            carrier=carrier, tag=self.tag, tbs=size, rate=rate, qm=qm, rv=rv,
            rnti=int(self.rng.integers(1, 0xFFF0)), n_id=int(self.rng.integers(0, 1024)),
            tbs_lbrm=tbs_lbrm, alloc=alloc, weights=self.weights(alloc, extreme), bits=bits)
        self.tag = (self.tag + 1) % 256
        self.slots.append(new)
        return new


def re_per_prb(alloc):
    """N'_RE of TS 38.214 section 5.1.3.2 with no overhead."""
    total = 12 * alloc.num_symbols
    for symbol in alloc.symbols():
        if alloc.is_dmrs(symbol):
            total -= 12 if alloc.cdm_nodata else 6
    return total


def dmrs(*symbols):
    return sum(1 << s for s in symbols)


def workload():
    b = Builder(1001, 0x10)
    for _ in range(2):
        b.add(0, 8, 948, 0, Allocation(2, 3, 0, 264, dmrs(2), cdm_nodata=0, prg_shift=2))
        b.add(1, 6, 772, 0, Allocation(2, 2, 32, 200, dmrs(2), cdm_nodata=0, ptrs_on=1, ptrs_k=0,
                                       ptrs_l=0, ptrs_re=5, ptrs_rb=1, prg_shift=3))
        b.add(2, 4, 616, 0, Allocation(4, 3, 100, 120, 0, prg_shift=1))
        b.add(3, 2, 449, 0, Allocation(3, 2, 0, 264, dmrs(3), cdm_nodata=0, prg_shift=4))
    return Case("workload", "four carriers interleaved message by message, large allocations", b.slots, True)


def basic():
    b = Builder(1002, 0x20)
    plans = [
        # carrier, Qm, rate, rv, allocation
        (0, 2, 308, 0, Allocation(2, 2, 10, 8, dmrs(2), cdm_nodata=1)),
        (1, 2, 602, 1, Allocation(2, 3, 0, 60, dmrs(2), cdm_nodata=0, prg_shift=2)),
        (2, 4, 434, 2, Allocation(5, 2, 100, 6, 0, prg_shift=1)),
        (3, 4, 754, 3, Allocation(2, 3, 200, 10, dmrs(2), cdm_nodata=0, prg_shift=3)),
        (0, 6, 517, 1, Allocation(1, 2, 40, 8, 0, prg_shift=2)),
        (1, 6, 873, 2, Allocation(3, 2, 250, 14, 0, prg_shift=1)),
        (2, 8, 666, 3, Allocation(4, 2, 0, 4, 0, prg_shift=1)),
        (3, 8, 948, 0, Allocation(2, 3, 120, 12, dmrs(2), cdm_nodata=1, prg_shift=4)),
        (0, 8, 797, 2, Allocation(6, 2, 255, 9, 0, prg_shift=8)),
        (1, 4, 378, 3, Allocation(0, 1, 7, 3, 0, prg_shift=1)),
    ]
    for carrier, qm, rate, rv, alloc in plans:
        b.add(carrier, qm, rate, rv, alloc)
    return Case("basic", "one carrier at a time, every Qm, rv 0 to 3, BG1 and BG2", b.slots, False)


def crc_edges():
    b = Builder(1003, 0x40)
    b.add(0, 6, 700, 0, Allocation(2, 2, 0, 20, 0), size=3824)
    b.add(1, 6, 700, 0, Allocation(2, 2, 0, 20, 0), size=3840)
    b.add(2, 6, 600, 0, Allocation(2, 2, 0, 24, 0), size=3824)
    b.add(3, 8, 800, 0, Allocation(2, 2, 0, 28, 0), size=8424)
    b.add(0, 8, 800, 1, Allocation(2, 2, 0, 28, 0), size=8456)
    b.add(1, 8, 800, 2, Allocation(2, 2, 0, 27, 0), size=8192)
    notes = ("TBS 8,424 fills one BG1 block exactly (B = K' = K = 8,448, no filler) but is not a size that the "
             "procedure of TS 38.214 section 5.1.3.2 produces. The nearest sizes it produces are 8,192 (C = 1) "
             "and 8,456 (C = 2), and both are included.")
    return Case("crc_edges", "CRC16 against CRC24A at 3,824 and 3,840 bits, one against two blocks at 8,424",
                b.slots, False, notes)


def ptrs_dmrs():
    b = Builder(1004, 0x60)
    plans = [
        (0, 4, 500, Allocation(0, 12, 3, 6, dmrs(2), cdm_nodata=0, ptrs_on=1, ptrs_k=0, ptrs_l=0,
                               ptrs_re=0, ptrs_rb=0, prg_shift=1)),
        (1, 6, 600, Allocation(0, 14, 20, 8, dmrs(2, 3), cdm_nodata=1, ptrs_on=1, ptrs_k=1, ptrs_l=1,
                               ptrs_re=7, ptrs_rb=3, prg_shift=2)),
        (2, 2, 400, Allocation(0, 14, 1, 5, dmrs(2, 11), cdm_nodata=0, ptrs_on=1, ptrs_k=0, ptrs_l=2,
                               ptrs_re=11, ptrs_rb=1, prg_shift=1)),
        (3, 8, 800, Allocation(4, 6, 100, 7, dmrs(4), cdm_nodata=1, ptrs_on=1, ptrs_k=1, ptrs_l=0,
                               ptrs_re=3, ptrs_rb=2, prg_shift=3)),
        (0, 6, 650, Allocation(1, 12, 9, 6, dmrs(2, 7, 11), cdm_nodata=0, ptrs_on=1, ptrs_k=0, ptrs_l=1,
                               ptrs_re=4, ptrs_rb=1, prg_shift=1)),
        (1, 4, 450, Allocation(2, 10, 40, 9, dmrs(2, 3, 8, 9), cdm_nodata=0, ptrs_on=1, ptrs_k=1, ptrs_l=2,
                               ptrs_re=9, ptrs_rb=0, prg_shift=2)),
    ]
    for carrier, qm, rate, alloc in plans:
        b.add(carrier, qm, rate, 0, alloc)
    return Case("ptrs_dmrs", "PT-RS with K of 2 and 4 and L of 1, 2 and 4, DMRS symbols with and without data",
                b.slots, False)


def lbrm(repairs=False):
    b = Builder(1005, 0x80)
    narrow_lbrm = tbs.lbrm_size(32, 2, 6)
    alloc = Allocation(2, 8, 0, 32, dmrs(2), cdm_nodata=0, prg_shift=1)
    size = tbs.from_allocation(re_per_prb(alloc), alloc.num_prb, 948, 6)
    bits = b.rng.integers(0, 2, size, dtype=np.uint8)
    for rv in range(4):
        b.add(2, 6, 948, rv, alloc, size=size, tbs_lbrm=narrow_lbrm, bits=bits)

    short = Allocation(3, 3, 60, 12, 0, prg_shift=2)
    bits = b.rng.integers(0, 2, 2024, dtype=np.uint8)
    for rv in range(4):
        b.add(1, 4, 600, rv, short, size=2024, tbs_lbrm=3000, bits=bits)

    # Interleaver rows that start at 32,768 or above before the reduction modulo N_cb - F
    notes = ("The first four slots carry one transport block in rv 0 to 3 with TBS_LBRM for a bandwidth part "
             "of at most 32 PRBs, two layers and the 64QAM table. The last four carry one BG2 block with "
             "TBS_LBRM set to 3,000, below what the standard's rule gives, to reach N_cb < N on a short block.")
    if repairs:
        b.add(2, 2, 99, 3, Allocation(0, 5, 0, 138, 0), size=3752, tbs_lbrm=999708)
        b.add(0, 4, 602, 0, Allocation(0, 12, 0, 114, 0), size=16392, tbs_lbrm=1048575)
        notes = notes.replace("The last four", "The next four") + (
            " The last two, with N_cb = N, have interleaver rows that start at 32,768 or above before the "
            "reduction modulo N_cb - F: rv 3 on BG2 with k0 16,512 and rows of 16,560 bits, and rv 0 on BG1 "
            "with rows of 16,416 bits.")
    return Case("lbrm", "retransmissions rv 0 to 3 with N_cb < N on BG1 and BG2", b.slots, False, notes)


def small_alloc(repairs=False):
    b = Builder(1006, 0xA0)
    # Keep the PRBs and prg_shift of every slot the same, so that slot n + 2
    # writes the very weight indices that slot n still reads from that bank.
    for index in range(4):
        alloc = Allocation(0, 14, 30, 10, dmrs(2, 11), cdm_nodata=1, prg_shift=1)
        b.add(1, 4 + 2 * (index % 2), 553, index % 4, alloc)
    # Give lane 0 two slots of eight data symbols without DMRS, for strobes that skip symbols
    for index in range(2):
        b.add(0, 4 + 2 * index, 553, 0, Allocation(0, 8, 30, 10, 0, prg_shift=1))
    # Repeat a tiny block several times over, so that selection crosses the filler and then wraps
    b.add(2, 2, 20, 0, Allocation(0, 4, 0, 10, 0, prg_shift=1))
    summary = ("10 PRBs by 12 data symbols in four slots in a row, new weights every slot,"
               " two slots of 8 symbols on carrier 0 and one repeated block on carrier 2")
    if repairs:
        # Give lane 3 two slots for a strobe 128 tags after the first, then three slots for the weight banks
        for _ in range(2):
            b.add(3, 4, 500, 0, Allocation(0, 2, 20, 2, 0, prg_shift=1))
        for _ in range(3):
            b.add(3, 4, 500, 0, Allocation(0, 4, 20, 2, 0, prg_shift=1))
        summary = summary.replace(" and one repeated", ", one repeated") + " and five slots of 2 PRBs on carrier 3"
    return Case("small_alloc", summary, b.slots, False)


def misc():
    b = Builder(1007, 0xFA)
    for index in range(3):
        b.add(0, 6, 719, 0, Allocation(2, 2, 10 * index, 24, dmrs(2), cdm_nodata=0, prg_shift=2))
        b.add(1, 4, 658, index, Allocation(3, 2, 100, 20, 0, prg_shift=1))
        b.add(2, 8, 885, 0, Allocation(2, 2, 200, 16, 0, prg_shift=3), extreme=index == 1)
        b.add(3, 2, 526, 0, Allocation(1, 2, 0, 30, dmrs(1), cdm_nodata=1 - index % 2, prg_shift=1))
    return Case("misc", "moderate slots on all four carriers for resets and misses, slot tags wrap past 255",
                b.slots, True)


ALL = [workload, basic, crc_edges, ptrs_dmrs, lbrm, small_alloc, misc]


def run(case):
    """Return [(slot, params, symbols, messages)] in the order the slots were built."""
    results = []
    for item in case.slots:
        params, symbols = slot_model.build(item)
        results.append((item, params, symbols, stream.slot_messages(item, params)))
    return results
