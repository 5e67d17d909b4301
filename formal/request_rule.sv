// ---------------------------------------------------------------------------
// request_rule.sv : result bus request only after a res_done
// ---------------------------------------------------------------------------

// seen is 1 once the tile gave res_done in an earlier cycle and its rst_n
// has stayed at 1 since that cycle. A res_done in reset does not count.
module request_rule (
  input  logic clk,
  input  logic tile_rst_n,
  input  logic res_done,
  input  logic request,
  output logic bad
);

  logic seen;

  always_ff @(posedge clk) begin
    seen <= tile_rst_n && (seen || res_done);
  end

  assign bad = request && !seen;

endmodule
