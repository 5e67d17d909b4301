#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutate.py : copy of the RTL with one drawn mutant applied
# -----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

# =============================================================================
# Mutants
# =============================================================================

# Units that leave a mutant's inputs alone can be boxes in its proof, which
# then takes their outputs as free
OUTSIDE_SORT = ("tkmu_sector_lane", "tkmu_sram_2p", "tkmu_collect", "tkmu_replay", "tkmu_broadcast",
                "tkmu_muon_lane", "tkmu_muon_fifo", "tkmu_muon_loader", "tkmu_config_store", "tkmu_load_stage",
                "tkmu_status")

# Each entry repeats one mutant of the sign-off draw of the top in source
# form. The draw flattens the design, so a mutant sits in one instance, and
# the edit is guarded by that instance's parameter. Mutants inside a tile
# give tkmu_tile a parameter MUTATED, which only the named tile sets. Every
# anchor must match exactly once, so a change of the RTL stops the script.
# The proof settings name the tiles kept as logic (the others are boxes),
# further boxes, the shortest legal reset where the proof needs it, and for
# a mutant that only changes an enable, the implication that makes both
# enables agree. A tile mutant with input rules is proved on the tile
# against the frozen tile, with resets of tile_reset cycles or more, and
# the rules are proved on the top.
MUTANTS = {
    2: {
        "place": "g_chain[2].u_stage, list entry 5 into merged[5], quality bit 2 inverted",
        "proof": {"boxes": OUTSIDE_SORT, "legal_tiles": 32, "strengthen": "loose_west"},
        "edits": [
            ("tkmu_insert_stage.sv",
             "merged[place] = merged[place] | list[entry];",
             "merged[place] = merged[place] | (list[entry] ^ ((TILE == 2 && place == 5 && entry == 5)"
             " ? ENTRY_WIDTH'(64) : ENTRY_WIDTH'(0)));"),
        ],
    },
    22: {
        "place": "g_chain[15].u_stage, chain start compare, equal of level 0 pair 8 stuck at 0",
        "proof": {"boxes": OUTSIDE_SORT, "legal_tiles": 32, "strengthen": True},
        "edits": [
            ("tkmu_insert_stage.sv",
             "        wins[slot] = {LIST{ahead(keys[slot][ENTRY_WIDTH-1 -: KEY_WIDTH], '0, !LIST_BEFORE)}};",
             "        wins[slot] = {LIST{(TILE == 15) ? ahead_stuck(keys[slot][ENTRY_WIDTH-1 -: KEY_WIDTH], '0, !LIST_BEFORE)\n"
             "                                        : ahead(keys[slot][ENTRY_WIDTH-1 -: KEY_WIDTH], '0, !LIST_BEFORE)}};"),
        ],
        "stuck_copy": ("tkmu_insert_stage.sv", "ahead", "ahead_stuck",
                       "equal[pair]   = equal[2 * pair + 1] & equal[2 * pair];",
                       "equal[pair]   = (level == 0 && pair == 8) ? 1'b0 : (equal[2 * pair + 1] & equal[2 * pair]);"),
    },
    95: {
        "place": "g_load[1].u_stage, enable of the data clock gate stuck at 1",
        # The stage feeds only tiles 2 and 3, so the proof is in parts: the
        # mutated stage against the frozen one on loads, the tile rule that
        # ld_data outside loads changes no tile output, and the input rules
        # that the tile rule takes, which the top keeps with resets of 8
        # cycles or more.
        "proof": {"hold": 16, "parts": [
            ("load_stage.py", []),
            ("tile_rules.py", ["load"]),
            ("input_rules.py", ["I3", "--min-reset", "16"]),
            ("input_rules.py", ["I4", "--min-reset", "16"]),
            ("input_rules.py", ["I5", "--min-reset", "16"]),
        ]},
        "edits": [
            ("tkmu_load_stage.sv",
             ".enable      (bus_load | bus_cfg),",
             ".enable      ((PAIR == 1) | bus_load | bus_cfg),"),
        ],
    },
    100: {
        "place": "u_tile_0, adv stuck at 1 in the enable of the result gate",
        "tile": "u_tile_0",
        "proof": {"open_tiles": "0", "implies": ("u_block.u_tile_0.result_last", "u_block.u_tile_0.adv")},
        "edits": [
            ("tkmu_tile.sv",
             ".enable      (adv & result_last),",
             ".enable      ((adv | MUTATED) & result_last),"),
        ],
    },
    102: {
        "place": "u_tile_12, reset of pass_marker stuck inactive",
        "tile": "u_tile_12",
        "proof": {"hold": 16, "tile_reset": 16, "input_rules": ("I6", "I7")},
        "edits": [
            ("tkmu_tile.sv",
             "      pass_marker <= '0;",
             "      pass_marker <= MUTATED ? {pass_marker[TILE_R3_TO_LOOP-3:0], r3_pass} : '0;"),
        ],
    },
    15: {
        "place": "u_reset, west_accept stuck at 0 (caught by the bench)",
        "edits": [
            ("tkmu_reset_pipe.sv",
             "    centre_accept <= west_accept;",
             "    centre_accept <= 1'b0;"),
        ],
    },
}

# =============================================================================
# Proof wrapper
# =============================================================================

# The wrapper holds the block in reset for its first BOOT cycles, which
# needs boot_count to power up at 0. With HOLD above 0 it passes every reset
# of at least HOLD cycles unchanged and stretches a shorter one to HOLD
# cycles, so the block sees exactly the input sequences with legal resets.
WRAPPER = """\
// ---------------------------------------------------------------------------
// tkmu_proof.sv : tkmu with a boot reset and held resets
// ---------------------------------------------------------------------------

module tkmu_proof
  import tkmu_pkg::*;
#(
  parameter int BOOT = {boot},
  parameter int HOLD = {hold}
) (
{ports}
);

  logic [5:0] boot_count;
  logic [5:0] low_count;
  logic       booted;
  logic       held;
  logic       block_rst_n;

  assign booted      = boot_count >= 6'(BOOT);
  assign held        = HOLD == 0 || low_count == '0 || low_count >= 6'(HOLD);
  assign block_rst_n = rst_n & booted & held;

  always_ff @(posedge clk) begin
    if (!booted) begin
      boot_count <= boot_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      low_count <= (low_count >= 6'(HOLD)) ? 6'(HOLD) : low_count + 6'd1;
    end else begin
      low_count <= '0;
    end
  end

  tkmu u_block (
{connections}
  );

endmodule
"""


def fail(message):
    print(f"mutate.py: {message}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, anchor, replacement, where):
    count = text.count(anchor)
    if count != 1:
        fail(f"{where}: anchor found {count} times: {anchor.strip()}")
    return text.replace(anchor, replacement)


def function_copy(text, name, new_name, anchor, replacement, where):
    match = re.search(rf"^  function automatic logic {name}\(.*?^  endfunction\n", text, re.S | re.M)
    if not match:
        fail(f"{where}: function {name} not found")
    body = match.group(0).replace(f"logic {name}(", f"logic {new_name}(", 1)
    body = replace_once(body, anchor, replacement, where)
    return text[:match.end()] + "\n" + body + text[match.end():]


def add_tile_parameter(text, where):
    return replace_once(text,
                        "  parameter int SLOTS = tkmu_pkg::SLOTS\n",
                        "  parameter int SLOTS = tkmu_pkg::SLOTS,\n  parameter bit MUTATED = 1'b0\n",
                        where)


def top_ports(text):
    header = re.search(r"^module tkmu\b.*?\(\n(.*?)^\);", text, re.S | re.M)
    if not header:
        fail("tkmu.sv: port list not found")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if line.startswith(("input", "output")):
            ports.append((line, line.split()[-1]))
    return ports


def write_wrapper(folder, boot, hold):
    ports = top_ports((folder / "tkmu.sv").read_text())
    declarations = ",\n".join(f"  {declaration}" for declaration, _ in ports)
    connections = ",\n".join(
        f"    .{name:<10} ({'block_rst_n' if name == 'rst_n' else name})" for _, name in ports)
    text = WRAPPER.format(boot=boot, hold=hold, ports=declarations, connections=connections)
    (folder / "tkmu_proof.sv").write_text(text)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write a copy of the RTL with one mutant applied.")
    parser.add_argument("--rtl", default="rtl", help="folder of the frozen RTL")
    parser.add_argument("--out", help="folder of the copy, emptied first")
    parser.add_argument("--mutant", type=int, help="sign-off number of the mutant; none gives a plain copy")
    parser.add_argument("--wrap", action="store_true", help="also write the wrapper tkmu_proof.sv")
    parser.add_argument("--boot", type=int, default=16, help="reset cycles at the start, in the wrapper")
    parser.add_argument("--hold", type=int, default=0, help="shortest reset that the wrapper passes, 0 for any")
    parser.add_argument("--open-tiles", default="",
                        help="comma-separated tile numbers that use the copy tkmu_tile_open, so the rest can be boxes")
    parser.add_argument("--list", action="store_true", help="print the numbers and places and stop")
    parser.add_argument("--hold-of", type=int, help="print the reset hold that the proof of this mutant needs")
    args = parser.parse_args()

    if args.hold_of is not None:
        print(MUTANTS.get(args.hold_of, {}).get("proof", {}).get("hold", 0))
        return
    if args.list:
        for number, mutant in MUTANTS.items():
            print(f"{number:<5} {mutant['place']}")
        return
    if not args.out:
        fail("--out is needed")
    if args.mutant is not None and args.mutant not in MUTANTS:
        fail(f"mutant {args.mutant} is not in the table")

    source = Path(args.rtl)
    folder = Path(args.out)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for path in sorted(source.glob("*.sv")):
        shutil.copy(path, folder / path.name)

    if args.mutant is not None:
        mutant = MUTANTS[args.mutant]
        changed = {}

        def text_of(name):
            if name not in changed:
                changed[name] = (folder / name).read_text()
            return changed[name]

        if "stuck_copy" in mutant:
            name, function, copy, anchor, replacement = mutant["stuck_copy"]
            changed[name] = function_copy(text_of(name), function, copy, anchor, replacement, name)
        for name, anchor, replacement in mutant["edits"]:
            changed[name] = replace_once(text_of(name), anchor, replacement, name)
        if "tile" in mutant:
            changed["tkmu_tile.sv"] = add_tile_parameter(text_of("tkmu_tile.sv"), "tkmu_tile.sv")
            changed["tkmu.sv"] = replace_once(text_of("tkmu.sv"),
                                              f"  tkmu_tile {mutant['tile']} (\n",
                                              f"  tkmu_tile #(.MUTATED(1'b1)) {mutant['tile']} (\n",
                                              "tkmu.sv")
        for name, text in changed.items():
            (folder / name).write_text(text)

    if args.wrap:
        write_wrapper(folder, args.boot, args.hold)

    # Tiles kept as logic when the others are boxes
    if args.open_tiles:
        tile = (folder / "tkmu_tile.sv").read_text()
        (folder / "tkmu_tile_open.sv").write_text(replace_once(tile, "module tkmu_tile\n", "module tkmu_tile_open\n",
                                                               "tkmu_tile.sv"))
        top = (folder / "tkmu.sv").read_text()
        for number in args.open_tiles.split(","):
            top, count = re.subn(rf"^  tkmu_tile( #\(.*\))? u_tile_{int(number)} \(",
                                 rf"  tkmu_tile_open\1 u_tile_{int(number)} (", top, flags=re.M)
            if count != 1:
                fail(f"tkmu.sv: instance u_tile_{number} found {count} times")
        (folder / "tkmu.sv").write_text(top)


if __name__ == "__main__":
    main()
