#!/usr/bin/env python3
# ============================================================================
# generate.py : generator of faulty copies of the global placement
# ============================================================================
"""Write copies of a global-placement DEF and of the flow settings, each
with one fault that the floorplan check must find, as CASE.def or CASE.tcl
in the output folder."""

import argparse
import os
import re
import sys

MACRO = re.compile(r"^\s*-\s+(\S+)\s+sky130_sram_\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", re.M)
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\b[^;]*;", re.M)
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s[^\n]*\n", re.M)


class Placement:
    """The DEF text with its rows, macros and pins located once.  A fault
    is a list of (start, end, text) edits on the original."""

    def __init__(self, text):
        self.text = text
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        self.die = [int(value) for value in re.search(
            r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        components = text.find("\nCOMPONENTS ")
        pins = text.find("\nPINS ")
        pins_end = text.find("\nEND PINS", pins)
        self.rows = list(ROW.finditer(text, 0, components))
        self.macros = {match.group(1).replace("\\", ""): match
                       for match in MACRO.finditer(text, components, pins)}
        self.pins = {match.group(1).replace("\\", ""): match for match in PIN.finditer(text, pins, pins_end)}

    def dbu(self, microns):
        return round(microns * self.units)

    def macro(self, part):
        names = [name for name in self.macros if part in name]
        if len(names) != 1:
            raise ValueError(f"{len(names)} macros match {part}")
        return self.macros[names[0]]

    def move_macro(self, part, x=None, orient=None):
        match = self.macro(part)
        line = match.group(0)
        head = line[:match.start(2) - match.start()]
        return [(match.start(), match.end(),
                 f"{head}{match.group(2) if x is None else x} {match.group(3)} ) {orient or match.group(4)} ;")]

    def pin_location(self, name):
        found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.pins[name].group(0))
        return int(found.group(1)), int(found.group(2))

    def edit_pin(self, name, x=None, y=None, layer=None):
        match = self.pins[name]
        old_x, old_y = self.pin_location(name)
        statement = re.sub(r"(\+\s+(?:PLACED|FIXED)\s+\()\s*-?\d+\s+-?\d+\s*\)",
                           lambda found: f"{found.group(1)} {old_x if x is None else x} {old_y if y is None else y} )",
                           match.group(0))
        if layer:
            statement = re.sub(r"(\+\s+LAYER\s+)\S+", lambda found: found.group(1) + layer, statement)
        return [(match.start(), match.end(), statement)]

    def count_edit(self, section, change):
        found = re.search(rf"^{section}\s+(\d+)\s*;", self.text, re.M)
        return [(found.start(1), found.end(1), str(int(found.group(1)) + change))]

    def apply(self, edits):
        pieces, position = [], 0
        for start, end, replacement in sorted(edits):
            pieces += [self.text[position:start], replacement]
            position = end
        pieces.append(self.text[position:])
        return "".join(pieces)


# ----------------------------------------------------------------------------
# Faults of the placement
# ----------------------------------------------------------------------------

def core_aspect_wrong(placement, width):
    heights = [int(row.group(2)) for row in placement.rows]
    top = min(heights) + 4 * (max(heights) - min(heights)) // 5
    return [(row.start(), row.end(), "") for row in placement.rows if int(row.group(2)) > top]


def macro_missing(placement, width):
    match = placement.macro("stress_blue_odd")
    return [(match.start(), match.end(), "")] + placement.count_edit("COMPONENTS", -1)


def north_row_flipped(placement, width):
    edits = []
    for name, match in placement.macros.items():
        if match.group(4) == "FS":
            edits += placement.move_macro(name, orient="N")
    return edits


def macro_in_edge_channel(placement, width):
    core_x0 = min(int(row.group(1)) for row in placement.rows)
    return placement.move_macro("gain_bank0_low", x=core_x0 + placement.dbu(20.0))


def macro_in_channel(placement, width):
    west = int(placement.macro("gain_bank0_low").group(2))
    return placement.move_macro("gain_bank0_high", x=west + placement.dbu(width + 30.0))


def south_gap_swapped(placement, width):
    gain = int(placement.macro("gain_bank1_high").group(2))
    stress = int(placement.macro("stress_red_odd").group(2))
    return placement.move_macro("gain_bank1_high", x=stress) + placement.move_macro("stress_red_odd", x=gain)


def pin_on_east_edge(placement, width):
    x, y = placement.pin_location("in_valid")
    return placement.edit_pin("in_valid", x=placement.die[2] - (x - placement.die[0]))


def pin_order_broken(placement, width):
    first = placement.pin_location("in_valid")
    second = placement.pin_location("in_line_start")
    return placement.edit_pin("in_valid", y=second[1]) + placement.edit_pin("in_line_start", y=first[1])


def pin_layer_wrong(placement, width):
    return placement.edit_pin("in_valid", layer="met4")


def pin_on_met5(placement, width):
    return placement.edit_pin("out_valid", layer="met5")


def south_pin_outside_gap(placement, width):
    stress = int(placement.macro("stress_red_odd").group(2))
    return placement.edit_pin("scan_out[0]", x=stress + placement.dbu(50.0))


def signal_strap_on_met5(placement, width):
    die = placement.die
    y = (die[1] + die[3]) // 2
    end = placement.text.find("\nEND SPECIALNETS") + 1
    strap = (f"    - pix_clk ( PIN pix_clk ) + ROUTED met5 1600 + SHAPE STRIPE ( {die[0]} {y} ) ( {die[2]} {y} )\n"
             f"      + USE CLOCK ;\n")
    return [(end, end, strap)] + placement.count_edit("SPECIALNETS", 1)


PLACEMENT_FAULTS = [
    core_aspect_wrong,
    macro_missing,
    north_row_flipped,
    macro_in_edge_channel,
    macro_in_channel,
    south_gap_swapped,
    pin_on_east_edge,
    pin_order_broken,
    pin_layer_wrong,
    pin_on_met5,
    south_pin_outside_gap,
    signal_strap_on_met5,
]

# ----------------------------------------------------------------------------
# Faults of the settings
# ----------------------------------------------------------------------------

SETTINGS_FAULTS = {
    "utilization_target_high": ("utilization_target", "0.50"),
    "edge_channel_narrow": ("edge_channel", "30.0"),
    "macro_gap_narrow": ("macro_gap", "50.0"),
    "signal_layers_met5": ("signal_layers", "met1-met5"),
    "clock_layers_met5": ("clock_layers", "met3-met5"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", open(arguments.sram_lef).read()).group(1))

    try:
        placement = Placement(open(arguments.def_path).read())
        for fault in PLACEMENT_FAULTS:
            edits = fault(placement, width)
            if not edits:
                raise ValueError(f"fault {fault.__name__} makes no edit")
            with open(os.path.join(arguments.out, f"{fault.__name__}.def"), "w") as output:
                output.write(placement.apply(edits))
    except (KeyError, ValueError, AttributeError) as error:
        sys.exit(f"generate.py: {error}")

    settings = open(arguments.settings).read()
    for case, (key, value) in SETTINGS_FAULTS.items():
        copy, count = re.subn(rf"^(\s*set\s+{key}\s+)\S+\s*$", lambda found: found.group(1) + value, settings,
                              flags=re.M)
        if count != 1:
            sys.exit(f"generate.py: setting {key} found {count} times")
        with open(os.path.join(arguments.out, f"{case}.tcl"), "w") as output:
            output.write(copy)

    print(f"{len(PLACEMENT_FAULTS)} faulty DEFs and {len(SETTINGS_FAULTS)} faulty settings in {arguments.out}")


if __name__ == "__main__":
    main()
