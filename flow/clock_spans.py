# Clock nets that span an SRAM: a tree net whose driver lies on one side of
# a macro and some of whose sinks lie on the other, within the macro's rows.
# Prints one line per such net, with its sinks on the far side, and a sum.
# Usage: openroad -python -no_init -no_splash -exit flow/clock_spans.py DB [NET_GLOB]
import fnmatch
import sys

import odb
from openroad import Design, Tech

db_file = sys.argv[1]
pattern = sys.argv[2] if len(sys.argv) > 2 else "clknet_*"
tech = Tech()
design = Design(tech)
design.readDb(db_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def centre(iterm):
    ok, x, y = iterm.getAvgXY()
    if not ok:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return x, y


spans = 0
far_sinks = 0
nets = 0
for net in block.getNets():
    name = net.getName()
    if not fnmatch.fnmatchcase(name, pattern):
        continue
    driver = None
    sinks = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm
        elif iterm.isInputSignal():
            sinks.append(iterm)
    if driver is None or not sinks:
        continue
    nets += 1
    dx, dy = centre(driver)
    crossed = {}
    for sink in sinks:
        sx, sy = centre(sink)
        for mname, x0, y0, x1, y1 in macros:
            lo, hi = min(dx, sx), max(dx, sx)
            if lo < x0 and hi > x1 and y0 <= sy <= y1 and y0 <= dy <= y1:
                crossed.setdefault(mname, []).append(sink)
    if crossed:
        spans += 1
        for mname, far in crossed.items():
            far_sinks += len(far)
            print(f"{name}  driver {driver.getInst().getName()} at ({dx / dbu:.1f}, {dy / dbu:.1f})  "
                  f"across {mname}: {len(far)} of {len(sinks)} sinks, "
                  f"first {far[0].getInst().getName()} at ({centre(far[0])[0] / dbu:.1f}, {centre(far[0])[1] / dbu:.1f})")
print(f"{spans} of {nets} nets matching {pattern} span a macro, {far_sinks} sinks on the far side; {len(macros)} macros")
