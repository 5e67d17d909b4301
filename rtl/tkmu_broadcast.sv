// ---------------------------------------------------------------------------
// tkmu_broadcast.sv : group registers R1 and R2
// ---------------------------------------------------------------------------

module tkmu_broadcast
  import tkmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [7:0][WORD_WIDTH-1:0]        sram_rdata,

  input  logic                              read_low,
  input  logic                              read_high,
  input  logic                              group_load,
  input  logic [LANES-1:0]                  group_valid,
  input  logic                              group_high,
  input  logic [5:0]                        group_position,
  input  logic                              group_pass,
  input  logic                              group_last,

  // One copy for tiles 0 to 7 and one for tiles 8 to 15
  output logic [1:0][LANES*LANE_WIDTH-1:0]  grp_data,
  output logic [1:0]                        grp_pass,
  output logic [1:0]                        grp_last
);

  localparam int FIELDS = QUALITY_LSB + QUALITY_WIDTH;

  // ------------------------------------------------------------------------
  // Marker pipeline
  // ------------------------------------------------------------------------

  logic             read_low_1;
  logic             read_high_1;
  logic             load_1;
  logic             load_2;
  logic [LANES-1:0] valid_1;
  logic [LANES-1:0] valid_2;
  logic             pass_1;
  logic             pass_2;
  logic             last_1;
  logic             last_2;
  logic             high_1;
  logic             high_2;
  logic [5:0]       position_1;
  logic [5:0]       position_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_low_1  <= 1'b0;
      read_high_1 <= 1'b0;
      load_1      <= 1'b0;
      load_2      <= 1'b0;
      valid_1     <= '0;
      valid_2     <= '0;
      pass_1      <= 1'b0;
      pass_2      <= 1'b0;
      last_1      <= 1'b0;
      last_2      <= 1'b0;
    end else begin
      read_low_1  <= read_low;
      read_high_1 <= read_high;
      load_1      <= group_load;
      load_2      <= load_1;
      valid_1     <= group_valid;
      valid_2     <= valid_1;
      pass_1      <= group_pass;
      pass_2      <= pass_1;
      last_1      <= group_last;
      last_2      <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    high_1     <= group_high;
    high_2     <= high_1;
    position_1 <= group_position;
    position_2 <= position_1;
  end

  // ------------------------------------------------------------------------
  // R1 beside each SRAM
  // ------------------------------------------------------------------------

  logic [7:0][FIELDS-1:0] r1;

  for (genvar sector = 0; sector < 8; sector++) begin : g_r1
    logic              r1_clk;
    logic [FIELDS-1:0] word;

    tkmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (sector < 4 ? read_low_1 : read_high_1),
      .test_enable (scan_en),
      .gated_clk   (r1_clk)
    );

    always_ff @(posedge r1_clk) begin
      word <= sram_rdata[sector][FIELDS-1:0];
    end

    assign r1[sector] = word;
  end

  // ------------------------------------------------------------------------
  // R2 at the centre
  // ------------------------------------------------------------------------

  logic [LANES-1:0][INDEX_WIDTH+FIELDS-1:0] lane_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = {high_2, 2'(lane), position_2, high_2 ? r1[lane + 4] : r1[lane]};
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_r2
    logic                                     r2_clk;
    logic [LANES-1:0]                         r2_valid;
    logic [LANES-1:0][INDEX_WIDTH+FIELDS-1:0] r2_word;

    tkmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_2),
      .test_enable (scan_en),
      .gated_clk   (r2_clk)
    );

    always_ff @(posedge r2_clk) begin
      r2_word <= lane_word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        r2_valid       <= '0;
        grp_pass[half] <= 1'b0;
        grp_last[half] <= 1'b0;
      end else begin
        r2_valid       <= valid_2;
        grp_pass[half] <= pass_2;
        grp_last[half] <= last_2;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign grp_data[half][lane*LANE_WIDTH +: LANE_WIDTH] = {r2_valid[lane], r2_word[lane]};
    end
  end

endmodule
