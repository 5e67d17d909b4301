// ---------------------------------------------------------------------------
// tkmu_muon_lane.sv : muon lane with in-band configuration words
// ---------------------------------------------------------------------------

module tkmu_muon_lane
  import tkmu_pkg::*;
#(
  parameter int QUEUE_WIDTH = 50
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          accept,

  input  logic                          mu_valid,
  input  logic                          mu_last,
  input  logic [WORD_WIDTH-1:0]         mu_data,

  // Frame events to the collection controller
  output logic                          event_start,
  output logic                          event_end,
  output logic [TAG_WIDTH-1:0]          event_tag,
  output logic [6:0]                    event_count,
  output logic                          error_overlong,
  output logic                          error_frame,
  output logic                          error_config,
  input  logic                          write_ok,

  output logic                          cfg_write,
  output logic [CFG_ADDRESS_WIDTH-1:0]  cfg_address,
  output logic [CFG_MATCH_WIDTH-1:0]    cfg_value,

  output logic                          fifo_push,
  output logic [QUEUE_WIDTH-1:0]        fifo_entry,
  output logic                          snapshot_take,
  output logic                          snapshot_bank
);

  localparam int CAPACITY = TILES * SLOTS;
  localparam int MUON     = ETA_LSB + ETA_WIDTH;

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
      pin_valid <= mu_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_last <= mu_last;
    pin_data <= mu_data;
  end

  // ------------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------------

  logic                 beat;
  logic                 config_beat;
  logic                 muon_beat;
  logic                 first;
  logic                 empty;
  logic                 in_frame;
  logic                 in_packet;
  logic [TAG_WIDTH-1:0] frame_tag;
  logic [6:0]           position;
  logic                 start;
  logic                 more;
  logic                 stray;
  logic                 overlong;
  logic                 config_start;
  logic                 config_more;
  logic                 config_inside;

  assign beat          = pin_valid & accept;
  assign config_beat   = beat & pin_data[CONFIG_BIT];
  assign muon_beat     = beat & ~pin_data[CONFIG_BIT];
  assign first         = pin_data[FIRST_BIT];
  assign empty         = pin_data[EMPTY_BIT];
  assign start         = muon_beat & first;
  assign more          = muon_beat & ~first & in_frame;
  assign overlong      = more & (position == 7'(CAPACITY));
  assign config_inside = config_beat & in_frame;
  assign config_start  = config_beat & ~in_frame & first;
  assign config_more   = config_beat & ~in_frame & ~first & in_packet;
  assign stray         = beat & ~first & ~in_frame & ~(config_beat & in_packet);

  // Configuration words inside a muon frame are ignored and leave it open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame  <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      if (start) begin
        in_frame <= ~(pin_last | empty);
      end else if (more & pin_last) begin
        in_frame <= 1'b0;
      end
      if (start) begin
        in_packet <= 1'b0;
      end else if (config_start || config_more) begin
        in_packet <= ~pin_last;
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

  // The muon that fills the last slot waits in the event register until its
  // frame ends, and an overlong frame pushes it then with its last flag.
  // A frame therefore never takes more FIFO words than it has slots.
  logic                   fill_beat;
  logic                   holding;
  logic                   event_push;
  logic [QUEUE_WIDTH-1:0] event_entry;

  assign fill_beat = more & (position == 7'(CAPACITY - 1)) & ~pin_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_start    <= 1'b0;
      event_end      <= 1'b0;
      event_push     <= 1'b0;
      holding        <= 1'b0;
      error_overlong <= 1'b0;
      error_frame    <= 1'b0;
      error_config   <= 1'b0;
      cfg_write      <= 1'b0;
    end else begin
      event_start    <= start;
      event_end      <= (start & (pin_last | empty)) | (more & pin_last);
      // An empty frame pushes a marker that claims the next registers for
      // its event
      event_push     <= start | (more & ~overlong & ~fill_beat) | (holding & more & pin_last);
      error_overlong <= overlong;
      error_frame    <= stray | ((start | config_start) & (in_frame | in_packet));
      error_config   <= config_inside;
      cfg_write      <= config_start | config_more;
      if (start || (more && pin_last)) begin
        holding <= 1'b0;
      end else if (fill_beat) begin
        holding <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    event_tag   <= start ? pin_data[TAG_LSB +: TAG_WIDTH] : frame_tag;
    event_entry[QUEUE_WIDTH-1 -: 3] <= {pin_last | (start & empty), start & empty, start};
    if (start || !holding) begin
      event_entry[QUEUE_WIDTH-4:0] <= {start ? pin_data[TAG_LSB +: TAG_WIDTH] : frame_tag,
                                       pin_data[QUALITY_LSB +: QUALITY_WIDTH],
                                       pin_data[MUON-1:0]};
    end
    cfg_address <= pin_data[CFG_ADDRESS_LSB +: CFG_ADDRESS_WIDTH];
    cfg_value   <= pin_data[CFG_MATCH_WIDTH-1:0];
    if (start) begin
      event_count <= empty ? 7'd0 : 7'd1;
    end else begin
      event_count <= overlong ? 7'(CAPACITY) : position + 7'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Push stage
  // ------------------------------------------------------------------------

  logic                   held_push;
  logic                   held_start;
  logic                   held_bank;
  logic [QUEUE_WIDTH-1:0] held_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_push  <= 1'b0;
      held_start <= 1'b0;
    end else begin
      held_push  <= event_push;
      held_start <= event_start;
    end
  end

  always_ff @(posedge clk) begin
    held_bank  <= event_tag[0];
    held_entry <= event_entry;
  end

  assign fifo_push     = held_push & write_ok;
  assign fifo_entry    = held_entry;
  assign snapshot_take = held_start & write_ok;
  assign snapshot_bank = held_bank;

endmodule
