#!/usr/bin/env python3
"""Source files of a design description."""

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: design_files.py DESIGN.json")
with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(design["files"]))
