import re
import sys

raw_path, out_path = sys.argv[1:3]
text = open(raw_path).read()

# PIN SHAPES
rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
obs_start = text.index("\n  OBS")
pins = []
for layer, body in re.findall(r"LAYER (\S+) ;(.*?)END", text[:obs_start], re.S):
    if layer == "TopMetal2":
        pins += [tuple(float(value) for value in match) for match in rect.findall(body)]
if not pins:
    sys.exit("no TopMetal2 pin shapes in " + raw_path)


def subtract(box, cut):
    x1, y1, x2, y2 = box
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [box]
    pieces = []
    if cy1 > y1:
        pieces.append((x1, y1, x2, cy1))
    if cy2 < y2:
        pieces.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if cx1 > x1:
        pieces.append((x1, low, cx1, high))
    if cx2 < x2:
        pieces.append((cx2, low, x2, high))
    return pieces


# TOPMETAL2 OBSTRUCTION
# The abstract blocks TopMetal2 over the whole chip, bond pads included, which would cover
# every pin. The pads are cut out of the obstruction.
obs_end = text.index("  END\nEND", obs_start)
obs = text[obs_start:obs_end]
match = re.search(r"(    LAYER TopMetal2 ;\n)((?:\s+RECT[^;]*;\n)+)", obs)
if match is None:
    sys.exit("no TopMetal2 obstruction in " + raw_path)
boxes = [tuple(float(value) for value in found) for found in rect.findall(match.group(2))]
for pin in pins:
    boxes = [piece for box in boxes for piece in subtract(box, pin)]
lines = "".join(f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n" for x1, y1, x2, y2 in boxes)
obs = obs[:match.start(2)] + lines + obs[match.end(2):]

with open(out_path, "w") as out:
    out.write(text[:obs_start] + obs + text[obs_end:])
print(f"TopMetal2 obstruction: {len(boxes)} rectangles around {len(pins)} bond pad pins")
