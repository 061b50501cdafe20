rtl/grillet_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/kit/ihp/mem_1p_512x64.sv
rtl/kit/ihp/mem_2p_256x32.sv
rtl/kit/ihp/clock_gate.sv
rtl/frame_fill.sv
rtl/frame_buffer.sv
rtl/sample_align.sv
rtl/mixer_lane.sv
rtl/mixer_array.sv
rtl/chip_integrator.sv
rtl/chip_buffer.sv
rtl/despreader.sv
rtl/cube.sv
rtl/peak_search.sv
rtl/cancel_unit.sv
rtl/report_tx.sv
rtl/survey_ctrl.sv
rtl/reg_front.sv
rtl/reg_file.sv
rtl/grillet.sv
