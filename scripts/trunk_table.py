import csv
import sys
from pathlib import Path

folder = Path(sys.argv[1])
names = {"lane0": "lane 0", "lane1": "lane 1", "lane2": "lane 2", "lane3": "lane 3", "capture": "capture",
         "trim": "trim (clk_trim)", "top": "rest of the top", "lane pins": "lane clock pins", "block": "block (clk_smp)"}

# One row a region for each mode and corner, in the order the trunk plan lists them.
rows = []
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        path = folder / f"trunk_{mode}_{corner}.tsv"
        if not path.exists():
            sys.exit(f"trunk table: {path} is missing")
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["region"] in names:
                    rows.append([mode, corner, names[row["region"]], row["insertion_min_ps"], row["insertion_max_ps"],
                                 row["skew_ps"], row["enable_setup_ps"], row["enable_hold_ps"]])

header = ["mode", "corner", "region", "insertion min (ps)", "insertion max (ps)", "skew (ps)",
          "enable setup slack (ps)", "enable hold slack (ps)"]
print(".. list-table::")
print("   :header-rows: 1")
print()
for row in [header] + rows:
    print(f"   * - {row[0]}")
    for cell in row[1:]:
        print(f"     - {cell}")
