include tools/tools.mk

BUILD ?= build/frer
TOP := frer
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/settings.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
STAGE_ENV = FLOW_BUILD=$(BUILD)

.PHONY: all synth floorplan scan pdn place cts route final final-timing gds eco slack timing picture check check-negative early ci-flow model bench clean-flow
.DELETE_ON_ERROR:

all: place timing picture check

# synthesis
synth: $(BUILD)/synth/$(TOP).v $(BUILD)/synth/units.rpt

$(BUILD)/synth/$(TOP).v: $(RTL) design.json tools/synth.tcl constraints/func.sdc
	mkdir -p $(@D)
	$(SYNTHESIZE) $(TOP) $@ $(@D)/reports constraints/func.sdc $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^registers|^area|^worst|^total" $(@D)/synth.log

$(BUILD)/synth/units.rpt: $(BUILD)/synth/$(TOP).v flow/units.tcl $(FLOW_COMMON)
	$(STAGE_ENV) FLOW_NETLIST=$< $(LAYOUT) flow/units.tcl > $(@D)/units.log 2>&1 || { tail -20 $(@D)/units.log; exit 1; }
	cat $@

# layout stages, each from the checkpoint of the one before
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	$(STAGE_ENV) FLOW_NETLIST=$< $(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep "outline:" $(@D)/floorplan.log

$(BUILD)/scan/$(TOP).odb: $(BUILD)/floorplan/$(TOP).odb flow/scan.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	$(STAGE_ENV) $(LAYOUT) flow/scan.tcl > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }
	grep "scan:" $(@D)/scan.log

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/scan/$(TOP).odb flow/pdn.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	$(STAGE_ENV) $(LAYOUT) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

$(BUILD)/place/$(TOP).odb: $(BUILD)/pdn/$(TOP).odb flow/place.tcl flow/stitch.tcl flow/chains.tcl flow/timing.tcl constraints/func.sdc $(FLOW_COMMON)
	mkdir -p $(@D)
	$(STAGE_ENV) $(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	grep "scan:" $(@D)/place.log
	cat $(@D)/reports_6.4/summary.rpt

$(BUILD)/cts/$(TOP).odb: $(BUILD)/place/$(TOP).odb flow/cts.tcl flow/chains.tcl flow/timing.tcl constraints/func.sdc $(FLOW_COMMON)
	mkdir -p $(@D)
	$(STAGE_ENV) $(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	grep -E "^(cts|scan):" $(@D)/cts.log
	cat $(@D)/reports_6.4/summary.rpt

$(BUILD)/route/$(TOP).odb: $(BUILD)/cts/$(TOP).odb flow/route.tcl flow/chains.tcl constraints/func.sdc $(FLOW_COMMON)
	mkdir -p $(@D)
	$(STAGE_ENV) $(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -E "^(route|scan):" $(@D)/route.log

$(BUILD)/final/$(TOP).odb: $(BUILD)/route/$(TOP).odb flow/final.tcl flow/spef.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	$(STAGE_ENV) $(LAYOUT) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	grep "^final:" $(@D)/final.log

# extraction and final timing as sign-off reads the layout, one session for
# each corner
OPEN_ROAD = openroad -exit -no_splash
CORNERS := slow_1p08V_125C fast_1p32V_m40C
FINAL_SPEF := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(BUILD)/final/$(TOP).$(corner).spef)
FINAL_TIMING := $(foreach corner,$(CORNERS),$(BUILD)/final/timing_6.4/$(corner)/summary.rpt)
final-timing: $(FINAL_TIMING)

$(FINAL_SPEF) &: $(BUILD)/final/$(TOP).odb flow/extract.tcl flow/spef.tcl $(FLOW_COMMON)
	$(STAGE_ENV) EXTRACT_STAGE=final $(OPEN_ROAD) flow/extract.tcl > $(BUILD)/final/extract.log 2>&1 || { tail -20 $(BUILD)/final/extract.log; exit 1; }
	grep "^extract:" $(BUILD)/final/extract.log

$(BUILD)/final/timing_6.4/%/summary.rpt: $(BUILD)/final/$(TOP).%.spef flow/corner_timing.tcl constraints/func.sdc
	mkdir -p $(@D)
	$(STAGE_ENV) FLOW_THREADS=4 TIMING_STAGE=final TIMING_CORNER=$* $(OPEN_ROAD) flow/corner_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	cat $@

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	GDS_DEF=$(BUILD)/final/$(TOP).def GDS_OUT=$@ klayout -b -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	grep "^gds:" $(BUILD)/final/gds.log

# the placed design at the clock of the later timing ECO
timing: $(BUILD)/place/reports_6.154/summary.rpt

$(BUILD)/place/reports_6.154/summary.rpt: $(BUILD)/place/$(TOP).odb flow/report_timing.tcl flow/timing.tcl constraints/func.sdc
	$(STAGE_ENV) CLK_PERIOD=6.154 $(LAYOUT) flow/report_timing.tcl > $(BUILD)/place/timing_6.154.log 2>&1 || { tail -20 $(BUILD)/place/timing_6.154.log; exit 1; }
	cat $@

picture: $(BUILD)/place/$(TOP).png

$(BUILD)/place/$(TOP).png: $(BUILD)/place/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/place/$(TOP).def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# floorplan and scan targets on the placed design
check: $(BUILD)/place/$(TOP).odb scripts/check_floorplan.tcl
	$(STAGE_ENV) CHECK_DEF=$(BUILD)/place/$(TOP).def openroad -exit -no_splash scripts/check_floorplan.tcl

# a placed design with a turned macro, a cell and a row in the keep-out, a macro
# without VSS straps and an inverter pair in a chain must fail
check-negative: $(BUILD)/place/$(TOP).odb tests/cases/floorplan_faults.tcl scripts/check_floorplan.tcl
	mkdir -p $(BUILD)/negative
	$(STAGE_ENV) CASE_DEF=$(BUILD)/place/$(TOP).def CASE_OUT=$(BUILD)/negative/$(TOP).def openroad -exit -no_splash tests/cases/floorplan_faults.tcl > $(BUILD)/negative/case.log 2>&1
	if $(STAGE_ENV) CHECK_DEF=$(BUILD)/negative/$(TOP).def openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/negative/check.log 2>&1; then \
	    echo "check_floorplan passed a faulty layout"; exit 1; fi
	grep -q "FAIL macro orientation" $(BUILD)/negative/check.log
	grep -q "FAIL keep-out cells" $(BUILD)/negative/check.log
	grep -q "FAIL keep-out rows" $(BUILD)/negative/check.log
	grep -q "FAIL straps over macros" $(BUILD)/negative/check.log
	grep -q "FAIL scan chains" $(BUILD)/negative/check.log
	echo "check_floorplan failed on the faulty layout, as it must"

early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/frer.toml --early $(BUILD)/place/$(TOP).def --out build/signoff/early

# timing ECO rounds at 162.5 MHz, each from the routed database of the one
# before and round 1 from the base
ECO_PERIOD := 6.154
ECO_LAST := 3
ECO_STAGES := $(foreach round,$(shell seq 1 $(ECO_LAST)),eco/round$(round))
ECO_FINAL := $(BUILD)/eco/round$(ECO_LAST)
eco_start = $(if $(filter 1,$(1)),final,eco/round$(shell expr $(1) - 1))
# ECO_SCALE_N: round N repairs setup on its start's slow extraction with every
# wire capacitance multiplied by this factor, a margin for the chip's metal
# fill. Round 2 gives the B stepping the rise that the base takes before its
# setup slack reaches zero (+6.1% in release 1.0, +6.43% on the first build
# of release 1.1; runs/fill.rst).
ECO_SCALE_2 := 1.06
eco_scaled = $(BUILD)/eco/round$(1)_input/$(TOP).slow_1p08V_125C.spef
# ECO_FILL_N: round N repairs on its start's extraction with the start's own
# metal fill drawn as grounded metal (the fill section below), at both corners
# Round 3 repairs round 2, which misses setup by 0.063 ns with its own fill
# counted (runs/fill.rst).
ECO_FILL_3 := 1
FILL_TIMING := $(BUILD)/fill_timing
eco_fill_spef = $(FILL_TIMING)/$(call eco_start,$(1))/$(TOP).$(2).spef

define eco_round
ifneq ($(ECO_SCALE_$(1)),)
$(call eco_scaled,$(1)): $(BUILD)/$(call eco_start,$(1))/$(TOP).slow_1p08V_125C.spef
	mkdir -p $$(@D)
	awk -v f=$(ECO_SCALE_$(1)) 'NR < 200 && /^\*C_UNIT / { $$$$2 = $$$$2 * f; n++ } { print } END { if (n != 1) exit 1 }' $$< > $$@
	grep -m1 "^\*C_UNIT" $$@
endif
$(BUILD)/eco/round$(1)/$(TOP).odb: $(BUILD)/$(call eco_start,$(1))/$(TOP).slow_1p08V_125C.spef $(BUILD)/$(call eco_start,$(1))/$(TOP).fast_1p32V_m40C.spef $(if $(ECO_SCALE_$(1)),$(call eco_scaled,$(1))) $(if $(ECO_FILL_$(1)),$(call eco_fill_spef,$(1),slow_1p08V_125C) $(call eco_fill_spef,$(1),fast_1p32V_m40C)) flow/eco.tcl flow/chains.tcl constraints/func.sdc $(FLOW_COMMON)
	mkdir -p $$(@D)
	$$(STAGE_ENV) CLK_PERIOD=$(ECO_PERIOD) ECO_ROUND=$(1) $(if $(ECO_SCALE_$(1)),ECO_SLOW_SPEF=$(call eco_scaled,$(1))) \
	    $(if $(ECO_FILL_$(1)),ECO_SLOW_SPEF=$(call eco_fill_spef,$(1),slow_1p08V_125C) ECO_FAST_SPEF=$(call eco_fill_spef,$(1),fast_1p32V_m40C)) \
	    $$(LAYOUT) flow/eco.tcl > $$(@D)/eco.log 2>&1 || { tail -20 $$(@D)/eco.log; exit 1; }
	grep -E "^(eco|scan):" $$(@D)/eco.log

$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(BUILD)/eco/round$(1)/$(TOP).$(corner).spef) &: $(BUILD)/eco/round$(1)/$(TOP).odb flow/extract.tcl flow/spef.tcl
	$$(STAGE_ENV) EXTRACT_STAGE=eco/round$(1) $$(OPEN_ROAD) flow/extract.tcl > $(BUILD)/eco/round$(1)/extract.log 2>&1 || { tail -20 $(BUILD)/eco/round$(1)/extract.log; exit 1; }
	grep "^extract:" $(BUILD)/eco/round$(1)/extract.log

$(BUILD)/eco/round$(1)/timing_$(ECO_PERIOD)/%/summary.rpt: $(BUILD)/eco/round$(1)/$(TOP).%.spef flow/corner_timing.tcl constraints/func.sdc
	mkdir -p $$(@D)
	$$(STAGE_ENV) FLOW_THREADS=4 CLK_PERIOD=$(ECO_PERIOD) TIMING_STAGE=eco/round$(1) TIMING_CORNER=$$* $$(OPEN_ROAD) flow/corner_timing.tcl > $$(@D)/timing.log 2>&1 || { tail -20 $$(@D)/timing.log; exit 1; }
	cat $$@

$(BUILD)/eco/round$(1)/$(TOP).gds: $(BUILD)/eco/round$(1)/$(TOP).odb flow/gds.py
	GDS_DEF=$(BUILD)/eco/round$(1)/$(TOP).def GDS_OUT=$$@ klayout -b -r flow/gds.py > $(BUILD)/eco/round$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/eco/round$(1)/gds.log; exit 1; }
	grep "^gds:" $(BUILD)/eco/round$(1)/gds.log

.PHONY: eco-round$(1)
eco-round$(1): $(foreach corner,$(CORNERS),$(BUILD)/eco/round$(1)/timing_$(ECO_PERIOD)/$(corner)/summary.rpt) $(BUILD)/eco/round$(1)/$(TOP).gds
endef
$(foreach round,$(shell seq 1 $(ECO_LAST)),$(eval $(call eco_round,$(round))))

# the base at the ECO's clock, before any edit
BASE_ECO_TIMING := $(foreach corner,$(CORNERS),$(BUILD)/final/timing_$(ECO_PERIOD)/$(corner)/summary.rpt)
$(BUILD)/final/timing_$(ECO_PERIOD)/%/summary.rpt: $(BUILD)/final/$(TOP).%.spef flow/corner_timing.tcl constraints/func.sdc
	mkdir -p $(@D)
	$(STAGE_ENV) FLOW_THREADS=4 CLK_PERIOD=$(ECO_PERIOD) TIMING_STAGE=final TIMING_CORNER=$* $(OPEN_ROAD) flow/corner_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	cat $@

# The block's own metal fill (scripts/metal_fill.py), a stage after each
# level's GDS: LEVEL/fill/frer.gds is the GDS that is delivered and signed
# off. Each level is then timed with its fill drawn as VSS wiring in a copy
# of its DEF (flow/fill_copy.tcl), which the extraction reads, where fill
# held as fill is left out (runs/fill.rst): setup at the slow corner and hold
# at the fast one must keep slack >= 0 (scripts/fill_slack.py).
FILL_JOBS ?= 8

define fill_stage
# $(1) stage (final or eco/roundN), $(2) clock period
$(BUILD)/$(1)/fill/$(TOP).gds: $(BUILD)/$(1)/$(TOP).gds scripts/metal_fill.py
	mkdir -p $$(@D)
	scripts/metal_fill.py $$< $(BUILD)/$(1)/$(TOP).def $(TOP) $$@ --jobs $(FILL_JOBS) --report $$(@D)/density.rpt \
	    > $$(@D)/fill.log 2>&1 || { tail -20 $$(@D)/fill.log; exit 1; }
	grep "^metal_fill:" $$(@D)/fill.log

$(FILL_TIMING)/$(1)/$(TOP).def: $(BUILD)/$(1)/fill/$(TOP).gds scripts/fill_rects.py flow/fill_copy.tcl $(FLOW_COMMON)
	mkdir -p $$(@D)
	scripts/fill_rects.py $$< $(TOP) $$(@D)/rects.txt > $$(@D)/rects.log 2>&1 || { cat $$(@D)/rects.log; exit 1; }
	$$(STAGE_ENV) FILL_STAGE=$(1) FILL_OUT=$(FILL_TIMING) FILL_AS=vss FILL_RECTS=$$(@D)/rects.txt $$(LAYOUT) flow/fill_copy.tcl \
	    > $$(@D)/fill_copy.log 2>&1 || { tail -20 $$(@D)/fill_copy.log; exit 1; }
	grep "^fill:" $$(@D)/fill_copy.log

$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(FILL_TIMING)/$(1)/$(TOP).$(corner).spef) &: $(FILL_TIMING)/$(1)/$(TOP).def $(BUILD)/$(1)/$(TOP).slow_1p08V_125C.spef flow/extract.tcl flow/spef.tcl
	FLOW_BUILD=$(FILL_TIMING) EXTRACT_STAGE=$(1) $$(OPEN_ROAD) flow/extract.tcl > $(FILL_TIMING)/$(1)/extract.log 2>&1 \
	    || { tail -20 $(FILL_TIMING)/$(1)/extract.log; exit 1; }
	grep "^extract:" $(FILL_TIMING)/$(1)/extract.log
	scripts/spef_compare.py $(BUILD)/$(1)/$(TOP).slow_1p08V_125C.spef $(FILL_TIMING)/$(1)/$(TOP).slow_1p08V_125C.spef \
	    > $(FILL_TIMING)/$(1)/compare_slow.txt || { cat $(FILL_TIMING)/$(1)/compare_slow.txt; exit 1; }
	head -3 $(FILL_TIMING)/$(1)/compare_slow.txt

$(FILL_TIMING)/$(1)/timing_$(2)/%/summary.rpt: $(FILL_TIMING)/$(1)/$(TOP).%.spef flow/corner_timing.tcl constraints/func.sdc
	mkdir -p $$(@D)
	FLOW_BUILD=$(FILL_TIMING) FLOW_THREADS=4 CLK_PERIOD=$(2) TIMING_STAGE=$(1) TIMING_CORNER=$$* $$(OPEN_ROAD) flow/corner_timing.tcl \
	    > $$(@D)/timing.log 2>&1 || { tail -20 $$(@D)/timing.log; exit 1; }
endef
$(eval $(call fill_stage,final,6.4))
$(foreach round,$(shell seq 1 $(ECO_LAST)),$(eval $(call fill_stage,eco/round$(round),$(ECO_PERIOD))))

# the base at the B stepping's clock, a bad input that the slack check must fail
$(FILL_TIMING)/final/timing_$(ECO_PERIOD)/%/summary.rpt: $(FILL_TIMING)/final/$(TOP).%.spef flow/corner_timing.tcl constraints/func.sdc
	mkdir -p $(@D)
	FLOW_BUILD=$(FILL_TIMING) FLOW_THREADS=4 CLK_PERIOD=$(ECO_PERIOD) TIMING_STAGE=final TIMING_CORNER=$* $(OPEN_ROAD) flow/corner_timing.tcl \
	    > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }

fill_summaries = $(foreach corner,$(CORNERS),$(FILL_TIMING)/$(1)/timing_$(2)/$(corner)/summary.rpt)

.PHONY: fill fill-timing-check fill-timing-check-negative metal-fill-negative
fill: $(BUILD)/final/fill/$(TOP).gds $(ECO_FINAL)/fill/$(TOP).gds

# both levels, each timed with its own fill; both are reported before a failure
fill-timing-check: $(call fill_summaries,final,6.4) $(call fill_summaries,eco/round$(ECO_LAST),$(ECO_PERIOD))
	@status=0; \
	scripts/fill_slack.py "A stepping, base" $(call fill_summaries,final,6.4) || status=1; \
	scripts/fill_slack.py "B stepping, eco/round$(ECO_LAST)" $(call fill_summaries,eco/round$(ECO_LAST),$(ECO_PERIOD)) || status=1; \
	exit $$status

# the base with its fill at the B stepping's clock misses setup, and a summary
# cut short does not parse: the check must fail on both
fill-timing-check-negative: $(call fill_summaries,final,$(ECO_PERIOD))
	@mkdir -p $(FILL_TIMING)/negative
	@scripts/fill_slack.py "base at $(ECO_PERIOD) ns" $(call fill_summaries,final,$(ECO_PERIOD)) > $(FILL_TIMING)/negative/period.log; \
	    code=$$?; cat $(FILL_TIMING)/negative/period.log; \
	    test $$code -eq 1 || { echo "fill_slack gave exit $$code on the base at $(ECO_PERIOD) ns, not 1"; exit 1; }
	@head -3 $(FILL_TIMING)/final/timing_6.4/$(SLOW_CORNER)/summary.rpt > $(FILL_TIMING)/negative/cut_short.rpt
	@scripts/fill_slack.py "cut short" $(FILL_TIMING)/negative/cut_short.rpt $(FILL_TIMING)/final/timing_6.4/$(FAST_CORNER)/summary.rpt \
	    > $(FILL_TIMING)/negative/cut_short.log; code=$$?; cat $(FILL_TIMING)/negative/cut_short.log; \
	    test $$code -eq 2 || { echo "fill_slack gave exit $$code on a summary cut short, not 2"; exit 1; }
	@echo "fill_slack failed on the base at $(ECO_PERIOD) ns and on a summary cut short, as it must"

# a close view of the base's Metal3 and its filler over 60 x 40 um of logic;
# runs/fill_zoom.png is this picture
.PHONY: fill-picture
fill-picture: $(BUILD)/final/fill/$(TOP).gds scripts/fill_picture.py
	klayout -zz -r scripts/fill_picture.py -rd gds=$< -rd out=$(BUILD)/final/fill/zoom_metal3.png -rd layer=30 -rd box=1200,600,1260,640

# the fill refuses a GDS that already holds filler
metal-fill-negative: $(BUILD)/final/fill/$(TOP).gds
	@mkdir -p $(FILL_TIMING)/negative
	@if scripts/metal_fill.py $< $(BUILD)/final/$(TOP).def $(TOP) $(FILL_TIMING)/negative/refilled.gds > $(FILL_TIMING)/negative/refill.log 2>&1; then \
	    cat $(FILL_TIMING)/negative/refill.log; echo "metal_fill filled a GDS that holds filler"; exit 1; fi
	@cat $(FILL_TIMING)/negative/refill.log
	@echo "metal_fill refused a GDS that holds filler, as it must"

# scan shift and four-state checks on the last round's netlist
.PHONY: verify-eco
verify-eco:
	$(MAKE) verify NETLIST_STAGE=eco/round$(ECO_LAST)

# all rounds, each with its own checks against the base
.PHONY: eco
eco: $(foreach round,$(shell seq 1 $(ECO_LAST)),eco-round$(round)) $(BASE_ECO_TIMING)
	awk '/_wns/ && $$2 < 0 { print "negative slack:", FILENAME, $$0; bad = 1 } END { exit bad }' \
	    $(foreach corner,$(CORNERS),$(ECO_FINAL)/timing_$(ECO_PERIOD)/$(corner)/summary.rpt) || grep -q "^frer_eco:slack" signoff/pending
	$(MAKE) physical-frozen ECO_DEF="$(ECO_FINAL)/$(TOP).def"
	$(MAKE) eco-count ECO_ROUNDS="$(foreach stage,$(ECO_STAGES),$(BUILD)/$(stage)/$(TOP).def)"

# Negative slack after routing fails unless signoff/pending lists it.
slack: $(FINAL_TIMING)
	awk '/_wns/ && $$2 < 0 { print "negative slack:", FILENAME, $$0; bad = 1 } END { exit bad }' $(FINAL_TIMING) \
	    || grep -q "^frer:slack" signoff/pending

ci-flow:
	$(MAKE) synth place timing check check-negative early gds slack

model:
	$(MAKE) -C model model

bench:
	signoff run signoff/frer.toml --only lock,design,bench --out build/signoff/bench

clean-flow:
	rm -rf $(BUILD)

# equivalence, scan shift and four-state checks
-include tools/verify.mk

# the test command of the README
.PHONY: ci
ci:
	scripts/ci.sh

# the whole sign-off of both databases: every stage from committed files, the
# command in full for the base and the ECO level, and the project's own checks
# SIGNOFF_ARGS=--release gives the release runs, which compare the figures
# with runs/signoff.csv, so the record is written by runs of its own
# (--record) before them.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-runs
# A whole sign-off run reaches about 40 GB of its own, so nothing large runs
# beside it: the stricter antenna check runs before the sign-off runs, beside
# the project's own checks (at release 1.0.1 it ran beside the ECO level's
# sign-off run, which the kernel then stopped for memory).
# The ECO rounds and the fill stages of both levels run side by side, and so
# do the two antenna checks (6.6 to 6.7 GB each; runs/antenna.rst) beside the
# project's own checks.
signoff:
	$(MAKE) gds check slack
	$(MAKE) -j2 eco fill-timing-check
	$(MAKE) -j3 antenna-strict antenna-strict-eco signoff-checks
	$(MAKE) signoff-runs

.PHONY: signoff-checks
signoff-checks:
	$(MAKE) views
	$(MAKE) verify NETLIST_STAGE=final
	$(MAKE) verify-eco
	$(MAKE) clock-groups

signoff-runs:
	signoff run signoff/frer.toml --out build/signoff/full $(SIGNOFF_ARGS)
	signoff run signoff/frer_eco.toml --out build/signoff/full_eco $(SIGNOFF_ARGS)

# picture of the base's final layout; runs/layout_base.png is this picture at 800
# pixels wide
.PHONY: picture-final
picture-final: $(BUILD)/final/$(TOP).png

$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

# picture of the B stepping with the cells that the ECO changed marked;
# runs/layout.png is this picture at 800 pixels wide
.PHONY: picture-eco
picture-eco: $(ECO_FINAL)/$(TOP).png

$(ECO_FINAL)/$(TOP).png: $(ECO_FINAL)/$(TOP).odb $(BUILD)/eco/changed.txt flow/picture.tcl
	PICTURE_DEF=$(ECO_FINAL)/$(TOP).def PICTURE_MARKS=$(BUILD)/eco/changed.txt PICTURE_PNG=$@ \
	    $(PICTURE) flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1 || { tail -20 $(ECO_FINAL)/picture.log; exit 1; }
	grep "^picture:" $(ECO_FINAL)/picture.log

# insertion delay by clock group and the macros' lead on the final layout
# The layout is read as it stands: these rules never start the flow.
CLOCK_GROUPS := $(BUILD)/clock_groups

.PHONY: clock-groups clock-groups-negative
clock-groups:
	@test -f $(BUILD)/final/$(TOP).odb || { echo "clock_groups: FAIL, no layout $(BUILD)/final/$(TOP).odb"; exit 1; }
	@mkdir -p $(CLOCK_GROUPS)
	@$(STAGE_ENV) CHECK_DB=$(BUILD)/final/$(TOP).odb $(LAYOUT) scripts/clock_groups.tcl > $(CLOCK_GROUPS)/check.log 2>&1 \
	    || { tail -20 $(CLOCK_GROUPS)/check.log; exit 1; }
	@grep -E "^(INFO|PASS|clock_groups)" $(CLOCK_GROUPS)/check.log

# the macro clock pins on a leaf of the register tree, one of them open, must fail
clock-groups-negative:
	@test -f $(BUILD)/final/$(TOP).odb || { echo "clock_groups: FAIL, no layout $(BUILD)/final/$(TOP).odb"; exit 1; }
	@mkdir -p $(CLOCK_GROUPS)/fault
	@$(STAGE_ENV) CASE_DB=$(BUILD)/final/$(TOP).odb CASE_OUT=$(CLOCK_GROUPS)/fault/$(TOP).odb $(LAYOUT) tests/cases/clock_groups_fault.tcl \
	    > $(CLOCK_GROUPS)/fault/case.log 2>&1 || { tail -20 $(CLOCK_GROUPS)/fault/case.log; exit 1; }
	@if $(STAGE_ENV) CHECK_DB=$(CLOCK_GROUPS)/fault/$(TOP).odb $(LAYOUT) scripts/clock_groups.tcl > $(CLOCK_GROUPS)/fault/check.log 2>&1; then \
	    echo "clock_groups passed a faulty layout"; exit 1; fi
	@grep -E "^(FAIL|clock_groups)" $(CLOCK_GROUPS)/fault/check.log
	@grep -q "FAIL macro arrivals" $(CLOCK_GROUPS)/fault/check.log
	@grep -q "FAIL macro lead" $(CLOCK_GROUPS)/fault/check.log
	@echo "clock_groups failed on the faulty layout, as it must"

# hand-off views of both databases, one session for each corner: the A
# stepping's from the base at 6.4 ns and the B stepping's from the last ECO
# round at 6.154 ns
# The views take each database and GDS by their full paths, so that they
# follow a new layout without building one here. make gds, make eco or make
# signoff builds the layouts.
define views_of
# $(1) views folder, $(2) stage, $(3) clock period
$(1)/func_model.sdc: constraints/func.sdc
	mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$(1)/$(TOP)_slow_1p08V_125C.lib $(1)/$(TOP)_slow_1p08V_125C.spef $(1)/$(TOP).lef $(1)/$(TOP)_func.sdc $(1)/$(TOP)_shift.sdc &: $(abspath $(BUILD)/$(2))/$(TOP).odb $(1)/func_model.sdc constraints/shift.sdc flow/views.tcl $(FLOW_COMMON)
	$$(call view_corner,$(1),$(2),$(3),slow_1p08V_125C)

$(1)/$(TOP)_typ_1p20V_25C.lib $(1)/$(TOP)_typ_1p20V_25C.spef &: $(1)/$(TOP)_slow_1p08V_125C.lib
	$$(call view_corner,$(1),$(2),$(3),typ_1p20V_25C)

$(1)/$(TOP)_fast_1p32V_m40C.lib $(1)/$(TOP)_fast_1p32V_m40C.spef &: $(1)/$(TOP)_typ_1p20V_25C.lib
	$$(call view_corner,$(1),$(2),$(3),fast_1p32V_m40C)

$(1)/$(TOP).v: $(abspath $(BUILD)/$(2))/$(TOP).v
	mkdir -p $$(@D)
	cp $$< $$@
	grep -q "^module $(TOP) (" $$@
	echo "views: $$(@F) module $(TOP), $$$$(grep -c '^ *sg13g2_' $$@) cells, $$$$(grep -c '^ *RM_IHPSG13_' $$@) SRAM macros"

$(1)/$(TOP).gds: $(abspath $(BUILD)/$(2))/fill/$(TOP).gds
	mkdir -p $$(@D)
	cp $$< $$@
	echo "views: $$(@F) $$$$(stat -c %s $$@) bytes, the GDS of $(2) with its metal fill"
endef

define view_corner
CLK_PERIOD=$(3) VIEW_CORNER=$(4) VIEW_STAGE=$(2) VIEW_DIR=$(1) VIEW_SDC=$(1)/func_model.sdc VIEW_THREADS=4 $(STAGE_ENV) $(LAYOUT) flow/views.tcl > $(1)/$(4).log 2>&1 || { tail -20 $(1)/$(4).log; exit 1; }
grep "^views:" $(1)/$(4).log
endef

VIEWS := $(BUILD)/views
VIEWS_ECO := $(BUILD)/views_eco
$(eval $(call views_of,$(VIEWS),final,6.4))
$(eval $(call views_of,$(VIEWS_ECO),eco/round$(ECO_LAST),$(ECO_PERIOD)))

.PHONY: views views-base views-eco
views: views-base views-eco
views-base: $(VIEWS)/$(TOP)_fast_1p32V_m40C.lib $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).gds
views-eco: $(VIEWS_ECO)/$(TOP)_fast_1p32V_m40C.lib $(VIEWS_ECO)/$(TOP).v $(VIEWS_ECO)/$(TOP).gds

# ECO rounds against the routed base: macro places, special wiring and supply
# pins unchanged, and few instances changed over all rounds together
BASE_DEF ?= $(BUILD)/final/$(TOP).def
ECO_LIMIT ?= 3.0
NEGATIVE_ECO := $(BUILD)/negative_eco

.PHONY: physical-frozen physical-frozen-negative eco-count eco-count-negative
physical-frozen:
	@test -n "$(ECO_DEF)" || { echo "physical frozen: FAIL, ECO_DEF names no layout"; exit 2; }
	python3 scripts/check_physical_frozen.py $(BASE_DEF) $(ECO_DEF)

# the base must pass against itself, a moved macro and a cut strap must fail by
# name and a copy cut short inside SPECIALNETS must fail as unreadable
physical-frozen-negative:
	@mkdir -p $(NEGATIVE_ECO)
	@python3 tests/cases/physical_faults.py $(BASE_DEF) $(NEGATIVE_ECO)
	@sed '/^END SPECIALNETS/,$$d' $(BASE_DEF) > $(NEGATIVE_ECO)/cut_short.def
	@python3 scripts/check_physical_frozen.py $(BASE_DEF) $(BASE_DEF) > $(NEGATIVE_ECO)/base.log \
	    || { cat $(NEGATIVE_ECO)/base.log; echo "physical frozen failed the base against itself"; exit 1; }
	@grep -E "^(macros|special wiring|supply pins|physical frozen):" $(NEGATIVE_ECO)/base.log
	@for fault in macro_moved:1 strap_cut:1 cut_short:2; do \
	    name=$${fault%:*}; expected=$${fault#*:}; \
	    python3 scripts/check_physical_frozen.py $(BASE_DEF) $(NEGATIVE_ECO)/$$name.def > $(NEGATIVE_ECO)/$$name.log; \
	    code=$$?; grep -v "read in" $(NEGATIVE_ECO)/$$name.log; \
	    test $$code -eq $$expected || { echo "physical frozen gave exit $$code on $$name.def, not $$expected"; exit 1; }; \
	done
	@grep -qF -- "$$(cat $(NEGATIVE_ECO)/macro_moved.name): FIXED" $(NEGATIVE_ECO)/macro_moved.log
	@grep -qF -- "  $$(cat $(NEGATIVE_ECO)/strap_cut.net): only here:" $(NEGATIVE_ECO)/strap_cut.log
	@echo "physical frozen failed on the moved macro, the cut strap and the short file, as it must"

eco-count:
	@test -n "$(ECO_ROUNDS)" || { echo "eco count: FAIL, ECO_ROUNDS names no layout"; exit 2; }
	python3 scripts/eco_count.py $(BASE_DEF) $(ECO_ROUNDS) --limit-pct $(ECO_LIMIT) --csv $(BUILD)/eco/count.csv --names $(BUILD)/eco/changed.txt

# the base against itself counts nothing, a round just under 3 % passes and one
# just over fails
eco-count-negative:
	@mkdir -p $(NEGATIVE_ECO)
	@python3 tests/cases/eco_count_fault.py $(BASE_DEF) $(NEGATIVE_ECO)
	@python3 scripts/eco_count.py $(BASE_DEF) $(BASE_DEF) --limit-pct 3.0 > $(NEGATIVE_ECO)/count_base.log \
	    || { cat $(NEGATIVE_ECO)/count_base.log; exit 1; }
	@grep -q "eco count: PASS, 0 of" $(NEGATIVE_ECO)/count_base.log
	@python3 scripts/eco_count.py $(BASE_DEF) $(NEGATIVE_ECO)/eco_under.def --limit-pct 3.0 > $(NEGATIVE_ECO)/count_under.log \
	    || { cat $(NEGATIVE_ECO)/count_under.log; echo "eco count failed the round under the limit"; exit 1; }
	@tail -1 $(NEGATIVE_ECO)/count_under.log
	@python3 scripts/eco_count.py $(BASE_DEF) $(NEGATIVE_ECO)/eco_over.def --limit-pct 3.0 > $(NEGATIVE_ECO)/count_over.log; \
	    code=$$?; tail -1 $(NEGATIVE_ECO)/count_over.log; \
	    test $$code -eq 1 || { echo "eco count gave exit $$code on the round over the limit, not 1"; exit 1; }
	@echo "eco count passed the round under the limit and failed the one over it, as it must"

# stricter antenna deck on the final GDS, over half an hour on 4 threads
# The layout is read as it stands: these rules never start the flow.
ANTENNA_GDS ?= $(BUILD)/final/$(TOP).gds
ANTENNA_DIR ?= $(BUILD)/antenna

.PHONY: antenna-strict antenna-strict-negative
antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "antenna_strict: FAIL, no GDS $(ANTENNA_GDS)"; exit 1; }
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(TOP) $(ANTENNA_DIR)

# the B stepping's GDS, whose ECO rounds rewire nets
.PHONY: antenna-strict-eco antenna-strict-all
antenna-strict-eco:
	$(MAKE) antenna-strict ANTENNA_GDS=$(ECO_FINAL)/$(TOP).gds ANTENNA_DIR=$(BUILD)/antenna_eco

# both GDS, one after the other, so that the two fit in memory beside a
# sign-off run
antenna-strict-all:
	$(MAKE) antenna-strict
	$(MAKE) antenna-strict-eco

# an inverter whose input gate hangs on a long wire without a diode must fail
antenna-strict-negative:
	@mkdir -p $(ANTENNA_DIR)/fault
	CASE_OUT=$(ANTENNA_DIR)/fault/antenna_fault.gds klayout -b -r tests/cases/antenna_fault.py > $(ANTENNA_DIR)/fault/case.log 2>&1 \
	    || { tail -20 $(ANTENNA_DIR)/fault/case.log; exit 1; }
	@if scripts/antenna_strict.sh $(ANTENNA_DIR)/fault/antenna_fault.gds antenna_fault $(ANTENNA_DIR)/fault > $(ANTENNA_DIR)/fault/check.log 2>&1; then \
	    cat $(ANTENNA_DIR)/fault/check.log; echo "antenna_strict passed a faulty layout"; exit 1; fi
	@grep "antenna_strict:" $(ANTENNA_DIR)/fault/check.log
	@echo "antenna_strict failed on the faulty layout, as it must"

# the kit's whole DRC deck, its extra rules included, on each level's GDS with
# sign-off's drc alone (signoff/frer_decks.toml), over an hour a level; time and
# memory are written beside each run's folder
# The layout is read as it stands: these rules never start the flow.
.PHONY: drc-full drc-full-eco
drc-full:
	@test -f $(BUILD)/final/fill/$(TOP).gds || { echo "drc-full: FAIL, no GDS $(BUILD)/final/fill/$(TOP).gds"; exit 1; }
	@mkdir -p build/signoff
	/usr/bin/time -v -o build/signoff/drc_full.time signoff run signoff/frer_decks.toml --only drc \
	    -D build=$(BUILD) -D stage=final --out build/signoff/drc_full

drc-full-eco:
	@test -f $(ECO_FINAL)/fill/$(TOP).gds || { echo "drc-full: FAIL, no GDS $(ECO_FINAL)/fill/$(TOP).gds"; exit 1; }
	@mkdir -p build/signoff
	/usr/bin/time -v -o build/signoff/drc_full_eco.time signoff run signoff/frer_decks.toml --only drc \
	    -D build=$(BUILD) -D stage=eco/round$(ECO_LAST) --out build/signoff/drc_full_eco

# the gcells that global routing leaves over their adjusted capacity, on the
# routed layout
.PHONY: congestion-picture
congestion-picture:
	CONGESTION_DEF=$(BUILD)/route/$(TOP).def CONGESTION_REPORT=$(BUILD)/route/congestion_repaired.rpt \
	    CONGESTION_PNG=$(BUILD)/route/congestion.png CONGESTION_ZOOM_PNG=$(BUILD)/route/congestion_zoom.png \
	    QT_QPA_PLATFORM=offscreen $(OPEN_ROAD) scripts/congestion_picture.tcl > $(BUILD)/route/congestion_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/route/congestion_picture.log; exit 1; }
	grep "^congestion:" $(BUILD)/route/congestion_picture.log

# Fill and timing, on copies of the released layouts (doc/integration.rst,
# "Antennas and fill"); none of these changes a layout.
# FILL_LEVEL=final is the base, FILL_LEVEL=eco/round3 the B stepping.
FILL_LEVEL ?= final
FILL_NAME ?= fill
FILL_ENV ?=
FILL_PERIOD = $(if $(filter final,$(FILL_LEVEL)),6.4,$(ECO_PERIOD))
FILLCHECK := build/fillcheck
SLOW_CORNER := slow_1p08V_125C
FAST_CORNER := fast_1p32V_m40C
.PHONY: fill-extract fill-kit fill-copy fill-timing fill-sensitivity fill-gds fill-drc fill-gds-negative fill-parasitics

# Copies of the level's DEF with metal fill, each extracted as the flow
# extracts the layout and compared net by net with the layout's own slow SPEF.
# fill-extract: the layout tool's density fill (the platform's fill rules),
# held as fill (FILL_NAME=fill) and the same shapes drawn as VSS special wiring
# (FILL_NAME=vss), which the extraction reads as grounded metal.
# fill-kit: the kit's own metal fill (scripts/fill_gds.sh without the Activ
# step, which adds no metal), drawn as VSS special wiring (FILL_NAME=kitvss).
# Each grounded copy is timed at both corners.
fill-extract:
	$(MAKE) fill-copy FILL_NAME=fill FILL_ENV=FILL_AS=fill
	$(MAKE) fill-copy FILL_NAME=vss FILL_ENV=FILL_AS=vss
	$(MAKE) fill-timing FILL_NAME=vss

fill-kit:
	@test -f $(BUILD)/$(FILL_LEVEL)/$(TOP).gds || { echo "fill-kit: FAIL, no GDS $(BUILD)/$(FILL_LEVEL)/$(TOP).gds"; exit 1; }
	mkdir -p $(FILLCHECK)/kitmetal/$(FILL_LEVEL)
	FILL_SKIP=no_activ scripts/fill_gds.sh $(BUILD)/$(FILL_LEVEL)/$(TOP).gds $(TOP) $(FILLCHECK)/kitmetal/$(FILL_LEVEL)/$(TOP).gds \
	    > $(FILLCHECK)/kitmetal/$(FILL_LEVEL)/fill_gds.log 2>&1 || { tail -20 $(FILLCHECK)/kitmetal/$(FILL_LEVEL)/fill_gds.log; exit 1; }
	grep "^fill_gds:" $(FILLCHECK)/kitmetal/$(FILL_LEVEL)/fill_gds.log
	scripts/fill_rects.py $(FILLCHECK)/kitmetal/$(FILL_LEVEL)/$(TOP).gds $(TOP) $(FILLCHECK)/kitmetal/$(FILL_LEVEL)/rects.txt
	$(MAKE) fill-copy FILL_NAME=kitvss FILL_ENV="FILL_AS=vss FILL_RECTS=$(FILLCHECK)/kitmetal/$(FILL_LEVEL)/rects.txt"
	$(MAKE) fill-timing FILL_NAME=kitvss

fill-copy:
	@test -f $(BUILD)/$(FILL_LEVEL)/$(TOP).def || { echo "fill-copy: FAIL, no DEF $(BUILD)/$(FILL_LEVEL)/$(TOP).def"; exit 1; }
	mkdir -p $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)
	$(STAGE_ENV) FILL_STAGE=$(FILL_LEVEL) FILL_OUT=$(FILLCHECK)/$(FILL_NAME) $(FILL_ENV) $(LAYOUT) flow/fill_copy.tcl \
	    > $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/fill.log 2>&1 || { tail -20 $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/fill.log; exit 1; }
	grep "^fill:" $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/fill.log
	FLOW_BUILD=$(FILLCHECK)/$(FILL_NAME) EXTRACT_STAGE=$(FILL_LEVEL) $(OPEN_ROAD) flow/extract.tcl \
	    > $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/extract.log 2>&1 || { tail -20 $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/extract.log; exit 1; }
	grep "^extract:" $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/extract.log
	scripts/spef_compare.py $(BUILD)/$(FILL_LEVEL)/$(TOP).$(SLOW_CORNER).spef \
	    $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/$(TOP).$(SLOW_CORNER).spef > $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/compare_slow.txt
	head -8 $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/compare_slow.txt

fill-timing:
	set -e; for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	    FLOW_BUILD=$(FILLCHECK)/$(FILL_NAME) FLOW_THREADS=4 CLK_PERIOD=$(FILL_PERIOD) TIMING_STAGE=$(FILL_LEVEL) TIMING_CORNER=$$corner \
	        $(OPEN_ROAD) flow/corner_timing.tcl > $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/timing_$$corner.log 2>&1 \
	        || { tail -20 $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/timing_$$corner.log; exit 1; }; \
	    echo "fill-timing: $(FILL_NAME), $(FILL_LEVEL), $$corner:"; \
	    cat $(FILLCHECK)/$(FILL_NAME)/$(FILL_LEVEL)/timing_$(FILL_PERIOD)/$$corner/summary.rpt; \
	done

# the rise of wire capacitance beyond the slow corner's at which setup slack
# reaches zero, and the fall beyond the fast corner's at which hold does
fill-sensitivity:
	scripts/fill_sensitivity.py --build $(BUILD) --stage $(FILL_LEVEL) --corner $(SLOW_CORNER) --check setup \
	    --period $(FILL_PERIOD) --out $(FILLCHECK)/sensitivity/$(FILL_LEVEL)/setup
	scripts/fill_sensitivity.py --build $(BUILD) --stage $(FILL_LEVEL) --corner $(FAST_CORNER) --check hold \
	    --period $(FILL_PERIOD) --out $(FILLCHECK)/sensitivity/$(FILL_LEVEL)/hold

# the level's GDS filled by the kit's own fill script inside a seal ring, as a
# chip fills it (scripts/fill_gds.sh), then sign-off's drc with the density
# rules on that copy (signoff/frer_fill.toml); the kit's Activ step alone can
# take over half an hour and about 14 GB
fill-gds:
	@mkdir -p $(BUILD)/fill/$(FILL_LEVEL)
	/usr/bin/time -v -o $(BUILD)/fill/$(FILL_LEVEL)/fill_gds.time \
	    scripts/fill_gds.sh $(BUILD)/$(FILL_LEVEL)/$(TOP).gds $(TOP) $(BUILD)/fill/$(FILL_LEVEL)/$(TOP).gds

# FILL_GDS_DIR=$(FILLCHECK)/kitmetal checks the copy with the kit's metal fill
# alone (make fill-kit), in build/signoff/fill_drc_kitmetal_LEVEL
FILL_GDS_DIR ?= $(BUILD)/fill
FILL_DRC_OUT = build/signoff/fill_drc_$(if $(filter $(BUILD)/fill,$(FILL_GDS_DIR)),,$(notdir $(FILL_GDS_DIR))_)$(subst /,_,$(FILL_LEVEL))
fill-drc:
	@test -f $(FILL_GDS_DIR)/$(FILL_LEVEL)/$(TOP).gds || { echo "fill-drc: FAIL, no filled GDS $(FILL_GDS_DIR)/$(FILL_LEVEL)/$(TOP).gds"; exit 1; }
	@mkdir -p build/signoff
	/usr/bin/time -v -o $(FILL_DRC_OUT).time signoff run signoff/frer_fill.toml --only drc \
	    -D build=$(BUILD) -D stage=$(FILL_LEVEL) -D fill=$(FILL_GDS_DIR) --out $(FILL_DRC_OUT)

# the fill script's wrapper and the fill list must fail where the kit's script
# draws no fill
fill-gds-negative:
	@mkdir -p $(FILLCHECK)/negative
	@if FILL_SKIP="no_activ no_metal no_topmetal" scripts/fill_gds.sh $(BUILD)/final/$(TOP).gds $(TOP) \
	    $(FILLCHECK)/negative/$(TOP).gds > $(FILLCHECK)/negative/check.log 2>&1; then \
	    cat $(FILLCHECK)/negative/check.log; echo "fill_gds passed a GDS without fill"; exit 1; fi
	@grep "FAIL" $(FILLCHECK)/negative/check.log
	@echo "fill_gds failed on a GDS without fill, as it must"
	@if scripts/fill_rects.py $(BUILD)/final/$(TOP).gds $(TOP) $(FILLCHECK)/negative/rects.txt > $(FILLCHECK)/negative/rects.log 2>&1; then \
	    cat $(FILLCHECK)/negative/rects.log; echo "fill_rects passed a GDS without fill"; exit 1; fi
	@grep "FAIL" $(FILLCHECK)/negative/rects.log
	@echo "fill_rects failed on a GDS without fill, as it must"

# sign-off's own extraction of the copy that holds the density fill as fill
# (make fill-extract first), compared net by net with the level's release run
FILL_SIGNOFF_CONFIG = $(if $(filter final,$(FILL_LEVEL)),signoff/frer.toml,signoff/frer_eco.toml)
FILL_SIGNOFF_RUN = $(if $(filter final,$(FILL_LEVEL)),full,full_eco)
fill-parasitics:
	@test -f $(FILLCHECK)/fill/$(FILL_LEVEL)/$(TOP).def || { echo "fill-parasitics: FAIL, no filled DEF (make fill-extract)"; exit 1; }
	@test -f build/signoff/$(FILL_SIGNOFF_RUN)/parasitics/$(SLOW_CORNER).spef || { echo "fill-parasitics: FAIL, no sign-off run build/signoff/$(FILL_SIGNOFF_RUN)"; exit 1; }
	ln -sfn $(abspath $(BUILD)/synth) $(FILLCHECK)/fill/synth
	ln -sfn $(abspath $(BUILD)/$(FILL_LEVEL)/$(TOP).gds) $(FILLCHECK)/fill/$(FILL_LEVEL)/$(TOP).gds
	signoff run $(FILL_SIGNOFF_CONFIG) --only parasitics -D build=$(FILLCHECK)/fill $(if $(filter final,$(FILL_LEVEL)),,-D stage=$(FILL_LEVEL)) \
	    --out build/signoff/fill_parasitics_$(subst /,_,$(FILL_LEVEL))
	grep -H -m1 "^FILLS" build/signoff/fill_parasitics_$(subst /,_,$(FILL_LEVEL))/layout/*.def
	scripts/spef_compare.py build/signoff/$(FILL_SIGNOFF_RUN)/parasitics/$(SLOW_CORNER).spef \
	    build/signoff/fill_parasitics_$(subst /,_,$(FILL_LEVEL))/parasitics/$(SLOW_CORNER).spef | head -4

# power by kind and unit from sign-off's instance table (runs/power-*.rst);
# POWER_TABLE names the table, POWER_LABEL the layout
POWER_TABLE ?= build/signoff/full/power/instances.tsv
POWER_LABEL ?= the base
.PHONY: power-groups power-groups-negative
power-groups:
	python3 scripts/power_groups.py $(POWER_TABLE) --label "$(POWER_LABEL)"

# a table with a figure that does not parse must stop the grouping
power-groups-negative:
	@mkdir -p $(BUILD)
	@if python3 scripts/power_groups.py tests/cases/power_groups_bad.tsv > $(BUILD)/power_groups_negative.log 2>&1; then \
	    cat $(BUILD)/power_groups_negative.log; echo "power_groups passed a table with a figure that does not parse"; exit 1; fi
	@cat $(BUILD)/power_groups_negative.log
	@echo "power_groups failed on a bad table, as it must"
