import re
import sys

source, target = sys.argv[1], sys.argv[2]
layer = sys.argv[3] if len(sys.argv) > 3 else "M7"
with open(source) as handle:
    lines = handle.read().split("\n")

# rectangles of the layer's obstruction section
start = next(index for index, line in enumerate(lines)
             if re.match(rf"^    LAYER {layer}\b", line) and "OBS" in "\n".join(lines[:index]))
rects = []
index = start + 1
while lines[index].strip().startswith("RECT"):
    rects.append([float(value) for value in lines[index].split()[1:5]])
    index += 1

# the middle gap between neighbouring columns is a reserved track, which gets a column of its own
gaps = [(left, right) for left, right in zip(rects, rects[1:]) if right[0] > left[2]]
left, right = gaps[len(gaps) // 2]
blocker = f"      RECT {left[2]:.3f} {left[1]:.3f} {right[0]:.3f} {left[3]:.3f} ;"
lines.insert(index, blocker)
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"{layer} opening at x {(left[2] + right[0]) / 2:.3f} obstructed in {target}")
