rtl/organza_pkg.sv
rtl/clock_gate.sv
tests/unit/models/sg13g2_slgcp_1.sv
rtl/sram_1p_64x64.sv
rtl/sram_1p_256x64.sv
tests/unit/models/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/forward_recursion.sv
rtl/backward_recursion.sv
rtl/branch_buffer.sv
rtl/llr_unit.sv
rtl/matched_filter.sv
rtl/regenerator.sv
rtl/extrinsic_port.sv
rtl/detector_lane.sv
rtl/extrinsic_store.sv
tests/unit/detector/detector_tb.sv
