#!/usr/bin/env python3
# Variant of the slice abstract with other M5 supply straps, for a prediction
# of the top's static drop before a layout run (runs/ir.rst, section Slice
# straps at a 2.7 um pitch).
#
#   ir_variant_lef.py IN_LEF OUT_LEF WIDTH PITCH
#
# The straps keep the first VDD strap's centre, the VDD-to-VSS step and the
# straps' height of IN_LEF; WIDTH and PITCH are in um.
import re, sys
src, dst, width, pitch = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
text = open(src).read()
out = text
centres = {}
for net in ("VDD", "VSS"):
    block = re.search(r"(  PIN %s\n.*?LAYER M5 ;\n)(.*?)(    END\n  END %s)" % (net, net), text, re.S)
    rects = re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", block.group(2))
    xs = sorted((float(a) + float(c)) / 2 for a, b, c, d in rects)
    y1, y2 = float(rects[0][1]), float(rects[0][3])
    centres[net] = (xs, y1, y2)
first_vdd = centres["VDD"][0][0]
step = centres["VSS"][0][0] - first_vdd
last = max(centres["VDD"][0][-1], centres["VSS"][0][-1])
for net, shift in (("VDD", 0.0), ("VSS", step)):
    xs, y1, y2 = centres[net]
    lines = []
    k = 0
    while True:
        c = first_vdd + shift + k * pitch
        if c > last + 1e-6:
            break
        lines.append("        RECT  %.3f %.3f %.3f %.3f ;\n" % (c - width / 2, y1, c + width / 2, y2))
        k += 1
    block = re.search(r"(  PIN %s\n.*?LAYER M5 ;\n)(.*?)(    END\n  END %s)" % (net, net), out, re.S)
    out = out[:block.start(2)] + "".join(lines) + out[block.end(2):]
    print(net, len(lines), "straps")
open(dst, "w").write(out)
