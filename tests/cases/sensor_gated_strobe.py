#!/usr/bin/env python3
"""Bad input for the reset path check: the sensor's cfg_we goes through an AND gate with the
ring reset synchronizer's output, as the top had it before the strobe came from a register
alone. Reads a top netlist, writes the damaged one."""

import re
import sys

source, damaged = sys.argv[1], sys.argv[2]
text = open(source).read()
reset = re.search(r"\\u_ring_reset\.u_second\s+\(.*?\.QN\(([^)]*)\)", text, re.S)
strobe = re.search(r"vt_monitor u_sensor \(.*?\.cfg_we\(([^)]*)\)", text, re.S)
if not reset or not strobe:
    sys.exit("u_ring_reset.u_second QN or u_sensor cfg_we not found")
gate = (f"  wire sensor_cfg_strobe;\n"
        f"  AND2x2_ASAP7_75t_R sensor_strobe_gate (\n"
        f"    .A({strobe.group(1).strip()} ),\n"
        f"    .B({reset.group(1).strip()} ),\n"
        f"    .Y(sensor_cfg_strobe)\n"
        f"  );\n")
start, end = strobe.span(1)
text = text[:start] + "sensor_cfg_strobe" + text[end:]
text = text.replace("  vt_monitor u_sensor (", gate + "  vt_monitor u_sensor (", 1)
open(damaged, "w").write(text)
