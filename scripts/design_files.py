#!/usr/bin/env python3
# Source list of a design

# Prints the files of designs/NAME.json, one a line, or nothing when the
# file does not exist yet.
import json
import os
import sys

path = sys.argv[1]
if os.path.exists(path):
    with open(path) as design:
        print("\n".join(json.load(design)["files"]))
