# equivalence, scan shift and four-state checks, each on 4 pinned threads

VERIFY := build/verify
VERIFY_REAL := $(shell readlink -f build)/verify
VERIFY_CPUS ?= 11-14
VERIFY_THREADS := 4
PIN := taskset -c $(VERIFY_CPUS)

# the last layout stage of the flow; route once routing exists
NETLIST_STAGE ?= place
NETLIST_DB := $(BUILD)/$(NETLIST_STAGE)/$(TOP).odb
NETLIST_DIR := $(VERIFY)/$(NETLIST_STAGE)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v

VERIFY_SYNTHESIZE = $(PIN) gatesyn tools/eqcheck/synth_stages.tcl
VERIFY_LAYOUT = $(PIN) laypnr -threads $(VERIFY_THREADS) -no_splash -exit
REFERENCE = $(PIN) gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS)) --remove-port scan_out --threads $(VERIFY_THREADS)
EQUIVALENCE = $(PIN) timeout 300 eqcheck
SIMULATE = $(PIN) poppy sim --threads $(VERIFY_THREADS) -nospecify

# netlist for RESET_X_NETLIST, such as build/frer/synth/frer.v; the RTL if empty
RESET_X_NETLIST ?=

.PHONY: verify verify-negative verify-netlists eqcheck eqcheck-negative scan-shift scan-shift-negative reset-x reset-x-negative

# every check runs, and any failure fails the target
verify verify-negative:
	@status=0; for check in $(if $(filter verify,$@),eqcheck scan-shift reset-x,eqcheck-negative scan-shift-negative reset-x-negative); do \
	    $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# netlists of the layout, with and without the scan outputs
# The database is read as it stands: these rules never start the flow.
verify-netlists:
	@test -f $(NETLIST_DB) || { echo "netlists: FAIL, no layout $(NETLIST_DB)"; exit 1; }
	@mkdir -p $(NETLIST_DIR)
	@VERIFY_THREADS=$(VERIFY_THREADS) NETLIST_STAGE=$(NETLIST_STAGE) FLOW_BUILD=$(BUILD) \
	    NETLIST_FULL=$(NETLIST_DIR)/$(TOP).v NETLIST_NO_SCAN=$(NETLIST_DIR)/$(TOP)_no_scan.v \
	    $(VERIFY_LAYOUT) scripts/write_netlists.tcl > $(NETLIST_DIR)/netlists.log 2>&1 \
	    || { tail -5 $(NETLIST_DIR)/netlists.log; echo "netlists: FAIL, see $(NETLIST_DIR)/netlists.log"; exit 1; }

# equivalence of the last netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real folder with every input in in/ below it.
EQ := $(VERIFY)/eq
EQ_REAL := $(VERIFY_REAL)/eq

$(EQ)/in/stages/hints.lec: $(RTL) design.json tools/synth.tcl tools/eqcheck/synth_stages.tcl constraints/func.sdc
	@rm -rf $(EQ)/in/stages
	@mkdir -p $(VERIFY)/synth $(EQ)/in
	@echo "equivalence: synthesis with stages"
	@$(VERIFY_SYNTHESIZE) $(EQ_REAL)/in/stages $(VERIFY_THREADS) $(TOP) $(VERIFY)/synth/$(TOP).v $(VERIFY)/synth/reports \
	    constraints/func.sdc $(RTL) > $(VERIFY)/synth/synth.log 2>&1 \
	    || { tail -20 $(VERIFY)/synth/synth.log; echo "equivalence: FAIL, synthesis with stages stopped"; exit 1; }
	@cmp -s $(VERIFY)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v \
	    || echo "note: the flow's netlist differs from this synthesis, so the stages may guide the proof less"

$(EQ)/in/ref.v: $(RTL) design.json
	@mkdir -p $(EQ)/in
	@$(REFERENCE) --findings $(EQ)/in/ref.findings -o $(EQ_REAL)/in/ref.v $(RTL) > $(EQ)/ref.log 2>&1 \
	    || { tail -20 $(EQ)/ref.log; echo "equivalence: FAIL, no reference written"; exit 1; }

$(EQ)/job.yaml: tools/eqcheck/frer.yaml
	@mkdir -p $(@D)
	@sed "s|@KIT@|$(KIT)|g" $< > $@

# $(1) is the job's folder; the line says PASS only on exit 0
define run_equivalence
	@mkdir -p $(1)/out
	@start=$$(date +%s); cd $(1) && $(EQUIVALENCE) --config job.yaml > out/run.log 2>&1; code=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$code -eq 0 ]; then echo "equivalence: PASS, the $(NETLIST_STAGE) netlist is equal to the RTL ($$seconds s)"; \
	    else grep -h "Verdict" out/run.log | tail -1 | cut -c1-400; \
	    echo "equivalence: FAIL, exit $$code ($$seconds s), see $(1)/out/run.log"; exit 1; fi
endef

eqcheck: verify-netlists $(EQ)/in/stages/hints.lec $(EQ)/in/ref.v $(EQ)/job.yaml
	@cp $(NETLIST_DIR)/$(TOP)_no_scan.v $(EQ)/in/$(TOP).v
	$(call run_equivalence,$(EQ_REAL))

# one NAND made a NOR must fail with exit 1, not equivalent
eqcheck-negative: verify-netlists $(EQ)/in/stages/hints.lec $(EQ)/in/ref.v $(EQ)/job.yaml
	@rm -rf $(VERIFY)/eq_gate
	@mkdir -p $(VERIFY)/eq_gate/in
	@cp -rl $(EQ)/in/stages $(VERIFY)/eq_gate/in/
	@cp $(EQ)/in/ref.v $(EQ)/in/ref.v.boxes $(VERIFY)/eq_gate/in/
	@cp $(EQ)/job.yaml $(VERIFY)/eq_gate/
	@python3 tests/cases/gate_swap.py $(NETLIST_DIR)/$(TOP)_no_scan.v $(VERIFY)/eq_gate/in/$(TOP).v
	@cd $(VERIFY_REAL)/eq_gate && mkdir -p out && $(EQUIVALENCE) --config job.yaml > out/run.log 2>&1; code=$$?; \
	    grep -h "Verdict" out/run.log | tail -1 | cut -c1-200; \
	    if [ $$code -ne 1 ]; then echo "equivalence: FAIL, exit $$code on the changed gate where 1 is due"; exit 1; fi; \
	    echo "equivalence: failed on the changed gate, as it must"

# scan shift through the 16 chains
SCAN_SIM = $(SIMULATE) --top scan_shift_tb -f

scan-shift: verify-netlists
	@SCAN_SIM="$(SCAN_SIM)" python3 scripts/scan_shift.py $(NETLIST_DIR)/$(TOP).v --out $(VERIFY)/scan --models $(CELL_MODELS)

# a cut chain and a flop out of shift must both fail
scan-shift-negative: verify-netlists
	@mkdir -p $(VERIFY)/scan_cases
	@for fault in cut enable; do \
	    python3 tests/cases/scan_faults.py $(NETLIST_DIR)/$(TOP).v $(VERIFY)/scan_cases/$$fault.v $$fault || exit 1; \
	    if SCAN_SIM="$(SCAN_SIM)" python3 scripts/scan_shift.py $(VERIFY)/scan_cases/$$fault.v \
	        --out $(VERIFY)/scan_cases/$$fault --models $(CELL_MODELS); then \
	        echo "scan shift: FAIL, the $$fault fault passed"; exit 1; fi; \
	done
	@echo "scan shift: failed on both faults, as it must"

# four-state run from power-up through both resets
RESET_SIM = $(SIMULATE) --top reset_x_tb -f

reset-x:
	@RESET_SIM="$(RESET_SIM)" python3 scripts/reset_x.py $(CELL_MODELS) $(or $(RESET_X_NETLIST),$(RTL)) \
	    --out $(VERIFY)/reset$(if $(RESET_X_NETLIST),_netlist)

# the RTL with one reset taken out must fail
reset-x-negative:
	@rm -rf $(VERIFY)/reset_case
	@python3 tests/cases/reset_drop.py rtl $(VERIFY)/reset_case/rtl
	@if RESET_SIM="$(RESET_SIM)" python3 scripts/reset_x.py $(CELL_MODELS) \
	    $(patsubst rtl/%,$(VERIFY)/reset_case/rtl/%,$(RTL)) --out $(VERIFY)/reset_case; then \
	    echo "reset x: FAIL, the RTL without the reset passed"; exit 1; fi
	@echo "reset x: failed on the RTL without the reset, as it must"
