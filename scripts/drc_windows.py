#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off's draws judged, read from their window files."""

import glob
import os
import sys

import klayout.db as db

DIE_WIDTH, DIE_HEIGHT = 216.864, 166.86
COLUMNS, ROWS = 22, 17


def grid_index(lows, highs, pitch):
    # A window file holds its clip, about 0.6 um of halo beyond the window, and whole shapes that cross
    # the clip, so each side is matched to a grid line and the sides vote
    votes = {}
    for edge in lows:
        index = round((edge + 0.6) / pitch)
        if abs(edge + 0.6 - index * pitch) < 0.2:
            votes[index] = votes.get(index, 0) + 1
    for edge in highs:
        index = round((edge - 0.6) / pitch) - 1
        if abs(edge - 0.6 - (index + 1) * pitch) < 0.2:
            votes[index] = votes.get(index, 0) + 1
    if not votes:
        return None
    return max(votes, key=votes.get)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    lows_x, highs_x, lows_y, highs_y = [], [], [], []

    # Layers that run across the die in one direction tell nothing in that direction
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() <= 12.5:
            lows_x.append(box.left)
            highs_x.append(box.right)
        if box.height() <= 12.5:
            lows_y.append(box.bottom)
            highs_y.append(box.top)
    column = grid_index(lows_x, highs_x, DIE_WIDTH / COLUMNS)
    row = grid_index(lows_y, highs_y, DIE_HEIGHT / ROWS)
    if column is None or row is None:
        sys.exit(f"drc_windows: no window edge in {path}")
    return column, row


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py DRC_FOLDER...")
    judged = set()
    for folder in sys.argv[1:]:
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window files in {folder}")
        windows = {window_of(path) for path in files}
        if len(windows) != len(files):
            sys.exit(f"drc_windows: {len(files)} files in {folder} give {len(windows)} windows")
        print(f"{folder}: {len(windows)} windows")
        judged |= windows
    print(f"distinct windows: {len(judged)} of {COLUMNS * ROWS}")
    for row in range(ROWS - 1, -1, -1):
        print("".join("#" if (column, row) in judged else "." for column in range(COLUMNS)))


if __name__ == "__main__":
    main()
