# -----------------------------------------------------------------------------
# tkmu.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/tkmu.limits.toml"
design  = "designs/tkmu.json"
patience = 3

[files]
synth = "build/tkmu/synth.v"
def   = "build/tkmu/final.def"
gds   = "build/tkmu/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tkmu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tkmu.shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The top is laid out with a copy of the tile's LEF whose M3 to M6
# obstructions stop at the outline (flow/tkmu/clip_obstructions.py).
[[macro]]
name = "tkmu_tile"
lef  = "build/tkmu/tkmu_tile.lef"
gds  = "build/tkmu_tile/final.gds"
lib  = { slow = "views/tkmu_tile/tkmu_tile_ss.lib", typical = "views/tkmu_tile/tkmu_tile_tt.lib", fast = "views/tkmu_tile/tkmu_tile_ff.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# =============================================================================
# Coverage
# =============================================================================

[[coverage.exclude]]
module = "tkmu_muon_loader"
text   = ["if (int'(next_slot) == SLOTS - 1) begin"]
reason = "with one slot a tile every load fills the last slot, so the loader never steps to a second slot of the same tile"
