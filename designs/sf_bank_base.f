// Bank partition as built in its base layers, with release 1.1's B4 and B5 stages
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
rtl/base/sf_bank_resolve.sv
rtl/base/sf_bank_update.sv
rtl/bank/sf_bank_init.sv
rtl/bank/sf_bank.sv
