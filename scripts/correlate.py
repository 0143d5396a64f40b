"""Flow slack against sign-off slack on the same endpoints.

    python3 scripts/correlate.py --signoff build/signoff/RUN --flow DUMP [--flow DUMP ...]
                                 [--worst 500] [--csv OUT.csv]

DUMP is the prefix that scripts/slack_dump.tcl wrote (DUMP.setup at the slow corner, DUMP.hold
at the fast one). Sign-off's figures come from its timing folder, func mode, setup at SS and
hold at FF. For each dump and check the endpoints are the --worst ones by sign-off's slack, and
the difference is flow minus sign-off in ps: a positive difference is a flow that is optimistic.
An endpoint that either side lacks, or a line that does not parse, fails the script.
"""

import argparse
import pathlib
import re
import statistics
import sys

ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def fail(text):
    print(f"CORRELATION FAILED: {text}")
    sys.exit(1)


def read_flow(path):
    slacks = {}
    rows = False
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("-----"):
            rows = True
            continue
        if not line.strip():
            rows = False
            continue
        if not rows:
            continue
        found = ROW.match(line.strip())
        if not found:
            fail(f"{path}: cannot read '{line}'")
        name, slack = found.group(1), float(found.group(4))
        slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def read_signoff(folder, corner, check):
    path = pathlib.Path(folder) / "timing" / "func" / corner / "sta.tsv"
    if not path.exists():
        fail(f"{path} is missing")
    kind = {"setup": "max", "hold": "min"}[check]
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind or fields[2] != check:
            continue
        if len(fields) < 6:
            fail(f"{path}: cannot read '{line}'")
        name, slack = fields[5], 1000.0 * float(fields[4])
        slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        fail(f"{path} holds no {check} slack")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flow", action="append", required=True)
    parser.add_argument("--worst", type=int, default=500)
    parser.add_argument("--csv")
    arguments = parser.parse_args()

    signoff = {"setup": read_signoff(arguments.signoff, "SS", "setup"),
               "hold": read_signoff(arguments.signoff, "FF", "hold")}
    rows = []
    print(f"{'flow view':<28} {'check':<6} {'endpoints':>9} {'mean':>7} {'median':>7} "
          f"{'p95':>7} {'max':>7} {'min':>7}   (flow - sign-off, ps)")
    for dump in arguments.flow:
        for check in ("setup", "hold"):
            flow = read_flow(f"{dump}.{check}")
            reference = signoff[check]
            worst = sorted(reference, key=reference.get)[:arguments.worst]
            missing = [name for name in worst if name not in flow]
            if missing:
                fail(f"{dump}.{check} lacks {len(missing)} of sign-off's endpoints, e.g. {missing[0]}")
            differences = [flow[name] - reference[name] for name in worst]
            for name in worst:
                rows.append((pathlib.Path(dump).name, check, name, flow[name], reference[name]))
            print(f"{pathlib.Path(dump).name:<28} {check:<6} {len(worst):>9} "
                  f"{statistics.mean(differences):>7.1f} {statistics.median(differences):>7.1f} "
                  f"{percentile(differences, 0.95):>7.1f} {max(differences):>7.1f} {min(differences):>7.1f}")
    if arguments.csv:
        with open(arguments.csv, "w") as out:
            out.write("view,check,endpoint,flow_ps,signoff_ps\n")
            for view, check, name, flow, reference in rows:
                out.write(f"{view},{check},{name},{flow:.2f},{reference:.2f}\n")


if __name__ == "__main__":
    main()
