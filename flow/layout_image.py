"""Picture of the routed layout from the final DEF: SRAMs by role, standard-cell density, signal wires."""

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

PIXEL_UM = 0.35
BIN_UM = 2.1
MARGIN = 12
LEGEND_HEIGHT = 64

BACKGROUND = (255, 255, 255)
DENSITY_FULL = (110, 110, 110)
SRAM_FILL = (246, 240, 226)
SRAM_EDGE = (70, 60, 50)
LOWER_WIRES = (230, 120, 20)
UPPER_WIRES = (30, 70, 200)
TEXT = (20, 20, 20)
WIRE_OPACITY = 0.8
LOWER_SHORTEST_UM = 25.0

LEF_NAMES = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram7_256x256.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef")
SRAM_MASTERS = ("fakeram", "fakeregfile")
# Fillers, decaps, taps and the reader's via cells hold no logic
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL", "VIA") + SRAM_MASTERS


def write_png(path, image):
    """image: height x width x 3 array of uint8, top row first."""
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
    """{master: (width, height)} in microns. The reader gives cells no outline."""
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


def placed_box(instance, sizes, dbu):
    width, height = sizes[instance.cell.name]
    return db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu))).transformed(instance.trans)


def read_def(def_path, platform_dir):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{platform_dir}/lef/{name}" for name in LEF_NAMES]
    config.instance_property_name = "name"
    config.produce_cell_outlines = True
    config.produce_routing = True
    config.routing_datatype = 0
    config.produce_special_routing = True
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 1
    for switch in ("produce_via_geometry", "produce_pins", "produce_lef_pins", "produce_obstructions",
                   "produce_blockages", "produce_labels", "produce_net_names", "produce_placement_blockages",
                   "produce_regions", "produce_fills"):
        setattr(config, switch, False)
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def sram_role(name):
    """bank0 lo, meta a0, ring2 and so on from the instance name."""
    found = re.match(r"u_(bank\d)_(lo|hi)/", name) or re.match(r"u_(meta)_([ab]\d)/", name) \
        or re.match(r"u_(ring\d)/", name)
    if not found:
        return name.split("/")[0]
    return " ".join(found.groups())


class Canvas:
    """The die in pixels, north up, with the legend strip below it."""

    def __init__(self, die, dbu):
        self.die = die
        self.scale = PIXEL_UM / dbu
        self.die_width = int(round(die.width() / self.scale))
        self.die_height = int(round(die.height() / self.scale))
        self.width = self.die_width + 2 * MARGIN
        self.height = self.die_height + 2 * MARGIN + LEGEND_HEIGHT
        self.image = numpy.zeros((self.height, self.width, 3))
        self.image[:] = BACKGROUND

    def column(self, x):
        return MARGIN + int((x - self.die.left) / self.scale)

    def row(self, y):
        return MARGIN + self.die_height - 1 - int((y - self.die.bottom) / self.scale)

    def blend(self, alpha, color, top=0, left=0):
        """Lays color over a window of the image with the given alpha array."""
        height, width = alpha.shape
        window = self.image[top:top + height, left:left + width]
        alpha = alpha[:window.shape[0], :window.shape[1], None]
        window[:] = window * (1 - alpha) + numpy.array(color) * alpha

    def fill(self, top, left, bottom, right, color):
        self.image[max(top, 0):bottom, max(left, 0):right] = color

    def frame(self, top, left, bottom, right, color, thickness=2):
        self.fill(top, left, top + thickness, right, color)
        self.fill(bottom - thickness, left, bottom, right, color)
        self.fill(top, left, bottom, left + thickness, color)
        self.fill(top, right - thickness, bottom, right, color)

    def text_size(self, words, height):
        return text_alpha(words, height).shape

    def text(self, words, row, column, height, color=TEXT, vertical=False, centered=False, backdrop=False):
        """Draws text with its top left at (row, column), or centred there."""
        alpha = text_alpha(words, height, vertical)
        if centered:
            row -= alpha.shape[0] // 2
            column -= alpha.shape[1] // 2
        if backdrop:
            pad = 3
            window = numpy.full((alpha.shape[0] + 2 * pad, alpha.shape[1] + 2 * pad), 0.85)
            self.blend(window, BACKGROUND, row - pad, column - pad)
        self.blend(alpha, color, row, column)
        return alpha.shape


def text_alpha(words, height, vertical=False):
    """Coverage of the kit's outline font, one pixel per 0.1 unit of the generator."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(words, 0.1, height / 0.7)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    region.move(-box.left, -box.bottom)
    columns = box.width() // 10 + 2
    rows = box.height() // 10 + 2
    area = numpy.array(region.rasterize(db.Point(0, 0), db.Vector(10, 10), db.Vector(10, 10), columns, rows))
    return numpy.clip(area / 100.0, 0, 1)[::-1]


def density_layer(canvas, layout, top, sizes):
    """Standard-cell area over bin area."""
    bin_size = BIN_UM / layout.dbu
    columns = int(canvas.die.width() / bin_size) + 1
    rows = int(canvas.die.height() / bin_size) + 1
    area = numpy.zeros((rows, columns))
    for instance in top.each_inst():
        if instance.cell.name.startswith(NOT_LOGIC):
            continue
        box = placed_box(instance, sizes, layout.dbu)
        center = box.center()
        area[int((center.y - canvas.die.bottom) / bin_size), int((center.x - canvas.die.left) / bin_size)] += box.area()
    density = numpy.clip(area / (bin_size * bin_size), 0, 1)

    # A cell is counted in the bin of its centre, so neighbouring bins are
    # averaged to take out the stripes that the row height leaves.
    kernel = numpy.ones(3) / 3
    for axis in (0, 1):
        density = numpy.apply_along_axis(lambda line: numpy.convolve(line, kernel, "same"), axis, density)
    pixel_rows = (numpy.arange(canvas.die_height)[::-1] + 0.5) * canvas.scale / bin_size
    pixel_columns = (numpy.arange(canvas.die_width) + 0.5) * canvas.scale / bin_size
    shade = density[pixel_rows.astype(int)][:, pixel_columns.astype(int)]
    canvas.blend(shade, DENSITY_FULL, MARGIN, MARGIN)


def wire_counts(canvas, layout, top, layer_names, shortest_um=0.0):
    """Wires crossing each pixel along their own direction, signal routing only."""
    shortest = shortest_um / layout.dbu
    counts = numpy.zeros((canvas.die_height, canvas.die_width + 1))
    across = numpy.zeros((canvas.die_height + 1, canvas.die_width))
    for name in layer_names:
        index = layout.find_layer(db.LayerInfo(name))
        if index is None:
            sys.exit(f"layout image: no {name} routing in the DEF")
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if max(box.width(), box.height()) < shortest:
                continue
            row = min(canvas.row(box.center().y) - MARGIN, canvas.die_height - 1)
            column = min(canvas.column(box.center().x) - MARGIN, canvas.die_width - 1)
            if box.width() >= box.height():
                first = canvas.column(box.left) - MARGIN
                last = canvas.column(box.right) - MARGIN
                counts[row, max(first, 0)] += 1
                counts[row, min(last, canvas.die_width - 1) + 1] -= 1
            else:
                first = canvas.row(box.top) - MARGIN
                last = canvas.row(box.bottom) - MARGIN
                across[max(first, 0), column] += 1
                across[min(last, canvas.die_height - 1) + 1, column] -= 1
    return numpy.cumsum(counts, axis=1)[:, :-1] + numpy.cumsum(across, axis=0)[:-1]


def wire_layer(canvas, counts, color, strength):
    alpha = WIRE_OPACITY * (1 - (1 - strength) ** counts)
    canvas.blend(alpha, color, MARGIN, MARGIN)


def sram_layer(canvas, macros, edges_only):
    for name, box in macros:
        top, left = canvas.row(box.top), canvas.column(box.left)
        bottom, right = canvas.row(box.bottom) + 1, canvas.column(box.right) + 1
        if edges_only:
            canvas.frame(top, left, bottom, right, SRAM_EDGE)
            vertical = right - left < 40
            canvas.text(sram_role(name), (top + bottom) // 2, (left + right) // 2, 11 if vertical else 13,
                        vertical=vertical, centered=True, backdrop=True)
        else:
            canvas.fill(top, left, bottom, right, SRAM_FILL)


def legend(canvas, def_file, caption):
    row = MARGIN + canvas.die_height + 16
    column = MARGIN

    # Density ramp
    ramp = numpy.tile(numpy.linspace(0, 1, 60), (12, 1))
    canvas.blend(ramp, DENSITY_FULL, row, column)
    canvas.frame(row, column, row + 12, column + 60, (160, 160, 160), 1)
    _, width = canvas.text("cell density 0 to 100%", row + 1, column + 68, 10)
    column += 68 + width + 28

    # Wires and SRAMs
    for color, words in ((LOWER_WIRES, f"M4, M5 signal over {LOWER_SHORTEST_UM:.0f} um"),
                         (UPPER_WIRES, "M6 signal")):
        canvas.fill(row + 5, column, row + 7, column + 28, color)
        _, width = canvas.text(words, row + 1, column + 36, 10)
        column += 36 + width + 28
    canvas.fill(row, column, row + 12, column + 28, SRAM_FILL)
    canvas.frame(row, column, row + 12, column + 28, SRAM_EDGE)
    _, width = canvas.text("SRAM by role", row + 1, column + 36, 10)
    column += 36 + width + 28

    # Note and scale bar
    row += 26
    note = f"from {os.path.basename(def_file)} by flow/layout_image.py, power grid not drawn"
    if caption:
        note = f"{caption}, {note}"
    canvas.text(note, row, MARGIN, 10, color=(90, 90, 90))
    length = int(round(50 / PIXEL_UM))
    _, width = canvas.text_size("50 um", 10)
    column = MARGIN + canvas.die_width - length - 8 - width
    canvas.fill(row + 4, column, row + 6, column + length, TEXT)
    canvas.fill(row, column, row + 10, column + 2, TEXT)
    canvas.fill(row, column + length - 2, row + 10, column + length, TEXT)
    canvas.text("50 um", row, column + length + 8, 10)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF, such as results/final.def")
    parser.add_argument("platform_dir", help="the ASAP7 platform, for its LEFs")
    parser.add_argument("png_file")
    parser.add_argument("--caption", default="", help="first words of the note under the legend")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.platform_dir)
    top = layout.top_cell()
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None or top.shapes(outline).is_empty():
        sys.exit("layout image: the DEF has no die area")
    canvas = Canvas(top.bbox_per_layer(outline), layout.dbu)
    sizes = lef_sizes(f"{arguments.platform_dir}/lef/{name}" for name in LEF_NAMES)

    macros = []
    for instance in top.each_inst():
        if instance.cell.name.startswith(SRAM_MASTERS):
            macros.append((str(instance.property("name")), placed_box(instance, sizes, layout.dbu)))
    if len(macros) != 14:
        sys.exit(f"layout image: {len(macros)} SRAMs in the DEF, 14 planned")

    density_layer(canvas, layout, top, sizes)
    sram_layer(canvas, macros, edges_only=False)

    # Signal wires only. The grid's straps are special routing and stay out.
    lower = wire_counts(canvas, layout, top, ("M4", "M5"), LOWER_SHORTEST_UM)
    upper = wire_counts(canvas, layout, top, ("M6",))
    wire_layer(canvas, lower, LOWER_WIRES, 0.25)
    wire_layer(canvas, upper, UPPER_WIRES, 0.2)

    sram_layer(canvas, macros, edges_only=True)
    canvas.frame(MARGIN - 1, MARGIN - 1, MARGIN + canvas.die_height + 1, MARGIN + canvas.die_width + 1,
                 (150, 150, 150), 1)
    legend(canvas, arguments.def_file, arguments.caption)

    write_png(arguments.png_file, numpy.clip(canvas.image, 0, 255).astype(numpy.uint8))
    print(f"layout picture: {arguments.png_file}, {canvas.width} x {canvas.height} px, {PIXEL_UM} um per pixel")


if __name__ == "__main__":
    main()
