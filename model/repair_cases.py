"""Testbench cases of the repair and throughput tests"""

import argparse
import pathlib
import re
import sys

import numpy as np

from . import cases, gen_cases, tbs
from .cases import Builder, Case, dmrs, re_per_prb
from .resources import Allocation

COMMAND = "python3 -m model.repair_cases"

# Slots of the strobe-edge case, enough for a bisection of 13 steps and the repeats at the edge
EDGE_SLOTS = 20

# Equal slots of the half-discard case, one for each halving of the bench's 4,096-cycle range of strobe offsets
HALF_DISCARD_TRIALS = 12

# Three layers of 256QAM on 273 PRBs, and two
LBRM_THREE_LAYERS = tbs.lbrm_size(273, 3, 8)
LBRM_TWO_LAYERS = tbs.lbrm_size(273, 2, 8)


def select_wrap():
    b = Builder(2001, 40)
    b.add(2, 2, 99, 3, Allocation(0, 5, 0, 138, 0), size=3752, tbs_lbrm=999708)
    b.add(0, 4, 602, 0, Allocation(0, 12, 0, 114, 0), size=16392, tbs_lbrm=1048575)
    notes = ("Interleaver rows whose start in the circular buffer, before the reduction modulo N_cb - F, "
             "lies at or above 32,768: rv 3 with k0 16,512 and rows of 16,560 bits on BG2, and rv 0 with "
             "rows of 16,416 bits on BG1.")
    return Case("select_wrap", "bit selection with row starts past 32,768 before the wrap, on BG2 and BG1",
                b.slots, False, notes)


def strobe_edge():
    b = Builder(2002, 48)
    alloc = Allocation(0, 4, 0, 264, 0, prg_shift=2)
    size = tbs.from_allocation(re_per_prb(alloc), alloc.num_prb, 602, 2)
    for _ in range(EDGE_SLOTS):
        b.add(0, 2, 602, 0, alloc, size=size)
    notes = ("Each slot has four full-band QPSK symbols of 3,168 REs, one code block each, so that a symbol "
             "and the one after it do not fit the window together.")
    return Case("strobe_edge", f"{EDGE_SLOTS} slots of four full-band symbols on carrier 0", b.slots, False, notes)


def sensing_gap():
    b = Builder(2003, 64)
    b.add(1, 4, 900, 0, Allocation(0, 14, 0, 68, 0, prg_shift=2))
    b.add(1, 4, 600, 0, Allocation(2, 3, 100, 8, 0, prg_shift=1))
    b.tag = 80
    b.add(3, 6, 700, 0, Allocation(1, 4, 40, 24, 0, prg_shift=1))
    b.add(3, 2, 500, 0, Allocation(3, 2, 0, 6, 0, prg_shift=1))
    notes = ("Carrier 1 loses segment 1 of nine to sensing switched off, carrier 3 its weight message. "
             "The next slot of each carrier is complete.")
    return Case("sensing_gap", "a slot of each of carriers 1 and 3 that loses a message to sensing, then a whole slot",
                b.slots, False, notes)


def older_tag():
    b = Builder(2004, 10)
    for _ in range(2):
        b.add(1, 4, 500, 0, Allocation(0, 2, 20, 2, 0, prg_shift=1))
    b.tag = 250
    for _ in range(2):
        b.add(2, 4, 500, 0, Allocation(0, 2, 20, 2, 0, prg_shift=1))
    return Case("older_tag", "two slots of two small symbols on lane 1 (tags 10, 11) and lane 2 (tags 250, 251)",
                b.slots, False)


def bank_free():
    b = Builder(2005, 10)
    for round_number in range(5):
        b.tag = 10 if round_number < 4 else 13
        for _ in range(3):
            b.add(round_number % 4, 4, 500, 0, Allocation(0, 4, 20, 2, 0, prg_shift=1))
    notes = ("Five rounds of three slots, on carriers 0 to 3 and then 0 again: slot tags 10 to 12, and 13 to "
             "15 in the last round.")
    return Case("bank_free", "rounds of three slots of four small symbols", b.slots, False, notes)


def bank_reuse():
    b = Builder(2007, 60)
    for _ in range(3):
        b.add(2, 4, 500, 0, Allocation(0, 4, 20, 2, 0, prg_shift=1))
    notes = ("Slots 60, 61 and 62 of carrier 2 have the same PRBs and prg_shift, so that slot 62's weights "
             "overwrite every weight index that slot 60 reads if they take its bank.")
    return Case("bank_reuse", "three slots of four symbols on 2 PRBs of carrier 2 (tags 60 to 62)", b.slots, False,
                notes)


# Slot of 14 symbols without DMRS or PT-RS at rv 0
def full_slot(b, carrier, tag, num_prb, qm, rate, bits=None):
    b.tag = tag
    return b.add(carrier, qm, rate, 0, Allocation(0, 14, 0, num_prb, 0, prg_shift=2), bits=bits)


def half_discard():
    b = Builder(2008, 60)
    full_slot(b, 0, 70, 72, 4, 578)
    full_slot(b, 1, 60, 100, 2, 200)
    full_slot(b, 2, 60, 61, 6, 689)
    alloc = Allocation(0, 14, 0, 60, 0, prg_shift=2)
    size = tbs.from_allocation(re_per_prb(alloc), alloc.num_prb, 694, 4)
    bits = b.rng.integers(0, 2, size, dtype=np.uint8)
    for index in range(HALF_DISCARD_TRIALS + 2):
        full_slot(b, 3, 60 + index, 60, 4, 694, bits=bits)
    full_slot(b, 0, 60, 120, 8, 800)
    notes = ("Every slot has 14 symbols without DMRS or PT-RS at rv 0. Code block 2 of carrier 0's slot 70 "
             "(72 PRBs, C = 7) starts on the first RE of symbol 4, block 1 of carrier 1's slot 60 (100 PRBs, "
             "C = 4) on RE 600 of symbol 3 and block 5 of carrier 2's slot 60 (61 PRBs, C = 10) on the last RE "
             f"of symbol 6. Carrier 3 has {HALF_DISCARD_TRIALS + 2} equal slots (tags 60 to "
             f"{61 + HALF_DISCARD_TRIALS}, 60 PRBs, C = 7, the same transport block) whose block 1 starts on "
             "symbol 2. The last slot, tag 60 of carrier 0, fills 120 PRBs.")
    return Case("half_discard", "slots of 14 symbols whose code blocks end at chosen REs of a symbol", b.slots,
                False, notes)


# Carrier, tag of the slot read before the pause, first tag after it and (PRBs, symbols, Qm) of the six slots
# after it, for each sensing-pause variant in the bench's order
SENSING_VARIANTS = [
    (0, 100, 44, [(2, 4, 4)] * 6),
    (1, 100, 44, [(6, 3, 6)] * 6),
    (2, 100, 44, [(12, 2, 2)] * 6),
    (3, 100, 44, [(2, 1, 4), (6, 2, 6), (24, 2, 2), (2, 4, 8), (12, 3, 4), (36, 1, 2)]),
    (0, 150, 94, [(2, 6, 8)] * 6),
    (1, 150, 94, [(24, 2, 4)] * 6),
    (2, 150, 94, [(6, 4, 2)] * 6),
    (3, 150, 94, [(12, 3, 6)] * 6),
]


def sensing_pause():
    b = Builder(2009, 100)
    for carrier, read_tag, first_tag, sizes in SENSING_VARIANTS:
        b.tag = read_tag
        b.add(carrier, 4, 500, 0, Allocation(0, 2, 20, 2, 0, prg_shift=1))
        b.tag = first_tag
        for num_prb, num_symbols, qm in sizes:
            b.add(carrier, qm, 500, 0, Allocation(0, num_symbols, 30, num_prb, 0, prg_shift=1))
    notes = ("Eight variants, two a carrier. Each has a slot that is read before sensing pauses (tag 100, "
             "then 150) and six slots after the pause whose tags compare as older (44 to 49, which are 300 "
             "to 305 modulo 256, then 94 to 99).")
    return Case("sensing_pause", "a read slot, then six slots of older tags, in eight variants of sizes",
                b.slots, False, notes)


# (symbols, Qm) of the slots that follow the lead-in slot on each carrier of the bank-order case
BANK_ORDER_SLOTS = [(4, 4), (3, 6), (2, 2), (4, 8)]


def bank_order():
    b = Builder(2010, 20)
    for carrier, first_tag, lead in [(0, 20, 0), (1, 30, 1), (2, 40, 0), (3, 50, 1)]:
        b.tag = first_tag
        for num_symbols, qm in [(2, 4)] * lead + BANK_ORDER_SLOTS:
            b.add(carrier, qm, 500, 0, Allocation(0, num_symbols, 20, 2, 0, prg_shift=1))
    notes = ("Four slots on each carrier, all on the same 2 PRBs and prg_shift, so that a slot's weights "
             "overwrite every weight index of a slot that still holds the same bank. Carriers 1 and 3 "
             "first have a lead-in slot (tags 30 and 50), so that their four slots start on the other "
             "weight bank than those of carriers 0 and 2. The first of the four slots of carriers 2 and 3 "
             "(tags 40 and 51) loses its segments to sensing switched off.")
    return Case("bank_order", "four slots of small symbols on each carrier, two of them after a lead-in slot",
                b.slots, False, notes)


# PRBs of the three small slots (tags 20 to 22) on each carrier of the given-up case
GIVEN_UP_PRBS = [2, 5, 7]


def given_up_slots():
    b = Builder(2011, 20)
    for carrier, lead in [(1, 0), (2, 1)]:
        b.tag = 20 - lead
        for _ in range(lead):
            b.add(carrier, 4, 500, 0, Allocation(0, 4, 20, 2, 0, prg_shift=1))
        for num_prb in GIVEN_UP_PRBS:
            b.add(carrier, 4, 500, 0, Allocation(0, 4, 20, num_prb, 0, prg_shift=1))
    b.tag = 20
    b.add(3, 4, 694, 0, Allocation(0, 14, 0, 48, 0, prg_shift=2))
    for num_prb in GIVEN_UP_PRBS[1:]:
        b.add(3, 4, 500, 0, Allocation(0, 4, 20, num_prb, 0, prg_shift=1))
    for carrier in range(1, 4):
        b.tag = 23
        for _ in range(2):
            b.add(carrier, 4, 500, 0, Allocation(0, 4, 20, GIVEN_UP_PRBS[-1], 0, prg_shift=1))
    notes = ("Slots 20 to 24 on carriers 1 to 3, symbols 0 to 3 on 2 to 7 PRBs with one code block each, except "
             "slot 20 of carrier 3, which has 14 symbols on 48 PRBs in 16QAM (C = 5), so that its block 0 fills "
             "symbols 0 and 1 and part of symbol 2. Carrier 2 first has a lead-in slot (tag 19), so that its "
             "slots 20 and 21 start on the other weight bank than those of carriers 1 and 3. Slots 23 and 24 "
             "have the PRBs of slot 22, so that slot 24's weights overwrite every weight index of slot 22 if "
             "they take its bank. Slots 23 and 24 come last in the file, to leave the draws of the other slots as "
             "they were.")
    return Case("given_up_slots", "two slots whose segments never reach the lane, then three slots, on carriers 1 to 3",
                b.slots, False, notes)


# Trials of each of the three kinds in the close-contention case, each with one code block of carrier 3
CONTENTION_TRIALS = 16

# Weight words of carrier 0's slots in the close-contention case
CONTENTION_WEIGHT_WORDS = 8


def close_contention():
    b = Builder(2012, 100)
    for _ in range(2):
        b.add(3, 8, 200, 0, Allocation(0, 14, 0, 264, 0, prg_shift=2))
    b.tag = 40
    for _ in range(3 * CONTENTION_TRIALS):
        b.add(0, 2, 300, 0, Allocation(0, 1, 0, 2 * CONTENTION_WEIGHT_WORDS, 0, prg_shift=1))
    b.tag = 120
    for _ in range(6 * CONTENTION_TRIALS):
        b.add(2, 4, 500, 0, Allocation(0, 2, 20, 2, 0, prg_shift=1))
    b.tag = 0
    for _ in range(2 * CONTENTION_TRIALS):
        b.add(1, 4, 500, 0, Allocation(0, 1, 20, 2, 0, prg_shift=1))
    notes = (f"Carrier 3 has two slots (tags 100 and 101) of 14 symbols on 264 PRBs in 256QAM at rate 200 (C = 34 "
             f"each), whose blocks keep the lane bus busy with coded words. Carrier 0 has {3 * CONTENTION_TRIALS} slots "
             f"(tags 40 on) of one QPSK symbol on {2 * CONTENTION_WEIGHT_WORDS} PRBs, whose weight messages have "
             f"{CONTENTION_WEIGHT_WORDS} words. Carrier 2 has {6 * CONTENTION_TRIALS} slots (tags 120 on) of two "
             f"symbols on 2 PRBs, and carrier 1 has {2 * CONTENTION_TRIALS} slots (tags 0 on) of one symbol on 2 PRBs.")
    return Case("close_contention", "descriptors and weights of carriers 1 and 2 behind weights that wait for a busy lane bus",
                b.slots, False, notes)


# Rounds of the ready-hold case, each with four header patterns
HOLD_ROUNDS = 24


def ready_hold():
    b = Builder(2013, 100)
    for _ in range(2):
        b.add(3, 8, 948, 0, Allocation(0, 7, 0, 264, 0, prg_shift=2))
        b.add(3, 8, 200, 0, Allocation(0, 14, 0, 264, 0, prg_shift=2))
    for carrier, first_tag, slots in [(0, 0, 3), (1, 60, 2), (2, 120, 2)]:
        b.tag = first_tag
        for _ in range(slots * HOLD_ROUNDS):
            b.add(carrier, 4, 500, 0, Allocation(0, 1, 20, 24, 0, prg_shift=1))
    notes = (f"Carrier 3 has four slots (tags 100 to 103) on 264 PRBs in 256QAM, in turn 7 symbols at rate 948 "
             f"(C = 39) and 14 at rate 200 (C = 34), whose blocks keep the lane bus busy with coded words. "
             f"Carriers 0, 1 and 2 have {3 * HOLD_ROUNDS}, {2 * HOLD_ROUNDS} and {2 * HOLD_ROUNDS} slots (tags 0, 60 "
             f"and 120 on) of one 16QAM symbol on 24 PRBs with one code block of nine payload beats. The bench sends "
             f"carrier 2's slots without their weight messages.")
    return Case("ready_hold", "segment headers behind descriptors and weights while coded words keep the lane bus busy",
                b.slots, False, notes)


def throughput(rv, tbs_lbrm):
    b = Builder(2006, 96)
    alloc = Allocation(0, 14, 0, 264, dmrs(0), cdm_nodata=0, prg_shift=2)
    for carrier in range(4):
        b.add(carrier, 8, 841, rv, alloc, size=540776, tbs_lbrm=tbs_lbrm)
    return Case(f"throughput_rv{rv}_lbrm{tbs_lbrm}",
                f"four full-band 256QAM slots of 14 symbols, rate 841, rv {rv}, TBS_LBRM {tbs_lbrm}",
                b.slots, True)


def lbrm():
    return cases.lbrm(repairs=True)


def small_alloc():
    return cases.small_alloc(repairs=True)


NAMED = [select_wrap, strobe_edge, sensing_gap, older_tag, bank_free, bank_reuse, half_discard, sensing_pause, bank_order,
         given_up_slots, close_contention, ready_hold, lbrm, small_alloc]


def make_case(name):
    for make in NAMED:
        if make.__name__ == name:
            return make()
    match = re.fullmatch(r"throughput_rv([0-3])_lbrm([0-9]+)", name)
    if match and int(match.group(2)) < 1 << 20:
        return throughput(int(match.group(1)), int(match.group(2)))
    raise SystemExit(f"unknown case {name}")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("names", nargs="+")
    args = parser.parse_args(argv)
    for name in args.names:
        case = make_case(name)
        print(f"{case.name}: building {len(case.slots)} slots", flush=True)
        totals = gen_cases.write_case(case, args.out, COMMAND)
        print(f"{case.name}: wrote {args.out / case.name}/ with {totals['beats']} beats, {totals['messages']} "
              f"messages, {totals['symbols']} symbols, {totals['res']} REs", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
