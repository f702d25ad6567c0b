rtl/clock_gate.sv
rtl/revision_bit.sv
rtl/clock_mux.sv
rtl/bit_sync.sv
rtl/reset_sync.sv
rtl/core_reset_sync.sv
rtl/scan_clock_gen.sv
rtl/sram_1p.sv
rtl/sram_2p.sv
rtl/apb_bridge.sv
rtl/config_regs.sv
rtl/mbist_ctrl.sv
rtl/elem_rx.sv
rtl/weight_unit.sv
rtl/bank_port.sv
rtl/buffer_ctrl.sv
rtl/butterfly.sv
rtl/fft_engine.sv
rtl/drain_unit.sv
rtl/bfn.sv
