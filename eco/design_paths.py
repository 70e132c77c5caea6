#!/usr/bin/env python3
# ==============================================================================
# design_paths.py : design description of the patched copy
# ==============================================================================
"""Writes the design description of the patched copy: the RTL, the
testbench and the model are read from the copy, and the rest stays."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

prefix = args.prefix.rstrip("/") + "/"
copied = ("rtl/", "tb/", "model/")


# A folder named alone ("tb" on the include path) moves with its files,
# because an include path is searched before the including file's folder.
def moved(path):
    return prefix + path if (path + "/").startswith(copied) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
