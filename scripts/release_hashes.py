#!/usr/bin/env python3
"""Release hashes of the hand-off files."""

import argparse
import hashlib
import os
import struct
import sys

# GDSII records whose twelve 2-byte integers are dates
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
END_LIBRARY = 0x04


def fail(message):
    print(f"release hashes: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


# Drop the SPEF's date line
# The writer stamps the time of writing, so two equal extractions differ there.
def spef_content(data, path):
    lines = data.split(b"\n")
    dated = [index for index, line in enumerate(lines[:20]) if line.startswith(b"*DATE ")]
    if len(dated) != 1:
        fail(f"{path} has {len(dated)} *DATE lines in its header, not one")
    del lines[dated[0]]
    return b"\n".join(lines), "*DATE line left out"


# Zero the GDS's library and cell dates
def gds_content(data, path):
    content = bytearray(data)
    offset, dated, ended = 0, 0, False
    while offset < len(content):
        if len(content) - offset < 4:
            fail(f"{path} ends inside a record header at byte {offset}")
        length, record = struct.unpack(">HB", bytes(content[offset:offset + 3]))
        if length < 4 or offset + length > len(content):
            fail(f"{path} has a record of length {length} at byte {offset}")
        if record in DATED_RECORDS:
            if length != 28:
                fail(f"{path} has a {DATED_RECORDS[record]} record of length {length} at byte {offset}")
            content[offset + 4:offset + 28] = bytes(24)
            dated += 1
        offset += length
        if record == END_LIBRARY:
            ended = True
            break
    if not ended:
        fail(f"{path} has no ENDLIB record")
    if any(content[offset:]):
        fail(f"{path} holds data after its ENDLIB record")
    return bytes(content[:offset]), f"dates of {dated} BGNLIB and BGNSTR records zeroed"


# Drop the checkout's folder from a netlist's source attributes
# Synthesis names each RTL file by its absolute path, so two equal
# netlists from two checkouts differ there.
def netlist_content(data, path, root):
    prefix = root.rstrip("/").encode() + b"/"
    count = data.count(prefix)
    if count == 0:
        fail(f"{path} never names the checkout folder {root}")
    return data.replace(prefix, b""), f"{count} paths made relative to {root}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--root", help="checkout folder to drop from Verilog netlists' source attributes")
    args = parser.parse_args()
    print("# file\tbytes\tsha256\tsha256 without dates or paths\tnote")
    for path in args.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        with open(path, "rb") as source:
            data = source.read()
        if path.endswith(".spef"):
            content, note = spef_content(data, path)
        elif path.endswith(".gds"):
            content, note = gds_content(data, path)
        elif path.endswith(".v") and args.root:
            content, note = netlist_content(data, path, args.root)
        else:
            content, note = data, "no date in the file"
        print(f"{path}\t{len(data)}\t{hashlib.sha256(data).hexdigest()}\t"
              f"{hashlib.sha256(content).hexdigest()}\t{note}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
