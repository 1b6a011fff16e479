#!/usr/bin/env python3
"""Four-state Icarus run of the top through reset, on the RTL or on gate netlists: no control
output may be unknown after the release."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

# Outputs that carry beat data, the feedthrough or scan data. Everything else is control.
DATA_OUTPUTS = re.compile(r"^(tgt\d+_(data|hdr|ecc)|npu_rd_out|scan_out)$")
RESET_RING_CYCLES = 16
CHECK_RING_CYCLES = 80


def ports_of(top, files, rtl):
    """Name, direction and width of each port of the top module."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "ports.json")
        if rtl:
            # Kit cells inside the wrappers and the macro models are read as black boxes, and the
            # boundary assertions are left out, since only the ports are read
            seq = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib"))
            reader = "; ".join([f"read_liberty -lib {path}" for path in seq] +
                               [f"read_verilog -lib {path}" for path in sorted(glob.glob("views/*.v"))] +
                               [f"read_slang --ignore-assertions --top {top} {' '.join(files)}"])
        else:
            reader = f"read_verilog {' '.join(files)}; hierarchy -top {top}"
        subprocess.run(["yosys", "-q", "-p", f"{reader}; write_json {output}"], check=True,
                       stdout=subprocess.DEVNULL, env=dict(os.environ, TMPDIR="/tmp"))
        with open(output) as handle:
            module = json.load(handle)["modules"][top]
    return {name: (entry["direction"], len(entry["bits"])) for name, entry in module["ports"].items()}


def cell_models(folder):
    """The kit's cell models for every threshold flavour, and empty modules for the cells that
    carry no logic. The kit ships RVT models only, so the LVT and SLVT copies are renamed, and
    only the RVT copy keeps the shared primitives."""
    model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        raise FileNotFoundError(f"no cell model in {model_dir}")
    files = []
    defined = set()
    for source in sources:
        text = open(source).read()
        defined |= set(re.findall(r"^module (\w+)_ASAP7_75t_R\b", text, re.M))
        files.append(source)
        bare = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.M | re.S)
        for flavour in ("L", "SL"):
            copy = os.path.join(folder, f"{flavour}_{os.path.basename(source)}")
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", bare))
            files.append(copy)
    stubs = os.path.join(folder, "physical_cells.v")
    with open(stubs, "w") as handle:
        for name in ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]:
            if name not in defined:
                for flavour in ("R", "L", "SL"):
                    handle.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
    files.append(stubs)
    return files


def testbench(top, design, ports):
    clocks = {clock["port"]: clock["period_ns"] * 1000.0 for clock in design["clocks"]}
    resets = {entry["port"]: entry["active"] for entry in [design["reset"]] + design.get("more_resets", [])}
    ring_period = clocks.get("ring_clk", max(clocks.values()))
    controls = [name for name, (direction, _) in ports.items() if direction == "output" and not DATA_OUTPUTS.match(name)]
    lines = ["`timescale 1ps/1fs", "module reset_x_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            start = {"low": "1'b0", "high": "1'b1"}.get(resets.get(name), "'0")
            lines.append(f"  reg {vector}{name} = {start};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    for name, period in clocks.items():
        lines.append(f"  always #({period / 2.0}) {name} = ~{name};")

    # Release both resets together, away from every clock edge, then sample at falling edges
    lines.append("  reg checking = 0;")
    for name in controls:
        lines.append(f"  integer samples_{name} = 0, unknown_{name} = 0;")
        lines.append(f"  time first_{name} = 0;")
    lines.append("  initial begin")
    lines.append(f"    #({RESET_RING_CYCLES * ring_period + 101.0});")
    for name, active in resets.items():
        lines.append(f"    {name} = 1'b{1 if active == 'low' else 0};")
    lines.append("    checking = 1;")
    lines.append(f"    #({CHECK_RING_CYCLES * ring_period});")
    lines.append("    checking = 0;")
    for name in controls:
        lines.append(f'    $display("RESULT {name} %0d %0d %0d", samples_{name}, unknown_{name}, first_{name});')
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    for name in controls:
        for clock in clocks:
            lines.append(f"  always @(negedge {clock}) if (checking) begin")
            lines.append(f"    samples_{name} = samples_{name} + 1;")
            lines.append(f"    if (^{name} === 1'bx) begin")
            lines.append(f"      if (unknown_{name} == 0) first_{name} = $time;")
            lines.append(f"      unknown_{name} = unknown_{name} + 1;")
            lines.append("    end")
            lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", controls


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/sxb_top.json")
    parser.add_argument("--netlist", nargs="*", default=[], help="gate netlists of every level; RTL when none")
    parser.add_argument("--out", default="build/checks/reset_x")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    design = json.load(open(arguments.design))
    top = design["top"]
    models = sorted(glob.glob("views/*.v"))
    rtl = not arguments.netlist
    sources = sorted(glob.glob("rtl/*.sv")) if rtl else arguments.netlist
    missing = [path for path in sources + models if not os.path.exists(path)]
    if not sources or missing:
        print(f"FAIL input         {missing or 'no source'}")
        return 1

    try:
        ports = ports_of(top, sources, rtl)
        cells = cell_models(arguments.out)
    except (subprocess.CalledProcessError, KeyError, FileNotFoundError) as error:
        print(f"FAIL input         ports or models unreadable: {error}")
        return 1
    bench, controls = testbench(top, design, ports)
    bench_file = os.path.join(arguments.out, "reset_x_tb.sv")
    with open(bench_file, "w") as handle:
        handle.write(bench)
    print(f"{'RTL' if rtl else 'Gate netlists ' + ', '.join(sources)}: {len(controls)} control outputs, "
          f"reset for {RESET_RING_CYCLES} ring cycles, checked for {CHECK_RING_CYCLES} ring cycles after release")

    # Compile and run
    image = os.path.join(arguments.out, "reset_x.vvp")
    compile_log = os.path.join(arguments.out, "compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb", bench_file] + sources + models + cells
    with open(compile_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        print(f"FAIL compile       iverilog failed, see {compile_log}")
        return 1
    run_log = os.path.join(arguments.out, "run.log")
    with open(run_log, "w") as log:
        subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT)
    os.remove(image)
    text = open(run_log).read()
    if "DONE" not in text:
        print(f"FAIL simulation    did not finish, see {run_log}")
        return 1

    failures = 0
    for name in controls:
        found = re.search(rf"^RESULT {name} (\d+) (\d+) (\d+)$", text, re.M)
        if not found or int(found.group(1)) == 0:
            print(f"FAIL {name:<20} no sample")
            failures += 1
            continue
        samples, unknown, first = map(int, found.groups())
        ok = unknown == 0
        failures += not ok
        detail = f"first at {first / 1000.0:.3f} ns" if unknown else "always 0 or 1"
        print(f"{'PASS' if ok else 'FAIL'} {name:<20} {unknown} of {samples} samples unknown, {detail}")
    print(f"reset X check ({'RTL' if rtl else 'gates'}): {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
