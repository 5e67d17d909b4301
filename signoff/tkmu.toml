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

[[macro]]
name = "tkmu_tile"
lef  = "build/tkmu_tile/tkmu_tile.lef"
gds  = "build/tkmu_tile/final.gds"
lib  = { slow = "build/tkmu_tile/tkmu_tile_ss.lib", fast = "build/tkmu_tile/tkmu_tile_ff.lib" }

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
