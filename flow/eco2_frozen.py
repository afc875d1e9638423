#!/usr/bin/env python3
"""Compare signoff/recon_eco2.frozen.toml's except list with the spare flops that the ECO used.

The clock tree of release 1.3 changes only where a spare flop takes a function:
the spare's name leaves the tree and its register's name joins it. So the list
must hold exactly those two names for every flop in eco2_spares_used.csv.
Usage: eco2_frozen.py SPARES_USED_CSV FROZEN_TOML
"""
import csv
import sys
import tomllib

used, frozen = sys.argv[1:3]
flops = [row for row in csv.DictReader(open(used)) if row["kind"] == "flop"]
want = sorted([row["spare"] for row in flops] + [row["function"] for row in flops])
have = sorted(tomllib.load(open(frozen, "rb"))["frozen"].get("except", []))
if not flops:
    sys.exit(f"check-eco2-frozen: FAIL: {used} lists no flop")
if want != have:
    print(f"check-eco2-frozen: FAIL: {frozen} except lists {have}")
    sys.exit(f"check-eco2-frozen: FAIL: the spares used give {want}")
print(f"check-eco2-frozen: {frozen} names the {len(flops)} spare flops used and their registers")
