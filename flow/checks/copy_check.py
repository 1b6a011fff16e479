#!/usr/bin/env python3
"""Per-partition copies at the top: every bit of each slice's valid, destination and target-credit
inputs comes from its own flop in that slice's top_slice_feed, four separate flops per bit, and
the ring reset of each slice and of the safety partition comes from a flop of its own. Each of
these flops drives nothing but its own partition (through buffers and inverters)."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

COPIED_PORTS = {"in_valid": 4, "in_dest": 24, "in_tgt_credit": 4}
SLICES = 4
RING_RESET_PARTITIONS = [f"u_slice{index}" for index in range(SLICES)] + ["u_safety"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(DFF|SDF)")


def netlist_json(netlist):
    """Flattens the netlist in Yosys, with cell pin directions from the kit's Liberty."""
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")))
    libraries += sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")))
    libraries += sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*")))
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "netlist.json")
        script = [f"read_liberty -lib {library}" for library in libraries]
        script += [f"read_verilog {netlist}", "hierarchy -top sxb_top", "flatten", f"write_json {output}"]
        subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True,
                       stdout=subprocess.DEVNULL, env=dict(os.environ, TMPDIR="/tmp"))
        with open(output) as handle:
            return json.load(handle)["modules"]["sxb_top"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/sxb_top/synth.v")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.netlist):
        print(f"FAIL netlist {arguments.netlist} missing")
        return 1
    top = netlist_json(arguments.netlist)

    # Drivers and loads of every net bit
    drivers = {}
    loads = {}
    for name, cell in top["cells"].items():
        name = name.replace("/", ".")
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, cell["type"], port)
                else:
                    loads.setdefault(bit, []).append((name, cell["type"], port, index))
    cells = {name.replace("/", "."): cell for name, cell in top["cells"].items()}

    def source_flop(bit):
        """Walks back through buffers and inverters to the driving flop."""
        while bit in drivers:
            name, kind, _ = drivers[bit]
            if FLOP.match(kind):
                return name, bit
            if not PASS_THROUGH.match(kind):
                return None, bit
            bit = cells[name]["connections"]["A"][0]
        return None, bit

    def final_loads(bit):
        """Every load behind buffers and inverters on a flop's output."""
        found = []
        pending = [bit]
        while pending:
            for name, kind, port, index in loads.get(pending.pop(), []):
                if PASS_THROUGH.match(kind):
                    pending.extend(b for p, bits in cells[name]["connections"].items()
                                   if cells[name]["port_directions"].get(p) == "output" for b in bits)
                else:
                    found.append((name, port, index))
        return found

    misses = []
    flops_per_bit = {}
    for port, width in COPIED_PORTS.items():
        for slice_index in range(SLICES):
            slice_name = f"u_slice{slice_index}"
            if slice_name not in cells:
                misses.append(f"{slice_name} missing")
                continue
            bits = cells[slice_name]["connections"].get(port, [])
            if len(bits) != width:
                misses.append(f"{slice_name}.{port} has {len(bits)} bits, not {width}")
                continue
            for index, bit in enumerate(bits):
                flop, qn = source_flop(bit)
                if flop is None:
                    misses.append(f"{slice_name}.{port}[{index}] is not driven by a flop")
                    continue
                if not flop.startswith(f"u_boundary.u_feed{slice_index}."):
                    misses.append(f"{slice_name}.{port}[{index}] comes from {flop}, not u_feed{slice_index}")
                flops_per_bit.setdefault((port, index), set()).add(flop)
                strangers = [f"{name}.{pin}[{pin_index}]" for name, pin, pin_index in final_loads(qn)
                             if name != slice_name]
                if strangers:
                    misses.append(f"{flop} drives {len(strangers)} loads outside {slice_name}: {strangers[:3]}")
    for (port, index), flops in sorted(flops_per_bit.items()):
        if len(flops) != SLICES:
            misses.append(f"{port}[{index}] has {len(flops)} flops for {SLICES} slices")

    # Ring reset copies
    ring_flops = {}
    for partition in RING_RESET_PARTITIONS:
        if partition not in cells:
            misses.append(f"{partition} missing")
            continue
        bits = cells[partition]["connections"].get("ring_rst_n", [])
        if len(bits) != 1:
            misses.append(f"{partition}.ring_rst_n has {len(bits)} bits, not 1")
            continue
        flop, qn = source_flop(bits[0])
        if flop is None:
            misses.append(f"{partition}.ring_rst_n is not driven by a flop")
            continue
        ring_flops.setdefault(flop, []).append(partition)
        strangers = [f"{name}.{pin}" for name, pin, _ in final_loads(qn) if name != partition]
        if strangers:
            misses.append(f"{flop} drives {len(strangers)} loads outside {partition}: {strangers[:3]}")
    for flop, partitions in sorted(ring_flops.items()):
        if len(partitions) > 1:
            misses.append(f"ring_rst_n of {' '.join(partitions)} comes from one flop, {flop}")

    checked = sum(COPIED_PORTS.values()) * SLICES
    for miss in misses[:20]:
        print(f"FAIL {miss}")
    print(f"{'PASS' if not misses else 'FAIL'} copy check of {arguments.netlist}: "
          f"{checked} slice inputs and {len(RING_RESET_PARTITIONS)} ring resets, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
