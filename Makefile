.DEFAULT_GOAL := help

help:
	@echo "flow: lane-synth lane-floorplan lane-place top-synth top-floorplan"
	@echo "ci:   ci-flow ci-equivalence ci-early ci-floorplan"

include tools/tools.mk

# FLOW
# Every stage writes its database under build/LEVEL/. A stage runs again only when the content of one of its
# inputs has changed: its stamp holds a hash of those inputs and is rewritten only when the hash differs.
PLATFORM = $(FLOW_HOME)/platforms/asap7
LIBERTY_SS = $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
		AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

LANE_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/ring/*.sv) $(wildcard rtl/lane/*.sv)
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
cal_top_MACRO_LIBS = $(RAM_LIBS)

FLOW_COMMON = flow/setup.tcl flow/timing.tcl

# $(call stamp,INPUTS) rewrites the target only when the hash of the inputs' content has changed.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.SECONDARY:
.PHONY: FORCE help lane-synth lane-floorplan lane-place top-synth top-floorplan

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
	$(call stamp,$< flow/floorplan.tcl flow/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL) $($*_MACRO_LEFS))
build/%/stamps/pdn: build/%/floorplan.def FORCE
	$(call stamp,$< flow/pdn.tcl flow/$*.tcl $(FLOW_COMMON))
build/%/stamps/scan_swap: build/%/pdn.def FORCE
	$(call stamp,$< flow/scan_swap.tcl flow/$*.tcl $(FLOW_COMMON))
build/%/stamps/place: build/%/scan_swap.def FORCE
	$(call stamp,$< flow/place.tcl flow/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL))
build/%/stamps/scan_stitch: build/%/place.def FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/checks.tcl flow/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL))
build/%/stamps/detail_place: build/%/scan_stitch.def FORCE
	$(call stamp,$< flow/detail_place.tcl flow/$*.tcl $(FLOW_COMMON) $($*_SDC_ALL))

STAGES = floorplan pdn scan_swap place scan_stitch detail_place
$(STAGES:%=build/cal_lane/%.def): build/cal_lane/%.def: build/cal_lane/stamps/%
	$(call run_stage,cal_lane,$*)
$(STAGES:%=build/cal_top/%.def): build/cal_top/%.def: build/cal_top/stamps/%
	$(call run_stage,cal_top,$*)

# The top's floorplan takes the lane's size, pins and supply pins from its abstract, written with its grid.
build/cal_lane/cal_lane.lef: build/cal_lane/pdn.def
	@test -f $@
build/cal_top/stamps/floorplan: build/cal_lane/cal_lane.lef

lane-synth: build/cal_lane/synth/cal_lane.v
lane-floorplan: build/cal_lane/floorplan.def
lane-place: build/cal_lane/detail_place.def
top-synth: build/cal_top/synth/cal_top.v
top-floorplan: build/cal_top/floorplan.def

# CI
.PHONY: ci-flow ci-equivalence ci-early ci-floorplan

ci-flow: build/cal_lane/scan_stitch.def

ci-equivalence: ci-flow
	$(call equivalence,cal_lane,build/cal_lane/scan_stitch.v,$(LANE_RTL),build/cal_lane/synth/hints,build/cal_lane/eqcheck)

ci-early: ci-flow build/cal_top/synth/cal_top.v
	signoff run signoff/cal_lane.toml --early build/cal_lane/scan_stitch.def
	signoff run signoff/cal_top.toml --early build/cal_top/synth/cal_top.v

# The second run must fail: its settings put the ring input on the east edge, against the requirements.
ci-floorplan: ci-flow
	CHECK_LEVEL=cal_lane CHECK_DEF=build/cal_lane/scan_stitch.def \
		openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl
	! CHECK_LEVEL=cal_lane CHECK_DEF=build/cal_lane/scan_stitch.def CHECK_SETTINGS=tests/cases/floorplan_ring_east.tcl \
		openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl > build/cal_lane/reports/check_floorplan_bad.log 2>&1
	grep -q "ring_in_data.* must be on the west edge" build/cal_lane/reports/check_floorplan_bad.log
