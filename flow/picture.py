# Pollux-THP layout picture

import re
import struct
import sys
import time
import zlib

import klayout.db as kdb
import numpy
import odb

database, large_file, small_file = sys.argv[1:4]
started = time.time()

# Unit colours, lane 1 a darker shade of lane 0
lane_colours = {
    "framer": (230, 159, 0), "encoder": (86, 180, 233), "interleaver": (0, 158, 115),
    "mapper": (240, 228, 66), "precoder": (213, 94, 0), "control": (204, 121, 167), "gate": (0, 0, 0),
}
unit_colours = {
    "tap_receiver": (0, 114, 178), "registers": (150, 70, 200), "synchronizers": (0, 200, 200),
    "clock tree": (70, 70, 70), "top level": (190, 190, 190), "spares": (255, 0, 255),
}
for name, colour in lane_colours.items():
    unit_colours[f"lane0_{name}"] = colour
    unit_colours[f"lane1_{name}"] = tuple(channel * 3 // 4 for channel in colour)
sram_colour = (160, 160, 160)
wire_colour = (30, 30, 30)
supply_colours = {"VDD": (220, 0, 0), "VSS": (0, 0, 210)}
small_units = ("lane0_gate", "lane1_gate", "core_reset_sync", "reg_reset_sync", "request_crossing")


def unit_of(name):
    prefix = re.split(r"(?<!\\)/", name)[0]
    if prefix in small_units[2:]:
        return "synchronizers"
    if prefix in unit_colours and prefix != name:
        return prefix
    if prefix.startswith(("clkbuf", "clkload", "delaybuf")):
        return "clock tree"
    if prefix.startswith("spare_"):
        return "spares"
    return "top level"


# Read the final database
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
micron = block.getDbUnitsPerMicron()
print(f"picture: read {database}")

# Collect the cells by unit, leaving out the fillers and tap cells
cells = {}
marked = kdb.Region()
islands = kdb.Region()
found = set()
srams = kdb.Region()
skipped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        skipped += 1
        continue
    box = inst.getBBox()
    shape = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        srams.insert(shape)
        continue
    cells.setdefault(unit_of(inst.getName()), kdb.Region()).insert(shape)
    prefix = inst.getName().split("/")[0]
    if prefix.startswith("spare_"):
        islands.insert(shape)
    if prefix in small_units:
        marked.insert(shape)
        found.add(prefix)

# Collect the signal wires
# Metal fill, if any, is held apart from the nets and so is left out too.
wires = kdb.Region()
path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    path_iterator.begin(wire)
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                wires.insert(kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

# Collect the M8 and M9 straps
straps = {}
for net_name in supply_colours:
    for special_wire in block.findNet(net_name).getSWires():
        for box in special_wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in ("M8", "M9"):
                layer = box.getTechLayer().getName()
                straps.setdefault((net_name, layer), []).append(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
print(f"picture: {sum(region.count() for region in cells.values())} cells in {len(cells)} groups, "
      f"{skipped} fillers and taps left out, {srams.count()} macros, {wires.count()} wire segments, "
      f"{sum(len(boxes) for boxes in straps.values())} straps, {len(block.getFills())} fill shapes left out")

# Stop on a database that lacks a part of the picture
missing = [unit for unit in unit_colours if unit not in cells] + [unit for unit in small_units if unit not in found]
missing += [f"{net_name} {layer} straps" for net_name in supply_colours for layer in ("M8", "M9")
            if (net_name, layer) not in straps]
if srams.is_empty():
    missing.append("SRAM macros")
if wires.is_empty():
    missing.append("signal wires")
if missing:
    sys.exit(f"picture: {database} has no {', '.join(missing)}")

font = kdb.TextGenerator.default_generator()


def coverage(region, step, columns, rows):
    area = region.merged().rasterize(kdb.Point(die.xMin(), die.yMin()), kdb.Vector(step, step), columns, rows)
    return numpy.flipud(numpy.array(area, dtype=float)) / step ** 2


def paint(image, cover, colour, opacity=1.0):
    alpha = (cover * opacity)[:, :, None]
    image *= 1 - alpha
    image += alpha * numpy.array(colour, dtype=float)


def write(image, text, left, top, height, colour=(0, 0, 0)):
    region = font.text(text.upper(), 0.01, height / font.dheight())
    columns = region.bbox().right // 100 + 2
    area = region.rasterize(kdb.Point(0, 0), kdb.Vector(100, 100), columns, height)
    paint(image[top:top + height, left:left + columns], numpy.flipud(numpy.array(area)) / 1e4, colour)


def draw_die(image, step, detail):
    rows, columns, _ = image.shape
    image[:] = (232, 232, 232)
    paint(image, coverage(kdb.Region(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax())),
                          step, columns, rows), (255, 255, 255))

    # Draw the macros, then the cells and wires over them
    frames = kdb.Region()
    for macro in srams.each():
        frames += kdb.Region(macro) - kdb.Region(macro).sized(-step)
    paint(image, coverage(srams, step, columns, rows), sram_colour)
    paint(image, coverage(frames, step, columns, rows), (70, 70, 70))
    for unit, region in cells.items():
        paint(image, coverage(region, step, columns, rows), unit_colours[unit])
    paint(image, numpy.minimum(1, 1.5 * coverage(wires, step, columns, rows)), wire_colour, 0.55)

    if not detail:
        return

    # Box the clock gates and synchronizers, which are a few cells each
    halo = marked.sized(6 * step) - marked.sized(2 * step)
    ring = marked.sized(5 * step) - marked.sized(3 * step)
    paint(image, coverage(halo, step, columns, rows), (255, 255, 255))
    paint(image, coverage(ring, step, columns, rows), (0, 0, 0))

    # Box the spare islands in their own colour
    merged = islands.sized(step).merged()
    halo = merged.sized(6 * step) - merged.sized(2 * step)
    ring = merged.sized(5 * step) - merged.sized(3 * step)
    paint(image, coverage(halo, step, columns, rows), (255, 255, 255))
    paint(image, coverage(ring, step, columns, rows), unit_colours["spares"])

    # Draw each strap as a line on its centre
    # At full width the M8 and M9 straps would cover four fifths of the core.
    for (net_name, layer), boxes in straps.items():
        lines = kdb.Region()
        for strap in boxes:
            centre = strap.center()
            if strap.height() > strap.width():
                lines.insert(kdb.Box(centre.x - step // 2, strap.bottom, centre.x + step // 2, strap.top))
            else:
                lines.insert(kdb.Box(strap.left, centre.y - step // 2, strap.right, centre.y + step // 2))
        paint(image, coverage(lines, step, columns, rows), supply_colours[net_name], 0.85)


def draw_legend(image):
    strap_width = min(min(strap.width(), strap.height()) for boxes in straps.values() for strap in boxes)
    write(image, f"pollux_thp routed, die {die.dx() / micron:.1f} x {die.dy() / micron:.1f} um, "
          "fill cells and well taps not drawn", 0, 0, 14)
    write(image, f"Left swatch lane 0, right swatch lane 1. Straps {strap_width / micron:.1f} um wide, "
          "drawn as centre lines.", 0, 20, 12, (80, 80, 80))
    labels = ["framer", "RS encoder", "interleaver", "mapper", "precoder", "lane control", "clock gate (boxed)",
              "tap receiver", "register block", "synchronizers (boxed)", "clock tree", "other top-level cells",
              "SRAM macro", "signal wires", "VDD straps, M8 and M9", "VSS straps, M8 and M9", "spare islands (boxed)"]
    entries = [[f"lane{lane}_{name}" for lane in (0, 1)] for name in lane_colours]
    entries += [[unit] for unit in ("tap_receiver", "registers", "synchronizers", "clock tree", "top level")]
    entries += [["sram"], ["wires"], ["VDD"], ["VSS"], ["spares"]]
    for index, (label, swatches) in enumerate(zip(labels, entries)):
        left = 330 * (index // 6)
        top = 44 + 20 * (index % 6)
        for slot, swatch in enumerate(swatches):
            area = image[top:top + 14, left + 18 * slot:left + 18 * slot + 14]
            if swatch in supply_colours:
                area[6:8] = supply_colours[swatch]
            elif swatch == "sram":
                area[:] = (70, 70, 70)
                area[1:-1, 1:-1] = sram_colour
            elif swatch == "wires":
                paint(area, numpy.ones(area.shape[:2]), wire_colour, 0.55)
            else:
                area[:] = unit_colours[swatch]
            if "boxed" in label:
                edge = unit_colours["spares"] if swatch == "spares" else 0
                area[[0, -1], :] = edge
                area[:, [0, -1]] = edge
        write(image, label, left + 40, top + 1, 13)


def save(image, file_name):
    pixels = numpy.clip(numpy.rint(image), 0, 255).reshape(-1, 3).astype(numpy.float32)
    rows, columns, _ = image.shape

    # Reduce to 256 colours by k-means on a sample, to keep the file small
    # The fixed seed keeps the output the same for the same database.
    sample = pixels[numpy.random.default_rng(1).choice(len(pixels), 40000, replace=False)]
    palette = numpy.unique(sample // 8 * 8 + 4, axis=0)
    palette = palette[numpy.linspace(0, len(palette) - 1, min(256, len(palette))).astype(int)]

    def nearest(points):
        return (numpy.sum(palette ** 2, axis=1) - 2 * points @ palette.T).argmin(axis=1)

    for _ in range(12):
        labels = nearest(sample)
        for index in range(len(palette)):
            members = sample[labels == index]
            if len(members):
                palette[index] = members.mean(axis=0)
    indices = numpy.concatenate([nearest(pixels[start:start + 65536]) for start in range(0, len(pixels), 65536)])
    indices = indices.astype(numpy.uint8).reshape(rows, columns)
    error = numpy.abs(palette[indices].reshape(-1, 3) - pixels).mean()

    # Write an indexed PNG
    raw = b"".join(b"\x00" + indices[row].tobytes() for row in range(rows))
    colours = numpy.clip(numpy.rint(palette), 0, 255).astype(numpy.uint8).tobytes()

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(file_name, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", colours))
        handle.write(chunk(b"tEXt", b"Software\0flow/picture.py (make picture)"))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
        size = handle.tell()
    print(f"picture: wrote {file_name}, {columns} x {rows} px, {size // 1024} kB, "
          f"{len(palette)} colours, mean error {error:.1f}")


# Draw the large picture, die above the legend
margin = 10
step = -(-die.dx() // 980)
die_columns = -(-die.dx() // step)
die_rows = -(-die.dy() // step)
image = numpy.full((3 * margin + die_rows + 164, 2 * margin + die_columns, 3), 255.0)
draw_die(image[margin:margin + die_rows, margin:margin + die_columns], step, True)
draw_legend(image[2 * margin + die_rows:, margin:])
save(image, large_file)

# Draw the small picture without the boxes, mesh and legend
step = -(-die.dx() // 540)
die_columns = -(-die.dx() // step)
die_rows = -(-die.dy() // step)
image = numpy.full((2 * margin + die_rows, 2 * margin + die_columns, 3), 255.0)
draw_die(image[margin:margin + die_rows, margin:margin + die_columns], step, False)
save(image, small_file)
print(f"picture: done in {time.time() - started:.0f} s")
