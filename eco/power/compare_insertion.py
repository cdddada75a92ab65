#!/usr/bin/env python3
# ============================================================================
# compare_insertion.py : each SRAM's clock arrival against release 1.1
# ============================================================================

"""usage: compare_insertion.py [--pending FILE] LIMIT_PS RELEASE_REPORT ECO_REPORT [...]

Each pair is two reports of sram_enables.tcl at the same level, mode and
corner: release 1.1's final database and the power ECO's. Every macro of
the release report must stand in the ECO report, and its clock arrival
(clk_arr) must lie within LIMIT_PS of release 1.1's. A report that can't
be read or has no macro fails. With --pending, a miss whose key
(macro_clock_insertion) stands in that pending list is printed as LISTED
and does not fail; the figures are printed either way."""

import sys


def arrivals(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[1].startswith("macro"):
        sys.exit(f"FAIL {path}: not a report of sram_enables.tcl")
    for line in lines[2:]:
        if line.startswith(" "):
            continue
        fields = line.split()
        try:
            rows[fields[0]] = float(fields[2])
        except (IndexError, ValueError):
            sys.exit(f"FAIL {path}: unparsed line: {line}")
    if not rows:
        sys.exit(f"FAIL {path}: no macro")
    return lines[0], rows


KEY = "macro_clock_insertion"


def listed(path):
    with open(path) as handle:
        return any(line.split()[:1] == [KEY] for line in handle)


def main():
    args = sys.argv[1:]
    pending = None
    if args[:1] == ["--pending"]:
        if len(args) < 2:
            sys.exit(__doc__)
        pending, args = args[1], args[2:]
    if len(args) < 3 or len(args) % 2 == 0:
        sys.exit(__doc__)
    limit = float(args[0])
    failures = 0
    for before_path, after_path in zip(args[1::2], args[2::2]):
        title, before = arrivals(before_path)
        _, after = arrivals(after_path)
        print(title.split(",", 1)[1].strip())
        for macro, arrival in sorted(before.items()):
            if macro not in after:
                print(f"  FAIL {macro}: not in {after_path}")
                failures += 1
                continue
            shift = after[macro] - arrival
            verdict = "ok" if abs(shift) <= limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"  {verdict:4s} {macro:36s} {arrival:8.1f} -> {after[macro]:8.1f} ps ({shift:+.1f})")
    if failures and pending and listed(pending):
        print(f"MACRO INSERTION LISTED: {failures} macro clocks over {limit:g} ps from release 1.1 (pending {KEY})")
        return
    print(f"MACRO INSERTION {'PASS' if failures == 0 else 'FAIL'} (within {limit:g} ps of release 1.1)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
