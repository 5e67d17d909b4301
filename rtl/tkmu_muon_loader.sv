// ---------------------------------------------------------------------------
// tkmu_muon_loader.sv : muon loads, swaps and configuration writes
// ---------------------------------------------------------------------------

module tkmu_muon_loader
  import tkmu_pkg::*;
#(
  parameter int QUEUE_WIDTH = 50,
  parameter int SLOT_WIDTH  = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          head_valid,
  input  logic [QUEUE_WIDTH-1:0]        head_entry,
  output logic                          pop,

  input  logic [1:0]                    bank_live,
  input  logic [1:0][TAG_WIDTH-1:0]     bank_tag,
  input  logic [1:0]                    bank_dropped,

  input  logic                          command_cfg,
  input  logic [CFG_ADDRESS_WIDTH-1:0]  command_address,
  input  logic                          command_swap,
  input  logic [CFG_MATCH_WIDTH-1:0]    command_value,

  output logic                          owner_valid,
  output logic                          owner_bank,
  output logic [TAG_WIDTH-1:0]          owner_tag,
  output logic [5:0]                    owner_loaded,

  output logic                          bus_load,
  output logic [3:0]                    bus_tile,
  output logic [SLOT_WIDTH-1:0]         bus_slot,
  output logic [WORD_WIDTH-1:0]         bus_data,
  output logic                          bus_cfg,
  output logic                          bus_swap,
  output logic                          bus_clr
);

  localparam int MUONS = TILES * SLOTS;
  localparam int MUON  = ETA_LSB + ETA_WIDTH;

  // ------------------------------------------------------------------------
  // Head of the queue
  // ------------------------------------------------------------------------

  logic                     head_empty;
  logic                     head_first;
  logic [TAG_WIDTH-1:0]     head_tag;
  logic [QUALITY_WIDTH-1:0] head_quality;
  logic [MUON-1:0]          head_muon;
  logic                     head_alive;
  logic                     owner_match;
  logic                     owner_dropped;
  logic                     owner_gone;

  assign head_empty   = head_entry[QUEUE_WIDTH-1];
  assign head_first   = head_entry[QUEUE_WIDTH-2];
  assign head_tag     = head_entry[MUON + QUALITY_WIDTH +: TAG_WIDTH];
  assign head_quality = head_entry[MUON +: QUALITY_WIDTH];
  assign head_muon    = head_entry[MUON-1:0];
  assign head_alive   = bank_live[head_tag[0]] & (bank_tag[head_tag[0]] == head_tag);
  assign owner_match  = owner_valid & (head_tag == owner_tag) & (owner_loaded != 6'(MUONS));

  // A dropped owner is caught by its pulse as well, because the bank can
  // take the same tag again one cycle later
  assign owner_gone = owner_valid & (owner_dropped | bank_dropped[owner_bank] |
                                     ~bank_live[owner_bank] | (bank_tag[owner_bank] != owner_tag));

  // ------------------------------------------------------------------------
  // Choice of the bus operation
  // ------------------------------------------------------------------------

  logic take;
  logic load;
  logic discard;
  logic idle;

  assign idle    = ~command_cfg & ~command_swap & ~owner_gone;
  assign take    = idle & head_valid & head_first & head_alive & ~owner_valid;
  assign load    = idle & head_valid & ((take & ~head_empty) | (~head_first & owner_match));
  assign discard = idle & head_valid & ((head_first & ~head_alive) | (~head_first & ~owner_match));
  assign pop     = take | load | discard;

  // ------------------------------------------------------------------------
  // Owner of the next registers
  // ------------------------------------------------------------------------

  logic [3:0]            next_tile;
  logic [SLOT_WIDTH-1:0] next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid   <= 1'b0;
      owner_dropped <= 1'b0;
    end else begin
      if (command_swap || (owner_gone && !command_cfg)) begin
        owner_valid <= 1'b0;
      end else if (take) begin
        owner_valid <= 1'b1;
      end
      if (!owner_valid || (owner_gone && !command_cfg && !command_swap)) begin
        owner_dropped <= 1'b0;
      end else if (bank_dropped[owner_bank]) begin
        owner_dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      owner_bank   <= head_tag[0];
      owner_tag    <= head_tag;
      owner_loaded <= 6'(load);
      next_tile    <= SLOTS == 1 ? 4'd1 : 4'd0;
      next_slot    <= SLOT_WIDTH'(SLOTS > 1);
    end else if (load) begin
      owner_loaded <= owner_loaded + 6'd1;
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
      bus_data <= {{(WORD_WIDTH - CFG_ADDRESS_LSB - CFG_ADDRESS_WIDTH){1'b0}}, command_address,
                   {(CFG_ADDRESS_LSB - CFG_MATCH_WIDTH){1'b0}}, command_value};
    end else begin
      bus_data <= {{(WORD_WIDTH - TAG_LSB - TAG_WIDTH){1'b0}}, head_tag, head_quality,
                   {(QUALITY_LSB - MUON){1'b0}}, head_muon};
    end
    bus_tile <= take ? 4'd0 : next_tile;
    bus_slot <= take ? '0 : next_slot;
  end

endmodule
