#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py : spare cell groups of a routed level
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import LayoutError, distance, mean, on_row, read_def, read_lef  # noqa: E402

SPARE_NAME = re.compile(r"^spare_([a-z]+)_(\d{3,})_([a-z]+)(\d+)$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_(R|L|SL)$")
UNCOUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TILE_MASTER = "tkmu_tile"

LEVEL_BANDS = {"tkmu_tile": ("slot",), "tkmu": ("west", "south", "north")}
MIN_SHARE = 0.01

# Flop pins that are not tied, by what they must reach
FLOP_CLOCK, FLOP_ENABLE, FLOP_SCAN_IN, FLOP_SCAN_OUT = "CLK", "SE", "SI", "QN"

# Buffer chains on the scan and enable paths are short, so a longer one
# is taken as a loop.
MAX_DEPTH = 64


class CheckError(Exception):
    pass


# =============================================================================
# Plan and sites
# =============================================================================

class Plan:
    def __init__(self, path):
        self.kinds = {}
        self.tie_kind = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.rstrip("\n")
                if not text.strip() or text.lstrip().startswith("#"):
                    continue
                fields = text.split("\t")
                if len(fields) != 4 or not fields[2].isdigit() or fields[3] not in ("all", "fourth", "inputs"):
                    raise CheckError(f"{path}:{number}: cannot read plan row '{text}'")
                kind, master, count, groups = fields
                if kind in self.kinds:
                    raise CheckError(f"{path}:{number}: kind {kind} given twice")
                self.kinds[kind] = (master, int(count), groups)
                if groups == "inputs":
                    if self.tie_kind:
                        raise CheckError(f"{path}:{number}: a second tie row")
                    self.tie_kind = kind
        if not self.tie_kind:
            raise CheckError(f"{path}: no tie row (groups 'inputs')")
        if "flop" not in self.kinds:
            raise CheckError(f"{path}: no flop row")

    def master(self, kind):
        return self.kinds[kind][0]

    def fanout(self):
        return self.kinds[self.tie_kind][1]

    def tied_pins(self, kind, macros):
        macro = macros.get(self.master(kind))
        if macro is None:
            raise CheckError(f"no LEF macro {self.master(kind)} for kind {kind}")
        if kind == "flop":
            return [pin for pin in macro.inputs() if pin not in (FLOP_CLOCK, FLOP_ENABLE, FLOP_SCAN_IN)]
        return macro.inputs()

    def counts(self, index, macros):
        """Cells of each kind that group index must hold."""
        counts = {}
        for kind, (master, count, groups) in self.kinds.items():
            if groups == "all" or (groups == "fourth" and index % 4 == 0):
                counts[kind] = count
        tied = sum(count * len(self.tied_pins(kind, macros)) for kind, count in counts.items())
        counts[self.tie_kind] = math.ceil(tied / self.fanout())
        return counts


def read_sites(path):
    sites = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 2:
                    raise ValueError
                sites.append((float(words[0]), float(words[1])))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read site '{line.strip()}'")
    if not sites:
        raise CheckError(f"{path} lists no site")
    return sites


# =============================================================================
# Spares by name
# =============================================================================

class Spare:
    def __init__(self, component, band, index, kind, copy):
        self.component = component
        self.name = component.name
        self.band = band
        self.index = index
        self.kind = kind
        self.copy = copy


def find_spares(design, plan, failures):
    spares = {}
    for name, component in sorted(design.components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in plan.kinds:
            failures.append(f"{name} is not named spare_BAND_NNN_KINDk with a kind of the plan")
            continue
        band, index, kind, copy = match.group(1), int(match.group(2)), match.group(3), int(match.group(4))
        spares[name] = Spare(component, band, index, kind, copy)
        if component.master != plan.master(kind):
            failures.append(f"{name} is {component.master}, the plan gives {plan.master(kind)}")
    return spares


# =============================================================================
# Layout
# =============================================================================

class Level:
    def __init__(self, name, design, macros):
        self.name = name
        self.design = design
        self.macros = macros

    def master(self, owner):
        return self.design.components[owner].master

    def direction(self, owner, pin):
        if owner == "PIN":
            port = self.design.pins.get(pin)
            return port["direction"] if port else "INOUT"
        macro = self.macros.get(self.master(owner))
        if macro is None:
            raise CheckError(f"no LEF macro {self.master(owner)} for {owner}")
        return macro.pins.get(pin, "INOUT")

    def drivers(self, net):
        found = []
        for owner, pin in self.design.nets.get(net, ()):
            direction = self.direction(owner, pin)
            if (owner == "PIN" and direction in ("INPUT", "INOUT")) or \
                    (owner != "PIN" and direction in ("OUTPUT", "INOUT")):
                found.append((owner, pin))
        return found

    def loads(self, net, skip=None):
        found = []
        for owner, pin in self.design.nets.get(net, ()):
            if (owner, pin) == skip:
                continue
            direction = self.direction(owner, pin)
            if (owner == "PIN" and direction in ("OUTPUT", "INOUT")) or \
                    (owner != "PIN" and direction in ("INPUT", "INOUT")):
                found.append((owner, pin))
        return found

    def ports(self, net):
        return [pin for owner, pin in self.design.nets.get(net, ()) if owner == "PIN"]

    def buffer_pins(self, owner):
        macro = self.macros[self.master(owner)]
        inputs, outputs = macro.inputs(), macro.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            raise CheckError(f"buffer {owner} ({macro.name}) has not one input and one output")
        return inputs[0], outputs[0]


def is_spare(owner):
    return owner.startswith("spare_")


# =============================================================================
# Connections
# =============================================================================

def check_tied(level, spares, spare, pin, failures):
    net = level.design.net_of(spare.name, pin)
    if net is None:
        failures.append(f"{spare.name}/{pin} is on no net, not tied")
        return
    drivers = level.drivers(net)
    tie = drivers[0][0] if len(drivers) == 1 else None
    if tie is None or tie not in spares or spares[tie].kind != "tie" or spares[tie].index != spare.index \
            or level.ports(net):
        failures.append(f"{spare.name}/{pin} is on net {net}, not a tie net of group {spare.index:03d}")


def check_tie_nets(level, plan, spares, failures):
    for spare in spares.values():
        if spare.kind != plan.tie_kind:
            continue
        outputs = level.macros[spare.component.master].outputs()
        for pin in outputs:
            net = level.design.net_of(spare.name, pin)
            if net is None:
                failures.append(f"tie {spare.name} drives no net")
                continue
            loads = level.loads(net, skip=(spare.name, pin))
            if len(loads) > plan.fanout():
                failures.append(f"tie net {net} has {len(loads)} loads, more than {plan.fanout()}")
            for owner, load_pin in loads:
                if owner not in spares or spares[owner].index != spare.index:
                    place = "port" if owner == "PIN" else owner
                    failures.append(f"tie net {net} has load {place}/{load_pin} outside group {spare.index:03d}")


def check_outputs(level, plan, spares, failures):
    for spare in spares.values():
        if spare.kind in ("flop", plan.tie_kind):
            continue
        for pin in level.macros[spare.component.master].outputs():
            net = level.design.net_of(spare.name, pin)
            if net is None:
                continue
            loads = level.loads(net, skip=(spare.name, pin))
            if loads:
                owner, load_pin = loads[0]
                failures.append(f"spare output {spare.name}/{pin} drives {len(loads)} load{'s' if len(loads) > 1 else ''} on net {net}, "
                                f"such as {owner}/{load_pin}")


def is_register(level, owner):
    return owner != "PIN" and not is_spare(owner) and SCAN_FLOP.match(level.master(owner))


def check_clock(level, spare, failures):
    name = f"{spare.name}/{FLOP_CLOCK}"
    net = level.design.net_of(spare.name, FLOP_CLOCK)
    if net is None:
        failures.append(f"{name} is on no net, not on a clock leaf")
        return
    if level.ports(net):
        failures.append(f"{name} is on net {net} of port {level.ports(net)[0]}, not on a clock leaf")
        return
    drivers = level.drivers(net)
    if len(drivers) != 1:
        failures.append(f"{name} is on net {net} with {len(drivers)} drivers, not on a clock leaf")
        return
    owner = drivers[0][0]
    master = level.master(owner)
    if TIE.match(master):
        failures.append(f"{name} is tied by {owner}, not on a clock leaf")
    elif is_spare(owner) or not (BUFFER.match(master) or CLOCK_GATE.match(master)):
        failures.append(f"{name} is on net {net} driven by {owner} ({master}), not a clock buffer or gate")
    elif not any(pin == FLOP_CLOCK and is_register(level, load) for load, pin in level.design.nets[net]):
        failures.append(f"{name} is on net {net}, which clocks no functional register")


def is_repeater(level, owner):
    """A buffer or an inverter of the flow's own, which repair puts on
    long nets, inverters in pairs."""
    if owner == "PIN" or is_spare(owner):
        return False
    master = level.master(owner)
    return bool(BUFFER.match(master) or INVERTER.match(master))


def check_enable(level, spare, failures):
    name = f"{spare.name}/{FLOP_ENABLE}"
    net = level.design.net_of(spare.name, FLOP_ENABLE)
    inverted = False
    for _ in range(MAX_DEPTH):
        if net is None:
            break
        if "scan_en" in level.ports(net):
            if not inverted:
                return
            failures.append(f"{name} takes scan_en inverted")
            return
        drivers = level.drivers(net)
        if len(drivers) != 1 or not is_repeater(level, drivers[0][0]):
            break
        inverted ^= bool(INVERTER.match(level.master(drivers[0][0])))
        source_pin, _ = level.buffer_pins(drivers[0][0])
        net = level.design.net_of(drivers[0][0], source_pin)
    failures.append(f"{name} is not on the scan enable tree")


def scan_source(level, owner, pin):
    if owner == "PIN":
        return pin.startswith("scan_in")
    master = level.master(owner)
    return (SCAN_FLOP.match(master) and pin == FLOP_SCAN_OUT) or (LATCH.match(master) and pin == "Q") \
        or (master == TILE_MASTER and pin.startswith("scan_out"))


def check_scan_in(level, spare, failures):
    name = f"{spare.name}/{FLOP_SCAN_IN}"
    net = level.design.net_of(spare.name, FLOP_SCAN_IN)
    for _ in range(MAX_DEPTH):
        if net is None:
            break
        drivers = level.drivers(net)
        if len(drivers) != 1:
            break
        owner, pin = drivers[0]
        if scan_source(level, owner, pin):
            return
        if not is_repeater(level, owner):
            break
        source_pin, _ = level.buffer_pins(owner)
        net = level.design.net_of(owner, source_pin)
    failures.append(f"{name} is on net {net}, not in a scan chain")


def scan_loads_only(level, net, depth=0):
    """Number of scan inputs that a net reaches through buffers, or None
    when it reaches anything else."""
    if depth > MAX_DEPTH:
        return None
    reached = 0
    for owner, pin in level.loads(net):
        if owner == "PIN":
            if not pin.startswith("scan_out"):
                return None
            reached += 1
            continue
        master = level.master(owner)
        if (SCAN_FLOP.match(master) and pin == FLOP_SCAN_IN) or (LATCH.match(master) and pin == "D") \
                or (master == TILE_MASTER and pin.startswith("scan_in")):
            reached += 1
        elif is_repeater(level, owner):
            _, out_pin = level.buffer_pins(owner)
            out_net = level.design.net_of(owner, out_pin)
            further = scan_loads_only(level, out_net, depth + 1) if out_net else None
            if not further:
                return None
            reached += further
        else:
            return None
    return reached


def check_scan_out(level, spare, failures):
    name = f"{spare.name}/{FLOP_SCAN_OUT}"
    net = level.design.net_of(spare.name, FLOP_SCAN_OUT)
    reached = scan_loads_only(level, net) if net else 0
    if not reached:
        failures.append(f"{name} drives {'no net' if net is None else 'net ' + net}, "
                        f"which reaches {'no scan input' if reached == 0 else 'more than scan inputs'}")


def check_connections(level, plan, spares, failures):
    for spare in spares.values():
        if spare.kind == plan.tie_kind or spare.component.master != plan.master(spare.kind):
            continue
        for pin in plan.tied_pins(spare.kind, level.macros):
            check_tied(level, spares, spare, pin, failures)
        if spare.kind == "flop":
            check_clock(level, spare, failures)
            check_enable(level, spare, failures)
            check_scan_in(level, spare, failures)
            check_scan_out(level, spare, failures)
    check_tie_nets(level, plan, spares, failures)
    check_outputs(level, plan, spares, failures)


# =============================================================================
# Groups, bands and reach
# =============================================================================

def tile_row(design, macros):
    tiles = [component for component in design.components.values() if component.master == TILE_MASTER]
    if not tiles:
        raise CheckError(f"no {TILE_MASTER} in the top")
    boxes = [design.box(tile, macros) for tile in tiles]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def band_of(level_name, row, x, y):
    if level_name == "tkmu_tile":
        return "slot"
    x0, y0, x1, y1 = row
    if x < x0:
        return "west"
    if y < y0:
        return "south"
    if y >= y1:
        return "north"
    return None


def check_groups(level, plan, spares, sites, failures):
    design, macros = level.design, level.macros
    groups = defaultdict(list)
    for spare in spares.values():
        groups[spare.index].append(spare)
    for index in range(len(sites)):
        if index not in groups:
            failures.append(f"group {index:03d} is missing ({len(sites)} sites)")
    for index in sorted(groups):
        if index >= len(sites):
            failures.append(f"group {index:03d} has no site ({len(sites)} sites)")

    row = tile_row(design, macros) if level.name == "tkmu" else None
    complete = {}
    for index, members in sorted(groups.items()):
        label = f"group {index:03d}"
        found = Counter(spare.kind for spare in members if spare.component.master == plan.master(spare.kind))
        expected = plan.counts(index, macros)
        short = [f"{found.get(kind, 0)} of {count} {kind}" for kind, count in expected.items()
                 if found.get(kind, 0) != count]
        short += [f"{count} {kind} beyond the plan" for kind, count in found.items() if kind not in expected]
        if short:
            failures.append(f"{label} is incomplete: {', '.join(short)}")
        bands = sorted({spare.band for spare in members})
        if len(bands) != 1:
            failures.append(f"{label} is named in bands {', '.join(bands)}")

        unplaced = [spare.name for spare in members if not spare.component.placed()]
        if unplaced:
            failures.append(f"{label} has unplaced cells, such as {unplaced[0]}")
            continue
        centres = [design.centre(spare.component, macros) for spare in members]
        centre = mean(centres)
        band = band_of(level.name, row, *centre)
        if band is None:
            failures.append(f"{label} has its centre at ({centre[0]:.2f}, {centre[1]:.2f}) in the tile row, in no band")
        elif band not in bands:
            failures.append(f"{label} is named {bands[0]} but stands in band {band}")

        for spare in members:
            x0, y0, x1, y1 = design.box(spare.component, macros)
            die = design.die
            if x0 < die[0] - 1e-6 or y0 < die[1] - 1e-6 or x1 > die[2] + 1e-6 or y1 > die[3] + 1e-6:
                failures.append(f"{spare.name} lies outside the die")
            elif row and y1 > row[1] + 1e-6 and y0 < row[3] - 1e-6 and x1 > row[0] + 1e-6 and x0 < row[2] - 1e-6:
                failures.append(f"{spare.name} stands in a channel between tiles at ({x0:.3f}, {y0:.3f})")
            elif not on_row(design, spare.component, macros):
                failures.append(f"{spare.name} is not on a row at ({x0:.3f}, {y0:.3f})")
        if not short and len(bands) == 1:
            complete[index] = (bands[0], centre)
    return groups, complete


def check_reach(level, complete, reach, failures):
    design, macros = level.design, level.macros
    registers = [component for name, component in design.components.items()
                 if not is_spare(name) and SCAN_FLOP.match(component.master)]
    if not registers:
        raise CheckError("the level has no register")
    if not complete:
        failures.append("no group is complete, so no register is within reach")
        return None
    worst = None
    for register in registers:
        if not register.placed():
            failures.append(f"register {register.name} is not placed")
            continue
        centre = design.centre(register, macros)
        nearest = min((distance(centre, group_centre), index) for index, (_, group_centre) in complete.items())
        if worst is None or nearest[0] > worst[0]:
            worst = (nearest[0], nearest[1], register.name)
    if worst and worst[0] > reach + 1e-9:
        failures.append(f"register {worst[2]} is {worst[0]:.2f} um from the nearest complete group "
                        f"({worst[1]:03d}), beyond the reach of {reach:g} um")
    return worst


# =============================================================================
# Census
# =============================================================================

def cell_area(level, component):
    macro = level.macros[component.master]
    return macro.width * macro.height


def census(level, plan, spares, groups, bands, worst, reach, failures):
    lines = []
    found = Counter((spare.kind, spare.band) for spare in spares.values())
    planned = Counter()
    group_count = Counter()
    for index, members in groups.items():
        band = members[0].band
        group_count[band] += 1
        for kind, count in plan.counts(index, level.macros).items():
            planned[(kind, band)] += count

    shown = list(bands) + sorted({spare.band for spare in spares.values()} - set(bands))
    lines.append(f"{'kind':6s} {'master':22s} " + " ".join(f"{band:>9s}" for band in shown) + f" {'total':>9s}")
    for kind in plan.kinds:
        cells = [f"{found[(kind, band)]}/{planned[(kind, band)]}" for band in shown]
        total = f"{sum(found[(kind, band)] for band in shown)}/{sum(planned[(kind, band)] for band in shown)}"
        lines.append(f"{kind:6s} {plan.master(kind):22s} " + " ".join(f"{cell:>9s}" for cell in cells)
                     + f" {total:>9s}")
    lines.append(f"{'groups':6s} {'':22s} " + " ".join(f"{group_count[band]:>9d}" for band in shown)
                 + f" {sum(group_count.values()):>9d}")

    spare_area = sum(cell_area(level, spare.component) for spare in spares.values())
    logic_area = 0.0
    for component in level.design.components.values():
        macro = level.macros.get(component.master)
        if macro is None:
            raise CheckError(f"no LEF macro {component.master} for {component.name}")
        if macro.kind == "CORE" and macro.subclass in ("", "TIEHIGH", "TIELOW") \
                and not UNCOUNTED.match(component.master):
            logic_area += macro.width * macro.height
    share = spare_area / logic_area if logic_area else 0.0
    lines.append(f"spare area {spare_area:.1f} um2 of {logic_area:.1f} um2 of standard cells ({100 * share:.2f}%), "
                 f"counting every core cell but fill, decap and tap cells")
    if share < MIN_SHARE:
        failures.append(f"spares take {100 * share:.2f}% of the standard-cell area, under {100 * MIN_SHARE:g}%")
    if worst:
        lines.append(f"worst register {worst[2]} at {worst[0]:.2f} um from group {worst[1]:03d} (reach {reach:g} um)")
    return lines


# =============================================================================
# Main
# =============================================================================

def run(arguments):
    failures = []
    plan = Plan(arguments.plan)
    macros = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    sites = read_sites(arguments.sites)
    level = Level(arguments.level, design, macros)
    bands = LEVEL_BANDS[arguments.level]

    spares = find_spares(design, plan, failures)
    for spare in spares.values():
        if spare.band not in bands:
            failures.append(f"{spare.name} is named in band {spare.band}, which {arguments.level} does not have")
    groups, complete = check_groups(level, plan, spares, sites, failures)
    check_connections(level, plan, spares, failures)
    misses = []
    worst = check_reach(level, complete, arguments.reach, misses)
    lines = census(level, plan, spares, groups, bands, worst, arguments.reach, failures)

    print(f"spare check of {arguments.level}: {arguments.def_file}, {len(groups)} groups, {len(sites)} sites")
    print("\n".join(lines))
    return failures, misses


def listed(pending, key):
    """The reason of the pending row for key, or None."""
    if not pending:
        return None
    with open(pending) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                return fields[1].strip() if len(fields) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a routed level against their plan.")
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_BANDS))
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--plan", required=True, help="group contents (spares.tsv)")
    parser.add_argument("--sites", required=True, help="group sites that the flow wrote")
    parser.add_argument("--reach", type=float, required=True, help="largest register distance to a group, um")
    parser.add_argument("--show", type=int, default=40, help="failures listed before the rest are counted, 0 for all")
    parser.add_argument("--pending", help="pending list, whose row under --key leaves a missed reach open")
    parser.add_argument("--key", help="key of this level's reach in the pending list")
    arguments = parser.parse_args()

    try:
        failures, misses = run(arguments)
        reason = listed(arguments.pending, arguments.key) if arguments.key else None
    except (OSError, LayoutError, CheckError, KeyError, ValueError) as error:
        print(f"SPARE CHECK FAIL: cannot run: {error}")
        return 1

    # A missed reach stays open while the pending list names it, and a
    # row under which nothing is missed must go.
    if reason is not None and not misses:
        failures.append(f"{arguments.pending} lists {arguments.key}, but every register is within reach")
    if reason is None:
        failures.extend(misses)
    else:
        for miss in misses:
            print(f"OPEN  {miss} (listed as {arguments.key})")

    shown = failures[:arguments.show] if arguments.show else failures
    for failure in shown:
        print(f"FAIL  {failure}")
    if len(failures) > len(shown):
        print(f"FAIL  ... and {len(failures) - len(shown)} more")
    if failures:
        print(f"SPARE CHECK FAIL: {failures[0]}")
        return 1
    if misses:
        print(f"SPARE CHECK OPEN: {misses[0]}")
        return 0
    print("SPARE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
