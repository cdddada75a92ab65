#!/usr/bin/env python3
# ============================================================================
# power_groups.py : a sign-off power report split into the record's groups
# ============================================================================

"""usage: power_groups.py SIGNOFF_FOLDER [SIGNOFF_FOLDER ...]

Reads report.json and power/instances.tsv of each sign-off folder and
prints its power by group, in mW: the SRAM macros' internal power (the
typical views charge it on every clock edge that reaches the macro), their
switching and leakage, the allowance that power.macro_mw adds to each
macro, the hardened partitions, the clock tree, sequential and
combinational cells, and the standard cells' leakage. A folder without the
power figures or without instances.tsv is an error."""

import csv
import json
import os
import sys

ALLOWANCE_MW = {"fakeram7_256x32": 3.0, "fakeram_256x128": 5.0}


def groups(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw", "workload_ns"):
        if key not in figures:
            sys.exit(f"FAIL {folder}: no figure {key} in report.json")
    internal = switching = leakage = allowance = 0.0
    macros = 0
    std_leakage = 0.0
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            if cell in ALLOWANCE_MW:
                macros += 1
                internal += float(row["internal_w"]) * 1e3
                switching += float(row["switching_w"]) * 1e3
                leakage += float(row["leakage_w"]) * 1e3
                allowance += ALLOWANCE_MW[cell]
            elif cell != "cdp_channel":
                std_leakage += float(row["leakage_w"]) * 1e3
    partitions = figures["macro_power_mw"] - internal - switching - leakage - allowance
    return {
        "total": figures["power_mw"],
        "sram clock edges (internal)": internal,
        "sram switching and leakage": switching + leakage,
        "sram allowance": allowance,
        "partitions (own runs)": partitions,
        "clock tree": figures["clock_power_mw"],
        "sequential": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "std cell leakage": std_leakage,
        "window ns": figures["workload_ns"],
        "macros": macros,
    }


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = [groups(folder) for folder in sys.argv[1:]]
    names = [os.path.basename(os.path.normpath(folder)) for folder in sys.argv[1:]]
    print(f"{'group (mW)':30s}" + "".join(f"{name:>26s}" for name in names))
    for key in columns[0]:
        values = "".join(f"{column[key]:26.3f}" if isinstance(column[key], float) else f"{column[key]:26d}"
                         for column in columns)
        print(f"{key:30s}{values}")


if __name__ == "__main__":
    main()
