# scan shift and four-state checks, each on 4 pinned threads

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
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v

VERIFY_LAYOUT = $(PIN) laypnr -threads $(VERIFY_THREADS) -no_splash -exit
SIMULATE = $(PIN) poppy sim --threads $(VERIFY_THREADS) -nospecify

.PHONY: verify verify-negative verify-netlists scan-shift scan-shift-negative reset-x reset-x-negative \
    reset-x-netlist reset-x-netlist-negative

# every check runs, and any failure fails the target
VERIFY_CHECKS := scan-shift reset-x reset-x-netlist
VERIFY_NEGATIVE := scan-shift-negative reset-x-negative reset-x-netlist-negative
verify verify-negative:
	@status=0; for check in $(if $(filter verify,$@),$(VERIFY_CHECKS),$(VERIFY_NEGATIVE)); do \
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

# four-state run from power-up through both resets, on the RTL (in
# build/verify/reset) and on the full netlist of NETLIST_STAGE (in
# build/verify/STAGE/reset)
RESET_SIM = $(SIMULATE) --top reset_x_tb -f

reset-x:
	@RESET_SIM="$(RESET_SIM)" python3 scripts/reset_x.py $(CELL_MODELS) $(RTL) --out $(VERIFY)/reset

reset-x-netlist: verify-netlists
	@RESET_SIM="$(RESET_SIM)" python3 scripts/reset_x.py $(CELL_MODELS) $(NETLIST_DIR)/$(TOP).v \
	    --out $(NETLIST_DIR)/reset

# the RTL without the CSR block's write response reset, and the RTL without
# the reset of the last lane's reorder head alone, must both fail
reset-x-negative:
	@rm -rf $(VERIFY)/reset_case
	@for fault in csr last-lane; do \
	    python3 tests/cases/reset_drop.py rtl $(VERIFY)/reset_case/$$fault/rtl $$fault || exit 1; \
	    if RESET_SIM="$(RESET_SIM)" python3 scripts/reset_x.py $(CELL_MODELS) \
	        $(patsubst rtl/%,$(VERIFY)/reset_case/$$fault/rtl/%,$(RTL)) --out $(VERIFY)/reset_case/$$fault; then \
	        echo "reset x: FAIL, the RTL with the $$fault reset taken out passed"; exit 1; fi; \
	done
	@echo "reset x: failed on the RTL without either reset, as it must"

# the netlist with the last lane's count of outstanding descriptors left
# without reset must fail
reset-x-netlist-negative: verify-netlists
	@rm -rf $(NETLIST_DIR)/reset_case
	@mkdir -p $(NETLIST_DIR)/reset_case
	@python3 tests/cases/netlist_reset_drop.py $(NETLIST_DIR)/$(TOP).v $(NETLIST_DIR)/reset_case/$(TOP).v
	@if RESET_SIM="$(RESET_SIM)" python3 scripts/reset_x.py $(CELL_MODELS) $(NETLIST_DIR)/reset_case/$(TOP).v \
	    --out $(NETLIST_DIR)/reset_case; then \
	    echo "reset x: FAIL, the $(NETLIST_STAGE) netlist without the last lane's reset passed"; exit 1; fi
	@echo "reset x: failed on the $(NETLIST_STAGE) netlist without the last lane's reset, as it must"
