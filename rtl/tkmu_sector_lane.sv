// ---------------------------------------------------------------------------
// tkmu_sector_lane.sv : sector input lane and bank write port
// ---------------------------------------------------------------------------

module tkmu_sector_lane
  import tkmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  accept,

  input  logic                  sec_valid,
  input  logic                  sec_last,
  input  logic [WORD_WIDTH-1:0] sec_data,

  // Frame events to the collection controller
  output logic                  event_start,
  output logic                  event_end,
  output logic [TAG_WIDTH-1:0]  event_tag,
  output logic [6:0]            event_count,
  output logic                  error_overlong,
  output logic                  error_frame,

  // Whether the beat now in the second stage belongs to a live frame
  input  logic                  write_ok,

  output logic                  sram_wen,
  output logic [6:0]            sram_waddr,
  output logic [WORD_WIDTH-1:0] sram_wdata
);

  localparam int FIELDS   = QUALITY_LSB + QUALITY_WIDTH;
  localparam int CAPACITY = 64;

  // ------------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------------

  logic                  pin_valid;
  logic                  pin_last;
  logic [WORD_WIDTH-1:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= sec_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_last <= sec_last;
    pin_data <= sec_data;
  end

  // ------------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------------

  logic                 beat;
  logic                 first;
  logic                 empty;
  logic                 in_frame;
  logic [TAG_WIDTH-1:0] frame_tag;
  logic [6:0]           position;
  logic                 start;
  logic                 more;
  logic                 stray;
  logic                 overlong;

  assign beat     = pin_valid & accept;
  assign first    = pin_data[FIRST_BIT];
  assign empty    = pin_data[EMPTY_BIT];
  assign start    = beat & first;
  assign more     = beat & ~first & in_frame;
  assign stray    = beat & ~first & ~in_frame;
  assign overlong = more & (position == 7'(CAPACITY));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else begin
      if (start) begin
        in_frame <= ~(pin_last | empty);
      end else if (more & pin_last) begin
        in_frame <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_tag <= pin_data[TAG_LSB +: TAG_WIDTH];
      position  <= 7'd1;
    end else if (more & ~overlong) begin
      position  <= position + 7'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Event register
  // ------------------------------------------------------------------------

  logic              event_write;
  logic [5:0]        event_address;
  logic [FIELDS-1:0] event_fields;

  // A first beat inside an open frame abandons it. Beats left over from a
  // frame cut by reset count as beats without first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_start    <= 1'b0;
      event_end      <= 1'b0;
      event_write    <= 1'b0;
      error_overlong <= 1'b0;
      error_frame    <= 1'b0;
    end else begin
      event_start    <= start;
      event_end      <= (start & (pin_last | empty)) | (more & pin_last);
      event_write    <= (start & ~empty) | (more & ~overlong);
      error_overlong <= overlong;
      error_frame    <= stray | (start & in_frame);
    end
  end

  always_ff @(posedge clk) begin
    event_tag     <= start ? pin_data[TAG_LSB +: TAG_WIDTH] : frame_tag;
    event_address <= start ? 6'd0 : position[5:0];
    event_fields  <= pin_data[FIELDS-1:0];
    if (start) begin
      event_count <= empty ? 7'd0 : 7'd1;
    end else begin
      event_count <= overlong ? 7'(CAPACITY) : position + 7'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Write stages
  // ------------------------------------------------------------------------

  logic              held_write;
  logic              held_bank;
  logic [5:0]        held_address;
  logic [FIELDS-1:0] held_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= 1'b0;
      sram_wen   <= 1'b0;
    end else begin
      held_write <= event_write;
      sram_wen   <= held_write & write_ok;
    end
  end

  always_ff @(posedge clk) begin
    held_bank    <= event_tag[0];
    held_address <= event_address;
    held_fields  <= event_fields;
    sram_waddr   <= {held_bank, held_address};
    sram_wdata   <= {{(WORD_WIDTH - FIELDS){1'b0}}, held_fields};
  end

endmodule
