rtl/core/sic_pkg.sv
rtl/core/generated/sic_pilot_pkg.sv
rtl/core/generated/sic_twiddle_pkg.sv
rtl/core/sic_fusion_pkg.sv
rtl/core/wrappers/silicon/sic_clk_div.sv
rtl/core/wrappers/silicon/sic_clk_gate.sv
rtl/core/wrappers/silicon/sic_sram_1r1w.sv
rtl/core/wrappers/silicon/sic_sram_1r1w_2c.sv
rtl/core/wrappers/silicon/sic_sram_sp.sv
rtl/core/wrappers/silicon/sic_recip.sv
rtl/core/wrappers/silicon/sic_macro_2p.sv
rtl/core/wrappers/silicon/sic_macro_sp.sv
rtl/core/sic_fft_delay.sv
rtl/core/sic_fft.sv
rtl/core/sic_modulator.sv
rtl/core/sic_demodulator.sv
rtl/core/sic_pilot_gen.sv
rtl/core/sic_estimator.sv
rtl/core/sic_fusion_mul.sv
rtl/core/sic_fusion_update.sv
rtl/core/sic_fusion.sv
rtl/core/sic_subtract.sv
rtl/core/sic_regbank.sv
rtl/core/sic_ctrl.sv
rtl/core/sic_core.sv
