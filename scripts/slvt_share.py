# Run as: openroad -python -exit scripts/slvt_share.py DATABASE.odb [LIMIT_PERCENT]

import os
import re
import sys

import odb

LIMIT = 28.0  # percent of standard cells
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(message)
    print("SLVT_SHARE FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: slvt_share.py DATABASE.odb [LIMIT_PERCENT]")
    path = sys.argv[1]
    limit = LIMIT
    if len(sys.argv) == 3:
        try:
            limit = float(sys.argv[2])
        except ValueError:
            fail(f"limit '{sys.argv[2]}' is no number")

    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no database at {path}")
    # The reader aborts the whole process on a file of another kind, so the header is read first.
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            fail(f"{path} is no OpenDB database")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:  # the reader raises on a damaged file
        fail(f"can't read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no design")

    counts = {name: 0 for name in FLAVORS.values()}
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if PHYSICAL.match(master.getName()):
            continue
        flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        if flavor is None:
            fail(f"{inst.getName()} is a {master.getName()}, of no known threshold voltage")
        counts[FLAVORS[flavor.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        fail(f"{path} holds no standard cells")
    share = 100.0 * counts["SLVT"] / total
    for name, count in counts.items():
        print(f"{name:5} {count:7d} {100.0 * count / total:6.1f}%")
    print(f"standard cells without fill, taps and decaps: {total}")
    print(f"SLVT share {share:.1f}% against at most {limit:g}%")
    if share > limit:
        print("SLVT_SHARE FAIL")
        sys.exit(1)
    print("SLVT_SHARE PASS")


main()
