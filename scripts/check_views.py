"""Judges the hand-off views from what the timer read back, and reads the GDS."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

TOP = "gps_correlator"

# sky130 GDS numbers of the metals, with labels on datatype 5 and pin shapes
# on datatype 16
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
LABEL = 5
PIN = 16

# Pins on the west and east edges are on the horizontal pin layer, those on
# the south and north edges on the vertical one (flow settings)
EDGE_LAYERS = {"west": "met3", "east": "met3", "south": "met2", "north": "met2"}
BLOCKED_LAYERS = ["met1", "met2", "met3", "met4"]
POWER_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# The hand-off SDC is written with 6 decimals, so it must reproduce the
# mode's own slacks to well within 1 ps
SLACK_TOLERANCE = 0.001
MICRON = 1000


class Judge:
    def __init__(self):
        self.rows = []

    def check(self, name, passed, detail=""):
        self.rows.append((name, bool(passed), detail))
        return passed

    def failed(self):
        return [row for row in self.rows if not row[1]]


def tcl_words(line):
    """Words of a line that Tcl's list command wrote."""
    return [braced if word == "" else word for braced, word in re.findall(r"\{([^{}]*)\}|(\S+)", line)]


def read_result(path):
    """Lines of one session's result as words, or None if it did not finish."""
    if not path.is_file():
        return None
    lines = [tcl_words(line) for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != ["end"]:
        return None
    return lines[:-1]


def log_tail(result_path, count=4):
    log = result_path.with_suffix(".log")
    if not log.is_file():
        return "no log"
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    return " | ".join(lines[-count:])


def load(judge, results, name):
    path = results / f"{name}.txt"
    lines = read_result(path)
    judge.check(f"session {name} finished", lines is not None, "" if lines is not None else log_tail(path))
    return lines


def expected_views(modes, corners):
    views = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_power.v"]
    views += [f"{TOP}_{corner}.spef" for corner in corners]
    views += [f"{TOP}_{mode}_{corner}.sdc" for mode in modes for corner in corners]
    views += [f"{TOP}_{mode}_{corner}.lib" for mode in modes for corner in corners]
    return views


def check_files(judge, handoff, modes, corners):
    sizes = {}
    for view in expected_views(modes, corners):
        path = handoff / view
        size = path.stat().st_size if path.is_file() else 0
        sizes[view] = size
        judge.check(f"view {view} present", size > 0, f"{size} bytes")
    return sizes


def box_region(boxes):
    region = db.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(db.Box(round(x0 * MICRON), round(y0 * MICRON), round(x1 * MICRON), round(y1 * MICRON)))
    return region.merged()


def edges_touched(box, width, height):
    x0, y0, x1, y1 = box
    sides = []
    if abs(x0) < 1e-3:
        sides.append("west")
    if abs(x1 - width) < 1e-3:
        sides.append("east")
    if abs(y0) < 1e-3:
        sides.append("south")
    if abs(y1 - height) < 1e-3:
        sides.append("north")
    return sides


def check_abstract(judge, lines, ports):
    macros = [line for line in lines if line[0] == "macro"]
    if not judge.check("LEF macro gps_correlator of class BLOCK", len(macros) == 1 and macros[0][1:3] == [TOP, "BLOCK"], str(macros)):
        return None
    width, height = float(macros[0][3]), float(macros[0][4])

    pins = {}
    for line in lines:
        if line[0] == "pin":
            name, direction, use, layer = line[1:5]
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pin["shapes"].append((layer, *map(float, line[5:9])))

    signal = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    judge.check("LEF signal pins are the netlist's ports", signal == set(ports),
                f"{len(signal)} pins, {len(ports)} ports, differing {sorted(signal ^ set(ports))[:6]}")
    wrong_direction = [name for name in signal & set(ports) if pins[name]["direction"].lower() != ports[name]]
    judge.check("LEF pin directions match the netlist", not wrong_direction, str(wrong_direction[:6]))

    sides = {}
    misplaced = []
    for name in sorted(signal):
        for layer, *box in pins[name]["shapes"]:
            touched = edges_touched(box, width, height)
            if len(touched) != 1 or EDGE_LAYERS[touched[0]] != layer:
                misplaced.append(f"{name} {layer} {touched}")
            else:
                sides[(touched[0], layer)] = sides.get((touched[0], layer), 0) + 1
    side_text = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items()))
    judge.check("LEF signal pins on the die edge and their edge's layer", not misplaced and sides,
                side_text if not misplaced else str(misplaced[:6]))

    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
        judge.check(f"LEF {name} is a {use.lower()} pin on {POWER_LAYER} only",
                    pin is not None and pin["use"] == use and layers == [POWER_LAYER],
                    f"{len(pin['shapes'])} shapes on {layers}" if pin else "missing")

    die = width * MICRON * height * MICRON
    obstructions = {}
    for line in lines:
        if line[0] == "obstruction":
            obstructions.setdefault(line[1], []).append(tuple(map(float, line[2:6])))
    for layer in BLOCKED_LAYERS:
        covered = box_region(obstructions.get(layer, [])).area()
        judge.check(f"LEF obstruction covers the die on {layer}", abs(covered - die) < 1, f"{covered / die:.4f} of the die")
    judge.check(f"LEF leaves {POWER_LAYER} open for the power pins", POWER_LAYER not in obstructions,
                f"obstruction layers {sorted(obstructions)}")
    return {"width": width, "height": height, "pins": pins}


def check_models(judge, lines, ports, clock_ports, modes, corners):
    models = {line[1]: int(line[3]) for line in lines if line[0] == "model"}
    errors = {line[1]: line[2] for line in lines if line[0] == "model_error"}
    model_pins = {}
    for line in lines:
        if line[0] == "model_pin":
            model_pins.setdefault(line[1], {})[line[2]] = (line[3], line[4] == "1")
    for mode in modes:
        for corner in corners:
            view = f"{TOP}_{mode}_{corner}.lib"
            if not judge.check(f"Liberty {view} read with timing arcs", models.get(view, 0) > 0,
                               errors.get(view, f"{models.get(view, 0)} arc sets")):
                continue
            pins = model_pins.get(view, {})
            judge.check(f"Liberty {view} pins are the ports", set(pins) == set(ports)
                        and all(pins[name][0] == ports[name] for name in ports),
                        f"{len(pins)} pins, differing {sorted(set(pins) ^ set(ports))[:6]}")
            unclocked = sorted(port for port in clock_ports.get(mode, set()) if not pins.get(port, ("", False))[1])
            judge.check(f"Liberty {view} marks the mode's clock ports", not unclocked, str(unclocked))


def first_value(lines, key):
    return next((line[1] for line in lines if line[0] == key), -1)


def keyed(lines, key):
    return {line[1]: line[2] for line in lines if line[0] == key}


def same_slacks(got, want):
    if got is None or want is None:
        return False
    return all(abs(float(a) - float(b)) <= SLACK_TOLERANCE or a == b for a, b in zip(got, want))


def check_timing(judge, results, modes, corners):
    ports = None
    instances = None
    clock_ports = {}
    for mode in modes:
        for corner in corners:
            handoff = load(judge, results, f"timing_{mode}_{corner}_handoff")
            source = load(judge, results, f"timing_{mode}_{corner}_source")
            if handoff is None:
                continue
            ports = {line[1]: line[2] for line in handoff if line[0] == "port"}
            instances = int(first_value(handoff, "instances"))
            annotation = {key: int(value) for key, value in keyed(handoff, "annotation").items()}
            missing = [line[1] for line in handoff if line[0] == "missing"]
            judge.check(f"SPEF {corner} annotates every loaded net ({mode})",
                        not missing and annotation.get("partial", 1) == 0,
                        f"{annotation.get('unannotated')} drivers without parasitics, {annotation.get('floating')} of them "
                        f"drive nothing, {annotation.get('partial')} partial, missing {', '.join(missing[:4])}")
            clocks = {line[1]: line[2].split() for line in handoff if line[0] == "clock"}
            if source is None:
                continue
            source_clocks = {line[1]: line[2].split() for line in source if line[0] == "clock"}
            clock_ports[mode] = {port for sources in source_clocks.values() for port in sources}
            judge.check(f"SDC {mode} has the mode's clocks ({corner})", clocks == source_clocks,
                        f"{sorted(clocks)} against {sorted(source_clocks)}")
            for key in ("slack", "tns"):
                got, want = keyed(handoff, key), keyed(source, key)
                for check in ("setup", "hold"):
                    difference = abs(float(got.get(check, "nan")) - float(want.get(check, "nan")))
                    judge.check(f"SDC {mode} {key} {check} at {corner} equals the mode's own",
                                difference <= SLACK_TOLERANCE,
                                f"{float(got.get(check, 'nan')):.4f} against {float(want.get(check, 'nan')):.4f} ns")
            got = {line[1]: line[2:4] for line in handoff if line[0] == "port_slack"}
            want = {line[1]: line[2:4] for line in source if line[0] == "port_slack"}
            differing = sorted(port for port in set(got) | set(want) if not same_slacks(got.get(port), want.get(port)))
            timed = sum(1 for slacks in want.values() if "INF" not in slacks)
            judge.check(f"SDC {mode} port slacks at {corner} equal the mode's own", want and not differing,
                        f"{timed} ports timed both ways, differing {differing[:4]}")
    return ports, instances, clock_ports


def check_power_netlist(judge, lines, ports, instances):
    counts = {line[0]: int(line[1]) for line in lines if line[0] in ("instances", "physical_only", "open_supplies")}
    judge.check("power netlist links with every supply pin connected", counts.get("open_supplies", 1) == 0,
                f"{counts.get('instances')} instances, {counts.get('open_supplies')} open supply pins")
    if instances is not None:
        judge.check("power netlist holds the timing netlist and the fill and tap cells",
                    counts.get("instances", 0) - counts.get("physical_only", 0) == instances,
                    f"{counts.get('instances')} less {counts.get('physical_only')} against {instances}")
    power_ports = {line[1]: line[2].lower() for line in lines if line[0] == "port"}
    expected = dict(ports or {}, **{name: "inout" for name in SUPPLIES})
    judge.check("power netlist ports are the ports and the supplies", power_ports == expected,
                f"differing {sorted(set(power_ports.items()) ^ set(expected.items()))[:6]}")


def check_gds(judge, path, abstract):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        judge.check("GDS reads", False, str(error)[:200])
        return
    tops = [cell.name for cell in layout.top_cells()]
    if not judge.check("GDS has the one top cell gps_correlator", tops == [TOP], str(tops)):
        return
    top = layout.top_cell()
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    judge.check("GDS cells all hold shapes", not empty, f"{layout.cells()} cells, empty {empty[:4]}")
    if abstract is None:
        return
    box = top.dbbox()
    judge.check("GDS outline is the LEF's", abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
                and abs(box.right - abstract["width"]) < 1e-3 and abs(box.top - abstract["height"]) < 1e-3, str(box))

    labels = {}
    pin_shapes = {}
    for name, number in METALS.items():
        label_layer = layout.find_layer(number, LABEL)
        if label_layer is not None:
            for shape in top.shapes(label_layer).each(db.Shapes.STexts):
                text = shape.dtext
                labels.setdefault(text.string, []).append((name, text.x, text.y))
        pin_layer = layout.find_layer(number, PIN)
        pin_shapes[name] = db.Region(top.shapes(pin_layer)) if pin_layer is not None else db.Region()

    unlabelled = []
    for name, pin in abstract["pins"].items():
        placed = False
        for layer, x, y in labels.get(name, []):
            point = db.Point(round(x * MICRON), round(y * MICRON))
            inside = any(shape[0] == layer and shape[1] - 1e-3 <= x <= shape[3] + 1e-3 and shape[2] - 1e-3 <= y <= shape[4] + 1e-3
                         for shape in pin["shapes"])
            on_pin = not pin_shapes[layer].interacting(db.Region(db.Box(point, point).enlarged(1, 1))).is_empty()
            placed = placed or (inside and on_pin)
        if not placed:
            unlabelled.append(name)
    extra = sorted(set(labels) - set(abstract["pins"]))
    judge.check("GDS labels every LEF pin on its pin shape and layer", not unlabelled,
                f"{sum(len(found) for found in labels.values())} labels, unlabelled {sorted(unlabelled)[:6]}")
    judge.check("GDS labels no other names", not extra, str(extra[:6]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    judge = Judge()
    sizes = check_files(judge, args.handoff, args.modes, args.corners)

    ports, instances, clock_ports = check_timing(judge, args.results, args.modes, args.corners)
    judge.check("netlist ports known", ports, f"{len(ports)} ports" if ports else "no timing session finished")

    abstract = None
    abstract_lines = load(judge, args.results, "abstract")
    if abstract_lines is not None and ports:
        abstract = check_abstract(judge, abstract_lines, ports)
    kit_lines = load(judge, args.results, "abstract_kit")
    if kit_lines is not None and abstract_lines is not None:
        judge.check("LEF reads the same with the kit's technology LEF", kit_lines == abstract_lines,
                    f"{len(kit_lines)} lines against {len(abstract_lines)}")
    model_lines = load(judge, args.results, "models")
    if model_lines is not None and ports:
        check_models(judge, model_lines, ports, clock_ports, args.modes, args.corners)

    power_lines = load(judge, args.results, "power")
    if power_lines is not None:
        check_power_netlist(judge, power_lines, ports, instances)

    gds = args.handoff / f"{TOP}.gds"
    if sizes.get(gds.name):
        check_gds(judge, gds, abstract)

    width = max(len(name) for name, _, _ in judge.rows)
    report = [f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {detail}" for name, passed, detail in judge.rows]
    failed = len(judge.failed())
    report.append(f"check-views: {len(judge.rows) - failed} passed, {failed} failed")
    print("\n".join(report))
    if args.summary:
        args.summary.write_text("\n".join(report) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
