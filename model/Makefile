MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)/../build/model)
THREADS ?= 4
PYTHON ?= python3
SHELL := /bin/bash

.PHONY: model test recovery pipeline

model: recovery pipeline

test:
	cd $(MODEL_DIR) && $(PYTHON) -m pytest -q -p no:cacheprovider test_frer_model.py

# name, source, sed edits, expected failure message or empty for a clean run, checker options
define check
	mkdir -p $(BUILD)
	sed $(3) $(MODEL_DIR)/$(2).m > $(BUILD)/$(1).m
	rumur --threads $(THREADS) $(5) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	gcc -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	cd $(BUILD) && { time timeout 300 ./$(1); } > $(1).log 2>&1; echo $$? > $(1).status
	@if [ -z "$(4)" ]; then \
	  grep -q "No error found" $(BUILD)/$(1).log && [ "$$(cat $(BUILD)/$(1).status)" = 0 ] \
	    || { echo "$(1): FAILED, see $(BUILD)/$(1).log"; exit 1; }; \
	else \
	  grep -q "$(4)" $(BUILD)/$(1).log \
	    || { echo "$(1): expected counterexample '$(4)' not found"; exit 1; }; \
	fi
	@echo "$(1): $$(grep -E 'states, .* rules fired' $(BUILD)/$(1).log | sed 's/^\s*//')"
endef

recovery:
	$(call check,recovery,recovery,-e '',)
	$(call check,recovery_no_history_clear,recovery,-e 's/TAKE_ANY_CLEARS: true/TAKE_ANY_CLEARS: false/' -e 's/TIMEOUT_CLEARS: true/TIMEOUT_CLEARS: false/',first copy discarded)
	$(call check,recovery_no_window_restart,recovery,-e 's/OUT_OF_WINDOW_RESTARTS: true/OUT_OF_WINDOW_RESTARTS: false/',first copy discarded)
	$(call check,recovery_restart_anywhere,recovery,-e 's/RESTART_ANYWHERE: false/RESTART_ANYWHERE: true/',first copy discarded)

pipeline:
	$(call check,pipeline,pipeline,-e '',,--deadlock-detection stuck)
	$(call check,pipeline_bypass3,pipeline,-e 's/BYPASS_DEPTH: 4/BYPASS_DEPTH: 3/',stale row value,--deadlock-detection stuck)
	$(call check,pipeline_patience6,pipeline,-e 's/PATIENCE: 12/PATIENCE: 6/',no verdict for PATIENCE cycles,--deadlock-detection stuck)
