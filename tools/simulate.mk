# TESTBENCH RUNS
# $(call simulate_bench,FILELIST PLUSARGS,TOP,LOG[,START]): a testbench in its time unit on RTL or netlists,
# four-state from X, or with the design's state drawn at START (0, 1 or random:SEED).
define simulate_bench
poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify $(if $(4),--two-state=$(4) --two-state-module cal_top) \
	> $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
