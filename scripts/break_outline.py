#!/usr/bin/env python3
# Broken top outline for the outline check's own test

import re
import sys

# Draw the die as its bounding box widened by a tenth, which loses the notch
# and breaks the area target, and turn the first tile of the west column so
# that its pins face away from the spine.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
corners = [int(value) for value in re.search(r"^DIEAREA([^;]*);", text, flags=re.M).group(1).split()
           if value.lstrip("-").isdigit()]
xs, ys = corners[0::2], corners[1::2]
text = re.sub(r"^DIEAREA[^;]*;", f"DIEAREA ( {min(xs)} {min(ys)} ) ( {max(xs) + (max(xs) - min(xs)) // 10} {max(ys)} ) ;", text, count=1, flags=re.M)
text, turned = re.subn(r"(- \S+ dpd_tile \+ FIXED \( \d+ \d+ \)) N ;", r"\1 FN ;", text, count=1)
with open(target, "w") as handle:
    handle.write(text)
print(f"break_outline: die drawn as its bounding box widened by a tenth, {turned} tile turned, written to {target}")
