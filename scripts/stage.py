"""Content stamps of the flow stages.

A stage runs again when the content of its inputs changes, whatever their dates.
`check` removes the stage's results and every later stage's when the stamp differs,
so the ORFS make that follows rebuilds them; `write` records the stamp after a run.
"""

import hashlib
import pathlib
import sys

STAGES = ["synth", "floorplan", "place", "cts", "route", "finish"]
PREFIXES = {"synth": "1_", "floorplan": "2_", "place": "3_", "cts": "4_", "route": "5_", "finish": "6_"}


def digest(files):
    total = hashlib.sha256()
    for name in sorted(files):
        total.update(name.encode())
        total.update(pathlib.Path(name).read_bytes())
    return total.hexdigest()


def main():
    action, stage, results = sys.argv[1:4]
    files = sys.argv[4:]
    stamps = pathlib.Path(results) / "stamps"
    stamp = stamps / f"{stage}.sha256"
    value = digest(files)
    if action == "write":
        stamps.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return
    if stamp.exists() and stamp.read_text().strip() == value:
        return
    for later in STAGES[STAGES.index(stage):]:
        for path in pathlib.Path(results).glob(PREFIXES[later] + "*"):
            path.unlink()
        (stamps / f"{later}.sha256").unlink(missing_ok=True)
    print(f"stage {stage}: inputs changed, rebuilding from here")


if __name__ == "__main__":
    main()
