"""Consistency check of the generated cases"""

import argparse
import pathlib
import sys

import numpy as np

from . import modulation, slot, window
from .resources import Allocation

ROOT = pathlib.Path(__file__).resolve().parent.parent


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def parse_stream(folder):
    """Split stream.hex at tlast and return (first beat, [(keep, data)]) per message."""
    messages = []
    current = []
    start = 0
    for index, beat in enumerate(read_hex(folder / "stream.hex")):
        current.append((field(beat, 128, 16), field(beat, 0, 128)))
        if field(beat, 144, 1):
            messages.append((start, current))
            current = []
            start = index + 1
    if current:
        raise ValueError("stream ends inside a message")
    return messages


def allocation(word):
    return Allocation(
        start_symbol=field(word, 0, 4), num_symbols=field(word, 4, 4), start_prb=field(word, 8, 9),
        num_prb=field(word, 17, 9), dmrs_mask=field(word, 26, 14), cdm_nodata=field(word, 40, 1),
        ptrs_on=field(word, 41, 1), ptrs_k=field(word, 42, 1), ptrs_l=field(word, 43, 2),
        ptrs_re=field(word, 45, 4), ptrs_rb=field(word, 49, 2), prg_shift=field(word, 51, 4))


def signed(value):
    return value - (1 << 16) if value & 0x8000 else value


def rebuild_slots(folder, errors):
    """Decode the stream alone into slots, in the order of their descriptors."""
    slots = {}
    order = []
    index_lines = read_hex(folder / "messages.hex")
    parsed = parse_stream(folder)
    if len(index_lines) != len(parsed):
        errors.append(f"messages.hex has {len(index_lines)} lines, stream has {len(parsed)} messages")
    for line, (start, beats) in zip(index_lines, parsed):
        header = beats[0][1]
        kind, carrier, tag = field(header, 0, 4), field(header, 4, 2), field(header, 8, 8)
        cb = field(header, 16, 7) if kind == 1 else 0
        expected = (start, len(beats), kind, carrier, tag, cb)
        listed = (field(line, 0, 32), field(line, 32, 16), field(line, 48, 4), field(line, 52, 2),
                  field(line, 54, 8), field(line, 62, 7))
        if expected != listed:
            errors.append(f"message at beat {start}: stream gives {expected}, messages.hex {listed}")
        key = (carrier, tag)
        if kind == 2:
            item = slot.Slot(carrier=carrier, tag=tag, tbs=field(header, 16, 20), rate=field(header, 36, 10),
                             qm=modulation.QM_CODES[field(header, 46, 2)], rv=field(header, 48, 2),
                             rnti=field(header, 50, 16), n_id=field(header, 66, 10),
                             tbs_lbrm=field(header, 76, 20), alloc=allocation(beats[1][1]), weights={})
            item.bits = []
            item.segments = []
            slots[key] = item
            order.append(key)
        elif kind == 3:
            first, count = field(header, 20, 8), field(header, 28, 9)
            if count != len(beats) - 1:
                errors.append(f"weight message of slot {tag}: count {count}, {len(beats) - 1} beats")
            for i, (_, data) in enumerate(beats[1:]):
                slots[key].weights[first + i] = [signed(field(data, 16 * k, 16)) for k in range(8)]
        elif kind == 1:
            item = slots[key]
            if cb != len(item.segments):
                errors.append(f"slot {tag}: segment {cb} out of order")
            bits = []
            for keep, data in beats[1:]:
                valid = bin(keep).count("1")
                if keep != (1 << valid) - 1:
                    errors.append(f"slot {tag} segment {cb}: tkeep 0x{keep:04x} is not contiguous")
                bits.extend((data >> i) & 1 for i in range(8 * valid))
            item.segments.append(len(bits))
            item.bits.extend(bits)
            if field(line, 69, 1):
                item.bits = np.array(item.bits, dtype=np.uint8)
        else:
            errors.append(f"unknown message type {kind}")
    return [slots[key] for key in order]


def check_case(folder):
    errors = []
    items = rebuild_slots(folder, errors)
    symbol_lines = read_hex(folder / "symbols.hex")
    re_lines = read_hex(folder / "res.hex")
    counts = read_hex(folder / "counts.hex")
    beats = sum(len(beats) for _, beats in parse_stream(folder))
    if counts != [beats, len(read_hex(folder / "messages.hex")), len(symbol_lines), len(re_lines)]:
        errors.append(f"counts.hex {counts} does not match the files")

    # recompute every slot from what the stream carries
    position = 0
    for item in items:
        if len(item.bits) != item.tbs:
            errors.append(f"slot {item.tag}: segments carry {len(item.bits)} bits for TBS {item.tbs}")
            continue
        params, symbols = slot.build(item)
        if item.segments != params["payloads"]:
            errors.append(f"slot {item.tag}: segment sizes {item.segments[:3]} against {params['payloads'][:3]}")
        for entry in symbols:
            if position >= len(symbol_lines):
                errors.append(f"slot {item.tag}: symbols.hex ends early")
                break
            line = symbol_lines[position]
            position += 1
            first = field(line, 26, 32)
            listed = (field(line, 0, 8), field(line, 8, 4), field(line, 12, 2), field(line, 14, 12))
            if listed != (item.tag, entry["symbol"], item.carrier, len(entry["res"])):
                errors.append(f"slot {item.tag} symbol {entry['symbol']}: symbols.hex has {listed}")
                continue
            stored = np.array(re_lines[first:first + len(entry["res"])], dtype=np.uint64)
            if not np.array_equal(stored, entry["res"]):
                errors.append(f"slot {item.tag} symbol {entry['symbol']}: "
                              f"{int(np.count_nonzero(stored != entry['res']))} REs differ")
    if position != len(symbol_lines):
        errors.append(f"symbols.hex has {len(symbol_lines) - position} lines that no slot explains")
    return len(items), errors


def check_window(errors):
    """Drop rules on a short script of writes and strobes."""
    lane = window.LaneWindow()
    for tag, symbol in [(254, 2), (254, 3), (255, 2), (0, 2), (0, 3), (1, 5)]:
        lane.write(tag, symbol, 10)
    lane.records[-1].complete = False
    steps = [
        ((254, 3), (254, 3)),   # drops (254, 2), reads (254, 3)
        ((254, 3), None),       # already read out
        ((0, 2), (0, 2)),       # drops (255, 2) across the wrap of the tag
        ((0, 1), None),         # older than the head: miss, head kept
        ((0, 3), (0, 3)),
        ((1, 5), None),         # not complete: miss and freed
        ((1, 5), None),
    ]
    for request, expected in steps:
        answer = lane.strobe(*request)
        got = None if answer is None else (answer.tag, answer.symbol)
        if got != expected:
            errors.append(f"window: strobe {request} gave {got}, expected {expected}")
    if lane.misses != 4 or lane.records:
        errors.append(f"window: {lane.misses} misses and {len(lane.records)} records left, expected 4 and 0")

    # Slot 10 is 128 slots behind 138 and not older, slot 11 is 127 behind
    # and older, so the strobe for 138 drops slot 11 alone. A symbol that
    # a strobe has passed gets no record.
    lane = window.LaneWindow()
    for tag, symbol in [(10, 0), (10, 1), (11, 0), (11, 1)]:
        lane.write(tag, symbol, 10)
    steps = [
        ((138, 0), None),       # drops slot 11, keeps slot 10
        ((10, 0), (10, 0)),     # read out from behind the head
        ((11, 0), None),        # dropped by the strobe for 138
    ]
    for request, expected in steps:
        answer = lane.strobe(*request)
        got = None if answer is None else (answer.tag, answer.symbol)
        if got != expected:
            errors.append(f"window: strobe {request} gave {got}, expected {expected}")
    # The strobe for (11, 0) dropped (10, 1); (11, 0) is written after it
    lane.write(11, 0, 10)
    lane.write(11, 1, 10)
    if [(record.tag, record.symbol) for record in lane.records] != [(11, 1)]:
        errors.append(f"window: records {[(r.tag, r.symbol) for r in lane.records]}, expected (11, 1) alone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()
    failed = 0
    passed = 0
    errors = []
    check_window(errors)
    print(f"window drop rules: {'ok' if not errors else 'FAILED'}", flush=True)
    failed += bool(errors)
    passed += not errors
    for message in errors:
        print(f"  {message}")
    folders = sorted(p for p in pathlib.Path(args.cases).iterdir() if p.is_dir())
    if not folders:
        print("no cases found")
        return 1
    for folder in folders:
        count, errors = check_case(folder)
        status = "ok" if not errors else f"FAILED ({len(errors)} errors)"
        print(f"{folder.name}: {count} slots rebuilt from the stream, {status}", flush=True)
        for message in errors[:10]:
            print(f"  {message}")
        failed += bool(errors)
        passed += not errors
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
