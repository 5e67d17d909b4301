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

# =============================================================================
# Port budgets of the tile, derived from the top's legs
# =============================================================================

# Broadcast from R2 in the top: the tile keeps only a short path to R3
[[timing.port]]
name = ["grp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"

# Advance enable from the top register beside the tile, straight to the clock gates
[[timing.port]]
name = ["adv"]
modes = ["func"]
input_ns = [0.0, 0.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

# Load bus and result words in the north band
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 5.0

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.208]
output_ns = [0.0, 0.208]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The SRAM stands in the top's bench, which tests the tile where it stands.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# =============================================================================
# Committed views of the tile, read by the top
# =============================================================================

[[rebuilt]]
committed = "views/tkmu_tile/tkmu_tile.lef"
built     = "build/tkmu_tile/tkmu_tile.lef"

[[rebuilt]]
committed = "views/tkmu_tile/tkmu_tile_*.lib"
built     = "build/tkmu_tile/tkmu_tile_*.lib"
