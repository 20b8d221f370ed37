"""Counts the kept diodes whose pin the extraction reaches, and the cells
that the antenna step left fixed.

An extracted net lists only the pins that its wires reach, so a diode pin
that is missing from every net of the SPEF is not routed to its net.
Exits 1 when a kept diode is missed, when no diode was kept, when a cell
placed before the step is no longer PLACED after it, or when the SPEF has
no nets.
"""
import re
import sys

kept = [line.strip() for line in open(sys.argv[1]) if line.strip()]
spef = open(sys.argv[2]).read()
if "*D_NET" not in spef:
    sys.exit("antenna_stop: the SPEF holds no nets")
names = dict((m.group(2), m.group(1)) for m in re.finditer(r"^\*(\d+) (\S+)$", spef, re.M))
nets = spef.split("*D_NET", 1)[1]
missed = [d for d in kept if d not in names or not re.search(r"\*%s:A\b" % names[d], nets)]
held = [line.strip() for line in open(sys.argv[3]) if line.strip()]
print("antenna_stop: %d diodes kept, %d reached by their nets, %d not" % (len(kept), len(kept) - len(missed), len(missed)))
for d in missed:
    print("  not reached: " + d)
print("antenna_stop: %d cells placed before the step left fixed" % len(held))
for name in held[:5]:
    print("  left fixed: " + name)
if not kept or missed or held:
    print("antenna_stop: FAIL")
    sys.exit(1)
print("antenna_stop: PASS")
