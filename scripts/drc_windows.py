#!/usr/bin/env python3
"""Distinct DRC windows over several sign-off draws"""

import glob
import os
import statistics
import sys

import klayout.db as db

COLUMNS = 21
ROWS = 31


# Find the window that a clip covers
# Each clip keeps the die's outline and the supply straps whole, so the
# window is taken from the median centre of every layer's shapes.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise SystemExit(f"drc_windows: {path} holds no shapes")
    x, y = statistics.median(xs), statistics.median(ys)
    column = int(x / (die.width() / COLUMNS))
    row = int(y / (die.height() / ROWS))
    return column, row


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: drc_windows.py DRC_FOLDER...")
    union = set()
    for folder in sys.argv[1:]:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            raise SystemExit(f"drc_windows: no window clips in {folder}")
        windows = {window_of(path) for path in clips}
        if len(windows) != len(clips):
            raise SystemExit(f"drc_windows: {folder}: {len(clips)} clips map to {len(windows)} windows")
        new = len(windows - union)
        union |= windows
        print(f"{folder}: {len(clips)} windows, {new} not drawn before, {len(union)} in all")
    print(f"distinct windows: {len(union)} of {COLUMNS * ROWS}")


if __name__ == "__main__":
    main()
