#!/usr/bin/env python3
"""Count the 10 um windows that the DRC deck's draws reached.

The sign-off command runs the deck on a draw of windows and leaves each window's
clip in DRAW/drc/windowN.gds. The window of a clip is found from the centre of
its short shapes (cells and signal wires), since power straps and the die
boundary are kept whole.
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db

SHORT_UM = 3.0
LAYERS = (1, 19, 20, 30, 40, 50, 60, 70)


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    limit = SHORT_UM / layout.dbu
    region = db.Region()
    for number in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            box = polygon.bbox()
            if box.width() < limit and box.height() < limit:
                region.insert(box)
    if region.is_empty():
        return None
    centre = region.bbox().to_dtype(layout.dbu).center()
    return int(centre.x // pitch_x), int(centre.y // pitch_y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--changed", help="file whose 'windows with changes' line lists windows that must be reached")
    parser.add_argument("draws", nargs="+", help="--out folders of sign-off runs that ran drc")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / args.window - 1e-9)
    rows = math.ceil(args.die[1] / args.window - 1e-9)
    pitch_x = args.die[0] / columns
    pitch_y = args.die[1] / rows
    reached = set()
    failed = 0
    for draw in args.draws:
        clips = sorted(glob.glob(os.path.join(draw, "drc", "window*.gds")))
        if not clips:
            print(f"FAIL {draw}: no window clips")
            failed += 1
            continue
        windows = set()
        for clip in clips:
            window = window_of(clip, pitch_x, pitch_y)
            if window is None:
                print(f"FAIL {clip}: no short shapes to place the window")
                failed += 1
                continue
            windows.add(window)
        if len(windows) != len(clips):
            print(f"FAIL {draw}: {len(clips)} clips fall on {len(windows)} windows")
            failed += 1
        reached |= windows
        print(f"{draw}: {len(clips)} windows, {len(reached)} of {columns * rows} reached so far")

    missing = sorted({(x, y) for x in range(columns) for y in range(rows)} - reached)
    print(f"windows reached: {len(reached)} of {columns * rows} ({columns} x {rows} of "
          f"{pitch_x:.3f} x {pitch_y:.3f} um)")
    if missing:
        print("not reached (column, row from the south-west corner): "
              + " ".join(f"{x},{y}" for x, y in missing))
    if args.changed:
        wanted = set()
        for line in open(args.changed):
            if "windows with changes:" in line:
                for word in line.rsplit("):", 1)[1].split():
                    column, row = word.split(",")
                    wanted.add((int(column), int(row)))
        if not wanted:
            print(f"FAIL {args.changed}: no windows with changes listed")
            failed += 1
        unreached = sorted(wanted - reached)
        print(f"windows with changes reached: {len(wanted) - len(unreached)} of {len(wanted)}")
        if unreached:
            print("windows with changes not reached: " + " ".join(f"{x},{y}" for x, y in unreached))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
