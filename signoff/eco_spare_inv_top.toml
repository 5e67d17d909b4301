# -----------------------------------------------------------------------------
# eco_spare_inv_top.toml : sign-off of the top's spare inverter pair
# -----------------------------------------------------------------------------

include = "signoff/tkmu.limits.toml"
design  = "designs/tkmu.json"
patience = 3

# The netlist's function is the frozen one, so equivalence compares with
# the frozen synthesis.
[files]
synth = "build/tkmu/synth.v"
def   = "build/eco/spare_inv_top/tkmu/final.def"
gds   = "build/eco/spare_inv_top/tkmu/final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

[frozen]
start = "build/tkmu/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "base_layers"]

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
lef  = "views/tkmu_tile/tkmu_tile.lef"
gds  = "build/tkmu_tile/final.gds"
lib  = { slow = "views/tkmu_tile/tkmu_tile_ss.lib", typical = "views/tkmu_tile/tkmu_tile_tt.lib", fast = "views/tkmu_tile/tkmu_tile_ff.lib" }

# =============================================================================
# Reserved bits of the lane words
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["mu_data[40]", "mu_data[41]", "mu_data[42]", "mu_data[43]", "mu_data[44]",
          "mu_data[45]", "mu_data[46]", "mu_data[47]", "mu_data[48]", "mu_data[49]",
          "mu_data[60]", "mu_data[61]", "mu_data[62]", "sec0_data[60]", "sec0_data[61]",
          "sec0_data[62]", "sec0_data[63]", "sec1_data[60]", "sec1_data[61]",
          "sec1_data[62]", "sec1_data[63]", "sec2_data[60]", "sec2_data[61]",
          "sec2_data[62]", "sec2_data[63]", "sec3_data[60]", "sec3_data[61]",
          "sec3_data[62]", "sec3_data[63]", "sec4_data[60]", "sec4_data[61]",
          "sec4_data[62]", "sec4_data[63]", "sec5_data[60]", "sec5_data[61]",
          "sec5_data[62]", "sec5_data[63]", "sec6_data[60]", "sec6_data[61]",
          "sec6_data[62]", "sec6_data[63]", "sec7_data[60]", "sec7_data[61]",
          "sec7_data[62]", "sec7_data[63]"]
reason = "reserved bits of the muon word ([49:40], [62:60]) and of the track word ([62:60] and the configuration flag [63]), which the specification sets to 0 and the block ignores"

# =============================================================================
# Scan
# =============================================================================

[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "lockup latches, open while the clock is low, where a scan chain passes from one clock tap to another; they sit between a scan flop's output and the next scan input only"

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
