"""Cell and flop counts per module from the Yosys statistics of a hierarchical synthesis."""

import re
import sys
from collections import defaultdict


def main(path):
    sections = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            sections[name] = {"cells": None, "flops": 0}
            continue
        if name is None:
            continue
        count = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
        if count and sections[name]["cells"] is None:
            sections[name]["cells"] = int(count.group(1))
        flop = re.match(r"^\s+(\d+)\s+\S+\s+(DFF|SDF)\S*$", line)
        if flop:
            sections[name]["flops"] += int(flop.group(1))

    total = sections.pop("design hierarchy", None)
    if total is None or total["cells"] is None:
        sys.exit(f"{path}: no design hierarchy total")

    # Modules are named base$top.path, one per instance
    modules = defaultdict(lambda: [0, 0, 0])
    for name, figures in sections.items():
        if figures["cells"] is None:
            sys.exit(f"{path}: no cell count for {name}")
        base = name.split("$")[0]
        modules[base][0] += 1
        modules[base][1] += figures["cells"]
        modules[base][2] += figures["flops"]

    print(f"{'module':<24} {'instances':>9} {'cells':>8} {'flops':>8}")
    for base, (instances, cells, flops) in sorted(modules.items(), key=lambda item: -item[1][1]):
        print(f"{base:<24} {instances:>9} {cells:>8} {flops:>8}")
    print(f"{'total':<24} {'':>9} {total['cells']:>8} {total['flops']:>8}")
    summed = sum(cells for _, cells, _ in modules.values())
    if summed != total["cells"]:
        sys.exit(f"{path}: modules add up to {summed} cells, the hierarchy to {total['cells']}")


if __name__ == "__main__":
    main(sys.argv[1])
