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
