// ---------------------------------------------------------------------------
// tkmu_config_store.sv : configuration shadow and per-bank snapshots
// ---------------------------------------------------------------------------

module tkmu_config_store
  import tkmu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         cfg_write,
  input  logic [CFG_ADDRESS_WIDTH-1:0] cfg_address,
  input  logic [CFG_MATCH_WIDTH-1:0]   cfg_value,

  input  logic                         snapshot_take,
  input  logic                         snapshot_bank,

  input  logic                         read_bank,
  input  logic [CFG_ADDRESS_WIDTH-1:0] read_address,
  output logic [CFG_MATCH_WIDTH-1:0]   read_value
);

  // ------------------------------------------------------------------------
  // Shadow
  // ------------------------------------------------------------------------

  logic [CFG_MATCH_WIDTH-1:0] shadow_match;
  logic [CFG_ISO_WIDTH-1:0]   shadow_iso;
  logic [CFG_THR_WIDTH-1:0]   shadow_thr;

  // Address 3 is reserved and its writes are ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_match <= '0;
      shadow_iso   <= '0;
      shadow_thr   <= '0;
    end else if (cfg_write) begin
      case (cfg_address)
        2'(CFG_MATCH) : shadow_match <= cfg_value;
        2'(CFG_ISO)   : shadow_iso   <= cfg_value[CFG_ISO_WIDTH-1:0];
        2'(CFG_THR)   : shadow_thr   <= cfg_value[CFG_THR_WIDTH-1:0];
        default       : ;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Snapshots
  // ------------------------------------------------------------------------

  logic [1:0][CFG_MATCH_WIDTH-1:0] snapshot_match;
  logic [1:0][CFG_ISO_WIDTH-1:0]   snapshot_iso;
  logic [1:0][CFG_THR_WIDTH-1:0]   snapshot_thr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_match <= '0;
      snapshot_iso   <= '0;
      snapshot_thr   <= '0;
    end else if (snapshot_take) begin
      snapshot_match[snapshot_bank] <= shadow_match;
      snapshot_iso[snapshot_bank]   <= shadow_iso;
      snapshot_thr[snapshot_bank]   <= shadow_thr;
    end
  end

  always_comb begin
    case (read_address)
      2'(CFG_MATCH) : read_value = snapshot_match[read_bank];
      2'(CFG_ISO)   : read_value = CFG_MATCH_WIDTH'(snapshot_iso[read_bank]);
      default       : read_value = CFG_MATCH_WIDTH'(snapshot_thr[read_bank]);
    endcase
  end

endmodule
