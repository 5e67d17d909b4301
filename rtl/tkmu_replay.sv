// ---------------------------------------------------------------------------
// tkmu_replay.sv : replay sequence, SRAM reads and advance enable
// ---------------------------------------------------------------------------

module tkmu_replay
  import tkmu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [1:0]                      bank_ready,
  input  logic [1:0][TAG_WIDTH-1:0]       bank_tag,
  input  logic [1:0][7:0][6:0]            sector_count,
  output logic [1:0]                      replay_start,
  output logic [1:0]                      replay_free,

  // Owner of the next muon registers
  input  logic                            owner_valid,
  input  logic [TAG_WIDTH-1:0]            owner_tag,
  input  logic                            owner_complete,

  output logic                            command_cfg,
  output logic [CFG_ADDRESS_WIDTH-1:0]    command_address,
  output logic                            command_swap,
  output logic                            command_bank,

  output logic                            read_low,
  output logic                            read_high,
  output logic [6:0]                      read_address,

  output logic                            group_load,
  output logic [LANES-1:0]                group_valid,
  output logic                            group_high,
  output logic [5:0]                      group_position,
  output logic                            group_pass,
  output logic                            group_last,

  output logic [TILES-1:0]                adv,
  output logic [TAG_WIDTH-1:0]            result_tag
);

  // ------------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------------

  // Steps 0 to 2 write the configuration and step 3 swaps the muons. Group
  // slot g is read at step GROUP_STEP + g and captured by R3 four edges
  // later, so slot 0 reaches the tiles two cycles after they swap.
  localparam int PASS_SLOTS   = 128;
  localparam int GAP_SLOTS    = TILE_R3_TO_LOOP - 1;
  localparam int DRAIN_SLOTS  = TILE_R3_TO_LOOP + TILE_LOOP_TO_RESULT;
  localparam int ISO_SLOT     = PASS_SLOTS + GAP_SLOTS;
  localparam int READ_SLOTS   = ISO_SLOT + PASS_SLOTS;
  localparam int SWAP_STEP    = 3;
  localparam int GROUP_STEP   = 4;
  localparam int LAST_STEP    = GROUP_STEP + READ_SLOTS + DRAIN_SLOTS - 1;
  localparam int FREE_STEP    = GROUP_STEP + READ_SLOTS;

  logic                 running;
  logic [9:0]           step;
  logic                 bank;
  logic [TAG_WIDTH-1:0] tag;

  // ------------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------------

  // Of two ready banks the older goes first, and only once the next
  // registers hold its whole muon frame
  logic [1:0] can_start;
  logic       start;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      logic [TAG_WIDTH-1:0] distance;
      distance         = bank_tag[index] - bank_tag[1 - index];
      can_start[index] = bank_ready[index] & ~(bank_ready[1 - index] & (distance >= 4'd1) & (distance <= 4'd7)) &
                         owner_valid & owner_complete & (owner_tag == bank_tag[index]);
    end
  end

  assign start = ~running & (|can_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      step         <= '0;
      replay_start <= '0;
    end else begin
      replay_start <= {start & can_start[1], start & ~can_start[1]};
      if (start) begin
        running <= 1'b1;
        step    <= '0;
      end else if (running) begin
        running <= step != 10'(LAST_STEP);
        step    <= step + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank <= can_start[1];
      tag  <= bank_tag[can_start[1]];
    end
  end

  // ------------------------------------------------------------------------
  // Group slot
  // ------------------------------------------------------------------------

  // The slot state is kept in registers, set one step ahead, so that the
  // read and valid logic starts from flops
  logic       in_slots;
  logic       in_iso;
  logic       reading;
  logic [6:0] pass_slot;
  logic [5:0] position;
  logic       high;

  assign position = pass_slot[6:1];
  assign high     = pass_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_slots <= 1'b0;
      in_iso   <= 1'b0;
      reading  <= 1'b0;
    end else if (!running || step == 10'(LAST_STEP)) begin
      in_slots <= 1'b0;
      in_iso   <= 1'b0;
      reading  <= 1'b0;
    end else if (step == 10'(GROUP_STEP - 1)) begin
      in_slots <= 1'b1;
      reading  <= 1'b1;
    end else if (step == 10'(GROUP_STEP + ISO_SLOT - 1)) begin
      in_iso   <= 1'b1;
      reading  <= 1'b1;
    end else if (pass_slot == 7'(PASS_SLOTS - 1)) begin
      reading  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 10'(GROUP_STEP - 1) || step == 10'(GROUP_STEP + ISO_SLOT - 1)) begin
      pass_slot <= '0;
    end else if (reading) begin
      pass_slot <= pass_slot + 7'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Muon and configuration commands
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_cfg  <= 1'b0;
      command_swap <= 1'b0;
    end else begin
      command_cfg  <= running & (step < 10'(SWAP_STEP));
      command_swap <= running & (step == 10'(SWAP_STEP));
    end
  end

  always_ff @(posedge clk) begin
    command_address <= step[CFG_ADDRESS_WIDTH-1:0];
    command_bank    <= bank;
  end

  // ------------------------------------------------------------------------
  // Reads and group markers
  // ------------------------------------------------------------------------

  logic [LANES-1:0] valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      valid[lane] = {1'b0, position} < sector_count[bank][{high, 2'(lane)}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_low    <= 1'b0;
      read_high   <= 1'b0;
      group_load  <= 1'b0;
      group_valid <= '0;
      group_pass  <= 1'b0;
      group_last  <= 1'b0;
      replay_free <= '0;
    end else begin
      read_low    <= reading & ~high;
      read_high   <= reading & high;
      group_load  <= reading;
      group_valid <= reading ? valid : '0;
      group_pass  <= in_iso;
      group_last  <= reading & in_iso & (pass_slot == 7'(PASS_SLOTS - 1));
      replay_free <= {2{running & (step == 10'(FREE_STEP))}} & {bank, ~bank};
    end
  end

  always_ff @(posedge clk) begin
    read_address   <= {bank, position};
    group_high     <= high;
    group_position <= position;
  end

  // ------------------------------------------------------------------------
  // Advance enable
  // ------------------------------------------------------------------------

  // The tile registers reset to 1 so that every gated tile register sees
  // the reset. The early stages line adv up with R3, four edges after the
  // read.
  logic adv_slot;
  logic adv_delay;
  logic adv_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv_slot  <= 1'b0;
      adv_delay <= 1'b0;
      adv_early <= 1'b0;
      adv       <= '1;
    end else begin
      adv_slot  <= in_slots;
      adv_delay <= adv_slot;
      adv_early <= adv_delay;
      adv       <= {TILES{adv_early}};
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 10'(LAST_STEP)) begin
      result_tag <= tag;
    end
  end

endmodule
