// ---------------------------------------------------------------------------
// tkmu_reset_pipe.sv : reset distribution and beat accept timing
// ---------------------------------------------------------------------------

module tkmu_reset_pipe
  import tkmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  output logic             south_rst_n,
  output logic             north_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic             south_accept,
  output logic             north_accept,
  output logic             ready_early
);

  // Registers here carry the reset itself and have none of their own.
  // Every final copy sits three registers after the pin, so all units and
  // tiles leave reset on the same edge.
  localparam int PIPE_DEPTH   = 3;
  localparam int ACCEPT_COUNT = RESET_ACCEPT_CYCLE - PIPE_DEPTH;

  // ------------------------------------------------------------------------
  // West end
  // ------------------------------------------------------------------------

  logic       pin_rst_n;
  logic [3:0] count;
  logic       count_done;
  logic       west_accept;

  assign count_done = count >= 4'(ACCEPT_COUNT);

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      count <= '0;
    end else if (count != '1) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    west_accept <= pin_rst_n & count_done;
    ready_early <= pin_rst_n & count_done;
  end

  // ------------------------------------------------------------------------
  // Centre of the south band
  // ------------------------------------------------------------------------

  logic centre_rst_n;
  logic centre_accept;

  always_ff @(posedge clk) begin
    centre_rst_n  <= pin_rst_n;
    centre_accept <= west_accept;
  end

  // ------------------------------------------------------------------------
  // Unit and tile copies
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    south_rst_n  <= centre_rst_n;
    north_rst_n  <= centre_rst_n;
    tile_rst_n   <= {TILES{centre_rst_n}};
    south_accept <= centre_accept;
    north_accept <= centre_accept;
  end

endmodule
