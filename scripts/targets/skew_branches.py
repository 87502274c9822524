#!/usr/bin/env python3
"""Clock arrival by group, from the sink list that skew.tcl writes.

    skew_branches.py REPORTS_DIR/skew_slow.arrivals

Groups are the SRAM clock pins one by one and the flops by top-level
instance (each unit's flops sit behind that unit's root gate). Prints the
earliest, mean and latest arrival of each group, in ps, latest group first.
"""
import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: skew_branches.py ARRIVALS")
groups = collections.defaultdict(list)
lines = 0
with open(sys.argv[1]) as f:
    for line in f:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"unparsed line: {line.rstrip()}")
        arrival, clock, pin = float(fields[0]), fields[1], fields[2]
        lines += 1
        if "/u_macro/" in pin:
            name = "SRAM " + pin.split("/")[0]
        else:
            name = re.split(r"[./]", pin)[0]
        groups[(clock, name)].append(arrival)
if not lines:
    sys.exit("no sinks")
allv = [a for v in groups.values() for a in v]
print(f"{lines} sinks, {min(allv):.1f} to {max(allv):.1f} ps, spread {max(allv) - min(allv):.1f} ps")
print(f"{'clock':9} {'group':24} {'sinks':>6} {'first':>7} {'mean':>7} {'last':>7}")
for (clock, name), v in sorted(groups.items(), key=lambda kv: -max(kv[1])):
    print(f"{clock:9} {name:24} {len(v):6} {min(v):7.1f} {sum(v) / len(v):7.1f} {max(v):7.1f}")
