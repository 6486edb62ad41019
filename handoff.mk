# HAND-OFF VIEWS
# The views are written from the layouts that sign-off reads (the checked release, in the Makefile). Each netlist
# sits beside its DEF, and so does the lane's GDS. The top's GDS is the one merged with the lane.
HANDOFF_TOP_DEF ?= $(TOP_LAYOUT)
HANDOFF_TOP_GDS ?= $(TOP_GDS)
HANDOFF_LANE_DEF ?= $(LANE_BUILD)/final.def
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 3

# Sign-off's own extraction of the same two layouts, from the whole runs of make signoff, which the hand-off SPEF
# must reproduce.
HANDOFF_TOP_SIGNOFF_SPEF ?= $(TOP_SIGNOFF_RUN)/parasitics/SS.spef
HANDOFF_LANE_SIGNOFF_SPEF ?= $(LANE_SIGNOFF_RUN)/parasitics/SS.spef
# The router's own extraction of the lane, which the SPEF check must refuse.
HANDOFF_LANE_ROUTER_SPEF ?= $(LANE_BUILD)/parasitics/cal_lane.spef

HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
handoff_def_cal_top = $(HANDOFF_TOP_DEF)
handoff_def_cal_lane = $(HANDOFF_LANE_DEF)

# The layout stages write into build/NAME, so the hand-off folder runs as a level of its own.
handoff_name := $(patsubst build/%,%,$(HANDOFF_DIR))
$(handoff_name)_SDC =
$(handoff_name)_MACRO_LEFS = $(RAM_LEFS) $(LANE_BUILD)/cal_lane.lef
$(handoff_name)_MACRO_LIBS = $(RAM_LIBS)
H = $(HANDOFF_DIR)
$(H)/%: PNR_THREADS = $(HANDOFF_THREADS)

handoff_libs = $(foreach level,cal_top cal_lane,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(H)/$(level)_$(mode)_$(corner).lib)))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/cal_top_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(H)/cal_top.gds $(H)/cal_top.lef $(H)/cal_lane.lef $(H)/cal_top.v $(H)/cal_lane.v \
	$(H)/cal_top.spef $(H)/cal_lane.spef $(handoff_libs) $(handoff_sdcs)

.PHONY: handoff handoff-views handoff-checks handoff-negative handoff-pin-map trunk-plan

handoff: handoff-views handoff-checks
handoff-views: $(HANDOFF_VIEWS)

# The layouts have rules of their own in the Makefile that would rebuild them, so they enter only through this hash.
$(H)/stamps/cal_top: FORCE
	$(call stamp,$(HANDOFF_TOP_DEF) $(HANDOFF_TOP_DEF:.def=.v) $(HANDOFF_TOP_GDS) $(LANE_BUILD)/cal_lane.lef)
$(H)/stamps/cal_lane: FORCE
	$(call stamp,$(HANDOFF_LANE_DEF) $(HANDOFF_LANE_DEF:.def=.v) $(HANDOFF_LANE_DEF:.def=.gds))

# GDS AND NETLISTS
# The GDS is the file that sign-off's drc and lvs read, merged with the four lanes and the nine SRAMs.
$(H)/cal_top.gds: $(H)/stamps/cal_top
	cp $(HANDOFF_TOP_GDS) $@
$(H)/%.v: $(H)/stamps/%
	cp $(handoff_def_$*:.def=.v) $@

# ABSTRACTS
$(H)/%.lef: $(H)/stamps/% flow/handoff.tcl flow/handoff_setup.tcl
	$(call run_stage,$(handoff_name),handoff,HANDOFF_LEVEL=$* HANDOFF_DEF=$(handoff_def_$*),abstract_$*)

# PARASITICS
# The router's own extraction gave the lane 10.3% more capacitance than sign-off's, so the SPEF comes from the open
# extraction that sign-off runs, with the same rules and cut resistances.
$(H)/%.spef: $(H)/stamps/% flow/handoff_spef.tcl flow/handoff_setup.tcl
	@mkdir -p $(H)/logs
	HANDOFF_LEVEL=$* HANDOFF_DEF=$(handoff_def_$*) FLOW_BUILD=$(H) FLOW_MACRO_LEFS="$($(handoff_name)_MACRO_LEFS)" \
		openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_spef.tcl > $(H)/logs/spef_$*.log 2>&1 \
		|| { tail -20 $(H)/logs/spef_$*.log; exit 1; }

# TIMING MODELS
# One mode and one corner a session. The top is read with its four routed lanes, and its session also writes the
# chip-level constraints of that mode and corner.
handoff_session = HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	HANDOFF_LANE_NETLIST=$(H)/cal_lane.v HANDOFF_TOP_NETLIST=$(H)/cal_top.v
handoff_model_inputs = flow/handoff_model.tcl flow/handoff_setup.tcl $(H)/cal_lane.v $(H)/cal_lane.spef
$(H)/cal_lane_%.lib: $(handoff_model_inputs) $(wildcard constraints/cal_lane_*.sdc)
	$(call run_stage,$(handoff_name),handoff_model,HANDOFF_LEVEL=cal_lane $(handoff_session),model_cal_lane_$*)
$(H)/cal_top_%.lib: $(handoff_model_inputs) $(H)/cal_top.v $(H)/cal_top.spef $(wildcard constraints/cal_top_*.sdc)
	$(call run_stage,$(handoff_name),handoff_model,HANDOFF_LEVEL=cal_top $(handoff_session),model_cal_top_$*)
$(H)/cal_top_%.sdc: $(H)/cal_top_%.lib
	@test -f $@

# CHECKS
# Each view that a cheap check covers. The netlists are checked by tracing every scan chain through them.
handoff_compare_inputs = flow/handoff_compare.tcl flow/handoff_setup.tcl $(H)/cal_top.lef $(H)/cal_top.v $(H)/cal_lane.v \
	$(H)/cal_top.spef $(H)/cal_lane.spef
$(H)/compare/flat_%.tsv: $(H)/cal_top_%.lib $(handoff_compare_inputs)
	@mkdir -p $(@D)
	$(call run_stage,$(handoff_name),handoff_compare,HANDOFF_LEVEL=cal_top HANDOFF_VIEW=flat HANDOFF_TABLE=$@ $(handoff_session),compare_flat_$*)
$(H)/compare/model_%.tsv: $(H)/cal_top_%.lib $(handoff_compare_inputs)
	@mkdir -p $(@D)
	$(call run_stage,$(handoff_name),handoff_compare,HANDOFF_LEVEL=cal_top HANDOFF_VIEW=model HANDOFF_TABLE=$@ $(handoff_session),compare_model_$*)

# The lane alone, routed with its SPEF, against the hand-off's lane models and against the views that the top's
# sign-off reads. The views have rules of their own in the Makefile that would rebuild the lane, so they enter only
# through this hash.
$(H)/stamps/lane_views: FORCE
	$(call stamp,$(LANE_VIEWS) $(LANE_BUILD)/cal_lane.lef)
lane_compare_inputs = flow/handoff_compare.tcl flow/handoff_setup.tcl $(H)/cal_lane.lef $(H)/cal_lane.v $(H)/cal_lane.spef \
	$(wildcard constraints/cal_lane_*.sdc)
$(H)/compare/cal_lane_flat_%.tsv: $(lane_compare_inputs)
	@mkdir -p $(@D)
	$(call run_stage,$(handoff_name),handoff_compare,HANDOFF_LEVEL=cal_lane HANDOFF_VIEW=flat HANDOFF_TABLE=$@ $(handoff_session),compare_cal_lane_flat_$*)
$(H)/compare/cal_lane_model_%.tsv: $(H)/cal_lane_%.lib $(lane_compare_inputs)
	@mkdir -p $(@D)
	$(call run_stage,$(handoff_name),handoff_compare,HANDOFF_LEVEL=cal_lane HANDOFF_VIEW=model HANDOFF_TABLE=$@ $(handoff_session),compare_cal_lane_model_$*)
lane_view = HANDOFF_MODEL=$(LANE_BUILD)/signoff_views/cal_lane_$(word 2,$(subst _, ,$*)).lib \
	HANDOFF_MODEL_LEF=$(LANE_BUILD)/cal_lane.lef
$(H)/compare/cal_lane_view_%.tsv: $(H)/stamps/lane_views $(lane_compare_inputs)
	@mkdir -p $(@D)
	$(call run_stage,$(handoff_name),handoff_compare,HANDOFF_LEVEL=cal_lane HANDOFF_VIEW=model HANDOFF_TABLE=$@ $(handoff_session) $(lane_view),compare_cal_lane_view_$*)

# The reset pins are bounded without clock latency, which a model's setup check cannot leave out, so they are not
# compared. trim_data is timed against the forwarded clk_trim_out, whose path shares the root and the trim gate with
# the trim registers. Flat timing takes that common path out, the model cannot, so it may be more pessimistic there.
handoff_pairs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LIMIT_PS = 2
# Every chain takes at most 500 flops, a top chain counted through the lane chain that it passes (scan_max_length in
# flow/cal_top.tcl and flow/cal_lane.tcl).
HANDOFF_SCAN_MAX_FLOPS = 500
HANDOFF_TRIM_PESSIMISM_PS = 45
# The two modes share one layout and one clock tree, so their models must agree in every figure within this limit.
HANDOFF_MODE_LIMIT_PS = 1
handoff_mode_reasons = --expected '*/pin(clk_trim_out)/same_signal' 'in shift the trim gate is held open, so clk_trim_out is clk_smp'
# The lane's own models and the views that the top's sign-off reads are held to the same limit, in both directions.
# The views come last, every pair printed, so that a miss there leaves every other check run.
handoff_lane_tables = $(foreach view,flat model view,$(handoff_pairs:%=$(H)/compare/cal_lane_$(view)_%.tsv))
handoff-checks: $(HANDOFF_VIEWS) $(handoff_pairs:%=$(H)/compare/flat_%.tsv) $(handoff_pairs:%=$(H)/compare/model_%.tsv) \
		$(handoff_lane_tables)
	cmp $(HANDOFF_TOP_GDS) $(H)/cal_top.gds
	$(PYTHON_EXE) scripts/check_handoff_lef.py --lef $(H)/cal_top.lef --gds $(H)/cal_top.gds
	$(PYTHON_EXE) scripts/check_handoff_lef.py --lef $(H)/cal_lane.lef --gds $(HANDOFF_LANE_DEF:.def=.gds)
	$(PYTHON_EXE) scripts/check_handoff_scan.py --lane $(H)/cal_lane.v --top $(H)/cal_top.v --max-flops $(HANDOFF_SCAN_MAX_FLOPS) > $(H)/logs/scan_chains.log \
		|| { tail -5 $(H)/logs/scan_chains.log; exit 1; }
	tail -2 $(H)/logs/scan_chains.log
	$(PYTHON_EXE) scripts/check_handoff_spef.py $(H)/cal_top.spef $(HANDOFF_TOP_SIGNOFF_SPEF)
	$(PYTHON_EXE) scripts/check_handoff_spef.py $(H)/cal_lane.spef $(HANDOFF_LANE_SIGNOFF_SPEF)
	for lib in $(handoff_libs); do \
		$(PYTHON_EXE) scripts/check_handoff_liberty.py --lef $(H)/$$(basename $$lib | cut -d_ -f1,2).lef --lib $$lib || exit 1; \
	done
	for pair in $(handoff_pairs); do \
		$(PYTHON_EXE) scripts/check_handoff_liberty.py --flat $(H)/compare/flat_$$pair.tsv --model $(H)/compare/model_$$pair.tsv \
			--limit-ps $(HANDOFF_LIMIT_PS) --pessimism 'trim_data*' $(HANDOFF_TRIM_PESSIMISM_PS) \
			--skip rst_smp_n rst_ring_n --name $$pair || exit 1; \
	done
	for pair in $(handoff_pairs); do \
		$(PYTHON_EXE) scripts/check_handoff_liberty.py --flat $(H)/compare/cal_lane_flat_$$pair.tsv \
			--model $(H)/compare/cal_lane_model_$$pair.tsv --limit-ps $(HANDOFF_LIMIT_PS) --name "cal_lane $$pair" || exit 1; \
	done
	for level in cal_top cal_lane; do for corner in $(HANDOFF_CORNERS); do \
		$(PYTHON_EXE) scripts/check_handoff_modes.py $(H)/$${level}_func_$$corner.lib $(H)/$${level}_shift_$$corner.lib \
			--limit-ps $(HANDOFF_MODE_LIMIT_PS) $(handoff_mode_reasons) --name "$$level $$corner" || exit 1; \
	done; done
	status=0; for pair in $(handoff_pairs); do \
		$(PYTHON_EXE) scripts/check_handoff_liberty.py --flat $(H)/compare/cal_lane_flat_$$pair.tsv \
			--model $(H)/compare/cal_lane_view_$$pair.tsv --limit-ps $(HANDOFF_LIMIT_PS) --name "cal_lane views $$pair" \
			--list 2 || status=1; \
	done; exit $$status

# Every check on an input that it must refuse: a LEF with one pin moved by 1 um, a top netlist with one scan input cut,
# the router's own lane SPEF, the FF model against SS flat timing at both levels, the lane's model against the top's
# abstract, a shift model with one setup figure raised by 1.5 ps, a GDS that is not there, a trunk table without its
# sessions, a trunk plan with one figure changed, and flat timing with the lanes' skew limit set to 5 ps.
handoff-negative: $(HANDOFF_VIEWS) $(H)/compare/flat_func_SS.tsv $(H)/compare/model_func_FF.tsv \
		$(H)/compare/cal_lane_flat_func_SS.tsv $(H)/compare/cal_lane_model_func_FF.tsv trunk-sessions
	@mkdir -p $(H)/negative
	awk '/PIN in_data\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; pin = 0 } { print }' $(H)/cal_top.lef \
		> $(H)/negative/pin_moved.lef
	! cmp -s $(H)/cal_top.lef $(H)/negative/pin_moved.lef
	! $(PYTHON_EXE) scripts/check_handoff_lef.py --lef $(H)/negative/pin_moved.lef --gds $(H)/cal_top.gds > $(H)/negative/lef.log
	grep "LEF CHECK FAILED: pin in_data\[0\]" $(H)/negative/lef.log
	sed '0,/\.SI(/s/\.SI([^)]*)/.SI(scan_cut)/' $(H)/cal_top.v > $(H)/negative/scan_cut.v
	! $(PYTHON_EXE) scripts/check_handoff_scan.py --lane $(H)/cal_lane.v --top $(H)/negative/scan_cut.v --max-flops $(HANDOFF_SCAN_MAX_FLOPS) \
		> $(H)/negative/scan.log
	grep "SCAN CHECK FAILED: cal_top chain .*scan_cut has no driver" $(H)/negative/scan.log
	! $(PYTHON_EXE) scripts/check_handoff_spef.py $(HANDOFF_LANE_ROUTER_SPEF) $(HANDOFF_LANE_SIGNOFF_SPEF) \
		> $(H)/negative/spef.log
	grep "SPEF CHECK FAILED" $(H)/negative/spef.log
	! $(PYTHON_EXE) scripts/check_handoff_liberty.py --flat $(H)/compare/flat_func_SS.tsv --model $(H)/compare/model_func_FF.tsv \
		--limit-ps $(HANDOFF_LIMIT_PS) --pessimism 'trim_data*' $(HANDOFF_TRIM_PESSIMISM_PS) --skip rst_smp_n rst_ring_n \
		--name "FF model against SS" > $(H)/negative/liberty.log
	grep "LIBERTY CHECK FAILED" $(H)/negative/liberty.log
	! $(PYTHON_EXE) scripts/check_handoff_liberty.py --flat $(H)/compare/cal_lane_flat_func_SS.tsv \
		--model $(H)/compare/cal_lane_model_func_FF.tsv --limit-ps $(HANDOFF_LIMIT_PS) --name "lane FF model against SS" \
		> $(H)/negative/lane_liberty.log
	grep "LIBERTY CHECK FAILED lane FF model against SS: the model is kinder" $(H)/negative/lane_liberty.log
	! $(PYTHON_EXE) scripts/check_handoff_liberty.py --lef $(H)/cal_top.lef --lib $(H)/cal_lane_func_SS.lib > $(H)/negative/pins.log
	grep "LIBERTY PINS FAILED" $(H)/negative/pins.log
	awk '/timing_type : setup_rising;/ && !done { armed = 1 } \
		armed && /^ values\("/ { match($$0, /-?[0-9.]+/); value = substr($$0, RSTART, RLENGTH) + 1.5; \
			$$0 = substr($$0, 1, RSTART - 1) value substr($$0, RSTART + RLENGTH); armed = 0; done = 1 } { print }' \
		$(H)/cal_lane_shift_SS.lib > $(H)/negative/cal_lane_shift_SS.lib
	! $(PYTHON_EXE) scripts/check_handoff_modes.py $(H)/cal_lane_func_SS.lib $(H)/negative/cal_lane_shift_SS.lib \
		--limit-ps $(HANDOFF_MODE_LIMIT_PS) $(handoff_mode_reasons) --name "setup raised" > $(H)/negative/modes.log
	grep "MODE CHECK FAILED setup raised: .*setup_rising.* differs by 1.5" $(H)/negative/modes.log
	! $(PYTHON_EXE) scripts/check_handoff_lef.py --lef $(H)/cal_top.lef --gds $(H)/negative/missing.gds > $(H)/negative/missing.log 2>&1
	grep "LEF CHECK FAILED: no GDS" $(H)/negative/missing.log
	! $(PYTHON_EXE) scripts/trunk_table.py $(H)/negative > $(H)/negative/trunk.log 2>&1
	awk '/^   \* - lane 0$$/ && !done { print; getline; print "     - 1.0 to 2.0 (1.0)"; done = 1; next } { print }' \
		$(TRUNK_PLAN) > $(H)/negative/trunk_plan.rst
	! $(PYTHON_EXE) scripts/trunk_table.py $(H)/trunk --document $(H)/negative/trunk_plan.rst --check > $(H)/negative/trunk_plan.log
	grep "TRUNK PLAN DIFFERS in .*row '\* - lane 0'" $(H)/negative/trunk_plan.log
	! CHECK_LANE_SKEW_LIMIT=5 CHECK_TOP_NETLIST=$(H)/cal_top.v CHECK_TOP_SPEF=$(H)/cal_top.spef \
		CHECK_LANE_NETLIST=$(H)/cal_lane.v CHECK_LANE_SPEF=$(H)/cal_lane.spef $(call flat_timing,func,SS,$(H)/negative)
	grep "FLAT CHECK FAILED (func SS): clk_smp skew in lane[0-3] [0-9.]* ps, over 5$$" $(H)/negative/flat_func_SS.log
	@echo "every hand-off check refused its bad input"

# TRUNK PLAN
# Flat timing of the top with its four routed lanes on the hand-off netlists and parasitics, one mode and corner a
# session, then the tables of doc/trunk_plan.rst, written into a copy under build/. trunk-plan fails where the
# committed document differs from it in any figure, and only trunk-plan-update writes the document.
TRUNK_PLAN = $(H)/trunk/trunk_plan.rst
.PHONY: trunk-sessions trunk-plan-update
trunk-sessions: export CHECK_TOP_NETLIST = $(H)/cal_top.v
trunk-sessions: export CHECK_TOP_SPEF = $(H)/cal_top.spef
trunk-sessions: export CHECK_LANE_NETLIST = $(H)/cal_lane.v
trunk-sessions: export CHECK_LANE_SPEF = $(H)/cal_lane.spef
trunk-sessions: PNR_THREADS = $(HANDOFF_THREADS)
trunk-sessions: $(H)/cal_top.v $(H)/cal_top.spef $(H)/cal_lane.v $(H)/cal_lane.spef
	@mkdir -p $(H)/trunk
	rm -f $(TRUNK_PLAN)
	status=0; for mode in func shift; do for corner in SS FF; do \
		$(call flat_timing,$${mode},$${corner},$(H)/trunk) || status=1; \
		grep "^port budgets" $(H)/trunk/flat_$${mode}_$${corner}.log; \
	done; done; \
	$(PYTHON_EXE) scripts/trunk_table.py $(H)/trunk --document doc/trunk_plan.rst --out $(TRUNK_PLAN) > $(H)/trunk/table.log \
		|| { cat $(H)/trunk/table.log; status=1; }; exit $$status
trunk-plan: trunk-sessions
	$(PYTHON_EXE) scripts/trunk_table.py $(H)/trunk --document doc/trunk_plan.rst --check > $(H)/trunk/check.log \
		|| { grep "TRUNK PLAN" $(H)/trunk/check.log; exit 1; }
	tail -1 $(H)/trunk/check.log
trunk-plan-update: trunk-sessions
	cp $(TRUNK_PLAN) doc/trunk_plan.rst

# PIN MAP
# The pin map, supply pins and blockages of doc/integration.rst, from the top's abstract.
handoff-pin-map: $(H)/cal_top.lef
	$(PYTHON_EXE) scripts/check_handoff_lef.py --lef $< --pin-map --update doc/integration.rst
