// ---------------------------------------------------------------------------
// tkmu_reset_pipe.sv : reset distribution and beat accept timing
// ---------------------------------------------------------------------------

module tkmu_reset_pipe
  import tkmu_pkg::*;
#(
  parameter int SOUTH_COPIES = 1,
  parameter int NORTH_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // One copy for each group of control registers, to keep fan-out low
  output logic [SOUTH_COPIES-1:0] south_rst_n,
  output logic [NORTH_COPIES-1:0] north_rst_n,
  output logic [TILES-1:0]        tile_rst_n,
  output logic                    south_accept,
  output logic                    north_accept,
  output logic                    ready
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
  logic       west_ready;
  logic       west_accept;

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

  // The ready flag runs one register ahead of the accept flag, because it
  // has one more register to pass on its way to the pin
  always_ff @(posedge clk) begin
    west_ready  <= pin_rst_n & (count >= 4'(ACCEPT_COUNT - 1));
    west_accept <= west_ready;
  end

  // ------------------------------------------------------------------------
  // Centre of the south band
  // ------------------------------------------------------------------------

  logic centre_rst_n;
  logic centre_accept;

  always_ff @(posedge clk) begin
    centre_rst_n  <= pin_rst_n;
    centre_accept <= west_accept;
    ready         <= west_ready;
  end

  // ------------------------------------------------------------------------
  // Unit and tile copies
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    south_rst_n  <= {SOUTH_COPIES{centre_rst_n}};
    north_rst_n  <= {NORTH_COPIES{centre_rst_n}};
    tile_rst_n   <= {TILES{centre_rst_n}};
    south_accept <= centre_accept;
    north_accept <= centre_accept;
  end

endmodule
