#!/usr/bin/env python3
"""Groups the violating endpoints of an OpenSTA endpoint report by register name."""
import collections
import re
import sys

groups = collections.OrderedDict()
for line in open(sys.argv[1]):
    if "VIOLATED" not in line:
        continue
    fields = line.split()
    name = re.sub(r"/[A-Z]+$", "", fields[0])
    slack = float(fields[-2])
    key = re.sub(r"\[\d+\]", "[]", name)
    key = re.sub(r"\$_\w+", "", key)
    worst, count = groups.get(key, (0.0, 0))
    groups[key] = (min(worst, slack), count + 1)
for key, (worst, count) in sorted(groups.items(), key=lambda item: item[1][0]):
    print("%8.0f %5d %s" % (worst, count, key))
