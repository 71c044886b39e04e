// Slice, with the partitions' sources for simulation; synthesis keeps the partitions as black boxes
rtl/sf_pkg.sv
rtl/common/sf_clock_gate.sv
rtl/common/sf_rf_128x64.sv
rtl/common/sf_sram_256x64.sv
rtl/common/sf_sram_64x256.sv
rtl/bank/sf_bank_ecc_encode.sv
rtl/bank/sf_bank_ecc_decode.sv
rtl/bank/sf_bank_first_one.sv
rtl/bank/sf_bank_entry_update.sv
rtl/bank/sf_bank_way.sv
rtl/bank/sf_bank_row_forward.sv
rtl/bank/sf_bank_history.sv
rtl/bank/sf_bank_write_queue.sv
rtl/bank/sf_bank_victims.sv
rtl/bank/sf_bank_resolve.sv
rtl/bank/sf_bank_update.sv
rtl/bank/sf_bank_init.sv
rtl/bank/sf_bank.sv
rtl/pred/sf_pred_lane.sv
rtl/pred/sf_pred.sv
rtl/top/sf_slice_fifo.sv
rtl/top/sf_slice_port.sv
rtl/top/sf_slice_bank_queue.sv
rtl/top/sf_slice_bank_port.sv
rtl/top/sf_slice_issue.sv
rtl/top/sf_slice_rsp_path.sv
rtl/top/sf_slice_bi_path.sv
rtl/top/sf_slice_config.sv
rtl/top/sf_slice.sv
