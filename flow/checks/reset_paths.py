#!/usr/bin/env python3
"""Asynchronous reset paths on the top's netlist.

rst_n and ring_rst_n are asserted asynchronously. Wherever either reaches a pin through gates
alone, or through a flop's asynchronous set or clear, that pin can change between clock edges.
A macro pin or partition pin that is sampled on a clock must never be reached that way, because
the reset could fall inside its setup and hold window. The script follows both reset ports
forward through every combinational cell and every asynchronous set or clear, and stops at the
data and enable pins of flops and clock gates. It prints one line a reached macro pin or output
port and fails on any macro pin, any clock pin and any output port other than the gated link and
ring outputs that the specification forces low during reset (Port gating).

Usage: reset_paths.py NETLIST [--top sxb_top]
"""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile

RESET_PORTS = ("rst_n", "ring_rst_n")
KIT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
PARTITION_RTL = {"sxb_slice": "rtl/sxb_slice.sv", "sxb_safety": "rtl/sxb_safety.sv"}
MACRO_LIBERTY = ["views/vt_monitor_ss.lib"]

# Outputs that the specification gates with the asynchronously asserted reset
GATED_OUTPUTS = re.compile(r"^(ini\d_credit|tgt\d_valid|tgt\d_ready|ring_out_valid)$")


def kit_libraries():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    found = []
    for flavour in ("RVT", "LVT", "SLVT"):
        found += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*")))
    return found


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def pin_roles(libraries):
    """For each sequential kit cell, its pins by role: clock, data (sampled on an edge or by a
    clock gate's latch) and asynchronous (set, clear, or a transparent latch's data)."""
    roles = {}
    for library in libraries:
        for block in re.split(r"\n\s*cell\s*\(", read_text(library))[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            clock, data, asynchronous = set(), set(), set()
            for group in re.finditer(r"\b(ff|latch)\s*\([^)]*\)\s*\{([^}]*)\}", block):
                kind, body = group.groups()
                attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", body))
                pins = {key: set(re.findall(r"[A-Za-z_]\w*", value)) for key, value in attributes.items()}
                clock |= pins.get("clocked_on", set()) | pins.get("enable", set())
                if kind == "ff":
                    data |= pins.get("next_state", set())
                else:
                    asynchronous |= pins.get("data_in", set())
                asynchronous |= pins.get("clear", set()) | pins.get("preset", set())
            if "clock_gating_integrated_cell" in block:
                for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", block, re.S):
                    if "clock_gate_clock_pin" in body:
                        clock.add(pin)
                    elif "clock_gate_enable_pin" in body or "clock_gate_test_pin" in body:
                        data.add(pin)
            if clock:
                roles[name] = {"clock": clock, "data": data - clock, "async": asynchronous - clock}
    return roles


def partition_directions(path):
    """Port directions from a partition's module header."""
    text = read_text(path)
    header = text[:text.index(");")]
    return {name: "input" if direction == "input" else "output"
            for direction, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header)}


def flatten(netlist, top, libraries):
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "netlist.json")
        script = [f"read_liberty -lib {library}" for library in libraries + MACRO_LIBERTY]
        script += [f"read_verilog {netlist}", f"hierarchy -top {top}", "flatten", f"write_json {output}"]
        subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True,
                       stdout=subprocess.DEVNULL, env=dict(os.environ, TMPDIR="/tmp"))
        with open(output) as handle:
            return json.load(handle)["modules"][top]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sxb_top")
    arguments = parser.parse_args()
    libraries = kit_libraries()
    missing = [path for path in [arguments.netlist] + MACRO_LIBERTY + list(PARTITION_RTL.values())
               if not os.path.exists(path)]
    if not libraries or missing:
        print(f"FAIL input  missing: {' '.join(missing) or 'the kit Liberty under $FLOW_HOME'}")
        return 1
    try:
        module = flatten(arguments.netlist, arguments.top, libraries)
        roles = pin_roles(libraries)
        partitions = {cell: partition_directions(path) for cell, path in PARTITION_RTL.items()}
    except (subprocess.CalledProcessError, KeyError, ValueError, OSError) as error:
        print(f"FAIL input  {arguments.netlist} unreadable: {error}")
        return 1
    if not roles:
        print("FAIL input  no sequential cell found in the kit Liberty")
        return 1

    # Loads of each net bit
    cells = module["cells"]
    loads = {}
    unknown = set()
    for name, cell in cells.items():
        kind = cell["type"].lstrip("\\")
        directions = cell.get("port_directions") or partitions.get(kind, {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                unknown.add(f"{kind}.{pin}")
                continue
            if directions[pin] == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, pin))
    if unknown:
        print(f"FAIL input  pins without a direction: {' '.join(sorted(unknown)[:8])}")
        return 1
    sensors = [cell for cell in cells.values() if cell["type"].lstrip("\\") == "vt_monitor"]
    if len(sensors) != 1 or not all(sensors[0]["connections"].get(pin) for pin in ("cfg_we", "cfg_data")):
        print(f"FAIL input  expected one vt_monitor with cfg_we and cfg_data connected, found {len(sensors)}")
        return 1
    ports = module["ports"]
    outputs = {}
    for port, entry in ports.items():
        if entry["direction"] == "output":
            for index, bit in enumerate(entry["bits"]):
                outputs.setdefault(bit, []).append(f"{port}[{index}]" if len(entry["bits"]) > 1 else port)

    failures = 0
    for source in RESET_PORTS:
        if source not in ports:
            print(f"FAIL input  no port {source}")
            failures += 1
            continue

        # Forward through gates and asynchronous pins, with the path that first reached each bit
        reached = {}
        pending = [(bit, [source]) for bit in ports[source]["bits"]]
        ends = []
        while pending:
            bit, path = pending.pop()
            if bit in reached:
                continue
            reached[bit] = path
            for port in outputs.get(bit, []):
                ends.append(("port", port, path))
            for name, pin in loads.get(bit, []):
                cell = cells[name]
                kind = cell["type"].lstrip("\\")
                step = path + [f"{name}/{pin}"]
                if not kind.endswith(KIT_SUFFIXES):
                    ends.append(("macro", f"{name}/{pin}", step))
                    continue
                role = roles.get(kind)
                if role and pin in role["clock"]:
                    ends.append(("clock", f"{name}/{pin}", step))
                    continue
                if role and pin in role["data"]:
                    continue
                for out_pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(out_pin) == "output":
                        pending.extend((out_bit, step) for out_bit in bits)

        for kind, where, path in sorted(ends, key=lambda end: (end[0], end[1])):
            trail = " > ".join(path if len(path) <= 6 else path[:3] + ["..."] + path[-2:])
            if kind == "port" and GATED_OUTPUTS.match(where.split("[")[0]):
                print(f"NOTE {source} gates output {where}, as the specification asks: {trail}")
            elif kind == "port":
                print(f"FAIL {source} reaches output {where} asynchronously: {trail}")
                failures += 1
            else:
                print(f"FAIL {source} reaches {kind} pin {where} asynchronously: {trail}")
                failures += 1
        if not any(end[0] == "macro" or end[0] == "clock" for end in ends):
            print(f"PASS {source} reaches no macro, partition or clock pin between clock edges")

    print(f"{'FAIL' if failures else 'PASS'} reset_paths {failures} asynchronous reset paths to sampled pins or ports")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
