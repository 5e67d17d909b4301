// ---------------------------------------------------------------------------
// load_stage.sv : frozen and mutated load stage compared on loads
// ---------------------------------------------------------------------------

// Both stages take the same inputs. ld_data counts only in cycles with an
// ld_we bit or ld_cfg at 1, the other outputs in every cycle.
module load_stage_lemma
  import tkmu_pkg::*;
#(
  parameter int PAIR       = 1,
  parameter int SLOT_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  bus_load,
  input  logic [3:0]            bus_tile,
  input  logic [SLOT_WIDTH-1:0] bus_slot,
  input  logic [WORD_WIDTH-1:0] bus_data,
  input  logic                  bus_cfg,
  input  logic                  bus_swap,
  input  logic                  bus_clr,
  output logic [4:0]            bad
);

  logic [1:0][WORD_WIDTH-1:0]   data;
  logic [1:0][1:0][SLOTS-1:0]   we;
  logic [1:0]                   cfg;
  logic [1:0]                   swap;
  logic [1:0]                   clr;

  tkmu_load_stage #(
    .PAIR       (PAIR),
    .SLOT_WIDTH (SLOT_WIDTH)
  ) u_frozen (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .bus_load (bus_load),
    .bus_tile (bus_tile),
    .bus_slot (bus_slot),
    .bus_data (bus_data),
    .bus_cfg  (bus_cfg),
    .bus_swap (bus_swap),
    .bus_clr  (bus_clr),
    .ld_data  (data[0]),
    .ld_we    (we[0]),
    .ld_cfg   (cfg[0]),
    .ld_swap  (swap[0]),
    .ld_clr   (clr[0])
  );

  tkmu_load_stage_mutated #(
    .PAIR       (PAIR),
    .SLOT_WIDTH (SLOT_WIDTH)
  ) u_mutated (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .bus_load (bus_load),
    .bus_tile (bus_tile),
    .bus_slot (bus_slot),
    .bus_data (bus_data),
    .bus_cfg  (bus_cfg),
    .bus_swap (bus_swap),
    .bus_clr  (bus_clr),
    .ld_data  (data[1]),
    .ld_we    (we[1]),
    .ld_cfg   (cfg[1]),
    .ld_swap  (swap[1]),
    .ld_clr   (clr[1])
  );

  // One output each, so that a counterexample names the pin
  assign bad[0] = (we[0] != '0 || cfg[0]) && data[0] != data[1];
  assign bad[1] = we[0] != we[1];
  assign bad[2] = cfg[0] != cfg[1];
  assign bad[3] = swap[0] != swap[1];
  assign bad[4] = clr[0] != clr[1];

endmodule

// ---------------------------------------------------------------------------
// One stage with ld_data masked outside loads, for a check of two designs
// ---------------------------------------------------------------------------

// SIDE 0 is the frozen stage, SIDE 1 the mutated one. Both sides have the
// same ports, and ld_data reads 0 in every cycle without an ld_we bit or
// ld_cfg at 1.
module load_stage_side
  import tkmu_pkg::*;
#(
  parameter int SIDE       = 0,
  parameter int PAIR       = 1,
  parameter int SLOT_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  bus_load,
  input  logic [3:0]            bus_tile,
  input  logic [SLOT_WIDTH-1:0] bus_slot,
  input  logic [WORD_WIDTH-1:0] bus_data,
  input  logic                  bus_cfg,
  input  logic                  bus_swap,
  input  logic                  bus_clr,
  output logic [WORD_WIDTH-1:0] ld_data,
  output logic [1:0][SLOTS-1:0] ld_we,
  output logic                  ld_cfg,
  output logic                  ld_swap,
  output logic                  ld_clr
);

  logic [WORD_WIDTH-1:0] data;

  if (SIDE == 0) begin : g_frozen
    tkmu_load_stage #(
      .PAIR       (PAIR),
      .SLOT_WIDTH (SLOT_WIDTH)
    ) u_stage (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .bus_load (bus_load),
      .bus_tile (bus_tile),
      .bus_slot (bus_slot),
      .bus_data (bus_data),
      .bus_cfg  (bus_cfg),
      .bus_swap (bus_swap),
      .bus_clr  (bus_clr),
      .ld_data  (data),
      .ld_we    (ld_we),
      .ld_cfg   (ld_cfg),
      .ld_swap  (ld_swap),
      .ld_clr   (ld_clr)
    );
  end else begin : g_mutated
    tkmu_load_stage_mutated #(
      .PAIR       (PAIR),
      .SLOT_WIDTH (SLOT_WIDTH)
    ) u_stage (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .bus_load (bus_load),
      .bus_tile (bus_tile),
      .bus_slot (bus_slot),
      .bus_data (bus_data),
      .bus_cfg  (bus_cfg),
      .bus_swap (bus_swap),
      .bus_clr  (bus_clr),
      .ld_data  (data),
      .ld_we    (ld_we),
      .ld_cfg   (ld_cfg),
      .ld_swap  (ld_swap),
      .ld_clr   (ld_clr)
    );
  end

  assign ld_data = (ld_we != '0 || ld_cfg) ? data : '0;

endmodule
