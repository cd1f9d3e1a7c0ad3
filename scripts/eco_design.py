#!/usr/bin/env python3
# =============================================================================
# eco_design.py    Design description of a patched source copy
# =============================================================================

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True, help="folder of the patched copy, from the project root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


# Paths of the copy that exist there, the rest as they stand
def moved(path):
    copy = os.path.join(args.root, path)
    return copy if os.path.exists(copy) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
