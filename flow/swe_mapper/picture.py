# swe_mapper layout picture

import argparse
import re
import struct
import zlib

import numpy

# Colours by unit, the first matching prefix wins
UNIT_COLOURS = [
    ("u_store.", (70, 130, 255)),
    ("u_xbar.", (255, 150, 40)),
    ("u_writer.", (60, 200, 90)),
    ("u_dispatch.", (200, 80, 220)),
    ("u_regress.", (240, 60, 60)),
    ("u_regs.", (0, 200, 200)),
    ("u_ctrl.", (0, 200, 200)),
]
OTHER_CELL = (150, 150, 150)
BACKGROUND = (18, 18, 24)
CORE = (40, 40, 52)
SRAM = (205, 205, 190)
SRAM_PIN_EDGE = (120, 60, 20)
PARTITION = (228, 220, 170)
BLOCKAGE = (70, 20, 20)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for entry in section.split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append([int(v) / units for v in box])
    return die, components, blockages


def colour_of(name):
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER_CELL


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                   + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=4000)
    parser.add_argument("--congestion", help="global route congestion report to draw over the cells")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, blockages = read_def(args.def_path)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def fill(x1, y1, x2, y2, colour):
        left = max(0, int(x1 * scale))
        right = min(args.width, max(left + 1, int(round(x2 * scale))))
        bottom = max(0, int(y1 * scale))
        top = min(height, max(bottom + 1, int(round(y2 * scale))))
        image[bottom:top, left:right] = colour

    # Draw the core, then blockages, macros and cells
    fill(die[0], die[1], die[2], die[3], CORE)
    for box in blockages:
        fill(*box, BLOCKAGE)
    cells = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if master.startswith("RM_"):
            fill(x, y, x + width, y + tall, SRAM)
            # Mark the pin edge, at the bottom unless the SRAM is mirrored in y
            edge = y + tall - 4 if orient in ("FS", "S") else y
            fill(x, edge, x + width, edge + 4, SRAM_PIN_EDGE)
        elif width > 100:
            fill(x, y, x + width, y + tall, PARTITION)
        elif not re.match(r"sg13g2_(fill|decap)", master):
            fill(x, y, x + width, y + tall, colour_of(name))
            cells += 1

    # Shade each congested gcell edge by its overflow, in full from 8 tracks over
    if args.congestion:
        text = open(args.congestion).read()
        pattern = r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
        heat = numpy.zeros((height, args.width), dtype=numpy.float32)
        for capacity, usage, congestion, x1, y1, x2, y2 in re.findall(pattern, text):
            share = int(congestion) / 8.0
            left, right = int(float(x1) * scale), max(int(float(x1) * scale) + 1, int(float(x2) * scale))
            bottom, top = int(float(y1) * scale), max(int(float(y1) * scale) + 1, int(float(y2) * scale))
            heat[bottom:top, left:right] = numpy.maximum(heat[bottom:top, left:right], share)
        level = numpy.clip(heat, 0, 1)[..., None]
        image = (image * (1 - 0.85 * level) + numpy.array([255, 255, 0]) * 0.85 * level).astype(numpy.uint8)

    write_png(args.png, image)
    print("picture: %d cells and %d macros in %s, %d x %d pixels" % (
        cells, sum(1 for c in components if c[1] in sizes and not re.match(r"sg13g2_", c[1])),
        args.png, args.width, height))


if __name__ == "__main__":
    main()
