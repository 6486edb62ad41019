include tools/simulate.mk

# REGIONAL CLOCKS
# Every run of the testbench inside the monitor of the regional gates (tb/cal_top_clocks_tb.sv), on the RTL, on
# the synthesized netlists and on the netlists of the layouts that sign-off reads. Sign-off runs the same monitor
# on the RTL as an extra bench, for coverage and mutants only. A run passes when its last line is BENCH PASS and
# the monitor has printed its five regions.
CLOCKS = build/clocks
CLOCK_RUNS = 0 1 2 3 4 5 6 7 8 9 10 11
CLOCK_JOBS ?= 6

# The RTL, the testbench and the models come from the checkout, or from a copy of it under SOURCES where that is
# set. Files are listed from the checkout: a wildcard in a folder that a run itself makes may come back empty.
CLOCK_SOURCES_MADE =
CLOCK_RTL = $(addprefix $(SOURCES),$(filter-out rtl/lane/%,$(TOP_RTL)) $(filter rtl/lane/%,$(LANE_RTL)))
CLOCK_CELLS = $(addprefix $(SOURCES),$(sort $(wildcard sim/cells/*.sv)))
CLOCK_MODELS = $(addprefix $(SOURCES),$(sort $(wildcard sim/models/*.sv)))
CLOCK_BENCH = $(addprefix $(SOURCES),tb/cal_top_tb.sv tb/cal_top_clocks_tb.sv)
CLOCK_LANE_SYNTH = $(LANE_BUILD)/synth/cal_lane.v
CLOCK_TOP_SYNTH = build/cal_top/synth/cal_top.v

# plusargs of bench run N from the top's design file, with the first clock's period as sign-off adds it
clock_plusargs = $(shell python3 -c 'import json; d = json.load(open("$(TOP_DESIGN)")); \
	print(d["bench"]["plusargs"][$(1)], "+period_ns=%s" % d["clocks"][0]["period_ns"])')

define clock_verdict
	tail -n 1 $(1) | grep -qx "BENCH PASS" && [ "$$(grep -c '^clock rule, ' $(1))" -eq 5 ] \
		|| { grep -E "ERROR|BENCH|clock rule" $(1) | head -20; exit 1; }
endef

$(CLOCKS)/stamps/rtl: $(CLOCK_SOURCES_MADE) FORCE
	$(call stamp,$(TOP_DESIGN) $(CLOCK_RTL) $(CLOCK_CELLS) $(CLOCK_MODELS) $(CLOCK_BENCH))
$(CLOCKS)/stamps/synth: $(CLOCK_LANE_SYNTH) $(CLOCK_TOP_SYNTH) $(CELL_MODELS) $(CLOCK_SOURCES_MADE) FORCE
	$(call stamp,$(TOP_DESIGN) $(CLOCK_LANE_SYNTH) $(CLOCK_TOP_SYNTH) $(CELL_MODELS) $(CLOCK_MODELS) $(CLOCK_BENCH))
$(CLOCKS)/stamps/final: $(LAYOUTS) $(CELL_MODELS) $(CLOCK_SOURCES_MADE) FORCE
	$(call stamp,$(TOP_DESIGN) $(NETLISTS) $(CELL_MODELS) $(CLOCK_MODELS) $(CLOCK_BENCH))

$(CLOCKS)/rtl.f: $(CLOCKS)/stamps/rtl
	printf '%s\n' $(CLOCK_CELLS) $(CLOCK_MODELS) $(CLOCK_RTL) $(CLOCK_BENCH) > $@
$(CLOCKS)/synth.f: $(CLOCKS)/stamps/synth
	printf '%s\n' $(CELL_MODELS) $(CLOCK_MODELS) $(CLOCK_LANE_SYNTH) $(CLOCK_TOP_SYNTH) $(CLOCK_BENCH) > $@
$(CLOCKS)/final.f: $(CLOCKS)/stamps/final
	printf '%s\n' $(CELL_MODELS) $(CLOCK_MODELS) $(NETLISTS) $(CLOCK_BENCH) > $@

# $(call clock_run,NETLIST,LOG,RUN[,START]): bench run RUN as NETLIST/LOG, from X or from START. The pause run
# goes again on the layouts' netlists from a random state and from all ones.
define clock_run
$(CLOCKS)/$(1)/$(2).log: $(CLOCKS)/$(1).f
	@mkdir -p $$(@D)
	$$(call simulate_bench,$$< $$(call clock_plusargs,$(3)),cal_top_clocks_tb,$$@.new,$(4))
	$$(call clock_verdict,$$@.new)
	mv $$@.new $$@
endef
$(foreach netlist,rtl synth final,$(foreach run,$(CLOCK_RUNS),$(eval $(call clock_run,$(netlist),run$(run),$(run)))))
$(eval $(call clock_run,final,pause_random,6,random:1))
$(eval $(call clock_run,final,pause_ones,6,1))

CLOCK_RTL_LOGS = $(foreach run,$(CLOCK_RUNS),$(CLOCKS)/rtl/run$(run).log)
CLOCK_NETLIST_LOGS = $(foreach netlist,synth final,$(foreach run,$(CLOCK_RUNS),$(CLOCKS)/$(netlist)/run$(run).log)) \
	$(CLOCKS)/final/pause_random.log $(CLOCKS)/final/pause_ones.log

.PHONY: clock-rule clock-rule-negative check-clocks
clock-rule:
	$(MAKE) -j $(CLOCK_JOBS) $(CLOCK_RTL_LOGS)
	grep -h "^clock rule, " $(CLOCKS)/rtl/run6.log

check-clocks:
	$(MAKE) -j $(CLOCK_JOBS) $(CLOCK_NETLIST_LOGS)
	grep -h "^clock rule, " $(CLOCKS)/final/run6.log

# The monitor must refuse the RTL with RUN bit 0 inverted in lane 0's gate enable, which every other run of the
# bench passes.
clock-rule-negative: $(CLOCKS)/rtl.f
	@mkdir -p $(CLOCKS)/negative
	sed 's/| force_run\[lane\];/| (force_run[lane] ^ (lane == 0));/' $(SOURCES)rtl/top/sequencer.sv > $(CLOCKS)/negative/sequencer.sv
	! cmp -s $(SOURCES)rtl/top/sequencer.sv $(CLOCKS)/negative/sequencer.sv
	sed 's|^$(SOURCES)rtl/top/sequencer.sv$$|$(CLOCKS)/negative/sequencer.sv|' $(CLOCKS)/rtl.f > $(CLOCKS)/negative/rtl.f
	grep -qx "$(CLOCKS)/negative/sequencer.sv" $(CLOCKS)/negative/rtl.f
	$(call simulate_bench,$(CLOCKS)/negative/rtl.f $(call clock_plusargs,6),cal_top_clocks_tb,$(CLOCKS)/negative/run6.log)
	! tail -n 1 $(CLOCKS)/negative/run6.log | grep -qx "BENCH PASS"
	grep "clock rule: lane 0 clock passes clk_smp edge" $(CLOCKS)/negative/run6.log
