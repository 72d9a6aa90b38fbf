#!/usr/bin/env python3
"""Record the misses of one of the project's own checks in the pending list.

Each report holds lines 'PASS KEY FIGURE' or 'MISS KEY FIGURE'. A key that misses in any
report gets one row, with its worst figure (the largest leading number); a key that passes
everywhere loses its row. A check that exited non-zero without a miss, or left no report,
is recorded under the check's own name as one that did not run.

usage: own_pending.py PENDING CHECK STATUS LOG REPORT...
"""

import fcntl
import os
import re
import sys

VERDICT = re.compile(r"^(PASS|MISS) (\S+) (.*)$")
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def leading_number(text):
    match = NUMBER.search(text)
    return float(match.group(0)) if match else float("inf")


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: own_pending.py PENDING CHECK STATUS LOG REPORT...")
    pending, check, status, log, reports = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4], sys.argv[5:]

    passed = set()
    missed = {}
    problems = []
    for report in reports:
        if not os.path.exists(report):
            problems.append(f"no report {report}")
            continue
        with open(report, errors="replace") as handle:
            verdicts = [VERDICT.match(line.rstrip("\n")) for line in handle]
        verdicts = [match for match in verdicts if match]
        if not verdicts:
            problems.append(f"no verdict in {report}")
        for match in verdicts:
            kind, key, text = match.groups()
            if ":" in key:
                sys.exit(f"own_pending: key {key} holds a colon")
            if kind == "PASS":
                passed.add(key)
            elif key not in missed or leading_number(text) > leading_number(missed[key]):
                missed[key] = text
    if status != 0 and not missed:
        problems.append(f"exit {status}, see {log}")
    if problems:
        missed[check] = "did not run: " + "; ".join(problems)
    else:
        passed.add(check)

    os.makedirs(os.path.dirname(pending) or ".", exist_ok=True)
    with open(pending, "a+") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        handle.seek(0)
        rows = handle.read().splitlines()
        settled = passed | set(missed)
        rows = [row for row in rows if not row.strip() or row.split()[0] not in settled]
        rows += [f"{key}  {text}" for key, text in sorted(missed.items())]
        handle.seek(0)
        handle.truncate()
        handle.write("\n".join(rows) + "\n" if rows else "")

    for key, text in sorted(missed.items()):
        print(f"{check}: MISS {key}  {text}")
    if missed:
        sys.exit(1)
    print(f"{check}: passed ({', '.join(sorted(passed))})")


if __name__ == "__main__":
    main()
