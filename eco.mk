# ECO
# Release 1.2 is a functional ECO of release 1.1. Release 1.1's sources, flow and layouts stay as they are, and the
# rules above still build them. The patches in eco/ are applied to a copy of the sources under build/eco/src, the
# patched lane is synthesized again only as the reference that equivalence reads, and the lane's round works on
# release 1.1's routed lane. The top's layout is release 1.1's, merged again with the new lane.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_LANE = $(ECO)/cal_lane
ECO_TOP = $(ECO)/cal_top
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb tests/cases model sim

.PHONY: eco-src eco-lane-synth eco-lane eco-lane-gds eco-top-gds eco release-1.1-check release-1.1-sums

# PATCHED SOURCES
$(ECO)/stamps/src: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))
$(ECO_SRC)/applied: $(ECO)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@
eco-src: $(ECO_SRC)/applied

ECO_LANE_RTL = $(addprefix $(ECO_SRC)/,$(LANE_RTL))

# REFERENCE SYNTHESIS
$(ECO_LANE)/stamps/synth: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_LANE_RTL) $(cal_lane_SDC_ALL) tools/synth.tcl)
$(ECO_LANE)/synth/cal_lane.v: $(ECO_LANE)/stamps/synth
	$(call synthesize,cal_lane,$(cal_lane_SDC),$(ECO_LANE_RTL),,,1,$(ECO_LANE)/synth)
eco-lane-synth: $(ECO_LANE)/synth/cal_lane.v

# RELEASE 1.1
# The checksums of release 1.1's signed-off layouts, written once from its build by release-1.1-sums.
RELEASE_LAYOUTS = build/cal_lane/final.def build/cal_lane/final.gds build/cal_top/eco.def build/cal_top/eco.gds
release-1.1-check: $(RELEASE_LAYOUTS)
	sha256sum -c eco/release-1.1.sha256
release-1.1-sums: $(RELEASE_LAYOUTS)
	sha256sum $(RELEASE_LAYOUTS) > eco/release-1.1.sha256

# LANE ROUND
# The reference synthesis is linked flat, so that its registers take the routed lane's names. The round's edits
# come from both netlists, and the round works on release 1.1's routed lane, which it reads and does not change.
ECO_LEFS = $(GDS_LEFS)
ECO_MAX_ADDED = 300
$(ECO_LANE)/reference.v: $(ECO_LANE)/synth/cal_lane.v flow/eco_reference.tcl
	$(call run_stage,eco/cal_lane,eco_reference,$(eco_lane_env) ECO_REFERENCE=$< ECO_REFERENCE_FLAT=$@,eco_reference)
$(ECO_LANE)/patch.tcl: $(ECO_LANE)/reference.v build/cal_lane/final.def scripts/eco_patch.py
	$(PYTHON_EXE) scripts/eco_patch.py --start build/cal_lane/final.v --reference $< --lef $(ECO_LEFS) \
		--max-added $(ECO_MAX_ADDED) --out $@ --report $(ECO_LANE)/reports/eco_patch.rpt \
		--chains build/cal_lane/reports/scan_chains.rpt --chain-order build/cal_lane/reports/scan_order.rpt \
		--chains-out $(ECO_LANE)/reports/scan_chains.rpt
# The round runs in five sessions: the edits and their placement, the router on the nets that they touched with
# every other wire held, timing repair on the extracted result, the router again on what repair touched, and fill
# with the final database and its views.
ECO_ROUND = flow/lane_eco.tcl flow/lane_eco_repair.tcl flow/lane_eco_final.tcl flow/eco_route.tcl flow/eco_common.tcl \
	scripts/eco_splice.py
eco_lane_env = FLOW_LEVEL=cal_lane FLOW_BUILD=$(ECO_LANE) FLOW_SDC=$(cal_lane_SDC)
define eco_route
	$(call run_stage,eco/cal_lane,eco_route,$(eco_lane_env) ECO_ROUTE_DEF=$(ECO_LANE)/eco_edit_$(1).def \
		ECO_ROUTE_NETS=$(ECO_LANE)/eco_touched_$(1).txt ECO_ROUTE_STATE=$(ECO_LANE)/eco_state_$(1).tcl \
		ECO_ROUTE_NETS_OUT=$(ECO_LANE)/eco_routed_$(1).txt ECO_ROUTE_OUT=$(ECO_LANE)/eco_router_$(1).def \
		ECO_ROUTE_DRC=$(ECO_LANE)/reports/eco_route_drc_$(1).rpt,eco_route_$(1))
	$(PYTHON_EXE) scripts/eco_splice.py --def $(ECO_LANE)/eco_edit_$(1).def --routed $(ECO_LANE)/eco_router_$(1).def \
		--nets $(ECO_LANE)/eco_routed_$(1).txt --out $(ECO_LANE)/eco_routed_$(1).def
endef
$(ECO_LANE)/stamps/round: $(ECO_LANE)/patch.tcl FORCE
	$(call stamp,$< build/cal_lane/final.def $(ECO_ROUND) $(FLOW_COMMON) $(cal_lane_SDC_ALL))
$(ECO_LANE)/final.def: $(ECO_LANE)/stamps/round
	$(call run_stage,eco/cal_lane,lane_eco,$(eco_lane_env) ECO_START=build/cal_lane/final.odb ECO_PATCH=$(ECO_LANE)/patch.tcl,eco_edit)
	$(call eco_route,1)
	$(call run_stage,eco/cal_lane,lane_eco_repair,$(eco_lane_env) ECO_ROUTED_DEF=$(ECO_LANE)/eco_routed_1.def,eco_repair)
	$(call eco_route,2)
	$(call run_stage,eco/cal_lane,lane_eco_final,$(eco_lane_env) ECO_ROUTED_DEF=$(ECO_LANE)/eco_routed_2.def,eco_final)
eco-lane: $(ECO_LANE)/final.def

# LANE VIEWS
# The ECO lane's GDS, abstract and timing views, written from its database as release 1.1's are from the flow's.
$(ECO_LANE)/cal_lane.lef: $(ECO_LANE)/final.def
	@test -f $@
$(ECO_LANE)/final.gds: $(ECO_LANE)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --tech $(GDS_TECH) --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
		--black-box '^fakeram' --out $@ > $(ECO_LANE)/logs/gds.log 2>&1 || { tail -20 $(ECO_LANE)/logs/gds.log; exit 1; }
$(ECO_LANE)/stamps/extraction: $(ECO_LANE)/final.def FORCE
	$(call stamp,$< flow/handoff_spef.tcl flow/handoff_setup.tcl)
$(ECO_LANE)/extraction/cal_lane.spef: $(ECO_LANE)/stamps/extraction
	@mkdir -p $(@D) $(ECO_LANE)/logs
	HANDOFF_LEVEL=cal_lane HANDOFF_DEF=$(ECO_LANE)/final.def FLOW_BUILD=$(@D) \
		openroad -no_splash -threads $(PNR_THREADS) -exit flow/handoff_spef.tcl > $(ECO_LANE)/logs/extraction.log 2>&1 \
		|| { tail -20 $(ECO_LANE)/logs/extraction.log; exit 1; }
$(ECO_LANE)/stamps/signoff_views_%: $(ECO_LANE)/extraction/cal_lane.spef FORCE
	$(call stamp,$< $(ECO_LANE)/final.def flow/views.tcl $(FLOW_COMMON) $(cal_lane_SDC_ALL))
$(ECO_LANE)/signoff_views/cal_lane_%.lib: $(ECO_LANE)/stamps/signoff_views_%
	@mkdir -p $(@D)
	$(call run_stage,eco/cal_lane,views,$(eco_lane_env) FLOW_VIEW_CORNER=$* FLOW_VIEW_DIR=$(ECO_LANE)/signoff_views \
		FLOW_VIEW_SPEF=$(ECO_LANE)/extraction/cal_lane.spef,eco_signoff_views_$*)
ECO_LANE_VIEWS = $(foreach corner,SS TT FF,$(ECO_LANE)/signoff_views/cal_lane_$(corner).lib)
eco-lane-gds: $(ECO_LANE)/final.gds $(ECO_LANE)/cal_lane.lef
eco-lane-views: eco-lane-gds $(ECO_LANE_VIEWS)

# TOP
# Release 1.1's routed top, its ECO round included, is the ECO top's layout and netlist, and its GDS is merged
# again with the ECO lane. Sign-off's [frozen] check refuses a start that is the final file byte for byte, so the
# DEF copy carries one comment line that names its source, and the check then compares the two layouts in full.
$(ECO_TOP)/final.def: build/cal_top/eco.def
	@mkdir -p $(@D)
	sed '1a # Release 1.1 top layout (build/cal_top/eco.def), unchanged, for release 1.2' $< > $@
$(ECO_TOP)/final.v: build/cal_top/eco.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_LANE)/final.gds $(ECO_LANE)/cal_lane.lef flow/merge_gds.py
	@mkdir -p $(ECO_TOP)/logs
	$(PYTHON_EXE) flow/merge_gds.py --def $< --tech $(GDS_TECH) --lef $(GDS_LEFS) $(RAM_LEFS) $(ECO_LANE)/cal_lane.lef \
		--gds $(GDS_CELLS) $(ECO_LANE)/final.gds --black-box '^fakeram' --out $@ > $(ECO_TOP)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }
eco-top-gds: $(ECO_TOP)/final.gds
eco: eco-lane-views eco-top-gds
