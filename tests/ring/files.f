sim/cells/asap7_cells.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/ring/ring_node.sv
rtl/ring/lane_regs.sv
rtl/ring/lane_ring.sv
rtl/ring/top_regs.sv
rtl/ring/ring_top.sv
tests/ring/ring_tb.sv
