"""Counts which of a die's windows sign-off's DRC runs covered.

Sign-off's DRC deck runs on a sample of windows of the die, and another --seed draws
others. This reads the window clips (window*.gds) that each run left in its drc folder and
prints, for each folder in turn, how many windows it ran, how many of them no earlier
folder had, and the union so far out of the die's windows. It judges no rule.

Long shapes are kept whole in a clip, so a clip's window is taken as the extent of its layer
with the most shapes among those no wider or taller than 15 um; the die boundary (GDS layer
235) gives the die, and the window's centre its place on a grid of round(die / 10 um)
windows a side. A folder without clips, or a clip without a window or a die, is an error.

usage: $PYTHON_EXE flow/scripts/drc_windows.py DRC_FOLDER [DRC_FOLDER ...]
"""
import glob
import sys

import klayout.db as db

BOUNDARY_LAYER = 235
MAX_WINDOW_UM = 15


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    window, most, die = None, -1, None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            die = box
        elif box.width() <= MAX_WINDOW_UM and box.height() <= MAX_WINDOW_UM and region.count() > most:
            window, most = box, region.count()
    if window is None or die is None:
        raise SystemExit(f"{path}: no window or no die found")
    columns, rows = round(die.width() / 10), round(die.height() / 10)
    centre = window.center()
    return (int(centre.x // (die.width() / columns)), int(centre.y // (die.height() / rows))), columns * rows


def main(folders):
    if not folders:
        raise SystemExit(__doc__)
    seen = set()
    for folder in folders:
        clips = sorted(glob.glob(f"{folder}/window*.gds"))
        if not clips:
            raise SystemExit(f"{folder}: no window clips")
        windows = set()
        for clip in clips:
            place, total = window_of(clip)
            windows.add(place)
        new = windows - seen
        seen |= windows
        print(f"{folder}: {len(clips)} clips, {len(windows)} windows, {len(new)} new, union {len(seen)} of {total}")


if __name__ == "__main__":
    main(sys.argv[1:])
