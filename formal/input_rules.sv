// ---------------------------------------------------------------------------
// input_rules.sv : tile input rules checked on the top
// ---------------------------------------------------------------------------

// The masks of tile_rule_inputs on the pins of every tile of the top. A
// rule is broken in a cycle in which its mask changes a tile input.
module top_input_rules
  import tkmu_pkg::*;
#(
  parameter int RULE       = 2,
  parameter int BOOT       = 16,
  parameter int MIN_RESET  = 16,
  parameter int TILE_RESET = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          bad
);

  // Pin reset: BOOT cycles at boot, then at least MIN_RESET cycles a time
  logic [4:0] boot;
  logic [4:0] low;
  logic       pin_high;
  logic       hold;
  logic       top_rst_n;

  always_ff @(posedge clk) begin
    if (boot != 5'(BOOT)) boot <= boot + 5'd1;
  end

  assign hold      = boot != 5'(BOOT) || (!pin_high && low < 5'(MIN_RESET));
  assign top_rst_n = rst_n & !hold;

  always_ff @(posedge clk) begin
    pin_high <= top_rst_n;
    low      <= top_rst_n ? 5'd0 : (low != 5'd16 ? low + 5'd1 : low);
  end

  // Top in function mode. The beat inputs reach only boxes.
  tkmu u_top (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (),
    .sec0_valid (1'b0),
    .sec0_last  (1'b0),
    .sec0_data  ('0),
    .sec1_valid (1'b0),
    .sec1_last  (1'b0),
    .sec1_data  ('0),
    .sec2_valid (1'b0),
    .sec2_last  (1'b0),
    .sec2_data  ('0),
    .sec3_valid (1'b0),
    .sec3_last  (1'b0),
    .sec3_data  ('0),
    .sec4_valid (1'b0),
    .sec4_last  (1'b0),
    .sec4_data  ('0),
    .sec5_valid (1'b0),
    .sec5_last  (1'b0),
    .sec5_data  ('0),
    .sec6_valid (1'b0),
    .sec6_last  (1'b0),
    .sec6_data  ('0),
    .sec7_valid (1'b0),
    .sec7_last  (1'b0),
    .sec7_data  ('0),
    .mu_valid   (1'b0),
    .mu_last    (1'b0),
    .mu_data    ('0),
    .out_valid  (),
    .out_last   (),
    .out_data   (),
    .sts_ready  (),
    .sts_err    ()
  );

  // Masks on the pins of each tile
  logic [TILES-1:0] last_broken;
  logic [TILES-1:0] swap_broken;
  logic [TILES-1:0] match_broken;
  logic [TILES-1:0] iso_broken;
  logic [TILES-1:0] reset_broken;
  logic [TILES-1:0] adv_broken;
  logic [TILES-1:0] boot_broken;

  // Cycles since the start, up to 16
  logic [4:0] cycle;

  always_ff @(posedge clk) begin
    if (cycle != 5'd16) cycle <= cycle + 5'd1;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int HALF = tile / 8;
    localparam int PAIR = tile / 2;

    logic [LANES*LANE_WIDTH-1:0] legal_data;
    logic                        legal_last;
    logic                        legal_swap;
    logic                        data_broken;

    tile_rule_inputs u_inputs (
      .clk        (clk),
      .rst_n      (1'b1),
      .adv        (u_top.adv[tile]),
      .grp_data   (u_top.grp_data[HALF]),
      .grp_pass   (u_top.grp_pass[HALF]),
      .grp_last   (u_top.grp_last[HALF]),
      .ld_swap    (u_top.ld_swap[PAIR]),
      .tile_rst_n (),
      .legal_data (legal_data),
      .legal_last (legal_last),
      .legal_swap (legal_swap)
    );

    assign data_broken       = legal_data != u_top.grp_data[HALF];
    assign last_broken[tile]  = legal_last != u_top.grp_last[HALF];
    assign swap_broken[tile]  = legal_swap != u_top.ld_swap[PAIR];
    assign match_broken[tile] = data_broken && !u_top.grp_pass[HALF];
    assign iso_broken[tile]   = data_broken && u_top.grp_pass[HALF];

    // Masks of the tile's reset and adv in the proofs of tile mutants
    logic legal_rst_n;
    logic legal_adv;

    tile_reset_inputs #(
      .MIN_RESET (TILE_RESET)
    ) u_reset_inputs (
      .clk         (clk),
      .rst_n       (u_top.tile_rst_n[tile]),
      .adv         (u_top.adv[tile]),
      .legal_rst_n (legal_rst_n),
      .legal_adv   (legal_adv)
    );

    assign reset_broken[tile] = legal_rst_n != u_top.tile_rst_n[tile];
    assign adv_broken[tile]   = legal_adv != u_top.adv[tile];
    assign boot_broken[tile]  = cycle < 5'd16 && u_top.tile_rst_n[tile];
  end

  always_comb begin
    case (RULE)
      2:       bad = |last_broken;
      3:       bad = |swap_broken;
      4:       bad = |match_broken;
      5:       bad = |iso_broken;
      6:       bad = |reset_broken;
      7:       bad = |adv_broken;
      default: bad = |boot_broken;
    endcase
  end

endmodule
