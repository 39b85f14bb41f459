"""Compare two GDS streams with their creation and access dates left out"""

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry twelve 2-byte date fields
DATED = {0x0102, 0x0502}


def digest(path):
    text = open(path, "rb").read()
    hasher = hashlib.sha256()
    position = 0
    records = 0
    while position < len(text):
        if position + 4 > len(text):
            sys.exit(f"gds_compare: {path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HH", text[position:position + 4])
        if length < 4 or position + length > len(text):
            sys.exit(f"gds_compare: {path} has a record of length {length} at byte {position}")
        record = text[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(24) + record[28:]
        hasher.update(record)
        position += length
        records += 1
        if kind == 0x0400:
            break
    if kind != 0x0400:
        sys.exit(f"gds_compare: {path} has no ENDLIB record")
    return hasher.hexdigest(), records


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py FIRST.gds SECOND.gds")
    first, second = (digest(path) for path in sys.argv[1:])
    print(f"gds_compare: {sys.argv[1]}: {first[1]} records, {sys.argv[2]}: {second[1]} records")
    if first[0] != second[0]:
        sys.exit("gds_compare: FAIL, the streams differ beyond their dates")
    print("gds_compare: PASS, the streams are equal but for their dates")


if __name__ == "__main__":
    main()
