#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

KIT_LEFS = "/opt/orfs/flow/platforms/asap7/lef"

# =============================================================================
# Targets of the specification
# =============================================================================

TILE_UTILIZATION_PCT = 68.0
TILE_UTILIZATION_TOLERANCE_PCT = 2.0
TILE_CHANNEL_MAX_UM = 12.0
STRIP_ASPECT = 4.0
STRIP_ASPECT_TOLERANCE = 0.005
STRIP_HEIGHT_UM = 159.84
TOP_AREA_UM2 = (101900.0, 102300.0)
CHAIN_MAX_FLOPS = 1500
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
SRAM_ORIENTATIONS = {"N", "FN"}
WEST_END_UM = 60.0
MACRO_KEEPOUT_UM = 0.5

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# =============================================================================
# LEF and DEF reading
# =============================================================================

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_net = {}
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ValueError(f"{path}: no UNITS line")
        self.units = float(units.group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / self.units for value in die.groups())

        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            halo = re.search(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
            self.components[name] = {
                "master": master,
                "placed": bool(place),
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(value) / self.units for value in halo.groups()) if halo else None,
            }

        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path}: no PINS section")
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            self.pins[name] = {
                "net": net,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
            }

        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path}: no NETS section")
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            body = rest.split("+")[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            self.nets[name] = members
            for component, pin in members:
                self.pin_net[(component, pin)] = name


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def item(self, name, passed, text):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {name:28s} {text}")
        if not passed:
            self.failures.append(name)


def pin_edge(design, pin):
    x0, y0, x1, y1 = design.die
    if pin["x"] is None:
        return None
    distances = {
        "south": abs(pin["y"] - y0),
        "north": abs(y1 - pin["y"]),
        "west": abs(pin["x"] - x0),
        "east": abs(x1 - pin["x"]),
    }
    return min(distances, key=distances.get)


def check_pin_edges(report, design, rules):
    for pattern, edge in rules:
        names = [name for name in design.pins if re.fullmatch(pattern, name)]
        wrong = [name for name in names if pin_edge(design, design.pins[name]) != edge]
        report.item(f"pins/{edge}/{pattern}", bool(names) and not wrong,
                    f"{len(names)} pins, {len(wrong)} off the {edge} edge {wrong[:4]}")


def check_pin_layers(report, design, top_layer):
    limit = LAYER_ORDER.index(top_layer)
    high = [name for name, pin in design.pins.items()
            if pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > limit]
    unknown = [name for name, pin in design.pins.items() if pin["layer"] not in LAYER_ORDER]
    report.item("pins/layers", not high and not unknown,
                f"above {top_layer}: {len(high)} {high[:4]}, no layer: {len(unknown)} {unknown[:4]}")


def check_routing_setting(report, setup_text, top_layer):
    match = re.search(r"set\s+signal_layers\s+(M\d)-(M\d)", setup_text)
    report.item("routing/layers", bool(match) and match.group(2) == top_layer,
                f"signal layers {match.group(1) + '-' + match.group(2) if match else 'not set'}, top layer {top_layer}")


def check_placed(report, design):
    unplaced = [name for name, component in design.components.items() if not component["placed"]]
    report.item("placement/placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:4]}")


def scan_chains(design, classes, macro_chains):
    """Trace each scan_in port through SI pins, buffers and macros to a scan_out port."""
    sinks = defaultdict(list)
    for net, members in design.nets.items():
        for component, pin in members:
            sinks[net].append((component, pin))

    def master(component):
        return design.components.get(component, {}).get("master", "")

    def next_stop(start):
        """The nearest SI pin, macro scan input or scan_out port behind buffers and inverters."""
        frontier, visited = [start], {start}
        for _ in range(64):
            following = []
            for net in frontier:
                for component, pin in sinks[net]:
                    if component == "PIN" and re.fullmatch(r"scan_out(\[\d+\])?", pin):
                        return ("end", pin)
                    kind = master(component)
                    if pin == "SI" and kind.startswith("SDF"):
                        return ("flop", component)
                    if classes.get(kind, "").startswith("BLOCK") and re.fullmatch(r"scan_in\[(\d+)\]", pin):
                        return ("macro", (component, re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1)))
                for component, pin in sinks[net]:
                    if re.match(r"(BUF|INV|HB)", master(component)) and pin == "A":
                        output = design.pin_net.get((component, "Y"))
                        if output and output not in visited:
                            visited.add(output)
                            following.append(output)
            frontier = following
        return (None, None)

    chains = {}
    for port in sorted(name for name in design.pins if re.fullmatch(r"scan_in(\[\d+\])?", name)):
        net = design.pins[port]["net"]
        flops, end, seen = 0, None, set()
        while net and net not in seen and end is None:
            seen.add(net)
            kind, stop = next_stop(net)
            net = None
            if kind == "end":
                end = stop
            elif kind == "flop":
                flops += 1
                net = design.pin_net.get((stop, "QN")) or design.pin_net.get((stop, "Q"))
            elif kind == "macro":
                component, index = stop
                flops += macro_chains.get(master(component), {}).get(index, 0)
                net = design.pin_net.get((component, f"scan_out[{index}]"))
        chains[port] = (flops, end)
    return chains


def check_chains(report, design, classes, expected_chains, macro_chains, west_end):
    chains = scan_chains(design, classes, macro_chains)
    ends = [end for _, end in chains.values()]
    broken = [port for port, (_, end) in chains.items() if end is None]
    longest = max((flops for flops, _ in chains.values()), default=0)
    report.item("scan/count", len(chains) == expected_chains,
                f"{len(chains)} scan_in ports, {expected_chains} expected")
    report.item("scan/stitched", chains and not broken and len(set(ends)) == len(ends),
                f"{len(broken)} chains reach no scan_out {broken[:4]}")
    report.item("scan/length", 0 < longest < CHAIN_MAX_FLOPS,
                f"longest chain {longest} flops, limit under {CHAIN_MAX_FLOPS}")
    scan_flops = sum(1 for component in design.components.values() if component["master"].startswith("SDF"))
    plain_flops = sum(1 for component in design.components.values() if re.match(r"DFF", component["master"]))
    counted = sum(flops for flops, _ in chains.values()) - sum(
        sum(macro_chains.get(component["master"], {}).values())
        for component in design.components.values() if component["master"] in macro_chains)
    report.item("scan/coverage", plain_flops == 0 and counted == scan_flops,
                f"{scan_flops} scan flops, {counted} on chains, {plain_flops} plain flops")
    if west_end is not None:
        far = []
        for port, (_, end) in chains.items():
            if end is None:
                continue
            net = design.pins[end]["net"]
            drivers = [component for component, pin in design.nets.get(net, []) if pin in ("QN", "Q", "Y")]
            for component in drivers:
                if design.components[component]["x"] > west_end:
                    far.append(end)
        report.item("scan/west_end", not far,
                    f"{len(far)} scan_out ports driven from beyond {west_end} um {far[:4]}")
    return {str(index): flops for index, (port, (flops, _)) in enumerate(sorted(chains.items(), key=lambda item: port_index(item[0])))}


def port_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


def check_tile(report, design, sizes, classes, setup_text, expected_chains):
    x0, y0, x1, y1 = design.die
    core = (x1 - x0) * (y1 - y0)
    # The outline was sized for the logic. The spare groups are placed on
    # top of it, so the target holds without them, and both are reported.
    cell_area = 0.0
    spare_area = 0.0
    for name, component in design.components.items():
        kind = component["master"]
        if kind.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes.get(kind, (0.0, 0.0))
        if name.startswith("spare_"):
            spare_area += width * height
        else:
            cell_area += width * height
    missing = sorted({component["master"] for component in design.components.values() if component["master"] not in sizes})
    utilization = 100.0 * cell_area / core if core else 0.0
    with_spares = 100.0 * (cell_area + spare_area) / core if core else 0.0
    report.item("tile/masters", not missing, f"{len(missing)} masters with no LEF size {missing[:4]}")
    report.item("tile/utilization",
                abs(utilization - TILE_UTILIZATION_PCT) <= TILE_UTILIZATION_TOLERANCE_PCT,
                f"{utilization:.1f}% of {core:.0f} um2 without the spares, {with_spares:.1f}% with them "
                f"(target {TILE_UTILIZATION_PCT}% +- {TILE_UTILIZATION_TOLERANCE_PCT} without)")
    report.item("tile/height", abs((y1 - y0) - 97.2) < 0.01, f"{y1 - y0:.2f} um, 97.20 um planned")
    check_placed(report, design)
    check_pin_edges(report, design, [
        (r"grp_.*", "south"), (r"adv", "south"), (r"clk", "south"), (r"rst_n", "south"),
        (r"scan_.*", "south"), (r"ld_.*", "north"), (r"res_.*", "north"),
    ])
    clock = design.pins.get("clk")
    centred = clock is not None and abs(clock["x"] - (x0 + x1) / 2) < 1.0 and pin_edge(design, clock) == "south"
    report.item("tile/clock_pin", centred, "clk at the centre of the south edge")
    check_pin_layers(report, design, TILE_TOP_LAYER)
    check_routing_setting(report, setup_text, TILE_TOP_LAYER)
    return check_chains(report, design, classes, expected_chains, {}, None)


def check_top(report, design, sizes, classes, setup_text, expected_chains, tile_chains):
    x0, y0, x1, y1 = design.die
    check_placed(report, design)
    tiles = sorted((component for name, component in design.components.items() if component["master"] == "tkmu_tile"),
                   key=lambda component: component["x"])
    srams = {name: component for name, component in design.components.items() if component["master"] == "fakeregfile_128x64"}
    report.item("top/tiles", len(tiles) == 16, f"{len(tiles)} tiles")
    report.item("top/srams", len(srams) == 8, f"{len(srams)} SRAMs")
    die_width, die_height = x1 - x0, y1 - y0
    aspect = die_width / die_height if die_height > 0 else 0.0
    report.item("top/aspect", abs(aspect / STRIP_ASPECT - 1.0) <= STRIP_ASPECT_TOLERANCE,
                f"{die_width:.3f} x {die_height:.3f} um, {aspect:.3f}:1 against {STRIP_ASPECT:g}:1 within "
                f"{100 * STRIP_ASPECT_TOLERANCE:g}%")
    report.item("top/height", abs(die_height - STRIP_HEIGHT_UM) < 0.01, f"{die_height:.2f} um, {STRIP_HEIGHT_UM:.2f} um fixed")
    area = die_width * die_height
    report.item("top/die_area", TOP_AREA_UM2[0] <= area <= TOP_AREA_UM2[1],
                f"{area:.0f} um2, goal {TOP_AREA_UM2[0]:.0f} to {TOP_AREA_UM2[1]:.0f} um2")
    width = sizes.get("tkmu_tile", (0.0, 0.0))[0]
    channels = [round(right["x"] - (left["x"] + width), 3) for left, right in zip(tiles, tiles[1:])]
    report.item("top/channels", bool(channels) and max(channels) <= TILE_CHANNEL_MAX_UM and min(channels) >= 0,
                f"channels {min(channels, default=0)} to {max(channels, default=0)} um, at most {TILE_CHANNEL_MAX_UM}")
    report.item("top/channels_even", bool(channels) and max(channels) - min(channels) < 0.01,
                f"channels differ by {max(channels, default=0) - min(channels, default=0):.3f} um")
    if tiles:
        west_end = tiles[0]["x"] - x0
        east_end = x1 - (tiles[-1]["x"] + width)
        report.item("top/ends", abs(west_end - east_end) <= 0.2 and west_end <= TILE_CHANNEL_MAX_UM,
                    f"ends of the tile row {west_end:.3f} and {east_end:.3f} um")
    rows = {round(tile["y"], 3) for tile in tiles}
    report.item("top/tile_row", len(rows) == 1, f"tile rows at y = {sorted(rows)}")
    wrong = [name for name, sram in srams.items() if sram["orient"] not in SRAM_ORIENTATIONS]
    report.item("top/sram_orientation", not wrong, f"{len(wrong)} SRAMs not R0 or MY {wrong[:4]}")
    south = [name for name, sram in srams.items() if abs(sram["y"] - y0) > 1.0]
    report.item("top/sram_south", not south, f"{len(south)} SRAMs not at the south edge {south[:4]}")

    overlaps = []
    macros = [(name, component) for name, component in design.components.items() if classes.get(component["master"], "").startswith("BLOCK")]
    boxes = []
    for name, component in macros:
        macro_width, macro_height = sizes.get(component["master"], (0.0, 0.0))
        if component["orient"] in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        boxes.append((name, component["x"] - MACRO_KEEPOUT_UM, component["y"] - MACRO_KEEPOUT_UM,
                      component["x"] + macro_width + MACRO_KEEPOUT_UM, component["y"] + macro_height + MACRO_KEEPOUT_UM))
    for name, component in design.components.items():
        if classes.get(component["master"], "").startswith("BLOCK") or not component["placed"]:
            continue
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        for macro, left, bottom, right, top in boxes:
            if left < component["x"] < right and bottom < component["y"] < top:
                overlaps.append(f"{name} in {macro}")
                break
    report.item("top/keepouts", not overlaps, f"{len(overlaps)} cells inside a macro keep-out of {MACRO_KEEPOUT_UM} um {overlaps[:3]}")

    check_pin_edges(report, design, [
        (r"sec\d_.*", "south"), (r"mu_.*", "north"), (r"out_.*", "north"), (r"sts_.*", "north"),
        (r"clk", "west"), (r"rst_n", "west"), (r"scan_.*", "west"),
    ])
    order = []
    for sector in range(8):
        xs = [pin["x"] for name, pin in design.pins.items() if name.startswith(f"sec{sector}_")]
        order.append(sum(xs) / len(xs) if xs else None)
    ascending = all(a is not None and b is not None and a < b for a, b in zip(order, order[1:]))
    report.item("top/sector_order", ascending, "sector pins west to east in sector order")
    check_pin_layers(report, design, TOP_TOP_LAYER)
    check_routing_setting(report, setup_text, TOP_TOP_LAYER)
    check_chains(report, design, classes, expected_chains, {"tkmu_tile": tile_chains}, WEST_END_UM)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--tile", required=True, help="placed DEF of tkmu_tile")
    parser.add_argument("--tile-setup", default="flow/tkmu_tile/setup.tcl")
    parser.add_argument("--tile-chains", type=int, required=True)
    parser.add_argument("--top", help="placed DEF of tkmu")
    parser.add_argument("--top-setup", default="flow/tkmu/setup.tcl")
    parser.add_argument("--top-chains", type=int)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros (tile, SRAM)")
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(KIT_LEFS, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        sorted(glob.glob(os.path.join(KIT_LEFS, "asap7sc7p5t_DFF*.lef"))) + arguments.lef
    sizes, classes = read_lef_sizes(lefs)

    report = Report()
    try:
        tile = Def(arguments.tile)
        with open(arguments.tile_setup) as handle:
            tile_setup = handle.read()
        tile_chains = check_tile(report, tile, sizes, classes, tile_setup, arguments.tile_chains)
        if arguments.top:
            top = Def(arguments.top)
            with open(arguments.top_setup) as handle:
                top_setup = handle.read()
            check_top(report, top, sizes, classes, top_setup, arguments.top_chains, tile_chains)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    print("\n".join(report.lines))
    if report.failures:
        print(f"FLOORPLAN FAIL: {len(report.failures)} of {len(report.lines)} items failed")
        return 1
    print(f"FLOORPLAN PASS: {len(report.lines)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
