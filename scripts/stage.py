"""Content stamps of the flow stages.

A stage runs again when the content of its inputs changes, whatever their dates.
`check` exits 0 when the stage is up to date. Otherwise it removes the stage's results
and every later stage's, and exits 1 so that the caller runs the stage. `write` records
the stamp after a run. A later stage's stamp includes the earlier one, so a rebuilt
stage rebuilds everything after it. The eco stage keeps its results in the flow variant
`eco` beside the base results, and its stamp with theirs. The reconnect stage rewrites
the eco variant's final database from the ECO's routed one, which it keeps, so that
it removes nothing when it runs again. The drop stage keeps its results in the flow
variant `drop`.
"""

import hashlib
import pathlib
import shutil
import sys

STAGES = ["synth", "floorplan", "place", "cts", "route", "finish", "eco", "reconnect", "drop"]
PREFIXES = {"synth": "1_", "floorplan": "2_", "place": "3_", "cts": "4_", "route": "5_", "finish": "6_"}


def digest(files, earlier):
    total = hashlib.sha256()
    total.update(earlier.encode())
    for name in sorted(files):
        total.update(name.encode())
        total.update(pathlib.Path(name).read_bytes())
    return total.hexdigest()


def main():
    action, stage, results = sys.argv[1:4]
    files = sys.argv[4:]
    stamps = pathlib.Path(results) / "stamps"
    stamp = stamps / f"{stage}.sha256"
    index = STAGES.index(stage)
    earlier = ""
    if index > 0:
        previous = stamps / f"{STAGES[index - 1]}.sha256"
        earlier = previous.read_text().strip() if previous.exists() else "missing"
    value = digest(files, earlier)
    if action == "write":
        stamps.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return 0
    if stamp.exists() and stamp.read_text().strip() == value:
        return 0
    for later in STAGES[index:]:
        if later in ("eco", "drop"):
            shutil.rmtree(pathlib.Path(results).parent / later, ignore_errors=True)
        elif later == "reconnect":
            pass  # starts again from the ECO's routed database, 6_1_routed.odb
        else:
            for path in pathlib.Path(results).glob(PREFIXES[later] + "*"):
                path.unlink()
        (stamps / f"{later}.sha256").unlink(missing_ok=True)
    print(f"stage {stage}: inputs changed, rebuilding from here")
    return 1


if __name__ == "__main__":
    sys.exit(main())
