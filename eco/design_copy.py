"""Point the copied design.json at the copy's own RTL and bench.

    python3 eco/design_copy.py FOLDER

signoff reads the paths in design.json from the project's root, so the copy of
the design in FOLDER (see the fix-src target) names its files with FOLDER in front.
"""

import json
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
path = folder / "design.json"
design = json.loads(path.read_text())
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["inc"] = [f"{folder}/{name}" for name in design["inc"]]
bench = design["bench"]
bench["files"] = [f"{folder}/{name}" for name in bench["files"]]
bench["inc"] = [f"{folder}/{name}" for name in bench["inc"]]
path.write_text(json.dumps(design, indent=2) + "\n")
