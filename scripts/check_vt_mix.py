# Standard cells by Vt, and the share of SLVT among them
from collections import Counter

from layout_checks import Report, arguments, area, is_physical, load_block

LIMIT = 0.25
FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT", "_SRAM": "SRAM"}

options = arguments()
report = Report("check_vt_mix")
block = load_block(report, options.db, options.edit)
dbu = block.getDbUnitsPerMicron()

count = Counter()
cell_area = Counter()
physical = 0
unknown = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if is_physical(master):
        physical += 1
        continue
    suffix = "_" + master.getName().rsplit("_", 1)[-1]
    flavour = FLAVOURS.get(suffix)
    if flavour is None:
        unknown.add(master.getName())
        continue
    count[flavour] += 1
    cell_area[flavour] += area(master, dbu)

total = sum(count.values())
if unknown or total == 0:
    report.stop("vt_mix", f"{total} cells sorted, masters of no known Vt: {' '.join(sorted(unknown)[:8])}")
share = count["SLVT"] / total
# The three logic flavours always appear, with 0 where no cell has them
shown = ["LVT", "RVT", "SLVT"] + sorted(set(count) - {"LVT", "RVT", "SLVT"})
mix = ", ".join(f"{flavour} {count[flavour]} ({100 * count[flavour] / total:.1f}%, "
                f"{cell_area[flavour]:.0f} um2)" for flavour in shown)
report.result(share <= LIMIT, "vt_mix",
              f"SLVT {100 * share:.1f}% of {total} standard cells, limit {100 * LIMIT:.0f}%; {mix}; "
              f"{physical} taps, fillers and decaps left out of the counts, {options.db}")
report.finish()
