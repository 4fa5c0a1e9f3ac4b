rtl/rru_pkg.sv
rtl/rru_bank.sv
rtl/rru_bank_freelist.sv
rtl/rru_bank_lookup.sv
rtl/rru_bank_migseq.sv
rtl/rru_bank_table.sv
rtl/rru_bank_tracker.sv
rtl/rru_cfg.sv
rtl/rru_clock_gate.sv
rtl/rru_hash.sv
rtl/rru_mig_hub.sv
rtl/rru_pt_station.sv
rtl/rru_refresh.sv
rtl/rru_req_port.sv
rtl/rru_req_xbar.sv
rtl/rru_ret_xbar.sv
rtl/rru_sram_256x64.sv
rtl/rru_sram_64x256.sv
rtl/rru_reset_buffer.sv
rtl/rru_top.sv
models/BUFx12f_ASAP7_75t_R.v
models/ICGx1_ASAP7_75t_R.v
models/fakeram7_64x256.v
models/fakeram_256x64.v
tb/rru_model_pkg.sv
tb/rru_tb.sv
