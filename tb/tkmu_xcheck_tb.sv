// ---------------------------------------------------------------------------
// tkmu_xcheck_tb.sv : four-state check of control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tkmu_xcheck_tb;

  localparam int POWER_UP_CYCLES = 4;
  localparam int CHECK_CYCLES    = 700;
  localparam int EVENT_START     = 20;
  localparam int REPORT_LIMIT    = 10;

  logic        clk;
  logic        rst_n;
  logic        sector_valid [8];
  logic        sector_last  [8];
  logic [63:0] sector_data  [8];
  logic        mu_valid;
  logic        mu_last;
  logic [63:0] mu_data;
  wire         out_valid;
  wire         out_last;
  wire  [63:0] out_data;
  wire         sts_ready;
  wire  [7:0]  sts_err;

  tkmu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (),
    .sec0_valid (sector_valid[0]),
    .sec0_last  (sector_last[0]),
    .sec0_data  (sector_data[0]),
    .sec1_valid (sector_valid[1]),
    .sec1_last  (sector_last[1]),
    .sec1_data  (sector_data[1]),
    .sec2_valid (sector_valid[2]),
    .sec2_last  (sector_last[2]),
    .sec2_data  (sector_data[2]),
    .sec3_valid (sector_valid[3]),
    .sec3_last  (sector_last[3]),
    .sec3_data  (sector_data[3]),
    .sec4_valid (sector_valid[4]),
    .sec4_last  (sector_last[4]),
    .sec4_data  (sector_data[4]),
    .sec5_valid (sector_valid[5]),
    .sec5_last  (sector_last[5]),
    .sec5_data  (sector_data[5]),
    .sec6_valid (sector_valid[6]),
    .sec6_last  (sector_last[6]),
    .sec6_data  (sector_data[6]),
    .sec7_valid (sector_valid[7]),
    .sec7_last  (sector_last[7]),
    .sec7_data  (sector_data[7]),
    .mu_valid   (mu_valid),
    .mu_last    (mu_last),
    .mu_data    (mu_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_data   (out_data),
    .sts_ready  (sts_ready),
    .sts_err    (sts_err)
  );

  // -------------------------------------------------------------------------
  // Words of the one event
  // -------------------------------------------------------------------------
  localparam logic [63:0] FIRST = 64'd1 << 58;
  localparam logic [63:0] TRACK = (64'd3 << 50) | (64'd100 << 28) | (64'd2000 << 15) | 64'd200;
  localparam logic [63:0] MUON  = (64'd9 << 50) | (64'd100 << 28) | (64'd2000 << 15) | 64'd220;

  // eta_win 40, phi_win 48, w_eta 3, w_phi 2, curv_w 4; cone_r2 22500, z0_win 10; iso_thr 24, iso_r 10
  localparam logic [63:0] CONFIG [3] = '{
    (64'd1 << 63) | FIRST | (64'd0 << 52) | (64'd4 << 26) | (64'd2 << 22) | (64'd3 << 18) | (64'd48 << 9) | 64'd40,
    (64'd1 << 63) | (64'd1 << 52) | (64'd10 << 19) | 64'd22500,
    (64'd1 << 63) | (64'd2 << 52) | (64'd10 << 16) | 64'd24
  };

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  int reset_cycles;
  int cycle;
  int unknown;
  int beats;
  int present;

  initial begin
    clk = 1'b0;
    forever begin
      #0.347 clk = 1'b1;
      #0.346 clk = 1'b0;
    end
  end

  task automatic idle_lanes();
    for (int sector = 0; sector < 8; sector++) begin
      sector_valid[sector] = 1'b0;
      sector_last[sector] = 1'b0;
      sector_data[sector] = '0;
    end
    mu_valid = 1'b0;
    mu_last = 1'b0;
    mu_data = '0;
  endtask

  // Beats of the event, counted from the first cycle with rst_n high
  task automatic drive(input int local_cycle);
    idle_lanes();
    if (local_cycle >= EVENT_START && local_cycle < EVENT_START + 3) begin
      mu_valid = 1'b1;
      mu_last = local_cycle == EVENT_START + 2;
      mu_data = CONFIG[local_cycle - EVENT_START];
    end
    if (local_cycle == EVENT_START + 10) begin
      for (int sector = 0; sector < 8; sector++) begin
        sector_valid[sector] = 1'b1;
        sector_last[sector] = 1'b1;
        sector_data[sector] = TRACK | FIRST | (64'(sector) << 15);
      end
      mu_valid = 1'b1;
      mu_last = 1'b1;
      mu_data = MUON | FIRST;
    end
  endtask

  initial begin
    reset_cycles = 16;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    unknown = 0;
    beats = 0;
    present = 0;

    // Power-up with an unknown reset pin, then reset
    rst_n = 1'bx;
    idle_lanes();
    repeat (POWER_UP_CYCLES) @(posedge clk);
    #0.17 rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    #0.17 rst_n = 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      drive(cycle);
      @(negedge clk);
      if ($isunknown({out_valid, out_last, sts_ready, sts_err})) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("cycle %0d: out_valid %b out_last %b sts_ready %b sts_err %b",
                   cycle, out_valid, out_last, sts_ready, sts_err);
        end
      end else if (out_valid) begin
        beats++;
        if ($isunknown(out_data)) begin
          unknown++;
          $display("cycle %0d: out_data %h", cycle, out_data);
        end else if (out_data[48]) begin
          present++;
        end
      end
      @(posedge clk);
      #0.17;
    end

    $display("reset %0d cycles: %0d cycles with an unknown output, %0d beats, %0d present",
             reset_cycles, unknown, beats, present);
    if (unknown == 0 && beats == 8 && present == 1 && sts_err == 8'h00) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
