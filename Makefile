.DEFAULT_GOAL := help

help:
	@echo "flow: lane-synth lane-floorplan lane-place lane-route lane-gds top-synth top-floorplan top-route top-gds top-eco"
	@echo "checks: checks checks-negative check-abstract check-abstract-negative signoff clock-rule clock-rule-negative power-report power-report-negative"
	@echo "ci:   ci-flow ci-equivalence ci-early ci-floorplan"
	@echo "proofs: prove-power-groups"

include tools/tools.mk
include handoff.mk

# FLOW
# Every stage writes its database under build/LEVEL/. A stage runs again only when the content of one of its
# inputs has changed: its stamp holds a hash of those inputs and is rewritten only when the hash differs.
PLATFORM = $(FLOW_HOME)/platforms/asap7
LIBERTY_SS = $(foreach vt,LVT RVT SLVT,$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
		AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

LANE_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/ring/*.sv) rtl/lane/lane_pkg.sv $(filter-out rtl/lane/lane_pkg.sv,$(wildcard rtl/lane/*.sv))
TOP_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/ring/*.sv) $(wildcard rtl/top/*.sv) rtl/lane/cal_lane.sv
RAM_LIBS = $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeram7_128x64.lib
RAM_LEFS = $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef

cal_lane_SDC = constraints/cal_lane_func.sdc
cal_lane_SDC_ALL = constraints/cal_lane_func.sdc constraints/cal_lane_io.sdc
cal_lane_MACRO_LEFS =
cal_lane_MACRO_LIBS =
cal_top_SDC = constraints/cal_top_func.sdc
cal_top_SDC_ALL = constraints/cal_top_func.sdc constraints/cal_top_io.sdc
cal_top_MACRO_LEFS = $(RAM_LEFS) build/cal_lane/cal_lane.lef
cal_top_MACRO_LIBS = $(RAM_LIBS) build/cal_lane/signoff_views/cal_lane_@CORNER@.lib
# The lane's abstract and timing views are inputs of the top's floorplan, so that a new lane rebuilds the top. The
# top's stitch fills the lanes' chains from the lane's chain report.
cal_top_BLOCK_VIEWS = build/cal_lane/cal_lane.lef $(LANE_SIGNOFF_VIEWS)
cal_top_SCAN_INPUTS = build/cal_lane/reports/scan_chains.rpt

FLOW_COMMON = flow/setup.tcl flow/timing.tcl tools/tools.mk

# $(call stamp,INPUTS) rewrites the target only when the hash of the inputs' content has changed.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.SECONDARY:
.PHONY: FORCE help lane-synth lane-floorplan lane-place lane-route lane-gds top-synth top-floorplan top-route top-gds top-eco

# synthesis
build/cal_lane/stamps/synth: FORCE
	$(call stamp,$(LANE_RTL) $(cal_lane_SDC_ALL) tools/synth.tcl)
build/cal_lane/synth/cal_lane.v: build/cal_lane/stamps/synth
	$(call synthesize,cal_lane,$(cal_lane_SDC),$(LANE_RTL),,,1,build/cal_lane/synth)

build/cal_top/stamps/synth: FORCE
	$(call stamp,$(TOP_RTL) $(cal_top_SDC_ALL) tools/synth.tcl)
build/cal_top/synth/cal_top.v: build/cal_top/stamps/synth
	$(call synthesize,cal_top,$(cal_top_SDC),$(TOP_RTL),$(RAM_LIBS),cal_lane,0,build/cal_top/synth)

# layout stages, each on the DEF of the one before
.SECONDEXPANSION:
build/%/stamps/floorplan: build/$$*/synth/$$*.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/$*.tcl flow/pins/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL) $($*_MACRO_LEFS) $($*_BLOCK_VIEWS))
build/%/stamps/pdn: build/%/floorplan.def FORCE
	$(call stamp,$< flow/pdn.tcl flow/$*.tcl $(FLOW_COMMON))
build/%/stamps/scan_swap: build/%/pdn.def FORCE
	$(call stamp,$< flow/scan_swap.tcl flow/$*.tcl $(FLOW_COMMON))
build/%/stamps/place: build/%/scan_swap.def FORCE
	$(call stamp,$< flow/place.tcl flow/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL))
build/%/stamps/scan_stitch: build/%/place.def FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/checks.tcl flow/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL) $($*_SCAN_INPUTS))
build/%/stamps/detail_place: build/%/scan_stitch.def FORCE
	$(call stamp,$< flow/detail_place.tcl flow/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL))
build/%/stamps/cts: build/%/detail_place.def FORCE
	$(call stamp,$< flow/cts.tcl flow/trunk.tcl flow/scan_order.tcl tools/hooks/trunk_routing.tcl flow/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL))
build/%/stamps/global_route: build/%/cts.def FORCE
	$(call stamp,$< flow/global_route.tcl flow/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL))
build/%/stamps/detail_route: build/%/global_route.def FORCE
	$(call stamp,$< flow/detail_route.tcl flow/$*.tcl $(FLOW_COMMON))
build/%/stamps/final: build/%/detail_route.def FORCE
	$(call stamp,$< flow/final.tcl flow/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL))

STAGES = floorplan pdn scan_swap place scan_stitch detail_place cts global_route detail_route final
$(STAGES:%=build/cal_lane/%.def): build/cal_lane/%.def: build/cal_lane/stamps/%
	$(call run_stage,cal_lane,$*)
$(STAGES:%=build/cal_top/%.def): build/cal_top/%.def: build/cal_top/stamps/%
	$(call run_stage,cal_top,$*)

# GDS
# The kit's cells and the lane are kept as instances. The SRAMs have no layout in the kit and stay empty cells.
GDS_TECH = $(PLATFORM)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
cal_lane_GDS_BLOCKS =
cal_top_GDS_BLOCKS = build/cal_lane/final.gds

build/%/final.gds: build/%/final.def flow/merge_gds.py $$($$*_GDS_BLOCKS)
	$(PYTHON_EXE) flow/merge_gds.py --def $< --tech $(GDS_TECH) --lef $(GDS_LEFS) $($*_MACRO_LEFS) \
		--gds $(GDS_CELLS) $($*_GDS_BLOCKS) --black-box '^fakeram' --out $@ > build/$*/logs/gds.log 2>&1 \
		|| { tail -20 build/$*/logs/gds.log; exit 1; }

# ECO
# A scripted round on the routed top, timed with the flow's own extraction, or with the parasitics of a sign-off run
# of the same final.def where ECO_SPEF_DIR names them. Sign-off then reads eco.def and eco.gds in place of the final
# ones. The round takes the routed database and the lane's GDS as they stand, without
# a prerequisite on them, because either would pull the whole layout chain, lanes included, back in.
ECO_SPEF_DIR ?=
build/cal_top/eco.def: build/cal_top/final.odb flow/eco.tcl $(FLOW_COMMON)
	$(call run_stage,cal_top,eco,ECO_SPEF_DIR=$(ECO_SPEF_DIR))
build/cal_top/eco.gds: build/cal_top/eco.def flow/merge_gds.py $(cal_top_GDS_BLOCKS)
	$(PYTHON_EXE) flow/merge_gds.py --def $< --tech $(GDS_TECH) --lef $(GDS_LEFS) $(cal_top_MACRO_LEFS) \
		--gds $(GDS_CELLS) $(cal_top_GDS_BLOCKS) --black-box '^fakeram' --out $@ > build/cal_top/logs/eco_gds.log 2>&1 \
		|| { tail -20 build/cal_top/logs/eco_gds.log; exit 1; }
top-eco: build/cal_top/eco.gds

# LANE VIEWS
# The top takes the lane's abstract and one Liberty view a corner, each written in a session of its own from the
# extraction with sign-off's rules. The top's layout stages, sign-off and the hand-off all read these. Views from the
# router's own extraction gave the lane 10.3% more capacitance and read its outputs up to 10.8 ps late for hold
# (handoff-2).
LANE_SIGNOFF_VIEWS = $(foreach corner,SS TT FF,build/cal_lane/signoff_views/cal_lane_$(corner).lib)
build/cal_lane/cal_lane.lef: build/cal_lane/final.def
	@test -f $@

build/cal_lane/stamps/extraction: build/cal_lane/final.def FORCE
	$(call stamp,$< flow/handoff_spef.tcl flow/handoff_setup.tcl)
build/cal_lane/extraction/cal_lane.spef: build/cal_lane/stamps/extraction
	@mkdir -p $(@D) build/cal_lane/logs
	HANDOFF_LEVEL=cal_lane HANDOFF_DEF=build/cal_lane/final.def FLOW_BUILD=$(@D) \
		openroad -no_splash -threads $(PNR_THREADS) -exit flow/handoff_spef.tcl > build/cal_lane/logs/extraction.log 2>&1 \
		|| { tail -20 build/cal_lane/logs/extraction.log; exit 1; }
build/cal_lane/stamps/signoff_views_%: build/cal_lane/extraction/cal_lane.spef FORCE
	$(call stamp,$< build/cal_lane/final.def flow/views.tcl $(FLOW_COMMON) $(cal_lane_SDC_ALL))
build/cal_lane/signoff_views/cal_lane_%.lib: build/cal_lane/stamps/signoff_views_%
	@mkdir -p $(@D)
	$(call run_stage,cal_lane,views,FLOW_VIEW_CORNER=$* FLOW_VIEW_DIR=build/cal_lane/signoff_views \
		FLOW_VIEW_SPEF=build/cal_lane/extraction/cal_lane.spef,signoff_views_$*)
build/cal_top/stamps/floorplan: $(cal_top_BLOCK_VIEWS)

lane-synth: build/cal_lane/synth/cal_lane.v
lane-floorplan: build/cal_lane/floorplan.def
lane-place: build/cal_lane/detail_place.def
lane-route: build/cal_lane/final.def
lane-gds: build/cal_lane/final.gds $(LANE_SIGNOFF_VIEWS) build/cal_lane/cal_lane.lef
top-synth: build/cal_top/synth/cal_top.v
top-floorplan: build/cal_top/floorplan.def
top-route: build/cal_top/final.def
top-gds: build/cal_top/final.gds

# CI
.PHONY: ci ci-flow ci-equivalence ci-early ci-floorplan ci-top-floorplan

# Every landing runs this through .ci/run; it ends with a line 'N passed, N failed'.
ci:
	scripts/ci.sh

ci-flow: build/cal_lane/scan_stitch.def

ci-equivalence: ci-flow
	$(call equivalence,cal_lane,build/cal_lane/scan_stitch.v,$(LANE_RTL),build/cal_lane/synth/hints,build/cal_lane/equivalence)

ci-early: ci-flow build/cal_top/synth/cal_top.v
	signoff run $(LANE_SIGNOFF) --early build/cal_lane/scan_stitch.def --out build/signoff-early-lane
	signoff run $(TOP_SIGNOFF) --early build/cal_top/synth/cal_top.v --out build/signoff-early-top

# The second run must fail: its settings put the ring input on the east edge, against the requirements.
ci-floorplan: ci-flow
	CHECK_LEVEL=cal_lane CHECK_DEF=build/cal_lane/scan_stitch.def \
		openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl
	! CHECK_LEVEL=cal_lane CHECK_DEF=build/cal_lane/scan_stitch.def CHECK_SETTINGS=tests/cases/floorplan_ring_east.tcl \
		openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl > build/cal_lane/reports/check_floorplan_bad.log 2>&1
	grep -q "ring_in_data.* must be on the west edge" build/cal_lane/reports/check_floorplan_bad.log

# The top placed around the routed lanes, with its port buffers, held to the same targets and to its channels. The
# second run must fail: its edit moves one register of the band into the north channel. So must the third, whose edit
# cuts chain 3 between lane 0's scan output and the first top flop after it.
ci-top-floorplan: build/cal_top/detail_place.def
	CHECK_LEVEL=cal_top CHECK_DEF=build/cal_top/detail_place.def LANE_LEF=build/cal_lane/cal_lane.lef \
		openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl
	! CHECK_LEVEL=cal_top CHECK_DEF=build/cal_top/detail_place.def CHECK_EDIT=tests/floorplan/channel_cell.tcl \
		LANE_LEF=build/cal_lane/cal_lane.lef openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl \
		> build/cal_top/reports/check_floorplan_bad.log 2>&1
	grep -q "u_seq.* stands in the channel north" build/cal_top/reports/check_floorplan_bad.log
	! CHECK_LEVEL=cal_top CHECK_DEF=build/cal_top/detail_place.def CHECK_EDIT=tests/floorplan/scan_cut.tcl \
		LANE_LEF=build/cal_lane/cal_lane.lef openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl \
		> build/cal_top/reports/check_floorplan_scan_cut.log 2>&1
	grep -q "chain 3 breaks at net" build/cal_top/reports/check_floorplan_scan_cut.log

# UNIT BENCHES
# The divider against the model's figures, its saturation edges among them, a smoke run of the top's RTL, and the
# LMS normalization against the 52-bit shift and saturation that it replaced. The last must also refuse a copy of
# the LMS whose sign-change band misses bit 20 of sub-ADC 3, the top's mutant 10 of the grade's draw, which the
# locked testbench leaves alive (release-2.0). The log order bench ends the lanes' epochs on the same clock and on
# clocks one or two apart, and reads the estimate log back over the ring, where the words must stand in order of
# arrival (Ports and registers, section Estimate log). The copy hold bench sweeps rst_smp_n across a write
# handshake of every ring node at both clk_smp periods, where no ring copy source may change while the node's
# acknowledge is high or while its ring side can load (Ports and registers, section Resets).
UNIT = build/unit
.PHONY: unit-tests
unit-tests:
	@mkdir -p $(UNIT)
	printf '%s\n' rtl/top/jitter_divider.sv tests/top/jitter_divider_tb.sv > $(UNIT)/divider.f
	$(call simulate_rtl,$(UNIT)/divider.f,jitter_divider_tb,$(UNIT)/divider.log)
	grep "jitter_divider_tb: [0-9]* passed, 0 failed" $(UNIT)/divider.log
	printf '%s\n' $(sort $(wildcard sim/cells/*.sv) $(wildcard sim/models/*.sv)) $(filter-out rtl/lane/%,$(TOP_RTL)) \
		$(filter rtl/lane/%,$(LANE_RTL)) tests/top/cal_top_smoke_tb.sv > $(UNIT)/smoke.f
	$(call simulate_rtl,$(UNIT)/smoke.f,cal_top_smoke_tb,$(UNIT)/smoke.log)
	grep "cal_top_smoke_tb: [0-9]* passed, 0 failed" $(UNIT)/smoke.log
	printf '%s\n' $(sort $(wildcard sim/cells/*.sv) $(wildcard sim/models/*.sv)) $(filter-out rtl/lane/%,$(TOP_RTL)) \
		$(filter rtl/lane/%,$(LANE_RTL)) tests/top/log_order_tb.sv > $(UNIT)/log_order.f
	$(call simulate_rtl,$(UNIT)/log_order.f,log_order_tb,$(UNIT)/log_order.log)
	grep "log_order_tb: [0-9]* passed, 0 failed" $(UNIT)/log_order.log
	printf '%s\n' rtl/lane/lane_lms.sv tests/lane/lms_norm_tb.sv > $(UNIT)/lms_norm.f
	$(call simulate_rtl,$(UNIT)/lms_norm.f,lms_norm_tb,$(UNIT)/lms_norm.log)
	grep "lms_norm_tb: [0-9]* passed, 0 failed" $(UNIT)/lms_norm.log
	sed "s/fits\[k\] = (change\[k\] & band) == '0;/fits[k] = (change[k] \& band \& ~((k == 3) ? 32'h0010_0000 : 32'h0)) == '0;/" \
		rtl/lane/lane_lms.sv > $(UNIT)/lane_lms_band_cut.sv
	! cmp -s rtl/lane/lane_lms.sv $(UNIT)/lane_lms_band_cut.sv
	printf '%s\n' $(UNIT)/lane_lms_band_cut.sv tests/lane/lms_norm_tb.sv > $(UNIT)/lms_norm_cut.f
	! $(call simulate_rtl,$(UNIT)/lms_norm_cut.f,lms_norm_tb,$(UNIT)/lms_norm_cut.log)
	grep "lms_norm_tb: [0-9]* passed, [1-9][0-9]* failed" $(UNIT)/lms_norm_cut.log
	printf '%s\n' $(sort $(wildcard sim/cells/*.sv) $(wildcard sim/models/*.sv)) $(filter-out rtl/lane/%,$(TOP_RTL)) \
		$(filter rtl/lane/%,$(LANE_RTL)) tests/ring/copy_hold_tb.sv > $(UNIT)/copy_hold.f
	$(call simulate_rtl,$(UNIT)/copy_hold.f,copy_hold_tb,$(UNIT)/copy_hold.log)
	grep "copy_hold_tb: [0-9]* passed, 0 failed" $(UNIT)/copy_hold.log

# CHECKED LAYOUTS
# The own checks, the hand-off, the power report and the pictures read the grade's layouts: the routed lane, and the
# top after its timing ECO with the top's GDS merged with that lane, as the sign-off configurations name them.
LANE_BUILD ?= build/cal_lane
TOP_LAYOUT = build/cal_top/eco.def
TOP_GDS ?= build/cal_top/eco.gds
LANE_SIGNOFF ?= signoff/cal_lane_4g8.toml
TOP_SIGNOFF ?= signoff/cal_top_4g8.toml
SOURCES ?=

# A configuration runs into build/signoff/NAME by default and reads designs/NAME.json.
LANE_SIGNOFF_RUN = build/signoff/$(basename $(notdir $(LANE_SIGNOFF)))
TOP_SIGNOFF_RUN = build/signoff/$(basename $(notdir $(TOP_SIGNOFF)))
TOP_DESIGN = designs/$(basename $(notdir $(TOP_SIGNOFF))).json
LANE_VIEWS = $(foreach corner,SS TT FF,$(LANE_BUILD)/signoff_views/cal_lane_$(corner).lib)

# PROOFS
# The power groups leave every output of lane_epoch as it was released: a k-induction of the released lane_epoch
# and lane_sum against the current ones, and the same proof with the reset term of fig_refresh dropped, which must
# end in a counterexample on both figure outputs (lane-power-1). The released modules are read from the history
# with git, so a shallow clone fails the proof. It takes about 2 minutes and runs in CI's proof group.
.PHONY: prove-power-groups
prove-power-groups:
	python3 tests/lane/prove_power_groups.py

# OWN CHECKS
# What sign-off does not measure: layout targets, scan chains, known control outputs after reset, and flat timing
# of the top with its four routed lanes, which also gives the trunk plan. Results go to build/checks.
CHECKS = build/checks
CELL_MODELS = $(CHECKS)/cells.v
RAM_MODELS = sim/models/fakeram7_128x64.sv $(PLATFORM)/verilog/fakeram_256x64.v
# The top is checked on the layout that sign-off reads ([files] in the top's configuration), which is the ECO round's.
LAYOUTS = $(LANE_BUILD)/final.def $(TOP_LAYOUT)
# The final and ECO stages write each netlist beside its DEF.
NETLISTS = $(LAYOUTS:.def=.v)
.PHONY: checks checks-negative check-layout check-scan check-reset check-flat signoff

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/cell_models.py --lib $(LIBERTY_SS) --out $@ > $(CHECKS)/cells.log 2>&1

check-layout: $(LAYOUTS)
	@mkdir -p $(CHECKS)
	for layout in $(LAYOUTS); do \
		level=$$(basename $$(dirname $$layout)); \
		CHECK_LEVEL=$$level CHECK_DEF=$$layout LANE_LEF=$(LANE_BUILD)/cal_lane.lef \
			openroad -no_splash -threads 2 -exit scripts/check_layout.tcl \
			> $(CHECKS)/layout_$$level.log 2>&1 || { grep "FAILED" $(CHECKS)/layout_$$level.log; exit 1; }; \
		grep -E "^(slvt|utilization|die|channels|pin edges|layout)" $(CHECKS)/layout_$$level.log; \
	done
	CHECK_LEVEL=cal_top CHECK_DEF=$(TOP_LAYOUT) LANE_LEF=$(LANE_BUILD)/cal_lane.lef \
		openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl \
		> $(CHECKS)/floorplan_cal_top.log 2>&1 || { grep "FAILED" $(CHECKS)/floorplan_cal_top.log; exit 1; }
	grep -E "^(channels|floorplan check)" $(CHECKS)/floorplan_cal_top.log

# Each level's chains as its stitch reported them, the top's beside its layout.
SCAN_INPUTS = --lane-netlist $(LANE_BUILD)/final.v --lane-chains $(LANE_BUILD)/reports/scan_chains.rpt \
	--top-chains $(dir $(TOP_LAYOUT))reports/scan_chains.rpt

check-scan: $(LAYOUTS) $(CELL_MODELS)
	for level in cal_lane cal_top; do \
		$(PYTHON_EXE) scripts/scan_bench.py --level $$level --models $(CELL_MODELS) $(RAM_MODELS) $(SCAN_INPUTS) \
			--top-netlist $(TOP_LAYOUT:.def=.v) --out $(CHECKS) || exit 1; \
		$(call simulate,$(CHECKS)/scan_shift_$$level.f,scan_shift_tb,$(CHECKS)/scan_shift_$$level.log); \
		grep "SCAN SHIFT PASS" $(CHECKS)/scan_shift_$$level.log || exit 1; \
	done

check-reset: $(LAYOUTS) $(CELL_MODELS)
	printf '%s\n' $(CELL_MODELS) $(RAM_MODELS) $(NETLISTS) scripts/reset_known_tb.sv > $(CHECKS)/reset_known.f
	$(call simulate,$(CHECKS)/reset_known.f,reset_known_tb,$(CHECKS)/reset_known.log)
	grep "RESET KNOWN PASS" $(CHECKS)/reset_known.log

# Flat timing of the top with its four routed lanes is the trunk plan's run (handoff.mk), on the hand-off views of
# the same layouts.
check-flat: trunk-plan

# The grade's abstracts must equal release 1.2's, so that the grade is a drop-in for the chip: the flow's lane LEF, which
# the top reads, and the hand-off LEFs of both levels. Each is compared with release 1.2's as recorded in
# tests/abstract in size, class, every pin's direction, use, layers and rectangles, and the OBS layers and rectangles.
# The flow writes OBS as the whole outline on every occupied layer (-bloat_occupied_layers), so it never follows the
# routed wires and is compared exactly too. A lane that leaves a layer unused, SLVT among them, therefore differs.
ABSTRACT_LEFS = $(LANE_BUILD)/cal_lane.lef $(H)/cal_lane.lef $(H)/cal_top.lef
ABSTRACT_TABLES = tests/abstract/cal_lane_flow.txt tests/abstract/cal_lane_handoff.txt tests/abstract/cal_top_handoff.txt
.PHONY: check-abstract check-abstract-negative
check-abstract: $(ABSTRACT_LEFS)
	status=0; set -- $(ABSTRACT_TABLES); for lef in $(ABSTRACT_LEFS); do \
		$(PYTHON_EXE) scripts/abstract_table.py $$lef --check $$1 --name $$lef || status=1; shift; \
	done; exit $$status

# The lane's LEF with in_data[0] moved east by 1 um must be refused, naming that pin.
check-abstract-negative: $(LANE_BUILD)/cal_lane.lef
	@mkdir -p $(CHECKS)/negative
	awk '/PIN in_data\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; pin = 0 } { print }' $< \
		> $(CHECKS)/negative/abstract_pin_moved.lef
	! cmp -s $< $(CHECKS)/negative/abstract_pin_moved.lef
	! $(PYTHON_EXE) scripts/abstract_table.py $(CHECKS)/negative/abstract_pin_moved.lef \
		--check tests/abstract/cal_lane_flow.txt --name "pin moved" > $(CHECKS)/negative/abstract.log
	cat $(CHECKS)/negative/abstract.log
	grep -q "ABSTRACT CHECK FAILED pin moved: pin in_data\[0\] differs" $(CHECKS)/negative/abstract.log

checks: check-layout check-scan check-reset check-flat check-clocks check-abstract

# Each check on an input that it must refuse: the lane before its clock tree and repair, the routed lane with 120 um2
# of buffers added (its growth at 833.33 ps before the grade's area changes), a lane chain cut at its
# first flop, a top chain cut at the first top flop after its lane chain, the top run from X without its resets,
# timing read at a corner that has no libraries, and the lane's abstract with one pin moved.
checks-negative: $(LAYOUTS) $(CELL_MODELS) check-abstract-negative
	@mkdir -p $(CHECKS)/negative
	! CHECK_LEVEL=cal_lane CHECK_DEF=build/cal_lane/pdn.def openroad -no_splash -threads 2 -exit scripts/check_layout.tcl \
		> $(CHECKS)/negative/layout.log 2>&1
	grep "LAYOUT CHECK FAILED" $(CHECKS)/negative/layout.log
	! CHECK_LEVEL=cal_lane CHECK_DEF=$(LANE_BUILD)/final.def CHECK_EDIT=tests/layout/utilization_cells.tcl \
		openroad -no_splash -threads 2 -exit scripts/check_layout.tcl > $(CHECKS)/negative/utilization.log 2>&1
	grep "lane utilization .* does not round to 60 to 62%" $(CHECKS)/negative/utilization.log
	$(PYTHON_EXE) scripts/scan_bench.py --level cal_lane --models $(CELL_MODELS) $(RAM_MODELS) $(SCAN_INPUTS) \
		--out $(CHECKS)/negative --break-chain 3
	! $(call simulate,$(CHECKS)/negative/scan_shift_cal_lane.f,scan_shift_tb,$(CHECKS)/negative/scan_shift.log)
	grep "SCAN SHIFT FAIL" $(CHECKS)/negative/scan_shift.log
	$(PYTHON_EXE) scripts/scan_bench.py --level cal_top --models $(CELL_MODELS) $(RAM_MODELS) $(SCAN_INPUTS) \
		--top-netlist $(TOP_LAYOUT:.def=.v) --out $(CHECKS)/negative/top --break-chain 3
	! $(call simulate,$(CHECKS)/negative/top/scan_shift_cal_top.f,scan_shift_tb,$(CHECKS)/negative/scan_shift_top.log)
	grep -E "^chain 3: (wrong|unknown)" $(CHECKS)/negative/scan_shift_top.log
	grep "SCAN SHIFT FAIL" $(CHECKS)/negative/scan_shift_top.log
	printf '%s\n' $(CELL_MODELS) $(RAM_MODELS) $(NETLISTS) scripts/reset_known_tb.sv > $(CHECKS)/negative/reset_known.f
	! $(call simulate,$(CHECKS)/negative/reset_known.f +skip_reset,reset_known_tb,$(CHECKS)/negative/reset_known.log)
	grep "RESET KNOWN FAIL" $(CHECKS)/negative/reset_known.log
	! $(call flat_timing,func,XX,$(CHECKS)/negative)

# POWER REPORT
# Groups and units of both levels and the lane's registers on the ungated clk_smp, from finished sign-off runs.
POWER_LANE_RUN ?= $(LANE_SIGNOFF_RUN)
POWER_TOP_RUN ?= $(TOP_SIGNOFF_RUN)
POWER_CONFIG = $(TOP_SIGNOFF)
POWER_BAD_RUN = $(CHECKS)/negative/power_lane
.PHONY: power-report power-report-negative

power-report:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/power_report.py --lane $(POWER_LANE_RUN) --top $(POWER_TOP_RUN) --config $(POWER_CONFIG) \
		--out $(CHECKS)/power.rst

# The lane's run with its power figures taken out of report.json must be refused.
power-report-negative:
	@mkdir -p $(POWER_BAD_RUN)
	ln -sfn $(abspath $(POWER_LANE_RUN))/power $(POWER_BAD_RUN)/power
	ln -sfn $(abspath $(POWER_LANE_RUN))/activity $(POWER_BAD_RUN)/activity
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["power"]["figures"]; \
		json.dump(report, open(sys.argv[2], "w"))' $(POWER_LANE_RUN)/report.json $(POWER_BAD_RUN)/report.json
	! $(PYTHON_EXE) scripts/power_report.py --lane $(POWER_BAD_RUN) --top $(POWER_TOP_RUN) --config $(POWER_CONFIG) \
		--out $(CHECKS)/negative/power.rst > $(CHECKS)/negative/power.log 2>&1
	grep "POWER REPORT FAILED: .*power_lane/report.json has no checks.power.figures" $(CHECKS)/negative/power.log

# PICTURES
# Drawn offscreen from the checked layouts and cut to 64 colours, to stay small.
.PHONY: pictures
pictures: doc/layout_lane.png doc/layout_top.png
doc/layout_lane.png: $(LANE_BUILD)/final.def scripts/layout_picture.tcl scripts/read_layout.tcl
	@mkdir -p $(CHECKS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=cal_lane PICTURE_DEF=$< PICTURE_WIDTH=400 PICTURE_OUT=$(CHECKS)/layout_lane.png \
		openroad -no_splash -exit scripts/layout_picture.tcl > $(CHECKS)/picture_lane.log 2>&1
	magick $(CHECKS)/layout_lane.png -colors 64 PNG8:$@
doc/layout_top.png: $(TOP_LAYOUT) scripts/layout_picture.tcl scripts/read_layout.tcl
	@mkdir -p $(CHECKS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=cal_top PICTURE_DEF=$< PICTURE_WIDTH=800 PICTURE_OUT=$(CHECKS)/layout_top.png \
		LANE_LEF=$(LANE_BUILD)/cal_lane.lef openroad -no_splash -exit scripts/layout_picture.tcl > $(CHECKS)/picture_top.log 2>&1
	magick $(CHECKS)/layout_top.png -colors 64 PNG8:$@

# SIGN-OFF
# Both levels of the grade built to GDS with the lane's views, sign-off of the lane and then of the top (one at a
# time: a whole run of the top takes most of the machine's memory), then the project's own checks. Every part runs,
# and any failure fails. Each part is a line of its own, because make -n carries out every line that names
# $(MAKE), and the sign-off runs must not start from a dry run.
SIGNOFF_FAILED = build/signoff.failed
signoff: lane-gds top-gds top-eco
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(LANE_SIGNOFF) -j 8 --release || touch $(SIGNOFF_FAILED)
	signoff run $(TOP_SIGNOFF) -j 4 --release || touch $(SIGNOFF_FAILED)
	$(MAKE) checks || touch $(SIGNOFF_FAILED)
	@test ! -e $(SIGNOFF_FAILED)

include clocks.mk
