#!/usr/bin/env python3
"""Design description of the patched source copy: design.json with each RTL,
bench and constraint file taken from the copy."""
import json
import os
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))


def in_copy(path):
    copied = os.path.join(copy_dir, path)
    if not os.path.isfile(copied):
        sys.exit(f"eco_design: {copied} is missing from the copy")
    return copied


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
design["flow"]["sdc"] = [in_copy(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
