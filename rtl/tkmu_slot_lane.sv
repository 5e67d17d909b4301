// ---------------------------------------------------------------------------
// tkmu_slot_lane.sv : one lane of a slot, stages S1 to S3
// ---------------------------------------------------------------------------

module tkmu_slot_lane
  import tkmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      r3_pass,
  input  logic                      s1_pass,
  input  logic                      s2_pass,

  input  logic                      track_valid,
  input  logic [INDEX_WIDTH-1:0]    track_index,
  input  logic [PT_WIDTH-1:0]       track_pt,
  input  logic                      track_charge,
  input  logic [PHI_WIDTH-1:0]      track_phi,
  input  logic [ETA_WIDTH-1:0]      track_eta,
  input  logic [Z0_WIDTH-1:0]       track_z0,

  input  logic [INDEX_WIDTH-1:0]    reference_index,
  input  logic [PHI_WIDTH-1:0]      reference_phi,
  input  logic [ETA_WIDTH-1:0]      reference_eta,
  input  logic [Z0_WIDTH-1:0]       reference_z0,

  input  logic [PT_WIDTH-1:0]       muon_pt,
  input  logic                      muon_charge,
  input  logic [17:0]               weighted_pt,

  input  logic [WINDOW_WIDTH-1:0]   eta_win,
  input  logic [WINDOW_WIDTH-1:0]   phi_win,
  input  logic [Z0_WIN_WIDTH-1:0]   z0_win,
  input  logic [WEIGHT_WIDTH-1:0]   w_eta,
  input  logic [WEIGHT_WIDTH-1:0]   w_phi,
  input  logic [CONE_R2_WIDTH-1:0]  cone_r2,

  output logic [COST_WIDTH-1:0]     s3_cost,
  output logic                      s3_near
);

  localparam logic [WINDOW_WIDTH-1:0] RANGE_LIMIT = '1;

  // ------------------------------------------------------------------------
  // S1: distances and windows
  // ------------------------------------------------------------------------

  logic [ETA_WIDTH:0]      eta_difference;
  logic [ETA_WIDTH-1:0]    eta_distance;
  logic [PHI_WIDTH-1:0]    phi_difference;
  logic [PHI_WIDTH-1:0]    phi_distance;
  logic [Z0_WIDTH:0]       z0_difference;
  logic [Z0_WIDTH-1:0]     z0_distance;
  logic [WINDOW_WIDTH-1:0] eta_limit;
  logic [WINDOW_WIDTH-1:0] phi_limit;
  logic                    eta_inside;
  logic                    phi_inside;
  logic                    z0_inside;
  logic                    other_track;
  logic                    near;

  assign eta_difference = {track_eta[ETA_WIDTH-1], track_eta} - {reference_eta[ETA_WIDTH-1], reference_eta};
  assign eta_distance   = eta_difference[ETA_WIDTH] ? ETA_WIDTH'(-eta_difference) : eta_difference[ETA_WIDTH-1:0];

  // Phi wraps modulo 8192, so -4096 gives the distance 4096
  assign phi_difference = track_phi - reference_phi;
  assign phi_distance   = phi_difference[PHI_WIDTH-1] ? -phi_difference : phi_difference;

  assign z0_difference  = {track_z0[Z0_WIDTH-1], track_z0} - {reference_z0[Z0_WIDTH-1], reference_z0};
  assign z0_distance    = z0_difference[Z0_WIDTH] ? Z0_WIDTH'(-z0_difference) : z0_difference[Z0_WIDTH-1:0];

  assign eta_limit   = r3_pass ? RANGE_LIMIT : eta_win;
  assign phi_limit   = r3_pass ? RANGE_LIMIT : phi_win;
  assign eta_inside  = eta_distance <= ETA_WIDTH'(eta_limit);
  assign phi_inside  = phi_distance <= PHI_WIDTH'(phi_limit);
  assign z0_inside   = z0_distance <= z0_win;
  assign other_track = track_index != reference_index;
  assign near        = track_valid & eta_inside & phi_inside & (~r3_pass | (z0_inside & other_track));

  // ------------------------------------------------------------------------
  // S1: curvature products
  // ------------------------------------------------------------------------

  // The test 256 * |q_mu * pt_t - q_t * pt_mu| <= weighted_pt * pt_t is split
  // at pt_t[7]. With D the charge term, it holds exactly when
  // 2 * D <= weighted_pt * pt_t[13:7] + (weighted_pt * pt_t[6:0]) / 128.
  // 2 * D is below 2^16, so either product at or above 2^16 passes alone.

  logic [PT_WIDTH-1:0] pt_gap;
  logic [PT_WIDTH:0]   pt_sum;
  logic [PT_WIDTH:0]   charge_term;

  assign pt_gap      = track_pt >= muon_pt ? track_pt - muon_pt : muon_pt - track_pt;
  assign pt_sum      = {1'b0, track_pt} + {1'b0, muon_pt};
  assign charge_term = track_charge == muon_charge ? {1'b0, pt_gap} : pt_sum;

  // verilator lint_off UNUSEDSIGNAL
  logic [24:0] product_low;
  // verilator lint_on UNUSEDSIGNAL
  logic [24:0] product_high;

  assign product_low  = weighted_pt * track_pt[6:0];
  assign product_high = weighted_pt * track_pt[13:7];

  // ------------------------------------------------------------------------
  // S1 registers
  // ------------------------------------------------------------------------

  logic [WINDOW_WIDTH-1:0] s1_eta_distance;
  logic [WINDOW_WIDTH-1:0] s1_phi_distance;
  logic                    s1_near;
  logic [24:0]             s1_product_high;
  logic [17:0]             s1_product_low;
  logic [PT_WIDTH:0]       s1_charge_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_near <= 1'b0;
    end else begin
      s1_near <= near;
    end
  end

  always_ff @(posedge clk) begin
    s1_eta_distance <= eta_distance[WINDOW_WIDTH-1:0];
    s1_phi_distance <= phi_distance[WINDOW_WIDTH-1:0];
    s1_product_high <= product_high;
    s1_product_low  <= product_low[24:7];
    s1_charge_term  <= charge_term;
  end

  // ------------------------------------------------------------------------
  // S2: squares and curvature compare
  // ------------------------------------------------------------------------

  logic        curvature_early;
  logic [16:0] curvature_total;
  logic        curvature_inside;

  assign curvature_early  = (|s1_product_high[24:16]) | (|s1_product_low[17:16]);
  assign curvature_total  = {1'b0, s1_product_high[15:0]} + {1'b0, s1_product_low[15:0]};
  assign curvature_inside = curvature_early | (curvature_total >= {1'b0, s1_charge_term, 1'b0});

  logic [17:0] s2_eta_square;
  logic [17:0] s2_phi_square;
  logic        s2_near;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_near <= 1'b0;
    end else begin
      s2_near <= s1_near & (s1_pass | curvature_inside);
    end
  end

  always_ff @(posedge clk) begin
    s2_eta_square <= s1_eta_distance * s1_eta_distance;
    s2_phi_square <= s1_phi_distance * s1_phi_distance;
  end

  // ------------------------------------------------------------------------
  // S3: weighted cost and cone
  // ------------------------------------------------------------------------

  logic [21:0]              eta_cost;
  logic [21:0]              phi_cost;
  logic [COST_WIDTH-1:0]    cost;
  logic [CONE_R2_WIDTH-1:0] cone_sum;
  logic                     cone_inside;

  assign eta_cost    = w_eta * s2_eta_square;
  assign phi_cost    = w_phi * s2_phi_square;
  assign cost        = {1'b0, eta_cost} + {1'b0, phi_cost};
  assign cone_sum    = {1'b0, s2_eta_square} + {1'b0, s2_phi_square};
  assign cone_inside = cone_sum <= cone_r2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_near <= 1'b0;
    end else begin
      s3_near <= s2_near & (~s2_pass | cone_inside);
    end
  end

  always_ff @(posedge clk) begin
    s3_cost <= cost;
  end

endmodule
