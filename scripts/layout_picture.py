# ============================================================================
# layout_picture.py  PNG picture of the layout, cells coloured by unit
# ============================================================================
import argparse
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--mark", help="file of instance names to ring, one a line")
args = parser.parse_args()

# Unit colours, by the instance name's first level
UNITS = {
    "u_fft_engine": (214, 96, 77),
    "u_equalizer": (67, 147, 195),
    "u_impulse_detector": (116, 173, 84),
    "u_sample_input": (230, 171, 2),
    "u_rx_port": (166, 118, 29),
    "u_ahb_slave": (152, 78, 163),
    "u_pass_sequencer": (231, 41, 138),
}
OTHER = (120, 120, 120)
MACRO = (40, 40, 60)
WIRES = {"Metal1": (0, 0, 200), "Metal2": (200, 0, 0), "Metal3": (0, 150, 0),
         "Metal4": (150, 0, 150), "Metal5": (0, 150, 150), "TopMetal1": (150, 100, 0)}

rows = [line.split() for line in open(args.boxes)]
die = [int(value) for value in rows[0][1:5]]
scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
image = np.full((height, args.width, 3), 255, dtype=np.uint8)


def fill(box, colour, hollow=False):
    x0 = int((box[0] - die[0]) * scale)
    x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
    y0 = height - max(1, int((box[3] - die[1]) * scale))
    y1 = height - int((box[1] - die[1]) * scale)
    y0 = max(0, y0)
    if hollow:
        image[y0:y1, x0:x0 + 1] = colour
        image[y0:y1, x1 - 1:x1] = colour
        image[y0:y0 + 1, x0:x1] = colour
        image[y1 - 1:y1, x0:x1] = colour
    else:
        image[y0:y1, x0:x1] = colour


for row in rows[1:]:
    kind = row[0]
    box = [int(value) for value in row[2:6]]
    if kind == "wire":
        fill(box, WIRES.get(row[1], OTHER))
    elif kind == "cell":
        fill(box, UNITS.get(row[1].split(".")[0], OTHER))
for row in rows[1:]:
    if row[0] == "macro":
        fill([int(value) for value in row[2:6]], MACRO, hollow=True)
fill(die, (0, 0, 0), hollow=True)

# Marked cells get a black ring of MARK_PIXELS, two pixels thick, since a
# cell is smaller than a pixel at this scale.
MARK_PIXELS = 9
if args.mark:
    names = set(line.strip() for line in open(args.mark) if line.strip())
    found = 0
    for row in rows[1:]:
        if row[0] in ("cell", "macro") and row[1] in names:
            box = [int(value) for value in row[2:6]]
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            for pixels in (MARK_PIXELS, MARK_PIXELS - 1):
                half = pixels / scale
                fill([x - half, y - half, x + half, y + half], (0, 0, 0), hollow=True)
            found += 1
    if found != len(names):
        raise SystemExit(f"layout_picture: {len(names) - found} of {len(names)} marked names not in {args.boxes}")


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(args.png, "wb").write(png)
