# -----------------------------------------------------------------------------
# eco_spare_inv_tile.toml : sign-off of the tile's spare inverter pair
# -----------------------------------------------------------------------------

include  = "signoff/tkmu_tile.limits.toml"
design   = "designs/tkmu_tile.json"
patience = 2

# The netlist's function is the frozen one, so equivalence compares with
# the frozen synthesis.
[files]
synth = "build/tkmu_tile/synth.v"
def   = "build/eco/spare_inv_tile/tkmu_tile/final.def"
gds   = "build/eco/spare_inv_tile/tkmu_tile/final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

[frozen]
start = "build/tkmu_tile/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "base_layers"]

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

# The bus words carry fields that the tile has no use for: each track's
# quality, and the muon word's reserved, tag, framing and configuration
# bits. The tile reads the rest of each word.
[[allow]]
what   = "unread_input"
names  = ["grp_data[50]", "grp_data[51]", "grp_data[52]", "grp_data[53]",
          "grp_data[114]", "grp_data[115]", "grp_data[116]", "grp_data[117]",
          "grp_data[178]", "grp_data[179]", "grp_data[180]", "grp_data[181]",
          "grp_data[242]", "grp_data[243]", "grp_data[244]", "grp_data[245]",
          "ld_data[40]", "ld_data[41]", "ld_data[42]", "ld_data[43]", "ld_data[44]",
          "ld_data[45]", "ld_data[46]", "ld_data[47]", "ld_data[48]", "ld_data[49]",
          "ld_data[54]", "ld_data[55]", "ld_data[56]", "ld_data[57]", "ld_data[58]",
          "ld_data[59]", "ld_data[60]", "ld_data[61]", "ld_data[62]", "ld_data[63]"]
reason = "track quality and the muon word's reserved, tag and framing bits are carried on the buses but used by no slot"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"
