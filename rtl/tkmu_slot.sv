// ---------------------------------------------------------------------------
// tkmu_slot.sv : one muon slot, match and isolation pipeline
// ---------------------------------------------------------------------------

module tkmu_slot
  import tkmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  adv,
  input  logic                                  ld_swap,

  input  logic                                  grp_pass,
  input  logic                                  s1_pass,
  input  logic                                  s2_pass,
  input  logic                                  s3_pass,
  input  logic                                  s5_pass,

  input  logic [LANES-1:0]                      r3_valid,
  input  logic [LANES-1:0][INDEX_WIDTH-1:0]     r3_index,
  input  logic [LANES-1:0][PT_WIDTH-1:0]        r3_pt,
  input  logic [LANES-1:0]                      r3_charge,
  input  logic [LANES-1:0][PHI_WIDTH-1:0]       r3_phi,
  input  logic [LANES-1:0][ETA_WIDTH-1:0]       r3_eta,
  input  logic [LANES-1:0][Z0_WIDTH-1:0]        r3_z0,

  input  logic [LANES-1:0][INDEX_WIDTH-1:0]     s3_index,
  input  logic [LANES-1:0][PT_WIDTH-1:0]        s3_pt,
  input  logic [LANES-1:0][PHI_WIDTH-1:0]       s3_phi,
  input  logic [LANES-1:0][ETA_WIDTH-1:0]       s3_eta,
  input  logic [LANES-1:0][Z0_WIDTH-1:0]        s3_z0,

  input  logic [PT_WIDTH-1:0]                   muon_pt,
  input  logic                                  muon_charge,
  input  logic [PHI_WIDTH-1:0]                  muon_phi,
  input  logic [ETA_WIDTH-1:0]                  muon_eta,

  input  logic [CFG_MATCH_WIDTH-1:0]            cfg_match,
  input  logic [CFG_ISO_WIDTH-1:0]              cfg_iso,
  input  logic [CFG_THR_WIDTH-1:0]              cfg_thr,

  output logic                                  matched,
  output logic                                  iso_abs,
  output logic                                  iso_rel
);

  // ------------------------------------------------------------------------
  // Configuration fields
  // ------------------------------------------------------------------------

  logic [WINDOW_WIDTH-1:0]  eta_win;
  logic [WINDOW_WIDTH-1:0]  phi_win;
  logic [WEIGHT_WIDTH-1:0]  w_eta;
  logic [WEIGHT_WIDTH-1:0]  w_phi;
  logic [WEIGHT_WIDTH-1:0]  curv_w;
  logic [CONE_R2_WIDTH-1:0] cone_r2;
  logic [Z0_WIN_WIDTH-1:0]  z0_win;
  logic [ISO_THR_WIDTH-1:0] iso_thr;
  logic [ISO_R_WIDTH-1:0]   iso_r;

  assign eta_win = cfg_match[ETA_WIN_LSB +: WINDOW_WIDTH];
  assign phi_win = cfg_match[PHI_WIN_LSB +: WINDOW_WIDTH];
  assign w_eta   = cfg_match[W_ETA_LSB +: WEIGHT_WIDTH];
  assign w_phi   = cfg_match[W_PHI_LSB +: WEIGHT_WIDTH];
  assign curv_w  = cfg_match[CURV_W_LSB +: WEIGHT_WIDTH];
  assign cone_r2 = cfg_iso[CONE_R2_LSB +: CONE_R2_WIDTH];
  assign z0_win  = cfg_iso[Z0_WIN_LSB +: Z0_WIN_WIDTH];
  assign iso_thr = cfg_thr[ISO_THR_LSB +: ISO_THR_WIDTH];
  assign iso_r   = cfg_thr[ISO_R_LSB +: ISO_R_WIDTH];

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic pipeline_clk;
  logic loop_clk;

  tkmu_clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // The loops also clock on the swap, which clears them while adv is low
  tkmu_clock_gate u_gate_loop (
    .clk         (clk),
    .enable      (adv | ld_swap),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // ------------------------------------------------------------------------
  // Curvature window times muon pt
  // ------------------------------------------------------------------------

  // Formed from the active muon and the configuration copy after the swap.
  // Both are held while adv is high, so the first advancing cycle settles it.
  logic [17:0] weighted_pt;

  always_ff @(posedge pipeline_clk) begin
    weighted_pt <= curv_w * muon_pt;
  end

  // ------------------------------------------------------------------------
  // Pass bit of R3
  // ------------------------------------------------------------------------

  // Each slot keeps its own copy of the R3 pass bit, which selects the
  // reference and the windows of every lane at the start of S1.
  logic r3_pass;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      r3_pass <= 1'b0;
    end else begin
      r3_pass <= grp_pass;
    end
  end

  // ------------------------------------------------------------------------
  // Cost weights
  // ------------------------------------------------------------------------

  // Each slot keeps its own copy of the weights, which hold during a pass,
  // to keep the fan-out of the configuration copy off the cost path.
  logic [WEIGHT_WIDTH-1:0] eta_weight;
  logic [WEIGHT_WIDTH-1:0] phi_weight;

  always_ff @(posedge pipeline_clk) begin
    eta_weight <= w_eta;
    phi_weight <= w_phi;
  end

  // ------------------------------------------------------------------------
  // Reference of each pass
  // ------------------------------------------------------------------------

  logic                    best_found;
  logic [COST_WIDTH-1:0]   best_cost;
  logic [INDEX_WIDTH-1:0]  best_index;
  logic [PHI_WIDTH-1:0]    best_phi;
  logic [ETA_WIDTH-1:0]    best_eta;
  logic [Z0_WIDTH-1:0]     best_z0;

  logic [PHI_WIDTH-1:0]    reference_phi;
  logic [ETA_WIDTH-1:0]    reference_eta;

  assign reference_phi = r3_pass ? best_phi : muon_phi;
  assign reference_eta = r3_pass ? best_eta : muon_eta;

  // ------------------------------------------------------------------------
  // Lanes, S1 to S3
  // ------------------------------------------------------------------------

  logic [LANES-1:0][COST_WIDTH-1:0] s3_cost;
  logic [LANES-1:0]                 s3_near;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tkmu_slot_lane u_lane (
      .clk             (pipeline_clk),
      .rst_n           (rst_n),
      .r3_pass         (r3_pass),
      .s1_pass         (s1_pass),
      .s2_pass         (s2_pass),
      .track_valid     (r3_valid[lane]),
      .track_index     (r3_index[lane]),
      .track_pt        (r3_pt[lane]),
      .track_charge    (r3_charge[lane]),
      .track_phi       (r3_phi[lane]),
      .track_eta       (r3_eta[lane]),
      .track_z0        (r3_z0[lane]),
      .reference_index (best_index),
      .reference_phi   (reference_phi),
      .reference_eta   (reference_eta),
      .reference_z0    (best_z0),
      .muon_pt         (muon_pt),
      .muon_charge     (muon_charge),
      .weighted_pt     (weighted_pt),
      .eta_win         (eta_win),
      .phi_win         (phi_win),
      .z0_win          (z0_win),
      .w_eta           (eta_weight),
      .w_phi           (phi_weight),
      .cone_r2         (cone_r2),
      .s3_cost         (s3_cost[lane]),
      .s3_near         (s3_near[lane])
    );
  end

  // ------------------------------------------------------------------------
  // S4: best of four, or masked pt sum
  // ------------------------------------------------------------------------

  localparam int KEY_WIDTH = COST_WIDTH + INDEX_WIDTH;

  logic [LANES-1:0][KEY_WIDTH-1:0] lane_key;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    assign lane_key[lane] = {s3_cost[lane], s3_index[lane]};
  end

  // All six pairs are compared at once and the winner is one-hot, so the
  // field select fans out once instead of after two rounds. Equal keys go to
  // the lower lane.
  logic [LANES-1:0][LANES-1:0] beats;
  logic [LANES-1:0]            winner;
  logic                        winner_near;
  logic [KEY_WIDTH-1:0]        winner_key;
  logic [PHI_WIDTH-1:0]        winner_phi;
  logic [ETA_WIDTH-1:0]        winner_eta;
  logic [Z0_WIDTH-1:0]         winner_z0;

  always_comb begin
    beats = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = lane + 1; other < LANES; other++) begin
        beats[lane][other] = s3_near[lane] & (~s3_near[other] | (lane_key[lane] <= lane_key[other]));
        beats[other][lane] = s3_near[other] & (~s3_near[lane] | (lane_key[lane] > lane_key[other]));
      end
    end
  end

  always_comb begin
    winner_key = '0;
    winner_phi = '0;
    winner_eta = '0;
    winner_z0  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      winner[lane] = &beats[lane];
      winner_key   = winner_key | ({KEY_WIDTH{winner[lane]}} & lane_key[lane]);
      winner_phi   = winner_phi | ({PHI_WIDTH{winner[lane]}} & s3_phi[lane]);
      winner_eta   = winner_eta | ({ETA_WIDTH{winner[lane]}} & s3_eta[lane]);
      winner_z0    = winner_z0 | ({Z0_WIDTH{winner[lane]}} & s3_z0[lane]);
    end
  end

  assign winner_near = |s3_near;

  logic [ISO_SUM_WIDTH-1:0] pt_sum;

  always_comb begin
    pt_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (s3_near[lane]) begin
        pt_sum = pt_sum + ISO_SUM_WIDTH'(s3_pt[lane]);
      end
    end
  end

  logic                    s4_near;
  logic [COST_WIDTH-1:0]   s4_value;
  logic [INDEX_WIDTH-1:0]  s4_index;
  logic [PHI_WIDTH-1:0]    s4_phi;
  logic [ETA_WIDTH-1:0]    s4_eta;
  logic [Z0_WIDTH-1:0]     s4_z0;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      s4_near <= 1'b0;
    end else begin
      s4_near <= winner_near;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s4_value <= s3_pass ? COST_WIDTH'(pt_sum) : winner_key[KEY_WIDTH-1 -: COST_WIDTH];
    s4_index <= winner_key[INDEX_WIDTH-1:0];
    s4_phi   <= winner_phi;
    s4_eta   <= winner_eta;
    s4_z0    <= winner_z0;
  end

  // ------------------------------------------------------------------------
  // S5
  // ------------------------------------------------------------------------

  logic                    s5_near;
  logic [COST_WIDTH-1:0]   s5_value;
  logic [INDEX_WIDTH-1:0]  s5_index;
  logic [PHI_WIDTH-1:0]    s5_phi;
  logic [ETA_WIDTH-1:0]    s5_eta;
  logic [Z0_WIDTH-1:0]     s5_z0;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      s5_near <= 1'b0;
    end else begin
      s5_near <= s4_near;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s5_value <= s4_value;
    s5_index <= s4_index;
    s5_phi   <= s4_phi;
    s5_eta   <= s4_eta;
    s5_z0    <= s4_z0;
  end

  // ------------------------------------------------------------------------
  // Match loop
  // ------------------------------------------------------------------------

  logic take;

  assign take = ~s5_pass & s5_near & (~best_found | ({s5_value, s5_index} < {best_cost, best_index}));

  always_ff @(posedge loop_clk) begin
    if (!rst_n || ld_swap) begin
      best_found <= 1'b0;
    end else if (take) begin
      best_found <= 1'b1;
    end
  end

  always_ff @(posedge loop_clk) begin
    if (take) begin
      best_cost  <= s5_value;
      best_index <= s5_index;
      best_phi   <= s5_phi;
      best_eta   <= s5_eta;
      best_z0    <= s5_z0;
    end
  end

  // ------------------------------------------------------------------------
  // Isolation loop
  // ------------------------------------------------------------------------

  logic [ISO_SUM_WIDTH-1:0] iso_sum;
  logic [ISO_SUM_WIDTH:0]   iso_total;

  assign iso_total = {1'b0, iso_sum} + {1'b0, s5_value[ISO_SUM_WIDTH-1:0]};

  always_ff @(posedge loop_clk) begin
    if (ld_swap) begin
      iso_sum <= '0;
    end else if (s5_pass) begin
      iso_sum <= iso_total[ISO_SUM_WIDTH] ? '1 : iso_total[ISO_SUM_WIDTH-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Isolation bits
  // ------------------------------------------------------------------------

  logic [19:0] rel_limit;

  assign rel_limit = iso_r * muon_pt;

  always_ff @(posedge pipeline_clk) begin
    iso_abs <= iso_sum <= iso_thr;
    iso_rel <= {iso_sum, ISO_REL_SHIFT'(0)} < {2'b0, rel_limit};
  end

  assign matched = best_found;

endmodule
