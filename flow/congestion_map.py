# =============================================================================
# congestion_map.py  --  picture of the global route's overfull gcells
# =============================================================================
# Run as: klayout -zz -r flow/congestion_map.py -rd report=R -rd def_file=D
#         -rd picture=P -rd width=PIXELS

import re

import pya

# -----------------------------------------------------------------------------
# Die and gcells
# -----------------------------------------------------------------------------
with open(def_file) as stream:
    head = stream.read(200000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
die = [float(value) / units for value in re.search(
    r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", head).groups()]

with open(report) as stream:
    text = stream.read()
cells = re.findall(
    r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# Each overfull gcell is drawn by its usage over capacity, from yellow just
# over 100% to red at 150% and above. Horizontal and vertical overflow share
# a gcell's colour, the worse one winning.
pixels_x = int(width)
scale = pixels_x / (die[2] - die[0])
pixels_y = int((die[3] - die[1]) * scale)
image = pya.QImage(pixels_x, pixels_y, pya.QImage.Format_RGB32)
image.fill(pya.QColor(32, 32, 32))
painter = pya.QPainter(image)
worst = {}
for kind, capacity, usage, x0, y0, x1, y1 in cells:
    key = (x0, y0, x1, y1)
    ratio = float(usage) / max(1.0, float(capacity))
    worst[key] = max(worst.get(key, 0.0), ratio)
for (x0, y0, x1, y1), ratio in worst.items():
    level = min(1.0, max(0.0, (ratio - 1.0) / 0.5))
    colour = pya.QColor(255, int(255 * (1.0 - level)), 0)
    left = int((float(x0) - die[0]) * scale)
    top = int((die[3] - float(y1)) * scale)
    size_x = max(1, int((float(x1) - float(x0)) * scale))
    size_y = max(1, int((float(y1) - float(y0)) * scale))
    painter.fillRect(left, top, size_x, size_y, colour)
painter.end()
image.save(picture)
print(f"CONGESTION {len(worst)} overfull gcells, worst {max(worst.values(), default=0.0):.2f} of capacity")
