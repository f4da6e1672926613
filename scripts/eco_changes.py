#!/usr/bin/env python3
# ============================================================================
# eco_changes.py : ECO change count against the frozen layout
# ============================================================================
"""Counts the standard-cell instances that an ECO changed.

Usage: eco_changes.py FROZEN.def ECO.def --banned LIST [--limit PCT]

The count takes every standard-cell instance of the frozen netlist (logic,
buffers, clock cells, diodes).  Macros are judged apart, and taps, fill and
decap are left out, since the fill stage removes and places them again and
they join no signal net.  An instance is changed when it was added,
removed, resized, moved or reconnected (a pin on another net).  The
replacement of banned instances is counted apart: the banned instance
itself and the cells split from it (NAME_splitN), whose connections stand
for its own.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|fakediode)_")
SPLIT = re.compile(r"^(.*)_split\d+$")


class DefError(Exception):
    pass


def read_def(path):
    """Components {name: (master, x, y, orient)} and pin nets {inst: {pin: net}}."""
    components = {}
    pins = {}
    section = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                statement = []
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = []
            statement.extend(words)
            if statement and statement[-1] == ";" or (statement and section == "nets" and "+" in statement):
                if section == "components" and statement[-1] == ";":
                    read_component(statement, components, path)
                    statement = []
                elif section == "nets":
                    read_net(statement, pins)
                    statement = [] if statement[-1] == ";" else ["+"]
    if not components:
        raise DefError(f"{path} has no COMPONENTS section")
    if not pins:
        raise DefError(f"{path} has no connections in its NETS section")
    return components, pins


def read_component(words, components, path):
    if words[0] != "-" or len(words) < 4:
        raise DefError(f"unread component in {path}: {' '.join(words)}")
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if place is None:
        raise DefError(f"component {name} in {path} is not placed")
    components[name] = (master, *place)


def read_net(words, pins):
    # Words before the first '+' hold the name and the connections
    if words[0] != "-":
        return
    name = words[1]
    end = words.index("+") if "+" in words else len(words)
    body = words[2:end]
    index = 0
    while index < len(body):
        if body[index] == "(":
            close = body.index(")", index)
            if close - index == 3:
                inst, pin = body[index + 1], body[index + 2]
                if inst != "PIN":
                    pins.setdefault(inst, {})[pin] = name
            index = close + 1
        else:
            index += 1


def is_counted(master):
    return not PHYSICAL.match(master)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--banned", required=True, help="banned cell list, one name a line")
    parser.add_argument("--limit", type=float, default=8.0, help="changed share limit in percent")
    parser.add_argument("--list", type=int, default=20, help="changed instances listed per kind")
    arguments = parser.parse_args()

    try:
        with open(arguments.banned) as stream:
            banned = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
        if not banned:
            raise DefError(f"{arguments.banned} lists no cell")
        frozen, frozen_pins = read_def(arguments.frozen)
        eco, eco_pins = read_def(arguments.eco)
    except (OSError, DefError) as error:
        print(f"eco_changes unreadable FAIL ({error})")
        return 1

    macros = {name for name, place in frozen.items() if place[0].startswith("sky130_sram")}
    macros_moved = sorted(name for name in macros if eco.get(name) != frozen[name])

    counted = {name for name, place in frozen.items() if name not in macros and is_counted(place[0])}
    replaced = {name for name in counted if frozen[name][0] in banned}
    split_cells = {name for name in eco if SPLIT.match(name) and SPLIT.match(name).group(1) in replaced}

    changes = {"added": [], "removed": [], "resized": [], "moved": [], "reconnected": []}
    for name, place in sorted(eco.items()):
        if name in macros or not is_counted(place[0]) or name in split_cells:
            continue
        if name not in frozen:
            changes["added"].append(name)
    for name in sorted(counted - replaced):
        before = frozen[name]
        after = eco.get(name)
        if after is None:
            changes["removed"].append(name)
        elif after[0] != before[0]:
            changes["resized"].append(name)
        elif after[1:] != before[1:]:
            changes["moved"].append(name)
        elif eco_pins.get(name, {}) != frozen_pins.get(name, {}):
            changes["reconnected"].append(name)

    changed = sum(len(names) for names in changes.values())
    share = 100.0 * changed / len(counted)
    banned_left = sorted(name for name, place in eco.items() if place[0] in banned)

    print(f"frozen_standard_cells {len(counted)} INFO")
    print(f"banned_replaced {len(replaced)} INFO (cells split from them: {len(split_cells)})")
    for kind, names in changes.items():
        shown = " ".join(names[:arguments.list])
        print(f"cells_{kind} {len(names)} INFO {shown}")
    print(f"macros_moved {len(macros_moved)} {'PASS' if not macros_moved else 'FAIL'} {' '.join(macros_moved)}")
    print(f"banned_left {len(banned_left)} {'PASS' if not banned_left else 'FAIL'} {' '.join(banned_left[:arguments.list])}")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"changed_share_pct {share:.2f} {verdict} ({changed} of {len(counted)}, limit {arguments.limit}%)")
    return 0 if verdict == "PASS" and not macros_moved and not banned_left else 1


if __name__ == "__main__":
    sys.exit(main())
