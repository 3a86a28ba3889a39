#!/usr/bin/env python3
import argparse
import fnmatch
import sys

GROUPS = [
    ("lane0 in", ["lane0_*"]),
    ("lane1 in", ["lane1_*"]),
    ("lane2 in", ["lane2_*"]),
    ("lane3 in", ["lane3_*"]),
    ("trace in", ["trace_tready"]),
    ("trace out", ["trace_tdata*", "trace_tvalid"]),
    ("apb in", ["apb_paddr*", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata*"]),
    ("apb out", ["apb_prdata*", "apb_pready", "apb_pslverr"]),
]


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def worst(table, side, group, slack):
    key = (side, group)
    if group is not None and (key not in table or slack < table[key]):
        table[key] = slack


# MODEL
def read_model(path):
    table = {}
    with open(path) as rows:
        for row in rows:
            side, port, slack, _ = row.rstrip("\n").split("\t")
            worst(table, side, group_of(port), float(slack))
    return table


# SIGN-OFF
# Inputs by the paths that start at the port, outputs by the port's own check.
def read_signoff(path, ports):
    table = {}
    with open(path) as rows:
        for row in rows:
            fields = row.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in ("setup", "hold", "output setup", "output hold"):
                continue
            side, role, at_port, slack, end, start = fields[1:7]
            port = end if at_port == "1" else start
            if port in ports:
                worst(table, side, group_of(port), float(slack))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, default=0.02, help="largest difference allowed, ns")
    args = parser.parse_args()

    ports = set()
    with open(args.model) as rows:
        ports = {row.split("\t")[1] for row in rows}
    model = read_model(args.model)
    signoff = read_signoff(args.signoff, ports)

    missing = 0
    apart = 0
    print(f"{args.corner}: worst slack (ns), model against sign-off")
    print(f"{'ports':10} {'setup model':>12} {'sign-off':>9} {'diff':>7} {'hold model':>11} {'sign-off':>9} {'diff':>7}")
    for name, _ in GROUPS:
        cells = []
        for side in ("max", "min"):
            first, second = model.get((side, name)), signoff.get((side, name))
            if first is None or second is None:
                missing += 1
                cells += [f"{first if first is not None else '-'}", f"{second if second is not None else '-'}", "-"]
            else:
                cells += [f"{first:.3f}", f"{second:.3f}", f"{first - second:+.3f}"]
                apart += abs(first - second) > args.limit
        print(f"{name:10} {cells[0]:>12} {cells[1]:>9} {cells[2]:>7} {cells[3]:>11} {cells[4]:>9} {cells[5]:>7}")
    if missing:
        print(f"compare_model: {missing} figures missing on one side")
    if apart:
        print(f"compare_model: {apart} figures differ by more than {args.limit} ns")
    print("compare_model:", "FAIL" if missing or apart else "pass")
    return 1 if missing or apart else 0


if __name__ == "__main__":
    sys.exit(main())
