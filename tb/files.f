// ---------------------------------------------------------------------------
// files.f : RTL, models and testbench in compile order
// ---------------------------------------------------------------------------

rtl/tkmu_pkg.sv
rtl/tkmu.sv
rtl/tkmu_broadcast.sv
rtl/tkmu_clock_gate.sv
rtl/tkmu_collect.sv
rtl/tkmu_config_store.sv
rtl/tkmu_insert_stage.sv
rtl/tkmu_load_stage.sv
rtl/tkmu_merge.sv
rtl/tkmu_muon_fifo.sv
rtl/tkmu_muon_lane.sv
rtl/tkmu_muon_loader.sv
rtl/tkmu_output.sv
rtl/tkmu_replay.sv
rtl/tkmu_reset_pipe.sv
rtl/tkmu_result_bus.sv
rtl/tkmu_sector_lane.sv
rtl/tkmu_slot.sv
rtl/tkmu_slot_lane.sv
rtl/tkmu_sram_2p.sv
rtl/tkmu_status.sv
rtl/tkmu_tile.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeregfile_128x64.sv
tb/tkmu_tb.sv
