SIGNOFF ?= signoff
CONFIG := signoff/hoverla_shp.toml
SIGNOFF_CORES ?= 8
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

.PHONY: ci model-test bench function early gated-flops reset-x checks-selftest

GATED_FLOPS = DATABASE=$(FLOW_RESULTS)/3_place.odb \
	LIBERTY="$(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" \
	openroad -exit -no_init scripts/gated_flops.tcl

include flow/flow.mk

# reference model and generated cases
model-test:
	python3 model/test_shp_model.py
	python3 tests/check_cases.py

# testbench and mutants on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

gated-flops: place
	$(GATED_FLOPS)

reset-x: synth
	scripts/reset_x_check.sh $(FLOW_RESULTS)/1_2_yosys.v build/reset_x

ci: model-test function place flow-check flow-selftest early gated-flops reset-x checks-selftest

# each own check must reject its bad input

checks-selftest: place
	@for edit in tests/cases/gated_flops/*.tcl; do \
	  if EDIT=$$edit $(GATED_FLOPS) > build/gated_flops_selftest.log 2>&1; then \
	    echo "FAIL gated_flops accepted $$edit"; exit 1; \
	  else echo "ok   gated_flops rejects $$edit"; fi; \
	done
	@if scripts/reset_x_check.sh tests/cases/reset_x/unreset_ready.v build/reset_x_bad > /dev/null 2>&1; then \
	  echo "FAIL reset_x accepted tests/cases/reset_x/unreset_ready.v"; exit 1; \
	else echo "ok   reset_x rejects tests/cases/reset_x/unreset_ready.v"; fi
