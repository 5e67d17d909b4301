// ---------------------------------------------------------------------------
// tkmu_muon_loader.sv : muon loads, swaps and configuration writes
// ---------------------------------------------------------------------------

module tkmu_muon_loader
  import tkmu_pkg::*;
#(
  parameter int QUEUE_WIDTH = 51,
  parameter int SLOT_WIDTH  = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          head_valid,
  input  logic                          head_dead,
  input  logic [QUEUE_WIDTH-1:0]        head_entry,
  output logic                          pop,

  // Tags dropped or abandoned in the previous cycle
  input  logic [2**TAG_WIDTH-1:0]       drop_mask,

  input  logic                          command_cfg,
  input  logic [CFG_ADDRESS_WIDTH-1:0]  command_address,
  input  logic                          command_swap,
  input  logic [CFG_MATCH_WIDTH-1:0]    command_value,

  output logic                          owner_valid,
  output logic [TAG_WIDTH-1:0]          owner_tag,
  output logic                          owner_complete,

  output logic                          bus_load,
  output logic [3:0]                    bus_tile,
  output logic [SLOT_WIDTH-1:0]         bus_slot,
  output logic [WORD_WIDTH-1:0]         bus_data,
  output logic                          bus_cfg,
  output logic                          bus_swap,
  output logic                          bus_clr
);

  localparam int MUON = ETA_LSB + ETA_WIDTH;

  // ------------------------------------------------------------------------
  // Head of the queue
  // ------------------------------------------------------------------------

  logic                     head_last;
  logic                     head_marker;
  logic [TAG_WIDTH-1:0]     head_tag;
  logic [QUALITY_WIDTH-1:0] head_quality;
  logic [MUON-1:0]          head_muon;
  logic                     owner_gone;

  assign head_last    = head_entry[QUEUE_WIDTH-1];
  assign head_marker  = head_entry[QUEUE_WIDTH-2];
  assign head_tag     = head_entry[MUON + QUALITY_WIDTH +: TAG_WIDTH];
  assign head_quality = head_entry[MUON +: QUALITY_WIDTH];
  assign head_muon    = head_entry[MUON-1:0];
  assign owner_gone   = owner_valid & drop_mask[owner_tag];

  // ------------------------------------------------------------------------
  // Choice of the bus operation
  // ------------------------------------------------------------------------

  // The replay sends its commands only while the owner is complete and
  // ready, so they never meet a load or a drop of the owner. A dead word
  // needs no bus cycle and is discarded in every cycle, so that a drop of
  // the owner costs the queue at most one cycle.
  logic idle;
  logic take;
  logic more;
  logic load;
  logic discard;

  assign idle    = ~command_cfg & ~command_swap & ~owner_gone;
  assign discard = head_valid & head_dead;
  assign take    = idle & head_valid & ~head_dead & ~owner_valid;
  assign more    = idle & head_valid & ~head_dead & owner_valid & ~owner_complete & (head_tag == owner_tag);
  assign load    = (take | more) & ~head_marker;
  assign pop     = discard | take | more;

  // ------------------------------------------------------------------------
  // Owner of the next registers
  // ------------------------------------------------------------------------

  logic [3:0]            next_tile;
  logic [SLOT_WIDTH-1:0] next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
    end else if (command_swap || owner_gone) begin
      owner_valid <= 1'b0;
    end else if (take) begin
      owner_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      owner_tag      <= head_tag;
      owner_complete <= head_last;
    end else if (more) begin
      owner_complete <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_tile <= SLOTS == 1 ? 4'(!head_marker) : 4'd0;
      next_slot <= SLOT_WIDTH'(SLOTS > 1 && !head_marker);
    end else if (load) begin
      if (int'(next_slot) == SLOTS - 1) begin
        next_tile <= next_tile + 4'd1;
        next_slot <= '0;
      end else begin
        next_slot <= next_slot + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Bus register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_load <= 1'b0;
      bus_cfg  <= 1'b0;
      bus_swap <= 1'b0;
      bus_clr  <= 1'b0;
    end else begin
      bus_load <= load;
      bus_cfg  <= command_cfg;
      bus_swap <= command_swap & ~command_cfg;
      bus_clr  <= owner_gone & ~command_cfg & ~command_swap;
    end
  end

  always_ff @(posedge clk) begin
    if (command_cfg) begin
      bus_data <= {{(WORD_WIDTH - CFG_ADDRESS_LSB - CFG_ADDRESS_WIDTH){1'b0}},
                   command_address,
                   {(CFG_ADDRESS_LSB - CFG_MATCH_WIDTH){1'b0}},
                   command_value};
    end else begin
      bus_data <= {{(WORD_WIDTH - TAG_LSB - TAG_WIDTH){1'b0}},
                   head_tag,
                   head_quality,
                   {(QUALITY_LSB - MUON){1'b0}},
                   head_muon};
    end
    bus_tile <= take ? 4'd0 : next_tile;
    bus_slot <= take ? '0 : next_slot;
  end

endmodule
