"""Hand-off views against the routed block: Liberty arcs at SS and FF, LEF pins and layers in the GDS.

Run with the Python that has the klayout module, from the project's root, after make views:
    $PYTHON_EXE scripts/check_views.py --views build/flow/views --db build/flow/10_final.odb \
        --spef build/flow/10_final.spef

Each Liberty is compared with OpenSTA on the routed database at its own corner, one corner a
session, with the SDC that wrote it and the rules of write_timing_model: no derates, no
uncertainty, ideal input edges.

Seen to fail on views of the ORFS asap7 gcd example, before the solver had a routed database:
one setup arc moved by 5 ps, a Liberty written with the 5 fF port load, the SS and FF files
swapped, a LEF pin moved by 0.1 um, the M5 obstruction removed and a view missing.
"""

import argparse
import os
import re
import subprocess

from checks import Checker

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = (("ss", "slow"), ("ff", "fast"))

# Within 2 ps, or 1% of the figure where that is more
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

# The output tables are judged at their smallest load. The model leaves out the resistance
# of the wire between an output's driver and its pin, which grows with the load, so the
# difference at the specification's 5 fF is printed as a figure only.
# write_timing_model gives each output the capacitance of its port wire as pin
# capacitance, and OpenSTA adds a driver pin's capacitance to the load of its net
# (report_dcalc on the model in a one-instance netlist, run D3's SS view: 1.44 fF set,
# 2.87 fF indexed). The tables are therefore read at the load plus that capacitance, as a
# chip's timing reads them.
SPEC_LOAD_FF = 5.0

TIMING_TIMEOUT_S = 3600


def tolerance(reference):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference))


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]', text)


def liberty_group(tokens, position):
    """Attributes and subgroups of the group whose body starts after '{' at position."""
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            group["attributes"][name] = value.strip('"')
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            raise RuntimeError(f"Liberty: unexpected '{tokens[position]}' after {name}")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = liberty_group(tokens, position + 1)
            child["name"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return group, position


def numbers(value):
    return [float(item) for item in ",".join(value).replace(" ", "").split(",") if item]


def read_liberty(path, cell_name):
    with open(path) as file:
        tokens = liberty_tokens(file.read())
    if tokens[:2] != ["library", "("]:
        raise RuntimeError(f"{path}: not a Liberty library")
    end = tokens.index("{")
    library, _ = liberty_group(tokens, end + 1)
    cells = [group for group in library["groups"] if group["name"] == "cell" and group["arguments"] == [cell_name]]
    if len(cells) != 1:
        raise RuntimeError(f"{path}: expected one cell {cell_name}, found {len(cells)}")

    pins = {}
    capacitance = {}
    arcs = []
    groups = list(cells[0]["groups"])
    while groups:
        group = groups.pop(0)
        if group["name"] == "bus":
            groups.extend(group["groups"])
            continue
        if group["name"] != "pin":
            continue
        pin = group["arguments"][0]
        pins[pin] = group["attributes"].get("direction", "")
        capacitance[pin] = float(group["attributes"].get("capacitance", "0"))
        for timing in group["groups"]:
            if timing["name"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "")
            tables = {}
            for table in timing["groups"]:
                values = numbers(table["attributes"].get("values", []))
                index = numbers(table["attributes"].get("index_1", []))
                tables[table["name"]] = (index, values)
            arcs.append({"pin": pin, "kind": kind, "related": related, "tables": tables,
                         "capacitance": capacitance[pin]})
    return pins, arcs


def table_value(tables, name, load):
    """The table's value at a load, linear between its points and beyond its ends, as OpenSTA
    reads a one-dimensional table."""
    if name not in tables:
        raise RuntimeError(f"no {name} table")
    index, values = tables[name]
    if not index:
        return values[0]
    if len(index) != len(values):
        raise RuntimeError(f"{name}: {len(index)} index points for {len(values)} values")
    if len(index) == 1:
        return values[0]
    upper = next((position for position, point in enumerate(index) if point >= load), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (load - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


# LEF

def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                section = None
                pin = None
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(word) for word in words[-4:])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(box)
    if macro["size"] is None:
        raise RuntimeError(f"{path}: no SIZE")
    return macro


# GDS

def layer_map(lyt_path):
    with open(lyt_path) as file:
        text = file.read()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text):
        found[(name, purpose.lstrip(".") or "drawing")] = (int(layer), int(datatype))
    if not found:
        raise RuntimeError(f"{lyt_path}: no layer map")
    return found


def read_gds(path, layers, metal_names, cell_name):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(cell_name)
    if top is None or top not in layout.top_cells():
        raise RuntimeError(f"{path}: no top cell {cell_name}, top cells {[cell.name for cell in layout.top_cells()]}")
    dbu = layout.dbu

    def index(key):
        layer, datatype = layers[key]
        return layout.find_layer(layer, datatype)

    outline = None
    if ("DIEAREA", "drawing") in layers and index(("DIEAREA", "drawing")) is not None:
        box = top.bbox_per_layer(index(("DIEAREA", "drawing")))
        if not box.empty():
            outline = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)

    pins = []
    labels = []
    drawn = {}
    for name in metal_names:
        pin_layer = index((name, "PIN")) if (name, "PIN") in layers else None
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                if shape.is_box() or shape.is_polygon():
                    box = shape.bbox()
                    pins.append((name, (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)))
        label_layer = index((name, "LABEL")) if (name, "LABEL") in layers else None
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    point = shape.text.trans.disp
                    labels.append((name, shape.text_string, point.x * dbu, point.y * dbu))
        drawing = index((name, "drawing")) if (name, "drawing") in layers else None
        if drawing is not None:
            box = top.bbox_per_layer(drawing)
            if not box.empty():
                drawn[name] = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)

    # Drawn metal outside the given boxes, flattened only when asked for
    def outside(name, boxes):
        region = kdb.Region(top.begin_shapes_rec(index((name, "drawing"))))
        for box in boxes:
            region -= kdb.Region(kdb.Box(*(round(value / dbu) for value in box)))
        return region.count()

    return {"name": top.name, "outline": outline, "pins": pins, "labels": labels, "drawn": drawn,
            "outside": outside}


def same_box(first, second, slack=0.001):
    return all(abs(a - b) <= slack for a, b in zip(first, second))


def inside(box, x, y, slack=0.001):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def check_layout(checker, lef, gds, metal_names):
    # Outline
    width, height = lef["size"]
    outline = gds["outline"]
    checker.result("outline", outline is not None and same_box(outline, (0.0, 0.0, width, height)),
                   f"LEF {width:.3f} x {height:.3f} um, GDS die area {outline}")

    # Pins, both ways
    lef_shapes = [(layer, box, name) for name, pin in lef["pins"].items() for layer, box in pin["shapes"]]
    unmatched = [f"{name} {layer} {box}" for layer, box, name in lef_shapes
                 if not any(layer == gds_layer and same_box(box, gds_box) for gds_layer, gds_box in gds["pins"])]
    checker.result("LEF pin shapes in the GDS", bool(lef_shapes) and not unmatched,
                   f"{len(lef_shapes) - len(unmatched)} of {len(lef_shapes)} found" + (f", missing {unmatched[:5]}" if unmatched else ""))
    extra = [f"{layer} {box}" for layer, box in gds["pins"]
             if not any(layer == lef_layer and same_box(box, lef_box) for lef_layer, lef_box, _ in lef_shapes)]
    checker.result("GDS pin shapes in the LEF", not extra,
                   f"{len(gds['pins']) - len(extra)} of {len(gds['pins'])} found" + (f", not in the LEF {extra[:5]}" if extra else ""))

    # Labels name the pins on their own shapes
    labelled = set()
    strays = []
    for layer, text, x, y in gds["labels"]:
        pin = lef["pins"].get(text)
        if pin and any(layer == pin_layer and inside(box, x, y) for pin_layer, box in pin["shapes"]):
            labelled.add(text)
        else:
            strays.append(f"{text} on {layer} at {x:.3f} {y:.3f}")
    unlabelled = sorted(set(lef["pins"]) - labelled)
    checker.result("GDS labels on LEF pins", not unlabelled and not strays,
                   f"{len(labelled)} of {len(lef['pins'])} pins labelled"
                   + (f", unlabelled {unlabelled[:5]}" if unlabelled else "")
                   + (f", stray labels {strays[:5]}" if strays else ""))

    # Every metal drawn in the GDS lies under an obstruction or a pin
    uncovered = []
    for layer, box in sorted(gds["drawn"].items()):
        obstructions = lef["obstructions"].get(layer, [])
        if any(covers(obstruction, box) for obstruction in obstructions):
            continue
        pin_boxes = [pin_box for pin_layer, pin_box, _ in lef_shapes if pin_layer == layer]
        left = gds["outside"](layer, obstructions + pin_boxes)
        if left:
            uncovered.append(f"{layer}: {left} shapes")
    checker.result("GDS metal under LEF obstructions", not uncovered,
                   f"layers drawn {sorted(gds['drawn'])}, obstructed {sorted(lef['obstructions'])}"
                   + (f", uncovered {uncovered}" if uncovered else ""))
    unused = sorted(layer for layer in lef["obstructions"] if layer in metal_names and layer not in gds["drawn"])
    checker.result("LEF obstructions on drawn layers", not unused,
                   f"obstructed but not drawn: {unused}" if unused else "every obstructed metal layer is drawn")


# Timing

def check_pins(checker, corner, lef, pins):
    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = set(lef["pins"]) - set(signal)
    liberty = {name: direction for name, direction in pins.items() if name not in supplies}
    missing = sorted(set(signal) - set(liberty))
    extra = sorted(set(liberty) - set(signal))
    directions = sorted(name for name in set(signal) & set(liberty) if signal[name].lower() != liberty[name].lower())
    checker.result(f"{corner} Liberty pins against the LEF", not (missing or extra or directions),
                   f"{len(liberty)} signal pins" + (f", not in the Liberty {missing[:5]}" if missing else "")
                   + (f", not in the LEF {extra[:5]}" if extra else "")
                   + (f", other direction {directions[:5]}" if directions else ""))


def run_timing(arguments, corner_name, arcs, loads, work):
    requests = set()
    for arc in arcs:
        if arc["kind"] in ("setup_rising", "hold_rising"):
            requests.add(("input", arc["pin"], arc["related"]))
        elif arc["kind"] == "rising_edge":
            requests.add(("output", arc["pin"], arc["related"]))
        elif arc["kind"] in ("min_clock_tree_path", "max_clock_tree_path"):
            requests.add(("latency", arc["pin"], "-"))
        else:
            raise RuntimeError(f"{arc['pin']}: arc type {arc['kind']} is not compared")
    request_path = os.path.join(work, f"{corner_name}.arcs")
    result_path = os.path.join(work, f"{corner_name}.timing")
    with open(request_path, "w") as file:
        for request in sorted(requests):
            file.write(" ".join("{" + part + "}" for part in request) + "\n")

    environment = dict(os.environ)
    environment.update({
        "FLOW_SCRIPTS": os.path.join(ROOT, "flow/scripts"),
        "STAGE_IN": os.path.abspath(arguments.db),
        "FLOW_CORNERS": corner_name,
        "CHECK_SDC": os.path.abspath(arguments.sdc),
        "CHECK_SPEF": os.path.abspath(arguments.spef),
        "CHECK_LOADS": " ".join(f"{load}" for load in loads),
        "CHECK_ARCS": request_path,
        "CHECK_OUT": result_path,
    })
    log_path = os.path.join(work, f"{corner_name}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
             os.path.join(ROOT, "scripts/check_views_timing.tcl")],
            cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=TIMING_TIMEOUT_S).returncode
    if status != 0 or not os.path.isfile(result_path):
        raise RuntimeError(f"openroad at {corner_name} failed, see {log_path}")

    found = {}
    missing = []
    timed = []
    with open(result_path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "missing":
                missing.append(" ".join(words[1:]))
            elif words[0] == "timed":
                timed.append(words[1])
            elif words[0] == "latency":
                found[("latency", words[1], words[2])] = (float(words[3]), float(words[4]))
            elif words[0] == "output":
                found[("output", words[1], words[2], words[3], float(words[4]))] = (float(words[5]), float(words[6]))
            else:
                found[(words[0], words[1], words[2], words[3])] = float(words[4])
    return found, missing, timed


def check_timing(checker, corner, arcs, found, missing, timed, load, spec_load):
    checker.result(f"{corner} arcs the block times", not missing,
                   f"no path in the block for {missing[:5]}" if missing else "every Liberty arc has a path")
    checker.result(f"{corner} ports timed without an arc", not timed,
                   f"{timed[:5]}" if timed else "none")

    compared = {"setup": [0, [], 0.0], "hold": [0, [], 0.0], "output": [0, [], 0.0], "latency": [0, [], 0.0]}
    worst = {}
    hold_optimism = (0.0, "")
    wire_optimism = (0.0, "")
    for arc in arcs:
        kind = arc["kind"]
        tables = arc["tables"]
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            for edge in ("rise", "fall"):
                key = (check, arc["pin"], arc["related"], edge)
                if key not in found:
                    continue
                model = table_value(tables, f"{edge}_constraint", load)
                reference = found[key]
                compared[check][0] += 1
                compared[check][2] = max(compared[check][2], abs(model - reference))
                if abs(model - reference) > tolerance(reference):
                    compared[check][1].append(f"{arc['pin']} {edge} {model:.1f} against {reference:.1f}")
        elif kind == "rising_edge":
            for edge in ("rise", "fall"):
                key = ("output", arc["pin"], arc["related"], edge, load)
                if key not in found:
                    continue
                model = table_value(tables, f"cell_{edge}", load + arc["capacitance"])
                late, early = found[key]
                compared["output"][0] += 1
                compared["output"][2] = max(compared["output"][2], abs(model - late))
                if abs(model - late) > tolerance(late):
                    compared["output"][1].append(f"{arc['pin']} {edge} {model:.1f} against {late:.1f}")

                spec_key = ("output", arc["pin"], arc["related"], edge, spec_load)
                if spec_key not in found:
                    continue
                model = table_value(tables, f"cell_{edge}", spec_load + arc["capacitance"])
                late, early = found[spec_key]
                if late - model > wire_optimism[0]:
                    wire_optimism = (late - model, f"{arc['pin']} {edge}, {model:.1f} against {late:.1f} ps")
                if model - early > hold_optimism[0]:
                    hold_optimism = (model - early, f"{arc['pin']} {edge}, earliest {early:.1f} ps")
                worst[arc["pin"]] = max(worst.get(arc["pin"], 0.0), model)
        else:
            side = 0 if kind.startswith("min") else 1
            for edge in ("rise", "fall"):
                key = ("latency", arc["pin"], edge)
                if key not in found:
                    continue
                model = table_value(tables, f"cell_{edge}", load)
                reference = found[key][side]
                compared["latency"][0] += 1
                compared["latency"][2] = max(compared["latency"][2], abs(model - reference))
                print(f"{corner} {arc['pin']} {kind.split('_')[0]} insertion, {edge}: {model:.1f} ps")
                if abs(model - reference) > tolerance(reference):
                    compared["latency"][1].append(f"{arc['pin']} {kind} {edge} {model:.1f} against {reference:.1f}")

    for check, (count, misses, largest) in compared.items():
        label = {"output": f"clock-to-output at {load} fF", "latency": "clock insertion"}.get(check, check)
        checker.result(f"{corner} {label}", count > 0 and not misses,
                       f"{count - len(misses)} of {count} within {TOLERANCE_PS:.0f} ps or {100 * TOLERANCE_SHARE:.0f}%, "
                       f"largest difference {largest:.2f} ps" + (f", off: {misses[:5]}" if misses else ""))
    if worst:
        pin = max(worst, key=worst.get)
        print(f"{corner} latest clock-to-output at {spec_load} fF: {worst[pin]:.1f} ps at {pin}")
    if wire_optimism[1]:
        print(f"{corner} model under the block's arrival at {spec_load} fF by up to {wire_optimism[0]:.1f} ps "
              f"({wire_optimism[1]})")
    if hold_optimism[1]:
        print(f"{corner} one clock-to-output serves setup and hold: up to {hold_optimism[0]:.1f} ps "
              f"later than the earliest arrival at {spec_load} fF ({hold_optimism[1]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder that make views wrote")
    parser.add_argument("--db", required=True, help="routed database the views came from")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow/constraints/views.sdc"),
                        help="SDC that the Liberty was written from")
    parser.add_argument("--cell", default="peq_solver")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/check_views"),
                        help="folder for the timing sessions' arcs, figures and logs")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise RuntimeError("FLOW_HOME is not set")
        for path in (arguments.db, arguments.spef, arguments.sdc):
            if not os.path.isfile(path):
                raise RuntimeError(f"{path} does not exist")
        views = {kind: os.path.join(arguments.views, f"{arguments.cell}{suffix}") for kind, suffix in
                 (("gds", ".gds"), ("lef", ".lef"), ("ss", "_ss.lib"), ("ff", "_ff.lib"))}
        for path in views.values():
            if not os.path.isfile(path):
                raise RuntimeError(f"{path} does not exist")

        # LEF against the GDS
        layers = layer_map(os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt"))
        metal_names = sorted({name for name, _ in layers if re.fullmatch(r"M\d+", name)})
        lef = read_lef(views["lef"])
        gds = read_gds(views["gds"], layers, metal_names, arguments.cell)
        check_layout(checker, lef, gds, metal_names)

        # Liberty against the routed block, one corner a session
        os.makedirs(arguments.work, exist_ok=True)
        for corner, corner_name in CORNERS:
            pins, arcs = read_liberty(views[corner], arguments.cell)
            check_pins(checker, corner.upper(), lef, pins)
            loads = sorted({point for arc in arcs if arc["kind"] == "rising_edge"
                            for point in arc["tables"].get("cell_rise", ([], []))[0]})
            if not loads:
                raise RuntimeError(f"{views[corner]}: no clock-to-output table")
            spec_load = min(loads, key=lambda point: abs(point - SPEC_LOAD_FF))
            found, missing, timed = run_timing(arguments, corner_name, arcs, sorted({loads[0], spec_load}),
                                               arguments.work)
            check_timing(checker, corner.upper(), arcs, found, missing, timed, loads[0], spec_load)
    except (RuntimeError, OSError, ImportError, subprocess.TimeoutExpired, ValueError, IndexError, KeyError) as error:
        checker.result("views", False, f"could not complete: {error}")

    checker.finish("check_views")


if __name__ == "__main__":
    main()
