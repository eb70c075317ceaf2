include tools/tools.mk

BUILD ?= build/frer
TOP := frer
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/settings.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
STAGE_ENV = FLOW_BUILD=$(BUILD)

.PHONY: all synth floorplan scan pdn place cts route final gds slack timing picture check check-negative early ci-flow model bench clean-flow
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

$(BUILD)/final/$(TOP).odb: $(BUILD)/route/$(TOP).odb flow/final.tcl flow/timing.tcl constraints/func.sdc $(FLOW_COMMON)
	mkdir -p $(@D)
	$(STAGE_ENV) $(LAYOUT) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	grep "^final:" $(@D)/final.log
	cat $(@D)/reports_6.4/summary.rpt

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

# Negative slack after routing fails unless signoff/pending lists it.
slack: $(BUILD)/final/$(TOP).odb
	awk '/_wns/ && $$2 < 0 { print "negative slack:", $$0; bad = 1 } END { exit bad }' $(BUILD)/final/reports_6.4/summary.rpt \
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

# the whole sign-off: every stage from committed files, the command in full, and
# the project's own checks on the final layout
.PHONY: signoff
signoff:
	$(MAKE) gds check slack
	$(MAKE) views
	signoff run signoff/frer.toml --out build/signoff/full
	$(MAKE) verify NETLIST_STAGE=final
	$(MAKE) clock-groups

# picture of the final layout; runs/layout.png is this picture at 800 pixels wide
.PHONY: picture-final
picture-final: $(BUILD)/final/$(TOP).png

$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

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

# hand-off views of the signed-off layout, one session for each corner
# The views take the final database and GDS by their full paths, so that they
# follow a new layout without building one here. make gds or make signoff
# builds the layout.
VIEWS := $(BUILD)/views
SIGNED_OFF := $(abspath $(BUILD)/final)
VIEW_SESSION = $(STAGE_ENV) VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/func_model.sdc VIEW_THREADS=4 $(LAYOUT) flow/views.tcl

define view_corner
VIEW_CORNER=$(1) $(VIEW_SESSION) > $(VIEWS)/$(1).log 2>&1 || { tail -20 $(VIEWS)/$(1).log; exit 1; }
grep "^views:" $(VIEWS)/$(1).log
endef

.PHONY: views
views: $(VIEWS)/$(TOP)_fast_1p32V_m40C.lib $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).gds

# The timing views are written from the func SDC without its driving cells,
# which the model would count into every arc.
$(VIEWS)/func_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS)/$(TOP)_slow_1p08V_125C.lib $(VIEWS)/$(TOP)_slow_1p08V_125C.spef $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc &: $(SIGNED_OFF)/$(TOP).odb $(VIEWS)/func_model.sdc constraints/shift.sdc flow/views.tcl $(FLOW_COMMON)
	$(call view_corner,slow_1p08V_125C)

$(VIEWS)/$(TOP)_typ_1p20V_25C.lib $(VIEWS)/$(TOP)_typ_1p20V_25C.spef &: $(VIEWS)/$(TOP)_slow_1p08V_125C.lib
	$(call view_corner,typ_1p20V_25C)

$(VIEWS)/$(TOP)_fast_1p32V_m40C.lib $(VIEWS)/$(TOP)_fast_1p32V_m40C.spef &: $(VIEWS)/$(TOP)_typ_1p20V_25C.lib
	$(call view_corner,fast_1p32V_m40C)

$(VIEWS)/$(TOP).v: $(SIGNED_OFF)/$(TOP).v
	mkdir -p $(@D)
	cp $< $@
	grep -q "^module $(TOP) (" $@
	echo "views: $(@F) module $(TOP), $$(grep -c '^ *sg13g2_' $@) cells, $$(grep -c '^ *RM_IHPSG13_' $@) SRAM macros"

$(VIEWS)/$(TOP).gds: $(SIGNED_OFF)/$(TOP).gds
	mkdir -p $(@D)
	cp $< $@
	echo "views: $(@F) $$(stat -c %s $@) bytes, the GDS of make gds"
