#!/usr/bin/env python3
"""How well one estimate of clock arrival places each sink against another.

    arrivals_compare.py ESTIMATE.arrivals REFERENCE.arrivals

Both files are skew.tcl's sink lists (arrival in ps, clock, pin) of the same
layout, for instance one on estimated wires and one on extracted parasitics.
Prints the number of sinks in both, the mean and standard deviation of
(reference - estimate), its range, and the correlation of the two arrivals.
A sink in one file and not the other, or a line that does not parse, is an
error.
"""
import math
import sys


def read(path):
    arrivals = {}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            arrivals[fields[2]] = float(fields[0])
    if not arrivals:
        sys.exit(f"{path}: no sinks")
    return arrivals


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: arrivals_compare.py ESTIMATE REFERENCE")
    estimate, reference = read(sys.argv[1]), read(sys.argv[2])
    if set(estimate) != set(reference):
        only = sorted(set(estimate) ^ set(reference))
        sys.exit(f"{len(only)} sinks are in one file only, first {only[0]}")
    pins = sorted(estimate)
    a = [estimate[p] for p in pins]
    b = [reference[p] for p in pins]
    n = len(pins)
    diff = [y - x for x, y in zip(a, b)]
    mean = sum(diff) / n
    sd = math.sqrt(sum((d - mean) ** 2 for d in diff) / n)
    ma, mb = sum(a) / n, sum(b) / n
    cov = sum((x - ma) * (y - mb) for x, y in zip(a, b))
    va = sum((x - ma) ** 2 for x in a)
    vb = sum((y - mb) ** 2 for y in b)
    if va == 0 or vb == 0:
        sys.exit("an arrival list has no spread; correlation undefined")
    print(f"{n} sinks: reference - estimate {mean:+.1f} ps mean, {sd:.1f} ps standard deviation, "
          f"{min(diff):+.1f} to {max(diff):+.1f} ps; correlation {cov / math.sqrt(va * vb):.3f}")


if __name__ == "__main__":
    main()
