// ---------------------------------------------------------------------------
// tkmu_output.sv : winner sequence and output beats
// ---------------------------------------------------------------------------

module tkmu_output
  import tkmu_pkg::*;
#(
  parameter int ENTRY_WIDTH = 24,
  parameter int LIST        = 8,
  parameter int SLOT_WIDTH  = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             mark,
  input  logic [LIST-1:0][ENTRY_WIDTH-1:0] best,
  input  logic [TAG_WIDTH-1:0]             result_tag,

  output logic                             request,
  output logic [3:0]                       request_tile,
  output logic [SLOT_WIDTH-1:0]            request_slot,
  input  logic [1:0][RESULT_WIDTH-1:0]     half_word,

  output logic                             out_valid,
  output logic                             out_last,
  output logic [WORD_WIDTH-1:0]            out_data
);

  localparam int INDEX_BITS = ENTRY_WIDTH - 1 - PT_WIDTH - QUALITY_WIDTH;

  // ------------------------------------------------------------------------
  // Winner sequence
  // ------------------------------------------------------------------------

  logic [LIST-2:0][INDEX_BITS:0] queue;
  logic [3:0]                    remaining;
  logic [TAG_WIDTH-1:0]          tag;
  logic [INDEX_BITS:0]           head;
  logic                          sending;

  // Each queue word is {present, index}
  assign sending = remaining != '0;
  assign head    = mark ? {best[0][ENTRY_WIDTH-1], best[0][INDEX_BITS-1:0]} : queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (mark) begin
      remaining <= 4'(LIST - 1);
    end else if (sending) begin
      remaining <= remaining - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      tag <= result_tag;
      for (int place = 0; place < LIST - 1; place++) begin
        queue[place] <= {best[place + 1][ENTRY_WIDTH-1], best[place + 1][INDEX_BITS-1:0]};
      end
    end else begin
      for (int place = 0; place < LIST - 2; place++) begin
        queue[place] <= queue[place + 1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Requests to the result bus
  // ------------------------------------------------------------------------

  logic                  request_last;
  logic                  request_present;
  logic [INDEX_BITS-1:0] request_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request      <= 1'b0;
      request_last <= 1'b0;
    end else begin
      request      <= mark | sending;
      request_last <= ~mark & (remaining == 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    request_present <= head[INDEX_BITS];
    request_index   <= head[INDEX_BITS-1:0];
    request_tile    <= 4'(head[INDEX_BITS-1:0] / INDEX_BITS'(SLOTS));
    request_slot    <= SLOT_WIDTH'(head[INDEX_BITS-1:0] % INDEX_BITS'(SLOTS));
  end

  // ------------------------------------------------------------------------
  // Markers through the bus
  // ------------------------------------------------------------------------

  logic [1:0]                 beat_valid;
  logic [1:0]                 beat_last;
  logic [1:0]                 beat_present;
  logic [1:0][INDEX_BITS-1:0] beat_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_last  <= '0;
    end else begin
      beat_valid <= {beat_valid[0], request};
      beat_last  <= {beat_last[0], request_last};
    end
  end

  always_ff @(posedge clk) begin
    beat_present <= {beat_present[0], request_present};
    beat_index   <= {beat_index[0], request_index};
  end

  // ------------------------------------------------------------------------
  // Beat format and output registers
  // ------------------------------------------------------------------------

  logic [RESULT_WIDTH-1:0] word;
  logic [WORD_WIDTH-1:0]   formatted;
  logic                    formatted_valid;
  logic                    formatted_last;
  logic [WORD_WIDTH-1:0]   beat;

  assign word = half_word[0] | half_word[1];

  always_comb begin
    beat = '0;
    beat[TAG_LSB +: TAG_WIDTH] = tag;
    if (beat_present[1]) begin
      beat[QUALITY_LSB +: QUALITY_WIDTH]       = word[RESULT_QUALITY_LSB +: QUALITY_WIDTH];
      beat[OUT_PRESENT_BIT]                    = 1'b1;
      beat[OUT_ISO_REL_BIT]                    = word[RESULT_ISO_REL_BIT];
      beat[OUT_ISO_ABS_BIT]                    = word[RESULT_ISO_ABS_BIT];
      beat[OUT_MATCHED_BIT]                    = word[RESULT_MATCHED_BIT];
      beat[OUT_INDEX_LSB +: OUT_INDEX_WIDTH]   = OUT_INDEX_WIDTH'(beat_index[1]);
      beat[ETA_LSB + ETA_WIDTH - 1:0]          = word[ETA_LSB + ETA_WIDTH - 1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formatted_valid <= 1'b0;
      formatted_last  <= 1'b0;
    end else begin
      formatted_valid <= beat_valid[1];
      formatted_last  <= beat_last[1];
    end
  end

  always_ff @(posedge clk) begin
    formatted <= beat;
  end

  // The pin registers take a plain copy, so they can run on an early
  // clock tap within the output budget
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= formatted_valid;
      out_last  <= formatted_last;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= formatted;
  end

endmodule
