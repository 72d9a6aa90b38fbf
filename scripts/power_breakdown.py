#!/usr/bin/env python3
"""Power breakdown tables of two corners side by side, with sign-off's figures and the Vt swap estimate."""

import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys

SIGNOFF_KEYS = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
]


def fail(text):
    print(f"power_breakdown: {text}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no table at {path}")
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[(row["section"], row["key"])] = row
    if not any(section == "group" for section, _ in rows):
        fail(f"{path} holds no group rows")
    return rows


def number(row, column):
    return float(row[column]) if row[column] else 0.0


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if index else str(cell).ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# Mean leakage over the Liberty states of every cell in the files given
def liberty_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([-+0-9.eE]+)", block)]
            if values:
                leakage[name] = sum(values) / len(values)
    return leakage


def vt_swap(instances_path, library_dir, corner):
    """LVT leakage of the standard cells and what the same cells would leak as RVT."""
    if not os.path.isfile(instances_path):
        fail(f"no instance table at {instances_path}")
    families = "{SEQ,INVBUF,SIMPLE,AO,OA}"
    paths = []
    for vt in ("RVT", "LVT"):
        for family in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            paths += glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
    if len(paths) != 10:
        fail(f"expected 10 {families} RVT and LVT libraries at {corner} in {library_dir}, found {len(paths)}")
    means = liberty_leakage(paths)
    lvt = 0.0
    as_rvt = 0.0
    unmatched = set()
    with open(instances_path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            if not cell.endswith("_ASAP7_75t_L") or row["group"] == "physical":
                continue
            watts = float(row["leakage_w"])
            rvt_cell = cell[:-1] + "R"
            lvt += watts
            if means.get(cell) and rvt_cell in means:
                as_rvt += watts * means[rvt_cell] / means[cell]
            else:
                unmatched.add(cell)
                as_rvt += watts
    if unmatched:
        print(f"no RVT match for {len(unmatched)} LVT cells, counted unchanged: {', '.join(sorted(unmatched)[:5])}",
              file=sys.stderr)
    return lvt * 1e3, as_rvt * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="table of the SS run")
    parser.add_argument("--tt", required=True, help="table of the TT run")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--ss-instances", help="instance table of the SS run, for the Vt swap estimate")
    parser.add_argument("--tt-instances", help="instance table of the TT run, for the Vt swap estimate")
    parser.add_argument("--libraries", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    args = parser.parse_args()

    tables = {"SS": read_table(args.ss), "TT": read_table(args.tt)}
    if not os.path.isfile(args.signoff):
        fail(f"no sign-off report at {args.signoff}")
    with open(args.signoff) as handle:
        figures = json.load(handle).get("figures", {})

    groups = [key for section, key in tables["SS"] if section == "group"]
    if groups != [key for section, key in tables["TT"] if section == "group"]:
        fail("the two tables have different groups")

    totals = {}
    kinds = {}
    for corner, rows in tables.items():
        kinds[corner] = [sum(number(rows[("group", key)], column) for key in groups)
                         for column in ("internal_mw", "switching_mw", "leakage_mw")]
        totals[corner] = sum(number(rows[("group", key)], "total_mw") for key in groups)

    def share(value, corner):
        return f"{100.0 * value / totals[corner]:.1f} %"

    print("Power by group, mW and share of the total")
    print()
    body = []
    for key in groups:
        values = [number(tables[corner][("group", key)], "total_mw") for corner in ("SS", "TT")]
        body.append([tables["SS"][("group", key)]["label"], f"{values[0]:.3f}", share(values[0], "SS"),
                     f"{values[1]:.3f}", share(values[1], "TT")])
    body.append(["total", f"{totals['SS']:.3f}", "100.0 %", f"{totals['TT']:.3f}", "100.0 %"])
    print(rst_table(["Group", "SS mW", "SS share", "TT mW", "TT share"], body))
    print()

    print("Power by kind, mW")
    print()
    body = []
    for index, kind in enumerate(("internal", "switching", "leakage")):
        body.append([kind] + [cell for corner in ("SS", "TT")
                              for cell in (f"{kinds[corner][index]:.3f}", share(kinds[corner][index], corner))])
    specification = [number(tables[corner][("group", "specification")], "total_mw") for corner in ("SS", "TT")]
    body.append(["SRAM banks, specification", f"{specification[0]:.3f}", share(specification[0], "SS"),
                 f"{specification[1]:.3f}", share(specification[1], "TT")])
    body.append(["total", f"{totals['SS']:.3f}", "100.0 %", f"{totals['TT']:.3f}", "100.0 %"])
    print(rst_table(["Kind", "SS mW", "SS share", "TT mW", "TT share"], body))
    print()

    print("Leakage by threshold voltage, mW")
    print()
    body = []
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        rows = [tables[corner][("leakage", vt)] for corner in ("SS", "TT")]
        body.append([rows[0]["label"], rows[0]["cells"]] + [
            cell for corner, row in zip(("SS", "TT"), rows)
            for cell in (f"{number(row, 'leakage_mw'):.3f}",
                         f"{100.0 * number(row, 'leakage_mw') / kinds[corner][2]:.1f} %")])
    print(rst_table(["Cells", "Count", "SS mW", "SS share", "TT mW", "TT share"], body))
    print()

    print(f"Against sign-off's figures at SS, within {args.tolerance} %")
    print()
    here = {"total": totals["SS"], "internal": kinds["SS"][0], "switching": kinds["SS"][1],
            "leakage": kinds["SS"][2]}
    body = []
    status = 0
    for figure, key in SIGNOFF_KEYS:
        if key not in figures:
            fail(f"no figures.{key} in {args.signoff}")
        difference = 100.0 * (here[figure] - figures[key]) / figures[key]
        if abs(difference) > args.tolerance:
            status = 1
        body.append([figure, f"{figures[key]:.3f}", f"{here[figure]:.3f}", f"{difference:+.2f} %"])
    print(rst_table(["Figure", "Sign-off mW", "Here mW", "Difference"], body))
    print()
    print(f"The total holds {specification[0]:.3f} mW of SRAM banks from the specification on both sides.")

    if args.ss_instances and args.tt_instances:
        print()
        print("LVT standard cells as RVT, leakage in mW (Liberty's mean state leakage of each cell pair)")
        print()
        body = []
        for corner, path in (("SS", args.ss_instances), ("TT", args.tt_instances)):
            lvt, as_rvt = vt_swap(path, args.libraries, corner)
            body.append([corner, f"{lvt:.3f}", f"{as_rvt:.3f}", f"{lvt - as_rvt:.3f}"])
        print(rst_table(["Corner", "LVT now", "as RVT", "difference"], body))
    sys.exit(status)


if __name__ == "__main__":
    main()
