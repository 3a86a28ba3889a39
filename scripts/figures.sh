#!/usr/bin/env bash
# Holds the bench figures of a sign-off run to the specification's limits.
set -u
report=${1:?usage: figures.sh SIGNOFF_OUT}/report.json
if [ ! -f "$report" ]; then
    echo "FAIL figures: no report at $report"
    exit 1
fi

python3 - "$report" <<'PYTHON'
import json
import sys

figures = json.load(open(sys.argv[1])).get("figures", {})
limits = [
    ("bench_line_rate_pct", ">=", 100.0),
    ("bench_eof_to_record_cycles", "<=", 10.0),
    ("bench_deskew_spread_cycles", "<=", 1.0),
]
passed = 0
failed = 0
for name, relation, limit in limits:
    value = figures.get(name)
    if value is None:
        ok = False
        text = "missing"
    else:
        ok = value >= limit if relation == ">=" else value <= limit
        text = f"{value:g}"
    print(f"{'PASS' if ok else 'FAIL'} {name} {text} (limit {relation} {limit:g})")
    passed += ok
    failed += not ok
print(f"figures: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
PYTHON
