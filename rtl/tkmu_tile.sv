// ---------------------------------------------------------------------------
// tkmu_tile.sv : hardened tile of muon slots
// ---------------------------------------------------------------------------

module tkmu_tile
  import tkmu_pkg::*;
#(
  // verilator lint_off VARHIDDEN
  parameter int SLOTS = tkmu_pkg::SLOTS
  // verilator lint_on VARHIDDEN
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_CHAINS-1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0]        scan_out,

  input  logic                          adv,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES*LANE_WIDTH-1:0]   grp_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          grp_pass,
  input  logic                          grp_last,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [WORD_WIDTH-1:0]         ld_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SLOTS-1:0]              ld_we,
  input  logic                          ld_cfg,
  input  logic                          ld_swap,
  input  logic                          ld_clr,

  output logic [SLOTS*RESULT_WIDTH-1:0] res_word,
  output logic                          res_done
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic [CFG_ADDRESS_WIDTH-1:0] cfg_address;
  logic                         result_last;
  logic                         pipeline_clk;
  logic                         active_clk;
  logic                         match_cfg_clk;
  logic                         iso_cfg_clk;
  logic                         thr_cfg_clk;
  logic                         result_clk;
  logic                         done_clk;

  assign cfg_address = ld_data[CFG_ADDRESS_LSB +: CFG_ADDRESS_WIDTH];

  tkmu_clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  tkmu_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (ld_swap | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  tkmu_clock_gate u_gate_match_cfg (
    .clk         (clk),
    .enable      ((ld_cfg & (cfg_address == CFG_ADDRESS_WIDTH'(CFG_MATCH))) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (match_cfg_clk)
  );

  tkmu_clock_gate u_gate_iso_cfg (
    .clk         (clk),
    .enable      ((ld_cfg & (cfg_address == CFG_ADDRESS_WIDTH'(CFG_ISO))) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (iso_cfg_clk)
  );

  tkmu_clock_gate u_gate_thr_cfg (
    .clk         (clk),
    .enable      ((ld_cfg & (cfg_address == CFG_ADDRESS_WIDTH'(CFG_THR))) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (thr_cfg_clk)
  );

  tkmu_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (adv & result_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Also opens while res_done is high, so the pulse ends when adv falls
  tkmu_clock_gate u_gate_done (
    .clk         (clk),
    .enable      (adv | res_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  // ------------------------------------------------------------------------
  // Configuration copy
  // ------------------------------------------------------------------------

  logic [CFG_MATCH_WIDTH-1:0] cfg_match;
  logic [CFG_ISO_WIDTH-1:0]   cfg_iso;
  logic [CFG_THR_WIDTH-1:0]   cfg_thr;

  always_ff @(posedge match_cfg_clk) begin
    if (!rst_n) begin
      cfg_match <= '0;
    end else begin
      cfg_match <= ld_data[CFG_MATCH_WIDTH-1:0];
    end
  end

  always_ff @(posedge iso_cfg_clk) begin
    if (!rst_n) begin
      cfg_iso <= '0;
    end else begin
      cfg_iso <= ld_data[CFG_ISO_WIDTH-1:0];
    end
  end

  always_ff @(posedge thr_cfg_clk) begin
    if (!rst_n) begin
      cfg_thr <= '0;
    end else begin
      cfg_thr <= ld_data[CFG_THR_WIDTH-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Muon registers
  // ------------------------------------------------------------------------

  logic [RESULT_MUON_WIDTH-1:0] load_muon;

  assign load_muon = {ld_data[QUALITY_LSB +: QUALITY_WIDTH], ld_data[PT_LSB +: ETA_LSB + ETA_WIDTH]};

  logic [SLOTS-1:0]                        next_valid;
  logic [SLOTS-1:0][RESULT_MUON_WIDTH-1:0] next_muon;
  logic [SLOTS-1:0]                        active_valid;
  logic [SLOTS-1:0][RESULT_MUON_WIDTH-1:0] active_muon;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_next
    logic                         next_clk;
    logic                         valid;
    logic [RESULT_MUON_WIDTH-1:0] muon;

    // Every load, swap and drop clocks the slot, so its fields need no hold
    tkmu_clock_gate u_gate_next (
      .clk         (clk),
      .enable      (ld_we[slot] | ld_swap | ld_clr | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= ld_we[slot];
      end
    end

    always_ff @(posedge next_clk) begin
      muon <= load_muon;
    end

    assign next_valid[slot] = valid;
    assign next_muon[slot]  = muon;
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_valid <= '0;
    end else begin
      active_valid <= next_valid;
    end
  end

  always_ff @(posedge active_clk) begin
    active_muon <= next_muon;
  end

  // ------------------------------------------------------------------------
  // Group register R3
  // ------------------------------------------------------------------------

  logic                                r3_pass;
  logic                                r3_last;
  logic [LANES-1:0]                    r3_valid;
  logic [LANES-1:0][INDEX_WIDTH-1:0]   r3_index;
  logic [LANES-1:0][PT_WIDTH-1:0]      r3_pt;
  logic [LANES-1:0]                    r3_charge;
  logic [LANES-1:0][PHI_WIDTH-1:0]     r3_phi;
  logic [LANES-1:0][ETA_WIDTH-1:0]     r3_eta;
  logic [LANES-1:0][Z0_WIDTH-1:0]      r3_z0;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      r3_pass  <= 1'b0;
      r3_last  <= 1'b0;
      r3_valid <= '0;
    end else begin
      r3_pass <= grp_pass;
      r3_last <= grp_last;
      for (int lane = 0; lane < LANES; lane++) begin
        r3_valid[lane] <= grp_data[lane*LANE_WIDTH + LANE_VALID_BIT];
      end
    end
  end

  // Track quality is not used in the tile and is not registered
  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      r3_index[lane]  <= grp_data[lane*LANE_WIDTH + LANE_INDEX_LSB +: INDEX_WIDTH];
      r3_pt[lane]     <= grp_data[lane*LANE_WIDTH + PT_LSB +: PT_WIDTH];
      r3_charge[lane] <= grp_data[lane*LANE_WIDTH + CHARGE_BIT];
      r3_phi[lane]    <= grp_data[lane*LANE_WIDTH + PHI_LSB +: PHI_WIDTH];
      r3_eta[lane]    <= grp_data[lane*LANE_WIDTH + ETA_LSB +: ETA_WIDTH];
      r3_z0[lane]     <= grp_data[lane*LANE_WIDTH + Z0_LSB +: Z0_WIDTH];
    end
  end

  // ------------------------------------------------------------------------
  // Track delay line S1 to S3
  // ------------------------------------------------------------------------

  // One line serves every slot. The match pass carries {index, z0, eta, phi}
  // to pick the winner's fields at S4, and the isolation pass replaces the
  // low 14 bits with pt for the masked sum.
  localparam int LINE_WIDTH = INDEX_WIDTH + Z0_WIDTH + ETA_WIDTH + PHI_WIDTH;
  localparam int LINE_PHI   = 0;
  localparam int LINE_ETA   = LINE_PHI + PHI_WIDTH;
  localparam int LINE_Z0    = LINE_ETA + ETA_WIDTH;
  localparam int LINE_INDEX = LINE_Z0 + Z0_WIDTH;

  logic [LANES-1:0][LINE_WIDTH-1:0] line_r3;
  logic [LANES-1:0][LINE_WIDTH-1:0] line_s1;
  logic [LANES-1:0][LINE_WIDTH-1:0] line_s2;
  logic [LANES-1:0][LINE_WIDTH-1:0] line_s3;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_line
    logic [LINE_WIDTH-1:0] match_word;

    assign match_word    = {r3_index[lane], r3_z0[lane], r3_eta[lane], r3_phi[lane]};
    assign line_r3[lane] = r3_pass ? {match_word[LINE_WIDTH-1:PT_WIDTH], r3_pt[lane]} : match_word;
  end

  always_ff @(posedge pipeline_clk) begin
    line_s1 <= line_r3;
    line_s2 <= line_s1;
    line_s3 <= line_s2;
  end

  logic [LANES-1:0][INDEX_WIDTH-1:0] s3_index;
  logic [LANES-1:0][PT_WIDTH-1:0]    s3_pt;
  logic [LANES-1:0][PHI_WIDTH-1:0]   s3_phi;
  logic [LANES-1:0][ETA_WIDTH-1:0]   s3_eta;
  logic [LANES-1:0][Z0_WIDTH-1:0]    s3_z0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_line_fields
    assign s3_index[lane] = line_s3[lane][LINE_INDEX +: INDEX_WIDTH];
    assign s3_z0[lane]    = line_s3[lane][LINE_Z0 +: Z0_WIDTH];
    assign s3_eta[lane]   = line_s3[lane][LINE_ETA +: ETA_WIDTH];
    assign s3_phi[lane]   = line_s3[lane][LINE_PHI +: PHI_WIDTH];
    assign s3_pt[lane]    = line_s3[lane][PT_WIDTH-1:0];
  end

  // ------------------------------------------------------------------------
  // Pass and last markers
  // ------------------------------------------------------------------------

  logic [TILE_R3_TO_LOOP-2:0] pass_marker;
  logic [TILE_R3_TO_LOOP-2:0] last_marker;
  logic                       loop_last;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      pass_marker <= '0;
      last_marker <= '0;
      loop_last   <= 1'b0;
      result_last <= 1'b0;
    end else begin
      pass_marker <= {pass_marker[TILE_R3_TO_LOOP-3:0], r3_pass};
      last_marker <= {last_marker[TILE_R3_TO_LOOP-3:0], r3_last};
      loop_last   <= last_marker[TILE_R3_TO_LOOP-2];
      result_last <= loop_last;
    end
  end

  // ------------------------------------------------------------------------
  // Slots
  // ------------------------------------------------------------------------

  logic [SLOTS-1:0] matched;
  logic [SLOTS-1:0] iso_abs;
  logic [SLOTS-1:0] iso_rel;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    tkmu_slot u_slot (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .adv         (adv),
      .ld_swap     (ld_swap),
      .grp_pass    (grp_pass),
      .s1_pass     (pass_marker[0]),
      .s2_pass     (pass_marker[1]),
      .s3_pass     (pass_marker[2]),
      .s5_pass     (pass_marker[4]),
      .r3_valid    (r3_valid),
      .r3_index    (r3_index),
      .r3_pt       (r3_pt),
      .r3_charge   (r3_charge),
      .r3_phi      (r3_phi),
      .r3_eta      (r3_eta),
      .r3_z0       (r3_z0),
      .s3_index    (s3_index),
      .s3_pt       (s3_pt),
      .s3_phi      (s3_phi),
      .s3_eta      (s3_eta),
      .s3_z0       (s3_z0),
      .muon_pt     (active_muon[slot][PT_LSB +: PT_WIDTH]),
      .muon_charge (active_muon[slot][CHARGE_BIT]),
      .muon_phi    (active_muon[slot][PHI_LSB +: PHI_WIDTH]),
      .muon_eta    (active_muon[slot][ETA_LSB +: ETA_WIDTH]),
      .cfg_match   (cfg_match),
      .cfg_iso     (cfg_iso),
      .cfg_thr     (cfg_thr),
      .matched     (matched[slot]),
      .iso_abs     (iso_abs[slot]),
      .iso_rel     (iso_rel[slot])
    );
  end

  // ------------------------------------------------------------------------
  // Result words
  // ------------------------------------------------------------------------

  // An empty slot gives an all-zero word
  always_ff @(posedge result_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (active_valid[slot]) begin
        res_word[slot*RESULT_WIDTH +: RESULT_WIDTH] <= {1'b1,
                                                         iso_rel[slot] & matched[slot],
                                                         iso_abs[slot] & matched[slot],
                                                         matched[slot],
                                                         active_muon[slot]};
      end else begin
        res_word[slot*RESULT_WIDTH +: RESULT_WIDTH] <= '0;
      end
    end
  end

  always_ff @(posedge done_clk) begin
    if (!rst_n) begin
      res_done <= 1'b0;
    end else begin
      res_done <= adv & result_last;
    end
  end

endmodule
