// ---------------------------------------------------------------------------
// tkmu_status.sv : sticky error bits and ready flag
// ---------------------------------------------------------------------------

module tkmu_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ready,

  // One-cycle pulses, bit positions as on sts_err
  input  logic [7:0] south_error,
  input  logic [7:0] north_error,

  output logic       sts_ready,
  output logic [7:0] sts_err
);

  always_ff @(posedge clk) begin
    sts_ready <= ready;
  end

  // South pulses cross the band through one register
  logic [7:0] south_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_held <= '0;
      sts_err    <= '0;
    end else begin
      south_held <= south_error;
      sts_err    <= sts_err | south_held | north_error;
    end
  end

endmodule
