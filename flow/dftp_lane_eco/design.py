#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design.py : design description of the patched copy
# ----------------------------------------------------------------------------

import json
import sys
from pathlib import Path

# Every path of the patched copy's own description is taken under the copy,
# because sign-off reads it from the project's root.


def under(copy, path):
    return None if path is None else f"{copy}/{path}"


def main():
    source, copy, target = sys.argv[1:]
    design = json.loads(Path(source).read_text())
    design["files"] = [under(copy, path) for path in design["files"]]
    design["inc"] = [under(copy, path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [under(copy, path) for path in bench[key]]
    # Bench runs start in the project's root, so each names the copy's own
    # vector files, among them the gain vectors that only the copy holds.
    bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases" for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = under(copy, design[key])
    design["flow"]["config"] = under(copy, design["flow"]["config"])
    design["flow"]["sdc"] = [under(copy, path) for path in design["flow"]["sdc"]]
    Path(target).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
