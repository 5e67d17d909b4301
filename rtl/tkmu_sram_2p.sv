// ---------------------------------------------------------------------------
// tkmu_sram_2p.sv : track store of one sector, 128 x 64
// ---------------------------------------------------------------------------

module tkmu_sram_2p (
  input  logic        clk,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wclk      (clk),
    .wmask_in  ({64{1'b1}})
  );

endmodule
