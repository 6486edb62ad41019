# SYNTHESIS
SYNTH_THREADS ?= 4

# $(call synthesize,TOP,SDC,SOURCES,MACRO_LIBS,BLACKBOXES,KEEP_HIERARCHY,OUT)
define synthesize
	@mkdir -p $(7)
	SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_SOURCES="$(3)" SYNTH_MACRO_LIBS="$(4)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_KEEP_HIERARCHY=$(6) SYNTH_OUT=$(7) SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn tools/synth.tcl > $(7)/synth.log 2>&1 || { tail -20 $(7)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]' $(7)/synth.log
endef

# PLACE AND ROUTE
PNR_THREADS ?= 4

# The tree builder may copy a synthesized clock gate for each group of its flops, so that gates whose flops lie
# far apart are balanced with the rest of their tree.
PNR_TREE_OPTIONS = -clone_clock_gates

# Layers and matched lengths for the four lane branches of the top's trunk.
PNR_TRUNK_HOOK = tools/hooks/trunk_routing.tcl

# From the clock tree on, this tool's estimates follow the extraction rules once they are named by this command.
PNR_ESTIMATE_RULES = set_extraction_rules_file

# Repair keeps to the limits of slew, load and length. This tool's own cures of nets that switching neighbours
# might disturb (nets into the lanes and the SRAMs, and wires over them) answer no limit of the design and took
# 9,188 buffers at the top's global route (top-groute-3), so they are left out.
PNR_REPAIR_SETUP = set_signoff_parts -noise_cures 0

# Hold repair pads only the ends that miss the flow's hold margin. Without this option the tool also pads ends that
# meet it, for coupling and variation and the more under deliberate skew (RSZ-9495), which took about 1,400 hold
# buffers at the top beyond those that the margin asked for (top-groute-4).
PNR_HOLD_OPTIONS = -hold_missed_only

# $(call run_stage,LEVEL,STAGE[,VARIABLES,LOG]). A stage fails on an SDC command whose objects are not found or that
# does nothing. VARIABLES are more environment settings for the stage, and LOG names its log where one script runs
# several times.
define run_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_SDC=$($(1)_SDC) FLOW_MACRO_LEFS="$($(1)_MACRO_LEFS)" \
	FLOW_MACRO_LIBS="$($(1)_MACRO_LIBS)" FLOW_TREE_OPTIONS="$(PNR_TREE_OPTIONS)" FLOW_TRUNK_HOOK=$(PNR_TRUNK_HOOK) \
	FLOW_ESTIMATE_RULES="$(PNR_ESTIMATE_RULES)" FLOW_REPAIR_SETUP="$(PNR_REPAIR_SETUP)" FLOW_HOLD_OPTIONS="$(PNR_HOLD_OPTIONS)" $(3) \
	laypnr -threads $(PNR_THREADS) -exit flow/$(2).tcl > build/$(1)/logs/$(or $(4),$(2)).log 2>&1 || { tail -20 build/$(1)/logs/$(or $(4),$(2)).log; exit 1; }
	@! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' build/$(1)/logs/$(or $(4),$(2)).log
endef

# EQUIVALENCE
EQ_THREADS ?= 4
EQ_LIBS = $(LIBERTY_SS)

# $(call equivalence,TOP,NETLIST,SOURCES,HINTS,DIR). The checker refuses paths through a link and inputs in its
# own folder, so it runs in the real folder with the inputs one level down. Scan is held off and its outputs are
# taken off both sides.
define equivalence
	rm -rf $(5) && mkdir -p $(5)/ref $(5)/net
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $(5)/ref/$(1).ref.v $(3) \
		> $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(2) $(5)/net/$(1).v scan_out
	cp -r $(4) $(5)/hints
	{ echo "input_paths:"; \
	  echo "  - ['ref/$(1).ref.v', 'ref/$(1).ref.v.boxes']"; \
	  echo "  - ['net/$(1).v', 'ref/$(1).ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(EQ_LIBS)))']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_smp, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['hints']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(5)/job.yaml
	cd $$(realpath $(5)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

comma := ,
space := $(empty) $(empty)

# SIMULATION
# $(call simulate,FILELIST [PLUSARGS],TOP,LOG): four-state and zero-delay, from X. It exits 1 on $$error.
define simulate
poppy sim -f $(1) --top $(2) -nospecify > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# $(call simulate_rtl,FILELIST,TOP,LOG): RTL benches, in the bench's time unit.
define simulate_rtl
poppy sim -f $(1) --top $(2) --timescale 1ns/1ps > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# FLAT TIMING
# $(call flat_timing,MODE,CORNER,OUT): the top with its four routed lanes, one corner a session.
define flat_timing
CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_OUT=$(3) laypnr -threads $(PNR_THREADS) -exit scripts/flat_timing.tcl \
	> $(3)/flat_$(1)_$(2).log 2>&1 || { grep -E "FLAT CHECK|Error" $(3)/flat_$(1)_$(2).log; false; }
endef
