#!/usr/bin/env python3
# ==============================================================================
# eco_design.py : design file of the patched source copy
# ==============================================================================

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: eco_design.py DESIGN.json COPY_DIR OUT.json", file=sys.stderr)
        sys.exit(1)
    source, copy, out = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        target = os.path.join(copy, path)
        if not os.path.exists(target):
            print(f"eco_design: {target} is missing from the copy", file=sys.stderr)
            sys.exit(1)
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]
    design["model"] = moved(design["model"])
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
