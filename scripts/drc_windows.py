#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off's draws judged, read from their window files."""

import argparse
import glob
import multiprocessing
import os
import sys

import klayout.db as db

DIE_WIDTH, DIE_HEIGHT = 216.864, 166.86
COLUMNS, ROWS = 22, 17


class WindowError(Exception):
    pass


# Metal layers of the stack (M1 to M7 in the kit's layer map); the cells' front-end layers are left out
METALS = (19, 20, 30, 40, 50, 60, 70)
# The window's own metal must outweigh that of any other window by this much
MARGIN = 1.2


def grid_index(lows, highs, pitch):
    # Each side of a layer's extent that lies about 0.6 um beyond a grid line votes for that line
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


def edge_vote(layout, top):
    # Layers that run across the die in one direction tell nothing in that direction
    lows_x, highs_x, lows_y, highs_y = [], [], [], []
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
    return grid_index(lows_x, highs_x, DIE_WIDTH / COLUMNS), grid_index(lows_y, highs_y, DIE_HEIGHT / ROWS)


def window_of(path):
    # A window file holds its clip, about 0.6 um of halo beyond the window, and whole shapes that cross
    # the clip (straps and macro shapes that run on across the die, stray pieces of cells). The window
    # is the grid cell that holds the most metal area: long shapes add to a row or a column, the
    # window's own metal to the window alone.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    pitch_x, pitch_y = DIE_WIDTH / COLUMNS, DIE_HEIGHT / ROWS
    areas = {}
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in METALS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        box = region.bbox().to_dtype(layout.dbu)
        if box.empty():
            continue
        for column in range(max(0, int(box.left / pitch_x)), min(COLUMNS - 1, int(box.right / pitch_x)) + 1):
            for row in range(max(0, int(box.bottom / pitch_y)), min(ROWS - 1, int(box.top / pitch_y)) + 1):
                cell = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
                area = region.area(cell.to_itype(layout.dbu))
                if area:
                    areas[(column, row)] = areas.get((column, row), 0) + area
    ranked = sorted(areas.items(), key=lambda item: -item[1])
    if not ranked:
        raise WindowError(f"drc_windows: no metal in {path}")
    if len(ranked) > 1 and ranked[0][1] < MARGIN * ranked[1][1]:
        # Two windows hold about as much metal (a sparse window beside a macro or the die's edge): the
        # sides of the layers' extents, which lie about 0.6 um beyond the window, decide between them
        vote = edge_vote(layout, top)
        if vote not in (ranked[0][0], ranked[1][0]):
            raise WindowError(f"drc_windows: {path} holds as much metal in window {ranked[1][0]} as in "
                              f"{ranked[0][0]}, and the sides of its layers point to {vote}")
        return vote
    return ranked[0][0]


def windows_of(folder):
    # The windows of one folder, and the files that could not be placed on the grid
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        return folder, set(), [f"drc_windows: no window files in {folder}"]
    windows, errors = set(), []
    for path in files:
        try:
            window = window_of(path)
        except WindowError as error:
            errors.append(str(error))
            continue
        except RuntimeError as error:
            errors.append(f"drc_windows: {error}")
            continue
        if window in windows:
            errors.append(f"drc_windows: {path} is a second file of window {window}")
        windows.add(window)
    return folder, windows, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", action="store_true",
                        help="also print, for each window, how many of the folders hold it")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="folders read side by side")
    parser.add_argument("folders", nargs="+", metavar="DRC_FOLDER")
    args = parser.parse_args()
    with multiprocessing.Pool(max(1, args.jobs)) as pool:
        results = pool.map(windows_of, args.folders)
    judged, counts, failures = set(), {}, []
    for folder, windows, errors in results:
        print(f"{folder}: {len(windows)} windows" + (f", {len(errors)} files not placed" if errors else ""))
        failures += errors
        judged |= windows
        for window in windows:
            counts[window] = counts.get(window, 0) + 1
    print(f"distinct windows: {len(judged)} of {COLUMNS * ROWS}")
    for row in range(ROWS - 1, -1, -1):
        print("".join("#" if (column, row) in judged else "." for column in range(COLUMNS)))
    if args.counts:
        print(f"folders holding each window, of {len(results)}:")
        for row in range(ROWS - 1, -1, -1):
            print(" ".join(f"{counts.get((column, row), 0):3d}" for column in range(COLUMNS)))
    # A file that could not be placed is not counted, and fails the run
    for error in failures:
        print(error)
    if failures:
        print(f"FAIL: {len(failures)} window files not placed; the count above leaves them out")
        sys.exit(1)

if __name__ == "__main__":
    main()
