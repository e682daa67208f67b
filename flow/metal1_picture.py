# Metal revision picture

import re
import struct
import sys
import time
import zlib

import klayout.db as kdb
import numpy
import odb

if len(sys.argv) not in (5, 6):
    sys.exit("usage: metal1_picture.py final.odb nets.txt spares.txt picture.png [zoom.png]")
database, nets_file, spares_file, *picture_files = sys.argv[1:]
started = time.time()

layer_colours = {
    "M1": (86, 180, 233), "M2": (0, 114, 178), "M3": (0, 158, 115), "M4": (230, 159, 0),
    "M5": (213, 94, 0), "M6": (140, 80, 20), "M7": (90, 90, 90),
}
spare_colour = (230, 0, 200)
island_colour = (225, 175, 220)
cell_colour = (230, 230, 230)
sram_colour = (200, 200, 200)
island_pattern = re.compile(r"(spare_.+?)_(tie_high|tie_low_\d+|flop_\d+|[a-z0-9]+x\d+_\d+)$")


def read_names(file_name):
    with open(file_name) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def spellings(name):
    plain = name.replace("\\", "")
    return [name, re.sub(r"([\[\]])", r"\\\1", plain), plain]


def find_all(kind, names, lookup):
    found = {}
    for name in names:
        item = next(filter(None, map(lookup, spellings(name))), None)
        if item is None:
            sys.exit(f"metal1-picture: {kind} {name} is not in {database}")
        found[name] = item
    return found


def to_box(box):
    return kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def island_of(name):
    match = island_pattern.match(name)
    return match[1] if match else None


# Read the database and the lists
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = to_box(block.getDieArea())
core = to_box(block.getCoreArea())
micron = block.getDbUnitsPerMicron()
nets = find_all("net", read_names(nets_file), block.findNet)
spares = find_all("spare cell", read_names(spares_file), block.findInst)
print(f"metal1-picture: read {database}, {len(nets)} nets and {len(spares)} spare cells listed")

# Collect the wires of the listed nets by layer
wires = {}
vias = kdb.Region()
unwired = []
path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for name, net in nets.items():
    shapes = 0
    if net.getWire() is not None:
        path_iterator.begin(net.getWire())
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    vias.insert(to_box(shape))
                else:
                    wires.setdefault(path_shape.layer.getName(), kdb.Region()).insert(to_box(shape))
                shapes += 1

    # Accept a net the ECO left with one pin, which has nothing to route
    if not shapes and len(net.getITerms()) + len(net.getBTerms()) > 1:
        sys.exit(f"metal1-picture: net {name} has no wire in {database}")
    if not shapes:
        print(f"metal1-picture: net {name} has one pin and no wire")
        unwired.append(name)
unknown = sorted(set(wires) - set(layer_colours))
if unknown:
    sys.exit(f"metal1-picture: wires on {', '.join(unknown)}, which the picture has no colour for")
layers = [layer for layer in layer_colours if layer in wires]
print(f"metal1-picture: {sum(region.count() for region in wires.values())} wire segments on "
      f"{', '.join(layers)}, {vias.count()} vias")

# Collect the cells, macros and spare islands, leaving out the fillers and tap cells
cells = kdb.Region()
srams = kdb.Region()
islands = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    if master.isBlock():
        srams.insert(to_box(inst.getBBox()))
        continue
    cells.insert(to_box(inst.getBBox()))
    island = island_of(inst.getName())
    if island:
        islands.setdefault(island, kdb.Region()).insert(to_box(inst.getBBox()))
used = kdb.Region()
for inst in spares.values():
    used.insert(to_box(inst.getBBox()))
used_islands = sorted({island_of(inst.getName()) for inst in spares.values()} - {None})
print(f"metal1-picture: {cells.count()} cells, {srams.count()} macros, {len(islands)} spare islands, "
      f"{len(used_islands)} of them used")

# Frame the touched nets and spares with a 5 um margin, widened to the zoom panel's shape
touched = used.bbox()
for region in wires.values():
    touched += region.bbox()
touched = touched.enlarged(5 * micron, 5 * micron)
zoom_step = max(-(-touched.width() // 980), -(-touched.height() // 900))
left = max(die.left, min(touched.center().x - 490 * zoom_step, die.right - 980 * zoom_step))
bottom = max(die.bottom, min(touched.center().y - 450 * zoom_step, die.top - 900 * zoom_step))
window = kdb.Box(left, bottom, left + 980 * zoom_step, bottom + 900 * zoom_step) & die
font = kdb.TextGenerator.default_generator()


def coverage(region, origin, step, shape):
    area = region.merged().rasterize(origin, kdb.Vector(step, step), shape[1], shape[0])
    return numpy.flipud(numpy.array(area, dtype=float)) / step ** 2


def paint(image, cover, colour, opacity=1.0):
    alpha = (cover * opacity)[:, :, None]
    image *= 1 - alpha
    image += alpha * numpy.array(colour, dtype=float)


def write(image, text, left, top, height, colour=(0, 0, 0), backing=False):
    region = font.text(text.upper(), 0.01, height / font.dheight())
    columns = region.bbox().right // 100 + 2
    left = max(0, min(left, image.shape[1] - columns))
    top = max(0, min(top, image.shape[0] - height))
    area = image[top:top + height, left:left + columns]
    if backing:
        paint(area, numpy.ones(area.shape[:2]), (255, 255, 255), 0.8)
    cover = region.rasterize(kdb.Point(0, 0), kdb.Vector(100, 100), area.shape[1], area.shape[0])
    paint(area, numpy.flipud(numpy.array(cover)) / 1e4, colour)


def ring(region, step, inner, outer):
    return region.sized(outer * step) - region.sized(inner * step)


def draw(image, area, step, frame=None):
    shape = image.shape[:2]
    origin = area.p1

    def cover(region):
        return coverage(region, origin, step, shape)

    # Draw the die, core, macros and cells
    image[:] = (244, 244, 244)
    paint(image, cover(kdb.Region(core)), (255, 255, 255))
    paint(image, cover(ring(kdb.Region(core), step, 0, 1)), (170, 170, 170))
    paint(image, cover(ring(kdb.Region(die), step, -1, 0)), (60, 60, 60))
    paint(image, cover(srams), sram_colour)
    paint(image, cover(ring(srams, step, -1, 0)), (90, 90, 90))
    paint(image, cover(cells), cell_colour)

    # Outline the spare islands, the used ones stronger
    for island, region in islands.items():
        outline = kdb.Region(region.bbox())
        if island in used_islands:
            paint(image, cover(ring(outline, step, 2, 4)), spare_colour)
        else:
            paint(image, cover(ring(outline, step, 2, 3)), island_colour)

    # Draw the wires, then the used spares over them
    # Each wire grows to about two pixels, as at die scale it is a third of one.
    for layer in layers:
        paint(image, numpy.minimum(1, cover(wires[layer].sized(step // 2 + 20))), layer_colours[layer])
    if step < micron // 10:
        paint(image, numpy.minimum(1, cover(vias.sized(10))), (0, 0, 0), 0.8)
    grow = 2 if step > micron // 10 else 1
    outlines = kdb.Region()
    for box in used.each():
        outlines += ring(kdb.Region(box), step, grow, grow + 1)
    paint(image, cover(used.sized(grow * step)), spare_colour)
    paint(image, cover(outlines), (110, 0, 90))

    # Box the zoom window
    if frame is not None:
        paint(image, cover(ring(kdb.Region(frame), step, 0, 1)), (60, 60, 60))

    # Label the used islands above their outline
    for island in used_islands:
        box = islands[island].bbox()
        left = (box.left - origin.x) // step
        top = shape[0] - (box.top - origin.y) // step - 22
        write(image, island.removeprefix("spare_"), left, top, 14, (120, 0, 100), True)


def draw_legend(image):
    shown = sorted(set(layers) | {"M1", "M2", "M3", "M4", "M5"})
    entries = [(layer, f"{layer} wires" if layer in wires else f"{layer} wires (none)") for layer in shown]
    entries += [("vias", "vias (zoom only)"), ("spare", "spare cell used (enlarged)"),
                ("used", "spare island used"), ("island", "other spare island"), ("window", "zoom window"),
                ("cells", "standard cell"), ("sram", "SRAM macro")]
    for index, (swatch, label) in enumerate(entries):
        left = 10 + 320 * (index // 5)
        top = 20 * (index % 5)
        area = image[top:top + 14, left:left + 14]
        if swatch in layer_colours:
            area[:] = layer_colours[swatch]
        elif swatch == "spare":
            area[:] = (110, 0, 90)
            area[1:-1, 1:-1] = spare_colour
        elif swatch in ("used", "island", "window"):
            area[:] = {"used": spare_colour, "island": island_colour, "window": (60, 60, 60)}[swatch]
            area[2:-2, 2:-2] = 255
        elif swatch == "vias":
            area[4:-4, 4:-4] = (50, 50, 50)
        elif swatch == "sram":
            area[:] = (90, 90, 90)
            area[1:-1, 1:-1] = sram_colour
        else:
            area[:] = cell_colour
        write(image, label, left + 22, top + 1, 13)


def save(image, file_name):
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    rows, columns, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(file_name, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Software\0flow/metal1_picture.py"))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
        size = handle.tell()
    print(f"metal1-picture: wrote {file_name}, {columns} x {rows} px, {size // 1024} kB")


def panel(area, step, frame=None):
    image = numpy.zeros((-(-area.height() // step), -(-area.width() // step), 3))
    draw(image, area, step, frame)
    return image


def compose(parts):
    width = max(part.shape[1] for part in parts) + 20
    image = numpy.full((sum(part.shape[0] + 10 for part in parts) + 10, width, 3), 255.0)
    top = 10
    for part in parts:
        image[top:top + part.shape[0], 10:10 + part.shape[1]] = part
        top += part.shape[0] + 10
    return image


def caption(lines):
    image = numpy.full((20 * len(lines), 980, 3), 255.0)
    for index, (text, height) in enumerate(lines):
        write(image, text, 0, 20 * index, height, (0, 0, 0) if height > 12 else (80, 80, 80))
    return image


# Draw the die and the zoom window
die_step = -(-die.width() // 980)
overview = panel(die, die_step, window)
zoom = panel(window, zoom_step)
print(f"metal1-picture: die at {die_step / micron:.3f} um a pixel, zoom at {zoom_step / micron:.3f} um a pixel")

# Write one picture, or the die and the zoom apart
one_pin = f", {len(unwired)} left with one pin" if unwired else ""
title = (f"pollux_thp metal revision 1: {len(nets) - len(unwired)} nets routed again{one_pin}, "
         f"{len(spares)} spare cells used", 14)
die_text = (f"Die {die.width() / micron:.1f} x {die.height() / micron:.1f} um, fill cells and well taps not drawn, "
            "zoom window boxed", 12)
zoom_text = (f"Zoom on the touched nets, {window.width() / micron:.1f} x {window.height() / micron:.1f} um "
             f"at x {window.left / micron:.1f}, y {window.bottom / micron:.1f} um", 12)
legend = numpy.full((100, 980, 3), 255.0)
draw_legend(legend)
if len(picture_files) == 1:
    save(compose([caption([title, die_text]), overview, caption([zoom_text]), zoom, legend]), picture_files[0])
else:
    save(compose([caption([title, die_text]), overview, legend]), picture_files[0])
    save(compose([caption([title, zoom_text]), zoom, legend]), picture_files[1])
print(f"metal1-picture: done in {time.time() - started:.0f} s")
