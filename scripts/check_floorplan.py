#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
"""Hold a placed DEF and the flow settings to the floorplan and scan targets.

Each figure is printed as 'key value verdict'.  A figure that the stage
cannot show is printed as NOT_JUDGED with its reason.  The exit status is 1
when any figure misses its target or cannot be read.
"""

import argparse
import re
import sys

UTILIZATION_BAND = (44.5, 45.5)
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01
EDGE_CHANNEL_UM = 40.0
MACRO_GAP_UM = 60.0
SCAN_CHAINS = 8
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_ONLY_LAYER = "met5"
SUPPLY_NETS = {"VPWR", "VGND"}

# Pin edges by port name; the order along each edge is the RTL's port order
EDGE_OF_PREFIX = [("in_", "west"), ("out_", "east")]
OTHER_EDGE = "south"

# Macro orientation by row, as DEF names them (R0 is N, MX is FS)
ROW_ORIENTATION = {"south": "N", "north": "FS"}

# Pin layer setting by edge
PIN_LAYER_SETTING = {"west": "pin_layer_side", "east": "pin_layer_side", "south": "pin_layer_south"}

STAGES = ("global", "placed", "routed")


class Report:
    def __init__(self):
        self.failed = False

    def figure(self, key, value, passed):
        verdict = {True: "PASS", False: "FAIL", None: "INFO"}[passed]
        if passed is False:
            self.failed = True
        print(f"{key} {value} {verdict}")

    def not_judged(self, key, value, reason):
        print(f"{key} {value} NOT_JUDGED ({reason})")

    def unreadable(self, key, reason):
        self.failed = True
        print(f"{key} unreadable FAIL ({reason})")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            if not size or not kind:
                continue
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "subclass": kind.group(2) or "",
            }
    return masters


def unescape(name):
    return name.replace("\\", "")


COMPONENT_PLACED = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              re.S)


def read_def(path, with_nets=True):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    header = text[:text.find("\nCOMPONENTS ")]
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             header, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units, int(count_y)))

    # Sections are found by plain search, since a regular expression over a
    # placed DEF of 60 MB takes seconds per section
    def section(name):
        start = text.find(f"\n{name} ")
        end = text.find(f"\nEND {name}", start)
        if start < 0 or end < 0:
            return ""
        return text[text.index(";", start) + 1:end]

    components = {}
    for statement in section("COMPONENTS").split(";"):
        match = COMPONENT_PLACED.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            components[unescape(name)] = (master, None, None, None)

    pins = {}
    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(1)) / units if placed else None,
            "y": int(placed.group(2)) / units if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    routed_layers = {}
    for statement in section("NETS").split(";") if with_nets else []:
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        name = unescape(match.group(1))
        head = statement.split("+")[0]
        nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))

    special_layers = {}
    for statement in section("SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if match:
            special_layers[unescape(match.group(1))] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement))

    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "routed_layers": routed_layers, "special_layers": special_layers}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_port_order(path):
    """Port bits in declaration order, buses most significant bit first."""
    text = open(path).read()
    header = re.search(r"\bmodule\s+udcc\b.*?\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module udcc in {path}")
    body = re.sub(r"//[^\n]*", "", header.group(0))
    body = body[body.rindex("(", 0, body.index("input") if "input" in body else len(body)):]
    order = []
    pattern = r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)"
    for _, high, low, name in re.findall(pattern, body):
        if high:
            step = -1 if int(high) >= int(low) else 1
            order += [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        else:
            order.append(name)
    return order


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def core_box(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + row_height(rows))


def row_height(rows):
    heights = sorted({round(b[1] - a[1], 3) for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                            sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1]})
    return heights[0] if heights else 2.72


def macro_boxes(layout, masters):
    boxes = {}
    for name, (master, x, y, orient) in layout["components"].items():
        if masters.get(master, {}).get("class") != "BLOCK":
            continue
        if x is None:
            raise ValueError(f"macro {name} is not placed")
        width, height = masters[master]["width"], masters[master]["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height, orient)
    return boxes


def check_outline(report, layout, masters, settings, stage):
    core = core_box(layout)
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height
    report.figure("core_width_um", f"{width:.2f}", None)
    report.figure("core_height_um", f"{height:.2f}", None)
    report.figure("core_aspect_ratio", f"{ratio:.4f}", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO)

    macro_area = 0.0
    cell_area = 0.0
    for name, (master, x, y, orient) in layout["components"].items():
        view = masters.get(master)
        if view is None:
            raise ValueError(f"no LEF view of {master}")
        area = view["width"] * view["height"]
        if view["class"] == "BLOCK":
            macro_area += area
        elif view["subclass"] == "SPACER" or "__fill" in master or "__decap" in master:
            continue
        else:
            cell_area += area
    utilization = 100.0 * (macro_area + cell_area) / (width * height)
    report.figure("macro_area_um2", f"{macro_area:.0f}", None)
    report.figure("cell_area_um2", f"{cell_area:.0f}", None)
    if stage == "global":
        report.not_judged("utilization_pct", f"{utilization:.2f}",
                          "the band is for the repaired placement, and global placement has no repair buffers yet")
    else:
        report.figure("utilization_pct", f"{utilization:.2f}", UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1])

    target = 100.0 * float(settings["utilization_target"])
    report.figure("settings_utilization_target_pct", f"{target:.1f}",
                  UTILIZATION_BAND[0] <= target <= UTILIZATION_BAND[1])


def check_macros(report, layout, masters, settings):
    core = core_box(layout)
    boxes = macro_boxes(layout, masters)
    report.figure("macros", len(boxes), len(boxes) == 10)

    centre_y = (core[1] + core[3]) / 2.0
    wrong = [name for name, box in boxes.items()
             if box[4] != ROW_ORIENTATION["south" if (box[1] + box[3]) / 2.0 < centre_y else "north"]]
    report.figure("macro_orientation_wrong", len(wrong), not wrong)
    for name in wrong:
        print(f"  {name} {boxes[name][4]}")

    edge = min(min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]) for box in boxes.values())
    report.figure("macro_edge_channel_um", f"{edge:.2f}", edge >= EDGE_CHANNEL_UM - 0.005)

    gap = float("inf")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            gap = min(gap, apart)
    report.figure("macro_gap_um", f"{gap:.2f}", gap >= MACRO_GAP_UM - 0.005)

    report.figure("settings_edge_channel_um", settings["edge_channel"], float(settings["edge_channel"]) >= EDGE_CHANNEL_UM)
    report.figure("settings_macro_gap_um", settings["macro_gap"], float(settings["macro_gap"]) >= MACRO_GAP_UM)


def check_pins(report, layout, ports, settings):
    die = layout["die"]
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["net"] in SUPPLY_NETS:
            continue
        if pin["x"] is None:
            raise ValueError(f"pin {name} is not placed")
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edges[min(distance, key=distance.get)].append(name)

    def expected_edge(port):
        for prefix, edge in EDGE_OF_PREFIX:
            if port.startswith(prefix):
                return edge
        return OTHER_EDGE

    for edge in ("west", "east", "south", "north"):
        wanted = [port for port in ports if expected_edge(port) == edge]
        along = "x" if edge in ("south", "north") else "y"
        placed = sorted(edges[edge], key=lambda name: layout["pins"][name][along])
        misplaced = sorted(set(placed) ^ set(wanted))
        report.figure(f"pins_{edge}", len(placed), not misplaced)
        for name in misplaced[:10]:
            print(f"  {name} expected on the {expected_edge(name)} edge")
        if wanted and not misplaced:
            report.figure(f"pins_{edge}_in_order", "yes" if placed == wanted else "no", placed == wanted)
        if placed and edge in PIN_LAYER_SETTING:
            wanted_layer = settings[PIN_LAYER_SETTING[edge]]
            found = sorted({str(layout["pins"][name]["layer"]) for name in placed})
            report.figure(f"pins_{edge}_layer", ",".join(found), found == [wanted_layer])
            for name in [name for name in placed if layout["pins"][name]["layer"] != wanted_layer][:10]:
                print(f"  {name} on {layout['pins'][name]['layer']}, expected {wanted_layer}")

    layers = sorted({pin["layer"] for pin in layout["pins"].values()
                     if pin["net"] not in SUPPLY_NETS and pin["layer"] is not None})
    report.figure("pin_layers", ",".join(layers) or "none", all(layer in SIGNAL_LAYERS for layer in layers))


def check_south_gap(report, layout, masters):
    """South pins stand in the gap of the south row between the gain and
    stress columns, as the floorplan of the architecture places them."""
    core = core_box(layout)
    centre_y = (core[1] + core[3]) / 2.0
    south = {name: box for name, box in macro_boxes(layout, masters).items() if (box[1] + box[3]) / 2.0 < centre_y}
    gain = [box for name, box in south.items() if name.startswith("u_gain_")]
    stress = [box for name, box in south.items() if name.startswith("u_stress_")]
    if not gain or not stress:
        raise ValueError("no gain or no stress macro in the south row")
    gap = (max(box[2] for box in gain), min(box[0] for box in stress))
    report.figure("south_gap_um", f"{gap[1] - gap[0]:.2f}", gap[1] > gap[0])
    die = layout["die"]
    outside = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["net"] in SUPPLY_NETS or pin["x"] is None:
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        if min(distance, key=distance.get) == "south" and not gap[0] <= pin["x"] <= gap[1]:
            outside.append(name)
    report.figure("south_pins_outside_gap", len(outside), not outside)
    for name in sorted(outside)[:10]:
        print(f"  {name} at x {layout['pins'][name]['x']:.2f}")


def check_layers(report, layout, settings, stage):
    def span(value):
        low, high = value.split("-")
        return SIGNAL_LAYERS.index(low), SIGNAL_LAYERS.index(high) if high in SIGNAL_LAYERS else 99

    for key in ("signal_layers", "clock_layers"):
        value = settings[key]
        try:
            low, high = span(value)
            inside = 0 <= low <= high < len(SIGNAL_LAYERS)
        except ValueError:
            inside = False
        report.figure(f"settings_{key}", value, inside)

    if stage == "routed":
        on_supply_layer = [name for name, layers in layout["routed_layers"].items() if SUPPLY_ONLY_LAYER in layers]
        report.figure(f"signal_nets_on_{SUPPLY_ONLY_LAYER}", len(on_supply_layer), not on_supply_layer)
    else:
        report.not_judged(f"signal_nets_on_{SUPPLY_ONLY_LAYER}", "unrouted", "signal nets have no wires before routing")
    special = sorted(name for name, layers in layout["special_layers"].items() if SUPPLY_ONLY_LAYER in layers)
    report.figure(f"{SUPPLY_ONLY_LAYER}_nets", ",".join(special) or "none", bool(special) and set(special) <= SUPPLY_NETS)


# Non-inverting single-input cells that repair puts on a chain: buffers,
# and the delay cells of hold repair
BUFFER_MASTER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")


def check_scan(report, layout, judge, stage):
    if stage == "global" and not judge:
        report.not_judged("scan_chains", "not_stitched", "chains are stitched in the clock-tree stage")
        return

    components = layout["components"]
    drivers = {}
    loads = {}
    for net, connections in layout["nets"].items():
        loads[net] = connections
        for inst, pin in connections:
            drivers[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}

    # Before stitching each flop takes its own output as scan data, and no
    # scan input reaches a flop
    scan_inputs = [pin["net"] for name, pin in layout["pins"].items() if name.startswith("scan_in")]
    stitched = any(pin != "" for net in scan_inputs for inst, pin in loads.get(net, []) if inst != "PIN")
    if not stitched:
        if judge:
            report.figure("scan_chains", "not_stitched", False)
        else:
            report.not_judged("scan_chains", "not_stitched", "chains are stitched in the clock-tree stage")
        return

    # Follow each scan input to the next scan data pin or lockup latch,
    # through any buffers and hold delay cells on the way.  A register's
    # output also feeds its functional loads, some through hold buffers, so
    # the search looks through buffers breadth first for a scan pin.
    def next_stage(net):
        queue, visited = [net], set()
        while queue:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, ("",))[0]
                if pin == "SCD" or (pin == "D" and "__dlx" in master):
                    return inst, pin
            for inst, pin in loads.get(current, []):
                master = components.get(inst, ("",))[0]
                if pin == "A" and BUFFER_MASTER.search(master) and (inst, "X") in drivers:
                    queue.append(drivers[(inst, "X")])
        return None

    def reaches_port(net):
        queue, visited = [net], set()
        while queue:
            current = queue.pop(0)
            if current in out_ports:
                return current
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, ("",))[0]
                if pin == "A" and BUFFER_MASTER.search(master) and (inst, "X") in drivers:
                    queue.append(drivers[(inst, "X")])
        return None

    outputs_of = {"SCD": ("Q", "Q_N"), "D": ("Q",)}
    out_ports = {pin["net"]: name for name, pin in layout["pins"].items() if name.startswith("scan_out")}
    complete = 0
    lengths = []
    for name in sorted(port for port in layout["pins"] if port.startswith("scan_in")):
        net, length, seen = port_net[name], 0, set()
        while net not in seen:
            seen.add(net)
            stage = next_stage(net)
            if stage is None:
                net = reaches_port(net) or net
                break
            inst, pin = stage
            if pin == "SCD":
                length += 1
            outputs = [drivers[(inst, out)] for out in outputs_of[pin] if (inst, out) in drivers]
            if not outputs:
                break
            net = outputs[0]
        if net in out_ports:
            complete += 1
            lengths.append(length)
    report.figure("scan_chains", complete, complete == SCAN_CHAINS)
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        report.figure("scan_chain_length_spread_pct", f"{spread:.2f}", spread <= 1.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--ports", required=True, help="RTL file with the top port list")
    parser.add_argument("--judge-scan", action="store_true", help="fail when the chains are not stitched")
    parser.add_argument("--stage", choices=STAGES, default="routed",
                        help="flow stage of the DEF: global placement, repaired placement or routed block")
    arguments = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.def_path, with_nets=arguments.judge_scan or arguments.stage != "global")
        settings = read_settings(arguments.settings)
        ports = read_port_order(arguments.ports)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        report.unreadable("inputs", error)
        return 1

    stage = arguments.stage
    for key, check in (("outline", lambda: check_outline(report, layout, masters, settings, stage)),
                       ("macros", lambda: check_macros(report, layout, masters, settings)),
                       ("pins", lambda: check_pins(report, layout, ports, settings)),
                       ("south_gap", lambda: check_south_gap(report, layout, masters)),
                       ("layers", lambda: check_layers(report, layout, settings, stage)),
                       ("scan", lambda: check_scan(report, layout, arguments.judge_scan, stage))):
        try:
            check()
        except (KeyError, ValueError, ZeroDivisionError, IndexError) as error:
            report.unreadable(key, error)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
