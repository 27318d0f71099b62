#!/usr/bin/env python3
"""Power by cell class and by unit from sign-off's power instance report (power/instances.tsv).

Usage: power_breakdown.py INSTANCES.tsv [REFERENCE.tsv]
Prints reStructuredText tables in mW; with a reference, both columns and the change.
"""
import csv
import re
import sys

CLASSES = ["clock tree buffers", "clock gates", "flip-flops and latches", "other buffers and inverters",
           "logic gates", "SRAM macros", "ties, fill and antenna"]


def cell_class(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if re.match(r"sg13g2_(s?dfr|dfr|dll|dlh|sdfbb|dfrbp)", cell):
        return "flip-flops and latches"
    if re.match(r"(clkbuf_|clkload|sram_clock_|pclk_balance_)", instance):
        return "clock tree buffers"
    if re.match(r"sg13g2_(fill|decap|tie|antenna)", cell):
        return "ties, fill and antenna"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "other buffers and inverters"
    return "logic gates"


def unit(instance):
    match = re.match(r"\\?(u_[a-z_]+)[./]", instance)
    if match:
        return match.group(1)
    if instance.startswith("spare"):
        return "spares"
    return "(top, flattened logic and tree)"


def read(path):
    by_class, by_unit_flops, total = {}, {}, 0.0
    counts = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in rows.fieldnames:
                sys.exit(f"{path}: no column {column}")
        for row in rows:
            try:
                power = float(row["total_w"]) * 1e3
            except ValueError:
                sys.exit(f"{path}: unreadable power on {row['instance']}")
            kind = cell_class(row["instance"], row["cell"])
            by_class[kind] = by_class.get(kind, 0.0) + power
            counts[kind] = counts.get(kind, 0) + 1
            if kind in ("flip-flops and latches", "clock gates"):
                name = unit(row["instance"])
                by_unit_flops[name] = by_unit_flops.get(name, 0.0) + power
            total += power
    return by_class, counts, by_unit_flops, total


def table(title, keys, new, old=None):
    print(title)
    print()
    width = max(len(k) for k in keys + ["total"])
    columns = [width, 8] if old is None else [width, 8, 8, 8]
    line = "  ".join("=" * c for c in columns)
    print(line)
    names = ["", "mW"] if old is None else ["", "before", "after", "change"]
    print("  ".join(f"{n:>{c}}" if i else f"{n:{c}}" for i, (n, c) in enumerate(zip(names, columns))))
    print(line)
    for key in keys + ["total"]:
        a = new.get(key, 0.0) if key != "total" else sum(new.values())
        if old is None:
            print(f"{key:{width}}  {a:8.3f}")
        else:
            b = old.get(key, 0.0) if key != "total" else sum(old.values())
            print(f"{key:{width}}  {b:8.3f}  {a:8.3f}  {a - b:+8.3f}")
    print(line)
    print()


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    new = read(sys.argv[1])
    old = read(sys.argv[2]) if len(sys.argv) == 3 else None
    table("By cell class", CLASSES, new[0], old[0] if old else None)
    units = sorted(set(new[2]) | set(old[2] if old else {}), key=lambda k: -new[2].get(k, 0.0))
    table("Flip-flops, latches and clock gates by unit", units, new[2], old[2] if old else None)


if __name__ == "__main__":
    main()
