"""Counts the distinct drc windows that sign-off's drc runs drew, over several of their folders.

Usage: $PYTHON_EXE scripts/drc_windows.py FOLDER...  (each FOLDER a run's drc folder, e.g. build/signoff/NAME/drc)

Sign-off's drc check runs the deck on a sample of the die's windows and writes each as windowN.gds; --seed draws
another sample. A window is known by the centre of its shapes on layer 1/0, in 4 um steps (the windows are about
10 um wide, so two of them never share a step). Prints the running count after each folder. A folder without window
files, or a window without layer 1/0 shapes, stops the script with an error.
"""
import glob
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    layer = layout.find_layer(1, 0)
    box = layout.top_cell().dbbox_per_layer(layer) if layer is not None else db.DBox()
    if box.empty():
        sys.exit(f"drc_windows: {path} has no shapes on layer 1/0")
    return round(box.center().x / 4), round(box.center().y / 4)


def main(folders):
    if not folders:
        sys.exit("drc_windows: name at least one drc folder")
    seen = set()
    for folder in folders:
        files = sorted(glob.glob(folder + "/window*.gds"))
        if not files:
            sys.exit(f"drc_windows: {folder} holds no window*.gds")
        keys = {window_key(f) for f in files}
        seen |= keys
        print(f"{folder}: {len(keys)} windows, {len(seen)} distinct so far")
    print(f"distinct windows {len(seen)}")


if __name__ == "__main__":
    main(sys.argv[1:])
