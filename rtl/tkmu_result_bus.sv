// ---------------------------------------------------------------------------
// tkmu_result_bus.sv : read of winner result words by index
// ---------------------------------------------------------------------------

module tkmu_result_bus
  import tkmu_pkg::*;
#(
  parameter int SLOT_WIDTH = 1
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic                                       request,
  input  logic [3:0]                                 request_tile,
  input  logic [SLOT_WIDTH-1:0]                      request_slot,

  input  logic [TILES-1:0][SLOTS*RESULT_WIDTH-1:0]   res_word,

  output logic [1:0][RESULT_WIDTH-1:0]               half_word
);

  localparam int PAIRS = TILES / 2;

  // ------------------------------------------------------------------------
  // Pair registers beside the tiles
  // ------------------------------------------------------------------------

  logic [PAIRS-1:0]                   hit;
  logic [PAIRS-1:0][RESULT_WIDTH-1:0] pair_word;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic                    select;
    logic                    word_clk;
    logic [RESULT_WIDTH-1:0] chosen;
    logic [RESULT_WIDTH-1:0] held;

    assign select = request & (request_tile[3:1] == 3'(pair));

    always_comb begin
      chosen = '0;
      for (int tile = 0; tile < 2; tile++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (request_tile[0] == tile[0] && int'(request_slot) == slot) begin
            chosen = res_word[2 * pair + tile][slot*RESULT_WIDTH +: RESULT_WIDTH];
          end
        end
      end
    end

    tkmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (select),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= chosen;
    end

    assign pair_word[pair] = held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit[pair] <= 1'b0;
      end else begin
        hit[pair] <= select;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Half registers at the centre
  // ------------------------------------------------------------------------

  logic [1:0][RESULT_WIDTH-1:0] gathered;

  always_comb begin
    gathered = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (hit[pair]) begin
        gathered[pair / (PAIRS / 2)] = gathered[pair / (PAIRS / 2)] | pair_word[pair];
      end
    end
  end

  always_ff @(posedge clk) begin
    half_word <= gathered;
  end

endmodule
