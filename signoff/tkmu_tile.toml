# -----------------------------------------------------------------------------
# tkmu_tile.toml : sign-off configuration of the hardened tile
# -----------------------------------------------------------------------------

include = "signoff/tkmu_tile.limits.toml"
design  = "designs/tkmu_tile.json"
patience = 2

[files]
synth = "build/tkmu_tile/synth.v"
def   = "build/tkmu_tile/final.def"
gds   = "build/tkmu_tile/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tkmu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tkmu_tile.shift.sdc"]

# The SRAM stands in the top's bench, which tests the tile where it stands.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"
