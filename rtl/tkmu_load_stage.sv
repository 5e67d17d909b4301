// ---------------------------------------------------------------------------
// tkmu_load_stage.sv : load bus register beside a pair of tiles
// ---------------------------------------------------------------------------

module tkmu_load_stage
  import tkmu_pkg::*;
#(
  parameter int PAIR       = 0,
  parameter int SLOT_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       bus_load,
  input  logic [3:0]                 bus_tile,
  input  logic [SLOT_WIDTH-1:0]      bus_slot,
  input  logic [WORD_WIDTH-1:0]      bus_data,
  input  logic                       bus_cfg,
  input  logic                       bus_swap,
  input  logic                       bus_clr,

  output logic [WORD_WIDTH-1:0]      ld_data,
  output logic [1:0][SLOTS-1:0]      ld_we,
  output logic                       ld_cfg,
  output logic                       ld_swap,
  output logic                       ld_clr
);

  logic data_clk;

  tkmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (bus_load | bus_cfg),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ld_data <= bus_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_we   <= '0;
      ld_cfg  <= 1'b0;
      ld_swap <= 1'b0;
      ld_clr  <= 1'b0;
    end else begin
      for (int tile = 0; tile < 2; tile++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          ld_we[tile][slot] <= bus_load & (bus_tile == 4'(2 * PAIR + tile)) & (int'(bus_slot) == slot);
        end
      end
      ld_cfg  <= bus_cfg;
      ld_swap <= bus_swap;
      ld_clr  <= bus_clr;
    end
  end

endmodule
