#!/usr/bin/env python3
"""M4.W.3 of the kit's DRC deck over the SRAMs nested in the top's GDS, with the SRAMs' LEF supply
pins drawn in."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

RULE = "M4.W.3"

# SRAM placements of the safety partition
PLACED = {"fakeram7_64x28": 3, "fakeram_256x64": 4}
SUPPLY_PINS = ("VDD", "VSS")
OUTSIDE = "between the SRAM windows"
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END"}
INPUT_LINE = re.compile(r"^(\w+)\s*=\s*input\((\d+),\s*(\d+)\)\s*$")
MAP_LINE = re.compile(r"^([\w.]+)\s*:\s*(\d+)/(\d+)$")


class InputError(Exception):
    pass


def gds_layers(lyt):
    """LEF layer names to GDS layers, from the layer map of the technology's LEF and DEF reader."""
    technology = db.Technology()
    technology.load(lyt)

    # The options and their LEF and DEF part are held in variables, because KLayout frees them
    # along with a temporary parent.
    options = technology.load_layout_options
    config = options.lefdef_config
    layers = {}
    for line in config.layer_map.to_string().splitlines():
        found = MAP_LINE.match(line.strip())
        if not found:
            raise InputError(f"{lyt}: unparsed layer map entry '{line}'")
        layers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    return layers


def macro_view(lef, macro):
    """Size and supply PORT rectangles of one macro, as (pin, layer, DBox)."""
    size = None
    shapes = []
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(open(lef), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        where = f"{lef} line {number}"
        if words[0] == "END" and words[1:] == [macro]:
            break
        if pin:
            if words[0] not in PIN_STATEMENTS:
                raise InputError(f"{where}: unparsed line in pin {pin}: {line.strip()}")
            if words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) != 5 or layer is None:
                    raise InputError(f"{where}: unparsed rectangle: {line.strip()}")
                try:
                    left, bottom, right, top = (float(word) for word in words[1:])
                except ValueError:
                    raise InputError(f"{where}: unparsed rectangle: {line.strip()}")
                shapes.append((pin, layer, db.DBox(left, bottom, right, top)))
        elif words[0] == "PIN" and words[1] in SUPPLY_PINS:
            pin = words[1]
            layer = None
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and words[1:3] != ["0", "0"]:
            raise InputError(f"{where}: origin {words[1]} {words[2]}, the check assumes 0 0")
    if size is None:
        raise InputError(f"{lef}: no SIZE for {macro}")
    for name in SUPPLY_PINS:
        if not any(shape[0] == name for shape in shapes):
            raise InputError(f"{lef}: no PORT rectangle for {name} of {macro}")
    return size, shapes


def rule_deck(lydrc, rule):
    """Layer definitions and the lines that make one rule, from the kit's deck."""
    text = ElementTree.parse(lydrc).getroot().findtext("text")
    if not text:
        raise InputError(f"{lydrc}: no deck text")
    lines = text.splitlines()

    # Layer definitions: the block of input lines after the section's label
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "# layers definitions")
    except StopIteration:
        raise InputError(f"{lydrc}: no layer definitions section")
    layers = []
    for line in lines[start + 1:]:
        stripped = line.strip()
        if not stripped and layers:
            break
        if not stripped or stripped.startswith("#"):
            continue
        if not INPUT_LINE.match(stripped):
            raise InputError(f"{lydrc}: unparsed line among the layer definitions: {stripped}")
        layers.append(stripped)

    # The rule's output line, and every assignment that it reads, in the deck's order
    outputs = [line for line in lines if f'.output("{rule}"' in line]
    if len(outputs) != 1:
        raise InputError(f"{lydrc}: {len(outputs)} output lines for {rule}")
    assignments = {}
    for index, line in enumerate(lines):
        found = re.match(r"^(\w+)\s*=\s*\S", line)
        if found and not INPUT_LINE.match(line.strip()):
            assignments.setdefault(found.group(1), []).append(index)
    needed = set()
    pending = [outputs[0]]
    while pending:
        words = set(re.findall(r"\b[a-z_]\w*\b", re.sub(r'"[^"]*"', '""', pending.pop())))
        for word in words & set(assignments) - needed:
            if len(assignments[word]) != 1:
                raise InputError(f"{lydrc}: {word} is assigned {len(assignments[word])} times")
            needed.add(word)
            pending.append(lines[assignments[word][0]])
    body = [lines[index] for index in sorted(assignments[word][0] for word in needed)] + outputs
    return layers, body


def placements(layout, top, names):
    """Every instance of the named cells below the top, as (name, instance path, transformation)."""
    iterator = top.begin_instances_rec()
    iterator.targets = [layout.cell(name).cell_index() for name in names]
    while not iterator.at_end():
        element = iterator.current_inst_element()
        path = [parent.inst().property(1) or parent.inst().cell.name for parent in iterator.path()]
        path.append(element.inst().property(1) or element.inst().cell.name)
        yield element.inst().cell.name, "/".join(path), iterator.dtrans() * iterator.inst_dtrans()
        iterator.next()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default="build/sxb_top/final.gds")
    parser.add_argument("--out", default="build/checks/sram_pin_drc")
    parser.add_argument("--margin", type=float, default=1.0, help="um around each SRAM outline")
    parser.add_argument("--without-pins", action="store_true", help="judge the GDS as streamed")
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()
    started = time.time()
    try:
        return run(arguments, started)
    except (InputError, OSError, RuntimeError, ValueError, IndexError, ElementTree.ParseError) as error:
        print(f"FAIL input          {error}")
        return 1


def run(arguments, started):
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lyt = os.path.join(platform, "KLayout", "asap7.lyt")
    lydrc = os.path.join(platform, "drc", "asap7.lydrc")
    lefs = {macro: os.path.join(platform, "lef", f"{macro}.lef") for macro in PLACED}
    missing = [path for path in [arguments.gds, lyt, lydrc, *lefs.values()] if not os.path.exists(path)]
    if missing:
        raise InputError(f"{', '.join(missing)} missing")
    klayout = shutil.which(arguments.klayout)
    if not klayout:
        raise InputError(f"no {arguments.klayout} on the path")
    os.makedirs(arguments.out, exist_ok=True)

    # Kit data
    layers = gds_layers(lyt)
    views = {macro: macro_view(lef, macro) for macro, lef in lefs.items()}
    deck_layers, deck_body = rule_deck(lydrc, RULE)
    pin_layers = {shape[1] for _, shapes in views.values() for shape in shapes}
    unmapped = pin_layers - set(layers)
    if unmapped:
        raise InputError(f"{lyt}: no GDS layer for {', '.join(sorted(unmapped))}")
    deck_inputs = {found.group(1): (int(found.group(2)), int(found.group(3)))
                   for found in map(INPUT_LINE.match, deck_layers)}
    if deck_inputs.get("m4") != layers["M4"]:
        raise InputError(f"{lydrc} reads m4 from {deck_inputs.get('m4')}, the layer map gives M4 {layers['M4']}")

    # SRAM cells and their places in the top
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{arguments.gds}: {len(tops)} top cells")
    top = tops[0]
    for macro in PLACED:
        cell = layout.cell(macro)
        if cell is None:
            raise InputError(f"{arguments.gds}: no cell {macro}")
        if not cell.is_empty():
            raise InputError(f"{arguments.gds}: cell {macro} has a layout, so it is no black box")
    srams = list(placements(layout, top, PLACED))
    for macro, count in PLACED.items():
        found = sum(1 for sram in srams if sram[0] == macro)
        if found != count:
            raise InputError(f"{arguments.gds}: {found} placements of {macro}, expected {count}")
    windows = []
    for macro, path, trans in srams:
        width, height = views[macro][0]
        windows.append((path, (trans * db.DBox(0, 0, width, height)).enlarged(arguments.margin, arguments.margin)))
    extent = db.DBox()
    for _, window in windows:
        extent += window

    # Supply pins into the run-time copy
    if arguments.without_pins:
        judged = arguments.gds
        print(f"Pins: none drawn, {arguments.gds} is judged as streamed")
    else:
        drawn = 0
        for macro, (_, shapes) in views.items():
            cell = layout.cell(macro)
            for _, name, box in shapes:
                cell.shapes(layout.layer(*layers[name])).insert(box)
                drawn += 1
        judged = os.path.join(arguments.out, "final_pins.gds")
        save = db.SaveLayoutOptions()
        save.gds2_write_timestamps = False
        layout.write(judged, save)
        print(f"Pins: {drawn} VDD and VSS rectangles of the kit's LEFs drawn on "
              f"{', '.join(f'{name} {layers[name][0]}/{layers[name][1]}' for name in sorted(pin_layers))} in {judged}")

    # Run-time deck
    # The kit's layer lines are pointed at a source of the shapes that touch the SRAM windows. Those
    # shapes are kept whole, so that no cut at the window's border makes a marker. The run is flat,
    # unlike the kit's deep one, so that every marker comes out once in the top's coordinates.
    deck = os.path.join(arguments.out, "m4_w3.drc")
    report = os.path.join(arguments.out, "m4_w3.lyrdb")
    with open(deck, "w") as handle:
        handle.write(f"# {RULE} and the layer definitions of {lydrc}\n")
        handle.write(f"source($in_gds)\nreport(\"{RULE} over the nested SRAMs\", $report_file)\n")
        handle.write("flat\nverbose(false)\n")
        corners = ", ".join(f"{value:.4f}.um" for value in (extent.left, extent.bottom, extent.right, extent.top))
        handle.write(f"window = source.touching({corners})\n\n")
        handle.writelines(INPUT_LINE.sub(r"\1 = window.input(\2, \3)", line) + "\n" for line in deck_layers)
        handle.write("\n" + "\n".join(deck_body) + "\n")
    if os.path.exists(report):
        os.remove(report)
    # The report path is made absolute, because KLayout counts a relative one from the GDS's folder
    report = os.path.abspath(report)
    command = [klayout, "-b", "-r", deck, "-rd", f"in_gds={judged}", "-rd", f"report_file={report}"]
    log = os.path.join(arguments.out, "klayout.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        raise InputError(f"klayout ended with status {status}, see {log}")

    # Markers, each with the SRAM window that holds it
    database = rdb.ReportDatabase("")
    database.load(report)
    category = next((entry for entry in database.each_category() if entry.name() == RULE), None)
    if category is None:
        raise InputError(f"{report} has no category {RULE}")
    markers = []
    for item in database.each_item_per_category(category.rdb_id()):
        for value in item.each_value():
            if not value.is_edge():
                raise InputError(f"{report}: marker that is no edge: {value}")
            edge = value.edge()
            holder = next((path for path, window in windows if window.contains(edge.p1) and window.contains(edge.p2)),
                          OUTSIDE)
            markers.append((edge, holder))
    listing = os.path.join(arguments.out, "m4_w3_markers.tsv")
    with open(listing, "w") as handle:
        handle.write("x1_um\ty1_um\tx2_um\ty2_um\tsram\n")
        for edge, holder in sorted(markers, key=lambda marker: (marker[1], marker[0].p1.x, marker[0].p1.y)):
            handle.write(f"{edge.p1.x:.4f}\t{edge.p1.y:.4f}\t{edge.p2.x:.4f}\t{edge.p2.y:.4f}\t{holder}\n")

    for path, _ in windows:
        count = sum(1 for marker in markers if marker[1] == path)
        print(f"Window {path}: {count} markers")
    outside = sum(1 for marker in markers if marker[1] == OUTSIDE)
    ok = not markers
    print(f"{'PASS' if ok else 'FAIL'} sram_pin_drc {RULE}: {len(markers)} markers, {len(markers) - outside} in the "
          f"{len(windows)} SRAM windows ({arguments.margin:g} um margin) and {outside} between them, "
          f"{'without' if arguments.without_pins else 'with'} the LEF supply pins, {time.time() - started:.0f} s")
    print(f"Only {RULE} is judged here, the deck's other rules are left to signoff. Markers in {listing}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
