SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
RECORD ?= 0
FLOW_THREADS ?= $(THREADS)

# LANES=16 builds the derivative malbork_csf_x16 in build/x16, with its own sign-off
# configuration, and LANES=16 OUTLINE=compact the same design in the compact outline,
# malbork_csf_x16c in build/x16c; the default is the 8-lane block in build/flow
LANES ?= 8
OUTLINE ?= full
ifeq ($(filter $(OUTLINE),full compact),)
$(error OUTLINE is full or compact)
endif
ifeq ($(LANES),8)
ifeq ($(OUTLINE),compact)
$(error OUTLINE=compact is a 16-lane level: give LANES=16)
endif
LEVEL := malbork_csf
OUT_DIR := build
BENCH_CHECKS := lock,design,bench
PLANNED_UTILIZATION := 46
else ifeq ($(LANES),16)
ifeq ($(OUTLINE),compact)
LEVEL := malbork_csf_x16c
OUT_DIR := build/x16c
PLANNED_UTILIZATION := 56
FLOW_PLACE_SCRIPT := $(abspath flow/scripts/place_compact.tcl)
FLOW_PLACE_SOURCES := $(abspath flow/scripts/place_regions.tcl)
else
LEVEL := malbork_csf_x16
OUT_DIR := build/x16
PLANNED_UTILIZATION := 46
endif
BENCH_CHECKS := lock,design,bench
CHECK_VIEWS_DIR := $(abspath $(OUT_DIR)/check_views)
FLOW_DIR := $(abspath $(OUT_DIR))
VIEWS_DIR := $(abspath $(OUT_DIR)/views)
FLOW_DEFINES := -DCSF_TAP_LANES=16
FLOW_SCAN_HOOKS := $(abspath flow/scripts/regions.tcl)
FLOW_PLACE_SCRIPT ?= $(abspath flow/scripts/place_regions.tcl)
FLOW_REGIONS := u_crossbar=crossbar u_tile_tags=tags
# the derivative's detailed routing runs at 8 threads whatever THREADS is, because at 12 it
# nearly filled the machine's memory (see run 23's record)
DRT_THREADS := 8
else
$(error LANES is 8 or 16)
endif
export LANES OUTLINE
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: help lint vectors model bench mutants mutant_proofs mutant_proofs_selftest mutant_compare mutant_compare_selftest reset_x assertions assertions_selftest early ci signoff clean

help:
	@echo "targets: lint vectors model bench mutants mutant_proofs assertions reset_x synth floorplan scan pdn place report"
	@echo "         stitch cts grt drt final views check_views check_floorplan check_layout check_clocks scan_shift early ci signoff"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME $(FLOW_DEFINES) $(RTL_FILES) tb/models/fakeram_256x64.sv tb/models/icgx1_asap7.sv --top-module malbork_csf

include flow/flow.mk
include flow/scan.mk
include flow/backend.mk
include flow/views.mk
include flow/checks.mk

vectors:
	$(PYTHON) model/gen_vectors.py tests/cases

reset_x:
	bash scripts/check_reset_x.sh $(OUT_DIR)/xprop

assertions:
	bash scripts/check_assertions.sh $(OUT_DIR)/assertions

# the check must fail on a copy of the RTL whose tag matches ignore the slot written at the last edge
assertions_selftest:
	rm -rf build/assertions_fault && mkdir -p build/assertions_fault
	cp -r rtl build/assertions_fault/rtl
	sed -i 's/^        if (written\[s\]) begin$$/        if (1'"'"'b0) begin/' build/assertions_fault/rtl/csf_tile_tags.sv
	grep -q "if (1'b0) begin" build/assertions_fault/rtl/csf_tile_tags.sv
	if bash scripts/check_assertions.sh build/assertions_fault/out build/assertions_fault/rtl; then \
		echo "check_assertions passed a broken tag compare"; exit 1; fi
	rm -rf build/assertions_fault

model:
	bash formal/run_models.sh build/formal

# LANES=16 runs the proofs and the comparisons at 16 lanes (the scripts read the exported LANES)
MUTANT_PROOFS_DIR ?= $(OUT_DIR)/mutant_proofs

mutant_proofs:
	bash formal/mutants/run_proofs.sh $(MUTANT_PROOFS_DIR)

# the proofs must fail on mutants 26 and 28, which the edges and invalidate runs catch
mutant_proofs_selftest:
	mkdir -p $(MUTANT_PROOFS_DIR)_fault
	for proof in mutant_26 mutant_28; do \
		if bash formal/mutants/run_proofs.sh $(MUTANT_PROOFS_DIR)_fault $$proof > $(MUTANT_PROOFS_DIR)_fault/$$proof.log; then \
			echo "run_proofs passed $$proof"; exit 1; fi; \
		cat $(MUTANT_PROOFS_DIR)_fault/$$proof.log; \
		grep -q "^PROOF FAIL $$proof: FAIL" $(MUTANT_PROOFS_DIR)_fault/$$proof.log || exit 1; \
	done

# mutant 14 changes res_data only at edges where res_valid is low
mutant_compare:
	bash formal/mutants/compare_ports.sh $(MUTANT_PROOFS_DIR)_compare formal/mutants/mutant_14.patch reset_core

# the comparison must fail on mutant 28, whose wrong tile keys change the results
mutant_compare_selftest:
	if bash formal/mutants/compare_ports.sh $(MUTANT_PROOFS_DIR)_compare_fault formal/mutants/mutant_28.patch invalidate; then \
		echo "compare_ports passed mutant 28"; exit 1; fi

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(THREADS) --out $(OUT_DIR)/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(OUT_DIR)/signoff_mutants

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb -j $(THREADS) --out $(OUT_DIR)/signoff_early

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# RECORD=1 also writes runs/signoff.csv
signoff:
	THREADS=$(THREADS) RECORD=$(RECORD) bash scripts/signoff.sh


clean:
	rm -rf build/*
