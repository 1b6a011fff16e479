#!/usr/bin/env python3
"""Bad input for the copy check: the four slices take their ring reset from the safety
partition's flop, as synthesis does when it merges the five ring reset registers. Reads a top
netlist, writes the damaged one."""

import re
import sys

source, damaged = sys.argv[1], sys.argv[2]
text = open(source).read()
safety = re.search(r"sxb_safety u_safety \(.*?\.ring_rst_n\(([^)]*)\)", text, re.S).group(1)
for index in range(4):
    text, count = re.subn(rf"(sxb_slice u_slice{index} \(.*?\.ring_rst_n\()[^)]*", lambda m: m.group(1) + safety,
                          text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"u_slice{index} .ring_rst_n not found")
open(damaged, "w").write(text)
