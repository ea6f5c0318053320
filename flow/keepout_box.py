#!/usr/bin/env python3
"""Prints the design's keep-out box in microns, x0 y0 x1 y1, as the floorplan takes it."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from check_floorplan import Settings  # noqa: E402

if len(sys.argv) != 2:
    sys.exit("usage: keepout_box.py SETTINGS")
print(" ".join(f"{value:.2f}" for value in Settings(sys.argv[1]).keepout))
