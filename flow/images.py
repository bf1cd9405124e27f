"""Placement picture and M6 congestion of baikal_rpb after global route.

Reads the DEF and route guides that the global-route stage writes. Writes a
picture of the placement (cell density, SRAMs with their pin edge, placement
blockages, block pins), a map of M6 nets per routing cell over its tracks,
and a table of M6 usage over the bank columns.
"""

import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy

M6_PITCH = 0.064
BANK_MASTER = "fakeram7_256x256"


def write_png(path, image):
    """image: height x width x 3 array of uint8, north up."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Units, die, placed components, pins and placement blockages."""
    units = die = None
    components, pins, blockages = [], [], []
    section = None
    pending = ""
    for line in open(path):
        words = line.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = tuple(int(word) for word in words[1:5])
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            pending += " " + " ".join(words)
            if not line.rstrip().endswith(";"):
                continue
            record, pending = pending.split(), ""
            if section == "COMPONENTS" and record[0] == "-":
                status = next((word for word in ("FIXED", "PLACED", "FIRM") if word in record), None)
                if status is None or record[2] not in sizes:
                    continue
                at = record.index(status)
                x, y, orient = int(record[at + 1]), int(record[at + 2]), record[at + 3]
                width, height = (round(value * units) for value in sizes[record[2]])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                components.append((record[1], record[2], orient, x, y, x + width, y + height))
            elif section == "PINS" and record[0] == "-":
                for word in ("PLACED", "FIXED"):
                    if word in record:
                        at = record.index(word)
                        pins.append((record[1], int(record[at + 1]), int(record[at + 2])))
            elif section == "BLOCKAGES" and "PLACEMENT" in record and "RECT" in record:
                at = record.index("RECT")
                blockages.append(tuple(int(word) for word in record[at + 1:at + 5]))
    return units, die, components, pins, blockages


def layout_picture(path, units, die, components, pins, blockages, pixel_um=0.25):
    scale = units * pixel_um
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    density = numpy.zeros((height, width))
    macros = []
    for name, master, orient, x0, y0, x1, y1 in components:
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((name, master, orient, x0, y0, x1, y1))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        column = int(((x0 + x1) / 2 - die[0]) / scale)
        row = int(((y0 + y1) / 2 - die[1]) / scale)
        density[min(row, height - 1), min(column, width - 1)] += 1
    kernel = numpy.ones(5) / 5
    for axis in (0, 1):
        density = numpy.apply_along_axis(lambda line: numpy.convolve(line, kernel, "same"), axis, density)
    load = numpy.clip(density / max(density.max(), 1e-9), 0, 1)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    image[..., 0] = (255 - 200 * load).astype(numpy.uint8)
    image[..., 1] = (255 - 140 * load).astype(numpy.uint8)

    def box(x0, y0, x1, y1):
        return (int((y0 - die[1]) / scale), int((y1 - die[1]) / scale),
                int((x0 - die[0]) / scale), int((x1 - die[0]) / scale))

    for x0, y0, x1, y1 in blockages:
        r0, r1, c0, c1 = box(x0, y0, x1, y1)
        image[r0:r1, c0:c1] = (255, 215, 215)
    for name, master, orient, x0, y0, x1, y1 in macros:
        r0, r1, c0, c1 = box(x0, y0, x1, y1)
        image[r0:r1, c0:c1] = (120, 120, 120)
        image[r0:r1, c0:c0 + 2] = image[r0:r1, c1 - 2:c1] = (40, 40, 40)
        image[r0:r0 + 2, c0:c1] = image[r1 - 2:r1, c0:c1] = (40, 40, 40)
        # The pins are on the west edge of the master, east once mirrored
        edge = slice(c1 - 6, c1) if orient in ("FN", "S") else slice(c0, c0 + 6)
        image[r0:r1, edge] = (240, 150, 0)
    for name, x, y in pins:
        r0, r1, c0, c1 = box(x, y, x, y)
        image[max(r0 - 2, 0):r0 + 3, max(c0 - 2, 0):c0 + 3] = (220, 0, 0)
    write_png(path, image[::-1].copy())


def read_guides(path):
    """{layer: [(x0, y0, x1, y1, net)]} in DEF units."""
    guides = defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if not words or words[0] == "(":
            continue
        if words[0] == ")":
            net = None
        elif len(words) == 1:
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = map(int, words[:4])
            guides[words[4]].append((x0, y0, x1, y1, net))
    return guides


def main(build_dir, platform_dir):
    results = os.path.join(build_dir, "results")
    reports = os.path.join(build_dir, "reports")
    def_path = os.path.join(results, "5_1_global_route.def")
    guide_path = os.path.join(results, "5_1_global_route.guide")
    for path in (def_path, guide_path):
        if not os.path.exists(path):
            sys.exit(f"images: {path} is missing")

    lefs = [os.path.join(platform_dir, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeregfile_128x64.lef", "fakeram7_256x32.lef")]
    units, die, components, pins, blockages = read_def(def_path, lef_sizes(lefs))
    layout_picture(os.path.join(reports, "5_1_placement.png"), units, die, components, pins, blockages)

    banks = {}
    for name, master, orient, x0, y0, x1, y1 in components:
        found = re.search(r"u_bank(\d)_(lo|hi)", name)
        if master == BANK_MASTER and found:
            banks[found.group(1), found.group(2)] = (x0, y0, x1, y1)
    if len(banks) != 6:
        sys.exit(f"images: found {len(banks)} of the 6 bank SRAMs in the DEF")
    guides = read_guides(guide_path)
    if not guides.get("M6"):
        sys.exit("images: the guides have no M6")

    # Routing cells are the guide grid, since every guide spans whole cells
    cell = min(y1 - y0 for x0, y0, x1, y1, _ in guides["M6"])
    columns = (die[2] - die[0]) // cell + 1
    rows = (die[3] - die[1]) // cell + 1
    nets = [[set() for _ in range(columns)] for _ in range(rows)]
    for x0, y0, x1, y1, net in guides["M6"]:
        for row in range((y0 - die[1]) // cell, min(rows, (y1 - die[1] - 1) // cell + 1)):
            for column in range((x0 - die[0]) // cell, min(columns, (x1 - die[0] - 1) // cell + 1)):
                nets[row][column].add(net)
    tracks = cell / units / M6_PITCH
    usage = numpy.array([[len(nets[row][column]) / tracks for column in range(columns)] for row in range(rows)])

    # Map: white when empty through yellow to red when full, black over full
    block = 2
    load = numpy.clip(usage, 0, 1)
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[..., 0] = 255
    image[..., 1] = (255 * (1 - load)).astype(numpy.uint8)
    image[..., 2] = (255 * numpy.clip(1 - 2 * load, 0, 1)).astype(numpy.uint8)
    image[usage > 1] = (0, 0, 0)
    image = numpy.repeat(numpy.repeat(image, block, axis=0), block, axis=1)
    write_png(os.path.join(reports, "5_1_congestion_m6.png"), image[::-1].copy())

    # Table: M6 nets over tracks in the routing cells over each bank SRAM.
    # Power straps are not taken off the tracks.
    lines = [f"M6 nets over M6 tracks per routing cell of {cell / units:.2f} um ({tracks:.0f} tracks), over the bank SRAMs",
             f"{'bank':<5} {'half':<5} {'mean %':>7} {'max %':>7} {'cells over 100%':>16}"]
    for bank in "012":
        for half in ("lo", "hi"):
            x0, y0, x1, y1 = banks[bank, half]
            area = usage[(y0 - die[1]) // cell:(y1 - die[1]) // cell, (x0 - die[0]) // cell:(x1 - die[0]) // cell]
            lines.append(f"{bank:<5} {half:<5} {100 * area.mean():7.1f} {100 * area.max():7.1f} {int((area > 1).sum()):16d}")
    lines.append(f"whole die: mean {100 * usage.mean():.1f} %, max {100 * usage.max():.1f} %")
    table = "\n".join(lines) + "\n"
    open(os.path.join(reports, "5_1_m6_banks.txt"), "w").write(table)
    print(table, end="")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
