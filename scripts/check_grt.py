#!/usr/bin/env python3
import argparse
import re
import sys

# The last global route of the routing stage must leave every gcell edge within its derated capacity,
# which is the release's room for a later ECO. The log's final congestion table gives, per layer, the
# edges over capacity as Max H / Max V / Total.

parser = argparse.ArgumentParser(usage="scripts/check_grt.py GLOBAL_ROUTE.log")
parser.add_argument("log")
arguments = parser.parse_args()

try:
    text = open(arguments.log).read()
except OSError as error:
    sys.exit(f"check_grt: FAIL: {error}")

reports = text.split("Final congestion report:")
if len(reports) < 2:
    sys.exit(f"check_grt: FAIL: {arguments.log} holds no final congestion report")
table = reports[-1]
rows = {}
for line in table.splitlines()[3:]:
    if line.startswith("---"):
        continue
    if not line.strip():
        break
    match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
    if not match:
        sys.exit(f"check_grt: FAIL: unparsed line in the congestion table: {line!r}")
    rows[match.group(1)] = int(match.group(7))
if "Total" not in rows or len(rows) < 2:
    sys.exit(f"check_grt: FAIL: the last congestion table of {arguments.log} has no layer rows and total")

print(f"Global route of {arguments.log}, last congestion table")
for layer, overflow in rows.items():
    print(f"{layer:8s} edges over capacity {overflow}")
if rows["Total"] != 0:
    print(f"check_grt: FAIL: {rows['Total']} gcell edges over capacity")
    sys.exit(1)
print("check_grt: PASS: no gcell edge over capacity")
