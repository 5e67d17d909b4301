// ---------------------------------------------------------------------------
// tkmu_stress_tb.sv : random rule-breaking lane traffic
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tkmu_stress_tb;
  import tkmu_pkg::*;

  localparam int SCAN_PORTS = TILES * TILE_CHAINS + TOP_CHAINS;
  localparam int FIFO_BOUND = TILES * SLOTS + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // ------------------------------------------------------------------------
  // Block
  // ------------------------------------------------------------------------

  logic [7:0]                  sector_valid;
  logic [7:0]                  sector_last;
  logic [7:0][WORD_WIDTH-1:0]  sector_data;
  logic                        mu_valid;
  logic                        mu_last;
  logic [WORD_WIDTH-1:0]       mu_data;
  logic                        out_valid;
  logic                        out_last;
  logic [WORD_WIDTH-1:0]       out_data;
  logic                        sts_ready;
  logic [7:0]                  sts_err;
  logic [SCAN_PORTS-1:0]       scan_out;

  tkmu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .sec0_valid (sector_valid[0]), .sec0_last (sector_last[0]), .sec0_data (sector_data[0]),
    .sec1_valid (sector_valid[1]), .sec1_last (sector_last[1]), .sec1_data (sector_data[1]),
    .sec2_valid (sector_valid[2]), .sec2_last (sector_last[2]), .sec2_data (sector_data[2]),
    .sec3_valid (sector_valid[3]), .sec3_last (sector_last[3]), .sec3_data (sector_data[3]),
    .sec4_valid (sector_valid[4]), .sec4_last (sector_last[4]), .sec4_data (sector_data[4]),
    .sec5_valid (sector_valid[5]), .sec5_last (sector_last[5]), .sec5_data (sector_data[5]),
    .sec6_valid (sector_valid[6]), .sec6_last (sector_last[6]), .sec6_data (sector_data[6]),
    .sec7_valid (sector_valid[7]), .sec7_last (sector_last[7]), .sec7_data (sector_data[7]),
    .mu_valid   (mu_valid),
    .mu_last    (mu_last),
    .mu_data    (mu_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_data   (out_data),
    .sts_ready  (sts_ready),
    .sts_err    (sts_err)
  );

  // ------------------------------------------------------------------------
  // FIFO bound
  // ------------------------------------------------------------------------

  // The RTL asserts that no word finds the FIFO full. The bench holds it to
  // the tighter bound of the specification, one whole frame and one word.
  int words;
  int most_words = 0;
  int failures = 0;

  assign words = int'(dut.u_fifo.fill) + int'(dut.u_fifo.head_valid);

  always @(posedge clk) begin
    if (rst_n) begin
      most_words = words > most_words ? words : most_words;
      if (words > FIFO_BOUND) begin
        $error("FIFO holds %0d words, bound %0d", words, FIFO_BOUND);
        failures++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------------

  // rising: muon frames of rising tags back to back, 1 to 20 muons, many
  //         events losing a sector frame
  // mixed:  as rising, with one tag in ten random and pauses between frames
  // spaced: as mixed, with pauses of up to 300 cycles
  // chaos:  random beats of nearby tags on every lane
  string       traffic;
  int unsigned seed;
  int          cycles;

  int                   muons_left = 0;
  int                   pause = 0;
  logic                 muon_first = 1'b0;
  logic [TAG_WIDTH-1:0] muon_tag;
  logic [TAG_WIDTH-1:0] next_tag = '0;
  int                   tracks_left [8];
  int                   track_wait [8];
  logic                 track_first [8];

  function automatic logic [WORD_WIDTH-1:0] lane_word(logic [TAG_WIDTH-1:0] tag, logic first, logic empty);
    logic [WORD_WIDTH-1:0] word;
    word = {$urandom, $urandom};
    word[CONFIG_BIT]             = 1'b0;
    word[62:60]                  = '0;
    word[TAG_LSB +: TAG_WIDTH]   = tag;
    word[FIRST_BIT]              = first;
    word[EMPTY_BIT]              = empty;
    return word;
  endfunction

  task automatic start_event();
    muons_left = 1 + $urandom % 20;
    muon_tag   = (traffic == "rising" || $urandom % 10 != 0) ? next_tag : TAG_WIDTH'($urandom);
    next_tag   = muon_tag + 1'b1;
    muon_first = 1'b1;
    for (int sector = 0; sector < 8; sector++) begin
      tracks_left[sector] = $urandom % 4 == 0 ? 0 : 1 + $urandom % 3;
      track_wait[sector]  = $urandom % 40;
      track_first[sector] = 1'b1;
    end
    if ($urandom % 3 == 0) begin
      tracks_left[$urandom % 8] = 0;
    end
  endtask

  task automatic muon_beat();
    mu_valid = 1'b0;
    mu_last  = 1'b0;
    if (muons_left == 0 && pause > 0) begin
      pause--;
    end else if (muons_left == 0 && $urandom % 20 == 0) begin
      mu_valid = 1'b1;
      mu_last  = 1'b1;
      mu_data  = {1'b1, 63'({$urandom, $urandom})};
      mu_data[FIRST_BIT] = 1'b1;
    end else if (muons_left == 0) begin
      start_event();
    end
    if (muons_left > 0 && (muon_first || $urandom % 8 != 0)) begin
      mu_valid = 1'b1;
      mu_data  = lane_word(muon_tag, muon_first, muon_first && $urandom % 50 == 0);
      mu_last  = muons_left == 1 || mu_data[EMPTY_BIT];
      if (!muon_first && $urandom % 60 == 0) begin
        mu_data[FIRST_BIT] = 1'b1;
      end
      muon_first = 1'b0;
      muons_left = mu_last ? 0 : muons_left - 1;
      if (mu_last) begin
        if (traffic == "spaced") begin
          pause = $urandom % 300;
        end else if (traffic == "mixed") begin
          pause = $urandom % 4 == 0 ? $urandom % 30 : 0;
        end
      end
    end
  endtask

  task automatic track_beats();
    for (int sector = 0; sector < 8; sector++) begin
      sector_valid[sector] = 1'b0;
      sector_last[sector]  = 1'b0;
      if (tracks_left[sector] > 0) begin
        if (track_wait[sector] > 0) begin
          track_wait[sector]--;
        end else begin
          sector_valid[sector] = 1'b1;
          sector_data[sector]  = lane_word(muon_tag, track_first[sector], 1'b0);
          sector_last[sector]  = tracks_left[sector] == 1;
          track_first[sector]  = 1'b0;
          tracks_left[sector]--;
        end
      end
    end
  endtask

  task automatic chaos_beats(int cycle);
    logic [TAG_WIDTH-1:0] base;
    base     = TAG_WIDTH'(cycle / 200);
    mu_valid = $urandom % 3 == 0;
    mu_last  = $urandom % 6 == 0;
    mu_data  = lane_word(base + TAG_WIDTH'($urandom % 4), $urandom % 5 == 0, $urandom % 40 == 0);
    mu_data[CONFIG_BIT] = $urandom % 30 == 0;
    for (int sector = 0; sector < 8; sector++) begin
      sector_valid[sector] = $urandom % 3 == 0;
      sector_last[sector]  = $urandom % 3 == 0;
      sector_data[sector]  = lane_word(base + TAG_WIDTH'($urandom % 4), $urandom % 4 == 0, 1'b0);
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("traffic=%s", traffic)) traffic = "rising";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!(traffic inside {"rising", "mixed", "spaced", "chaos"})) begin
      $fatal(1, "unknown traffic %s", traffic);
    end
    void'($urandom(seed));
    sector_valid = '0;
    sector_last  = '0;
    sector_data  = '0;
    mu_valid     = 1'b0;
    mu_last      = 1'b0;
    mu_data      = '0;
    for (int sector = 0; sector < 8; sector++) begin
      tracks_left[sector] = 0;
    end

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (traffic == "chaos") begin
        chaos_beats(cycle);
      end else begin
        muon_beat();
        track_beats();
      end
      if ($urandom % 20000 == 0) begin
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
      end
    end

    $display("FIGURE traffic=%s seed=%0d cycles=%0d sts_err=%02x most_words=%0d", traffic, seed, cycles, sts_err, most_words);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d cycles over the FIFO bound", failures);
    end
    $finish;
  end

endmodule
