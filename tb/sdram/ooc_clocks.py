# Clock targets of the bridge timing harness, read from its clock table in the repository root
import csv

with open("tb/sdram/ooc_clocks.csv", newline="") as handle:
    for row in csv.DictReader(handle):
        if row["net"] not in ctx.nets:
            raise RuntimeError(f"clock net {row['net']} not found")
        ctx.addClock(row["net"], float(row["frequency_mhz"]))
