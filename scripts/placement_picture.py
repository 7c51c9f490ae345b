# Placement picture: draw the boxes that placement_picture.tcl wrote
#
# Usage: python scripts/placement_picture.py BOXES OUT.png [WIDTH]
import subprocess
import sys

import numpy as np

boxes_path = sys.argv[1]
image_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 500

# colours by unit
palette = {
    "macro": (60, 60, 60),
    "gen_lane": (230, 120, 40),
    "u_align": (240, 170, 60),
    "u_history": (200, 150, 90),
    "u_nco": (40, 120, 220),
    "gen_symbol_lane": (90, 160, 240),
    "gen_slicer": (140, 90, 220),
    "u_detector": (190, 120, 240),
    "u_loop_filter": (110, 60, 180),
    "u_east": (220, 40, 60),
    "u_acquisition": (60, 170, 90),
    "u_param_table": (200, 200, 60),
    "u_reg_bank": (160, 160, 40),
    "u_reg_port": (120, 120, 30),
}
other = (222, 222, 222)

# read the boxes
rows = []
die = None
with open(boxes_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"placement_picture: unparsed line: {line.strip()}")
        name = fields[0]
        box = [float(value) for value in fields[1:]]
        if name == "die":
            die = box
        else:
            rows.append((name, box))
if die is None or not rows:
    raise SystemExit("placement_picture: no die or no instances in the input")

# draw macros last so that they stay visible
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = np.full((height, width, 3), 255, dtype=np.uint8)
rows.sort(key=lambda row: row[0] == "macro")
for name, (x0, y0, x1, y1) in rows:
    colour = palette.get(name, other)
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    top = height - max(int((y1 - die[1]) * scale), 1)
    bottom = height - int((y0 - die[1]) * scale)
    image[max(top, 0):max(bottom, 1), max(left, 0):right] = colour

# write a PPM and convert it to PNG
ppm_path = image_path + ".ppm"
with open(ppm_path, "wb") as handle:
    handle.write(f"P6 {width} {height} 255\n".encode())
    handle.write(image.tobytes())
subprocess.run(["convert", ppm_path, image_path], check=True)
print(f"placement_picture: wrote {image_path} ({width} x {height}, {len(rows)} instances)")
