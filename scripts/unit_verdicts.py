#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_verdicts.py  Unit bench verdicts against the open items
# ------------------------------------------------------------------------------

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PENDING_PREFIX = "unit."

# A bench that reported its own errors or stopped on an assertion may be an
# open item. One that did not build, crashed, ran out of time or printed no
# verdict has not been checked, so it fails whatever signoff/pending says.
KINDS_OPEN = {"errors", "assertion"}
KINDS_BROKEN = {"build", "crash", "timeout", "no-verdict"}


def verdict(passed, text):
    print(f"UNIT {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


def read_pending(path):
    """Rows of the open-items file whose key names no sign-off check (no colon)."""
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.strip().split(None, 1)
        if fields and not fields[0].startswith("#") and ":" not in fields[0]:
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def read_verdicts(path, problems):
    """Verdict lines 'BENCH PASS' or 'BENCH FAIL KIND', comments skipped."""
    verdicts = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        bench = fields[0]
        if fields[1:] == ["PASS"]:
            result = ("PASS", "")
        elif len(fields) == 3 and fields[1] == "FAIL" and fields[2] in KINDS_OPEN | KINDS_BROKEN:
            result = ("FAIL", fields[2])
        else:
            problems.append(f"line {number} of the verdicts is not a verdict: {line.strip()}")
            continue
        if bench in verdicts:
            problems.append(f"{bench} has more than one verdict")
        verdicts[bench] = result
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="Unit bench verdicts against the open items")
    parser.add_argument("verdicts", help="verdict file of the runners")
    parser.add_argument("--benches", nargs="+", required=True, help="every bench that must have a verdict")
    parser.add_argument("--pending", default="signoff/pending", help="open-items file")
    args = parser.parse_args()

    problems = []
    try:
        verdicts = read_verdicts(args.verdicts, problems)
    except OSError as error:
        return verdict(False, f"the verdicts could not be read: {error}")
    try:
        pending = read_pending(ROOT / args.pending)
    except OSError as error:
        return verdict(False, f"the open items could not be read: {error}")

    # Benches
    counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}
    for bench in args.benches:
        key = PENDING_PREFIX + bench
        result, kind = verdicts.get(bench, ("FAIL", "missing"))
        if result == "PASS" and key in pending:
            shown, note = "FAIL", f"passes, but {key} is still listed as pending"
        elif result == "PASS":
            shown, note = "PASS", ""
        elif kind == "missing":
            shown, note = "FAIL", "no verdict from its runner"
        elif kind in KINDS_OPEN and key in pending:
            shown, note = "OPEN", f"{kind} (pending: {pending[key]})"
        elif kind in KINDS_OPEN:
            shown, note = "FAIL", kind
        elif key in pending:
            shown, note = "FAIL", f"{kind}, which its pending row does not cover"
        else:
            shown, note = "FAIL", kind
        counts[shown] += 1
        print(f"{shown:<5} {bench:<28} {note}".rstrip())
        if shown == "FAIL":
            problems.append(f"{bench} {note}")

    # Verdicts and open items that name no bench
    for bench in sorted(set(verdicts) - set(args.benches)):
        problems.append(f"{bench} has a verdict but is not a bench of the runners")
    for key in sorted(pending):
        if key.startswith(PENDING_PREFIX) and key[len(PENDING_PREFIX):] not in args.benches:
            problems.append(f"{key} is listed as pending but names no bench")

    summary = f"{len(args.benches)} benches, {counts['PASS']} passed, {counts['OPEN']} open, {counts['FAIL']} failed"
    if problems:
        return verdict(False, f"{summary}; " + "; ".join(problems))
    return verdict(True, summary)


if __name__ == "__main__":
    sys.exit(main())
