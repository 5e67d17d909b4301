#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_damage.py : damaged copy of a DEF for the spare check test
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import BUFFER, INVERTER, SCAN_FLOP, SPARE_NAME, Level, Plan, is_spare  # noqa: E402
from layout_reader import distance, mean, read_def, read_lef  # noqa: E402

DAMAGES = ("input_off_tie", "output_load", "resized", "cell_removed", "ninth_load", "group_far", "clock_port",
           "enable_inverted")
RESIZE = {"NAND2x1_ASAP7_75t_R": "NAND2x2_ASAP7_75t_R"}


class Copy:
    """The DEF text with edits made in place, in the DEF's own units."""

    def __init__(self, text):
        self.text = text

    def net_span(self, net):
        start = self.text.index("\nNETS ")
        match = re.compile(r"^\s*- " + re.escape(net) + r" ", re.M).search(self.text, start)
        if not match:
            raise ValueError(f"no net {net}")
        return match.start(), self.text.index(";", match.end()) + 1

    def drop_connection(self, net, owner, pin):
        begin, end = self.net_span(net)
        statement = self.text[begin:end]
        pattern = re.compile(r" \( " + re.escape(owner) + " " + re.escape(pin) + r" \)")
        if not pattern.search(statement):
            raise ValueError(f"net {net} has no ( {owner} {pin} )")
        self.text = self.text[:begin] + pattern.sub("", statement, count=1) + self.text[end:]

    def add_connection(self, net, owner, pin):
        begin, _ = self.net_span(net)
        head = self.text.index(net, begin) + len(net)
        self.text = self.text[:head] + f" ( {owner} {pin} )" + self.text[head:]

    def add_net(self, net, connections):
        pairs = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
        end = self.text.index("\nEND NETS")
        self.text = self.text[:end] + f"\n    - {net} {pairs} + USE SIGNAL ;" + self.text[end:]
        self.bump("NETS", 1)

    def bump(self, section, step):
        match = re.search(r"^" + section + r" (\d+) ;", self.text, re.M)
        self.text = self.text[:match.start(1)] + str(int(match.group(1)) + step) + self.text[match.end(1):]

    def component(self, name):
        match = re.search(r"^\s*- " + re.escape(name) + r" (\S+) .*;$", self.text, re.M)
        if not match:
            raise ValueError(f"no component {name}")
        return match

    def set_master(self, name, master):
        match = self.component(name)
        self.text = self.text[:match.start(1)] + master + self.text[match.end(1):]

    def remove_component(self, name):
        match = self.component(name)
        self.text = self.text[:match.start()] + self.text[match.end() + 1:]
        self.bump("COMPONENTS", -1)
        start = self.text.index("\nNETS ")
        self.text = self.text[:start] + re.sub(r" \( " + re.escape(name) + r" \S+ \)", "", self.text[start:])

    def move_component(self, name, step_x, step_y):
        match = self.component(name)
        line = match.group(0)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        moved = line[:place.start(2)] + f"{int(place.group(2)) + step_x} {int(place.group(3)) + step_y}" \
            + line[place.end(3):]
        self.text = self.text[:match.start()] + moved + self.text[match.end():]


def groups_of(design):
    groups = {}
    for name in design.components:
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(int(match.group(2)), []).append(name)
    return groups


def pick(groups, kind, copy="0"):
    for index in sorted(groups)[1:]:
        name = next((member for member in groups[index] if member.endswith(f"_{kind}{copy}")), None)
        if name:
            return index, name
    raise ValueError(f"no spare {kind}{copy} beyond group 0")


def functional_input(level):
    """Net, cell and pin of a functional NAND2 input on a net that a
    functional cell drives."""
    for net, connections in level.design.nets.items():
        drivers = level.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "PIN" or is_spare(drivers[0][0]) or level.ports(net):
            continue
        for owner, pin in level.loads(net):
            if owner != "PIN" and not is_spare(owner) and level.master(owner).startswith("NAND2x"):
                return net, owner, pin
    raise ValueError("no functional NAND2 input")


def inverted_enable(level):
    """A net of the scan enable tree behind an odd number of inverters."""
    port_net = level.design.port_net["scan_en"]
    nets = [(port_net, False)]
    seen = set()
    while nets:
        net, inverted = nets.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if inverted:
            return net
        for owner, pin in level.loads(net):
            if owner == "PIN" or is_spare(owner):
                continue
            master = level.master(owner)
            if BUFFER.match(master) or INVERTER.match(master):
                _, out_pin = level.buffer_pins(owner)
                out_net = level.design.net_of(owner, out_pin)
                if out_net:
                    nets.append((out_net, inverted ^ bool(INVERTER.match(master))))
    raise ValueError("no inverted net in the scan enable tree")


def damage(arguments):
    macros = read_lef(arguments.lef)
    design = read_def(arguments.source)
    level = Level("tkmu_tile", design, macros)
    plan = Plan(arguments.plan)
    groups = groups_of(design)
    with open(arguments.source) as handle:
        copy = Copy(handle.read())
    units = design.units

    if arguments.damage == "input_off_tie":
        index, name = pick(groups, "nand")
        tie_net = design.net_of(name, "A")
        net, _, _ = functional_input(level)
        copy.drop_connection(tie_net, name, "A")
        copy.add_connection(net, name, "A")
        expected = f"{name}/A is on net {net}, not a tie net of group {index:03d}"

    elif arguments.damage == "output_load":
        index, name = pick(groups, "nand")
        net, owner, pin = functional_input(level)
        copy.drop_connection(net, owner, pin)
        output_net = design.net_of(name, "Y")
        if output_net:
            copy.add_connection(output_net, owner, pin)
        else:
            output_net = f"{name}_Y"
            copy.add_net(output_net, [(name, "Y"), (owner, pin)])
        expected = f"spare output {name}/Y drives 1 load on net {output_net}, such as {owner}/{pin}"

    elif arguments.damage == "resized":
        index, name = pick(groups, "nand")
        master = design.components[name].master
        copy.set_master(name, RESIZE[master])
        expected = f"{name} is {RESIZE[master]}, the plan gives {master}"

    elif arguments.damage == "cell_removed":
        index, name = pick(groups, "xor")
        copy.remove_component(name)
        expected = f"group {index:03d} is incomplete: 0 of 1 xor"

    elif arguments.damage == "ninth_load":
        index, name = pick(groups, "tie", "1")
        first = f"spare_{name.split('_')[1]}_{index:03d}_tie0"
        full = design.net_of(first, "L")
        spare_net = design.net_of(name, "L")
        if full is None or spare_net is None:
            raise ValueError(f"tie cells {first} and {name} must each drive a net")
        loads = level.loads(full, skip=(first, "L"))
        if len(loads) != plan.fanout():
            raise ValueError(f"tie net {full} has {len(loads)} loads, not {plan.fanout()}")
        owner, pin = level.loads(spare_net, skip=(name, "L"))[0]
        copy.drop_connection(spare_net, owner, pin)
        copy.add_connection(full, owner, pin)
        expected = f"tie net {full} has {plan.fanout() + 1} loads, more than {plan.fanout()}"

    elif arguments.damage == "group_far":
        # The group moved is the first without which some register falls
        # out of reach; it goes onto the group farthest from it, on the
        # same row parity so that every cell stays on a row.
        centres = {index: mean([design.centre(design.components[name], macros) for name in members])
                   for index, members in groups.items()}
        registers = [design.centre(component, macros) for name, component in design.components.items()
                     if not is_spare(name) and SCAN_FLOP.match(component.master)]
        chosen = None
        for index in sorted(centres):
            others = [centre for other, centre in centres.items() if other != index]
            if max(min(distance(register, centre) for centre in others) for register in registers) > arguments.reach:
                chosen = index
                break
        if chosen is None:
            raise ValueError("every group has a stand-in within reach")
        target = max(centres, key=lambda other: distance(centres[other], centres[chosen]))
        row_pair = 2 * (design.rows[1]["y"] - design.rows[0]["y"])
        site = design.rows[0]["step_x"]
        step_x = round((centres[target][0] - centres[chosen][0]) / site) * site
        step_y = round((centres[target][1] - centres[chosen][1]) / row_pair) * row_pair
        for name in groups[chosen]:
            copy.move_component(name, round(step_x * units), round(step_y * units))
        expected = "um from the nearest complete group"
        print(f"spare_damage: group {chosen:03d} moved by ({step_x:.3f}, {step_y:.3f}) um onto group {target:03d}")

    elif arguments.damage == "clock_port":
        index, name = pick(groups, "flop")
        old = design.net_of(name, "CLK")
        if old:
            copy.drop_connection(old, name, "CLK")
        port_net = design.port_net["clk"]
        copy.add_connection(port_net, name, "CLK")
        expected = f"{name}/CLK is on net {port_net} of port clk, not on a clock leaf"

    elif arguments.damage == "enable_inverted":
        index, name = pick(groups, "flop")
        net = inverted_enable(level)
        copy.drop_connection(design.net_of(name, "SE"), name, "SE")
        copy.add_connection(net, name, "SE")
        expected = f"{name}/SE takes scan_en inverted"

    with open(arguments.copy, "w") as handle:
        handle.write(copy.text)
    return expected


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a level's DEF with one spare damaged.")
    parser.add_argument("--damage", required=True, choices=DAMAGES)
    parser.add_argument("--source", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--reach", type=float, required=True)
    arguments = parser.parse_args()
    expected = damage(arguments)
    print(f"spare_damage: {arguments.damage} {expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
