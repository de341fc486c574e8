SIGNOFF ?= signoff
CONFIG := signoff/hoverla_shp.toml
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv from a whole run (make signoff SIGNOFF_FLAGS=--record)
SIGNOFF_FLAGS ?=
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

CHECKS := build/checks
SIGNOFF_OUT := build/signoff/hoverla_shp
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
# Release 1.1 targets for the final design (doc/plan.rst, section Idle power), tighter than the specification's
# bars of 15% idle and 2.7 ns insertion delay, which the scripts keep as their defaults
IDLE_TARGETS = LIMIT_PCT=11 LIMIT_MW=4.5 FULL_LIMIT_MW=40.80
INSERTION_TARGETS = LIMIT_NS=2.66
TYP_LIBERTY = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: ci model-test bench function early gated-flops reset-x checks-selftest \
	insertion-delay idle-power current-density scan-shift signoff timing-check built-selftest views-check stage-checks \
	signoff-1-1 checks-1-1 signoff-memtest checks-memtest built-selftest-memtest

GATED_FLOPS = DATABASE=$(FLOW_PLACED) LIBERTY="$(TYP_LIBERTY)" openroad -exit -no_init scripts/gated_flops.tcl

include flow/flow.mk
include flow/memtest.mk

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

# own measurements on the placed design
insertion-delay: place
	DATABASE=$(FLOW_PLACED) openroad -exit -no_init -no_splash -threads 2 scripts/insertion_delay.tcl

idle-power: synth
	scripts/idle_power.sh $(FLOW_RESULTS)/1_2_yosys.v $(CHECKS)/idle_power

current-density: place
	python3 scripts/current_density.py --database $(FLOW_PLACED) --analyze --out $(CHECKS)/current_density

scan-shift: place
	scripts/scan_shift.sh $(FLOW_PLACED) $(FLOW_REPORTS)/scan_chains.rpt $(CHECKS)/scan_shift

ci: model-test function place flow-check flow-selftest early gated-flops reset-x insertion-delay current-density scan-shift idle-power checks-selftest memtest-bench

# the whole sign-off on the final design, then the measurements that signoff does not make
timing-check: final
	$(SIGNOFF) run $(CONFIG) --only timing -j $(SIGNOFF_CORES) --out build/signoff/timing_check

# own measurements on a final database: $(1) results folder, $(2) sign-off folder, $(3) checks folder, $(4) scan
# chain report, $(5) hand-off folder, $(6) root of the sources whose testbenches the simulations take. They read
# sign-off's parasitics and currents, so they run only when the sign-off folder's report was made on this database.
define final_checks
	@python3 scripts/signoff_matches.py $(2) $(1)/6_final.odb
	@rc=0; mkdir -p $(3); \
	$(INSERTION_TARGETS) DATABASE=$(1)/6_final.odb SPEF_SLOW=$(2)/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(2)/parasitics/fast_1p32V_m40C.spef \
	  openroad -exit -no_init -no_splash -threads 2 scripts/insertion_delay.tcl || rc=1; \
	(cd $(6) && $(IDLE_TARGETS) SPEF=$(abspath $(2))/parasitics/typ_1p20V_25C.spef scripts/idle_power.sh \
	  $(abspath $(1))/6_final.v $(abspath $(3))/idle_power_final) || rc=1; \
	python3 scripts/current_density.py --database $(1)/6_final.odb $(2)/ir/*.current.csv --out $(3)/current_density_final \
	  || rc=1; \
	(cd $(6) && scripts/scan_shift.sh $(abspath $(1))/6_final.odb $(abspath $(4)) $(abspath $(3))/scan_shift_final) || rc=1; \
	DATABASE=$(1)/6_final.odb LIBERTY="$(TYP_LIBERTY)" openroad -exit -no_init scripts/gated_flops.tcl || rc=1; \
	(cd $(6) && scripts/reset_x_check.sh $(abspath $(1))/6_final.v $(abspath $(3))/reset_x_final) || rc=1; \
	tclsh scripts/check_floorplan.tcl $(1)/3_place.odb flow/config.mk || rc=1; \
	for mode in func shift; do \
	  for spef in slow_1p08V_125C fast_1p32V_m40C; do \
	    log=$(3)/clock_slew_$${mode}_$${spef%%_*}.log; \
	    DATABASE=$(1)/6_final.odb MODE=$$mode CORNER=$${spef%%_*} SPEF=$(2)/parasitics/$$spef.spef \
	      openroad -exit -no_init -no_splash -threads 2 scripts/clock_slew.tcl > $$log 2>&1 || rc=1; \
	    grep "^worst\|^  \|^PASS\|^FAIL" $$log; grep -q "^PASS clock_slew" $$log || rc=1; \
	  done; \
	done; \
	python3 scripts/check_views.py $(5) $(1)/6_final.odb --signoff-parasitics $(2)/parasitics \
	  > $(3)/check_views.txt 2>&1 || rc=1; \
	grep "^FAIL\|^PASS" $(3)/check_views.txt; grep -q "^PASS check_views" $(3)/check_views.txt || rc=1; \
	NETLIST=$(1)/6_final.v SPEF=$(2)/parasitics/slow_1p08V_125C.spef \
	  sta -no_init -no_splash -threads 2 -exit scripts/report_loops.tcl > $(3)/loops.rpt 2>&1 || rc=1; \
	for spef in slow_1p08V_125C fast_1p32V_m40C; do \
	  log=$(3)/crossing_skew_$${spef%%_*}.log; \
	  NETLIST=$(1)/6_final.v SPEF=$(2)/parasitics/$$spef.spef CORNER=$${spef%%_*} \
	    sta -no_init -no_splash -threads 2 -exit scripts/crossing_skew.tcl > $$log 2>&1 || rc=1; \
	  grep "^FIGURE\|^FAIL\|^PASS" $$log; grep -q "^PASS crossing_skew" $$log || rc=1; \
	done; \
	grep -A3 "^== \|slack" $(3)/loops.rpt | grep "^==\|slack" || rc=1; \
	exit $$rc
endef

# release 1.1: its sign-off and own measurements; the release 1.1 views go to their own folder
HANDOFF_DIR = build/handoff_1_1
signoff-1-1: final $(FLOW_STAMPS)/handoff.done
	@rc=0; mkdir -p $(CHECKS); \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || rc=1; \
	$(MAKE) --no-print-directory checks-1-1 || rc=1; \
	$(MAKE) --no-print-directory built-selftest || rc=1; \
	exit $$rc

checks-1-1:
	$(call final_checks,$(FLOW_RESULTS),$(SIGNOFF_OUT),$(CHECKS),$(FLOW_REPORTS)/scan_chains.rpt,$(HANDOFF_DIR),.)

# release 1.2: its own layout of the patched RTL (flow/memtest.mk), its sign-off and the same measurements on its
# database, with the patched testbenches
signoff-memtest: memtest-final memtest-handoff
	@rc=0; mkdir -p $(MEMTEST_CHECKS); \
	$(SIGNOFF) run $(MEMTEST_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(MEMTEST_SIGNOFF_OUT) || rc=1; \
	$(MAKE) --no-print-directory checks-memtest || rc=1; \
	$(MAKE) --no-print-directory built-selftest-memtest || rc=1; \
	exit $$rc

checks-memtest:
	$(call final_checks,$(MEMTEST_RESULTS),$(MEMTEST_SIGNOFF_OUT),$(MEMTEST_CHECKS),$(MEMTEST_REPORTS)/scan_chains.rpt,$(MEMTEST_HANDOFF_DIR),$(MEMTEST_SOURCES))

signoff:
	@rc=0; \
	$(MAKE) --no-print-directory signoff-1-1 || rc=1; \
	$(MAKE) --no-print-directory signoff-memtest || rc=1; \
	exit $$rc

# the hand-off views against the final database
views-check: $(FLOW_STAMPS)/handoff.done
	python3 scripts/check_views.py $(HANDOFF_DIR) $(FINAL_ODB)

# the checks that judge a built clock tree must reject their bad inputs on a final database: $(1) results folder,
# $(2) sign-off folder, $(3) hand-off folder, $(4) checks folder, $(5) root of the sources whose testbenches the
# simulations take
define built_selftest
	@python3 scripts/signoff_matches.py $(2) $(1)/6_final.odb
	@$(foreach case,$(wildcard tests/cases/insertion_delay_built/*.sdc),$(call expect_failure,$(case),SDC=$(case) DATABASE=$(1)/6_final.odb openroad -exit -no_init -no_splash -threads 2 scripts/insertion_delay.tcl))
	@$(foreach case,$(wildcard tests/cases/clock_slew/*.tcl),$(call expect_failure,$(case),EDIT=$(case) DATABASE=$(1)/6_final.odb \
		SPEF=$(2)/parasitics/slow_1p08V_125C.spef openroad -exit -no_init -no_splash -threads 2 scripts/clock_slew.tcl))
	@$(foreach case,$(wildcard tests/cases/check_views/*),$(call expect_failure,$(case),python3 scripts/check_views.py \
		$(3) $(1)/6_final.odb --signoff-parasitics $(2)/parasitics --case $(case)))
	@$(foreach case,$(wildcard tests/cases/idle_power/*.env),$(call expect_failure,$(case),(cd $(5) && env $$(sed 1d $(abspath $(case))) \
		SPEF=$(abspath $(2))/parasitics/typ_1p20V_25C.spef scripts/idle_power.sh $(abspath $(1))/6_final.v \
		$(abspath $(4))/idle_power_$(basename $(notdir $(case))))))
	@$(foreach case,$(wildcard tests/cases/crossing_skew/*.tcl),$(call expect_failure,$(case),EDIT=$(case) \
		NETLIST=$(1)/6_final.v SPEF=$(2)/parasitics/slow_1p08V_125C.spef CORNER=slow \
		sta -no_init -no_splash -threads 2 -exit scripts/crossing_skew.tcl))
	@$(foreach case,$(wildcard tests/cases/floorplan/*.tcl),$(call expect_failure,$(case),tclsh \
		scripts/check_floorplan.tcl $(1)/3_place.odb flow/config.mk $(case)))
endef

built-selftest: final $(FLOW_STAMPS)/handoff.done
	$(call built_selftest,$(FLOW_RESULTS),$(SIGNOFF_OUT),$(HANDOFF_DIR),$(CHECKS),.)

built-selftest-memtest: memtest-final memtest-handoff
	@mkdir -p $(MEMTEST_CHECKS)
	$(call built_selftest,$(MEMTEST_RESULTS),$(MEMTEST_SIGNOFF_OUT),$(MEMTEST_HANDOFF_DIR),$(MEMTEST_CHECKS),$(MEMTEST_SOURCES))

# idle power and insertion delay on the netlist and estimated wire parasitics that a stage writes (STAGE=4_cts or
# STAGE=5_1_grt), against the release targets, to judge a clock tree before detailed routing. The estimates take the
# platform's wire RC, which is the same at every corner, so the slow corner's file serves the typical power run.
STAGE ?= 4_cts
stage-checks:
	@for file in $(FLOW_RESULTS)/$(STAGE).odb $(FLOW_REPORTS)/$(STAGE).v $(FLOW_REPORTS)/$(STAGE)_slow.spef \
		$(FLOW_REPORTS)/$(STAGE)_fast.spef; do \
	  test -s $$file || { echo "FAIL stage-checks: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CHECKS); rc=0; \
	$(INSERTION_TARGETS) DATABASE=$(FLOW_RESULTS)/$(STAGE).odb SPEF_SLOW=$(FLOW_REPORTS)/$(STAGE)_slow.spef \
	  SPEF_FAST=$(FLOW_REPORTS)/$(STAGE)_fast.spef openroad -exit -no_init -no_splash -threads 2 \
	  scripts/insertion_delay.tcl > $(CHECKS)/insertion_$(STAGE).log 2>&1 || rc=1; \
	grep "^FIGURE\|^FAIL\|^PASS" $(CHECKS)/insertion_$(STAGE).log; \
	$(IDLE_TARGETS) SPEF=$(FLOW_REPORTS)/$(STAGE)_slow.spef scripts/idle_power.sh $(FLOW_REPORTS)/$(STAGE).v \
	  $(CHECKS)/idle_power_$(STAGE) > $(CHECKS)/idle_power_$(STAGE).log 2>&1 || rc=1; \
	cat $(CHECKS)/idle_power_$(STAGE).log; exit $$rc

# each own check must reject its bad input

checks-selftest: place synth
	@$(foreach case,$(wildcard tests/cases/insertion_delay/*.sdc),$(call expect_failure,$(case),SDC=$(case) DATABASE=$(FLOW_PLACED) openroad -exit -no_init -no_splash -threads 2 scripts/insertion_delay.tcl))
	@$(foreach case,$(wildcard tests/cases/scan_shift/*.tcl),$(call expect_failure,$(case),EDIT=$(case) scripts/scan_shift.sh $(FLOW_PLACED) $(FLOW_REPORTS)/scan_chains.rpt $(CHECKS)/scan_shift_bad))
	@mkdir -p $(CHECKS)
	@sed -f tests/cases/idle_power/filters_ungated.sed $(FLOW_RESULTS)/1_2_yosys.v > $(CHECKS)/filters_ungated.v
	@$(call expect_failure,tests/cases/idle_power/filters_ungated.sed,scripts/idle_power.sh $(CHECKS)/filters_ungated.v $(CHECKS)/idle_power_bad)
	python3 scripts/current_density.py --def tests/cases/current_density/grid.def tests/cases/current_density/good.csv --out $(CHECKS)/cd_cases
	@for case in over_limit off_grid; do \
	  if python3 scripts/current_density.py --def tests/cases/current_density/grid.def tests/cases/current_density/$$case.csv --out $(CHECKS)/cd_cases > /dev/null 2>&1; then \
	    echo "FAIL current_density accepted $$case.csv"; exit 1; \
	  else echo "ok   current_density rejects $$case.csv"; fi; \
	done
	@for edit in tests/cases/gated_flops/*.tcl; do \
	  if EDIT=$$edit $(GATED_FLOPS) > build/gated_flops_selftest.log 2>&1; then \
	    echo "FAIL gated_flops accepted $$edit"; exit 1; \
	  else echo "ok   gated_flops rejects $$edit"; fi; \
	done
	python3 scripts/signoff_matches.py tests/cases/signoff_matches/good tests/cases/signoff_matches/database.txt
	@for case in other_database no_inputs missing_database; do \
	  if python3 scripts/signoff_matches.py tests/cases/signoff_matches/$$case tests/cases/signoff_matches/database.txt; then \
	    echo "FAIL signoff_matches accepted $$case"; exit 1; \
	  else echo "ok   signoff_matches rejects $$case"; fi; \
	done
	@if scripts/reset_x_check.sh tests/cases/reset_x/unreset_ready.v build/reset_x_bad > /dev/null 2>&1; then \
	  echo "FAIL reset_x accepted tests/cases/reset_x/unreset_ready.v"; exit 1; \
	else echo "ok   reset_x rejects tests/cases/reset_x/unreset_ready.v"; fi
