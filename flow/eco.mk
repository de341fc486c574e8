# memory self-test ECO on release 1.1's final database
#
# Not part of the build: release 1.2 is laid out from the patched RTL by flow/memtest.mk. This file, the ECO's
# scripts (flow/eco_*.tcl, eco_netlist.py, eco_frozen.py) and the generated [frozen] table of the ECO ran together
# at commit fce2cce, whose make eco-final took the ECO to its route stage. They are kept for a later ECO on a
# released database. Included beside the Makefile (make -f Makefile -f flow/eco.mk TARGET) its stages run on the
# variant memtest_eco, and make eco-selftest checks flow/eco_frozen.py against its bad inputs.
ECO_CONFIG := signoff/hoverla_shp_memtest.toml
ECO_SOURCES := build/eco/src
ECO_VARIANT := memtest_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hoverla_shp/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/hoverla_shp/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/hoverla_shp/$(ECO_VARIANT)
ECO_STAMPS = $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_HANDOFF_DIR := build/handoff_eco
ECO_CHECKS := build/checks/memtest_eco
ECO_SIGNOFF_OUT := build/signoff/hoverla_shp_eco

.PHONY: eco-sources eco-synth eco-bench

# as stage_hash, for the ECO's own stages. Each stage's hash takes the hash of the stage before, so its rule is
# ordered after that one; without the order, make read a stale upstream hash in one run and a new one in the
# next, and reran three stages that were up to date.
define eco_hash
	@mkdir -p $(ECO_STAMPS)
	@test -e $(3) || rm -f $(ECO_STAMPS)/$(1).done
	@{ cat $(2) $(4) /dev/null; yosys -V; openroad -version; } | sha256sum > $(ECO_STAMPS)/$(1).hash.new
	@cmp -s $(ECO_STAMPS)/$(1).hash.new $(ECO_STAMPS)/$(1).hash \
		&& rm $(ECO_STAMPS)/$(1).hash.new || mv $(ECO_STAMPS)/$(1).hash.new $(ECO_STAMPS)/$(1).hash
endef

# patched copy of the frozen sources
$(ECO_STAMPS)/sources.hash: flow-force
	$(call eco_hash,sources,$(ECO_PATCHES) $(DESIGN_SOURCES) $(wildcard tb/*.sv) $(wildcard scripts/*) $(wildcard tests/cases/*.hex) eco/design.json,$(ECO_SOURCES)/rtl,)

$(ECO_STAMPS)/sources.done: $(ECO_STAMPS)/sources.hash
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb scripts $(ECO_SOURCES)/
	cp -r tests/cases $(ECO_SOURCES)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cp $< $@

eco-sources: $(ECO_STAMPS)/sources.done

# the patched RTL synthesized as release 1.1 was
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' 2> /dev/null)

$(ECO_STAMPS)/synth.hash: flow-force | $(ECO_STAMPS)/sources.done $(FLOW_STAMPS)/synth.hash
	$(call eco_hash,synth,$(ECO_RTL),$(ECO_RESULTS)/1_2_yosys.v,$(FLOW_STAMPS)/synth.hash)

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash | $(ECO_STAMPS)/sources.done
	@test -n "$(ECO_RTL)" || { echo "eco/design.json lists no sources"; exit 1; }
	rm -f $(ECO_RESULTS)/1_*
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES="$(abspath $(ECO_RTL))" do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

eco-synth: $(ECO_STAMPS)/synth.done

# the patched bench on the patched RTL
eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_bench

# physical stages on the database with the new logic; each reads the database of the stage before
ECO_RUN = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run

$(ECO_STAMPS)/place.hash: flow-force | $(ECO_STAMPS)/insert.hash
	$(call eco_hash,place,flow/eco_place.tcl,$(ECO_RESULTS)/eco_2_place.odb,$(ECO_STAMPS)/insert.hash)

$(ECO_STAMPS)/place.done: $(ECO_STAMPS)/place.hash $(ECO_STAMPS)/insert.done
	rm -f $(ECO_RESULTS)/eco_2_* $(ECO_STAMPS)/scan.done
	$(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco_place.tcl) RUN_LOG_NAME_STEM=eco_2_place > /dev/null \
		|| { tail -n 20 $(ECO_LOGS)/eco_2_place.log; exit 1; }
	cp $< $@

$(ECO_STAMPS)/clock.hash: flow-force | $(ECO_STAMPS)/scan.hash
	$(call eco_hash,clock,flow/eco_clock.tcl,$(ECO_RESULTS)/eco_4_clock.odb,$(ECO_STAMPS)/scan.hash)

$(ECO_STAMPS)/clock.done: $(ECO_STAMPS)/clock.hash $(ECO_STAMPS)/scan.done
	rm -f $(ECO_RESULTS)/eco_4_* $(ECO_STAMPS)/route.done
	$(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco_clock.tcl) RUN_LOG_NAME_STEM=eco_4_clock > /dev/null \
		|| { tail -n 20 $(ECO_LOGS)/eco_4_clock.log; exit 1; }
	cp $< $@

$(ECO_STAMPS)/route.hash: flow-force | $(ECO_STAMPS)/clock.hash
	$(call eco_hash,route,flow/eco_route.tcl flow/eco_procs.tcl flow/routing_layers.tcl,$(ECO_RESULTS)/eco_5_route.odb,$(ECO_STAMPS)/clock.hash)

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.hash $(ECO_STAMPS)/clock.done
	rm -f $(ECO_RESULTS)/eco_5_* $(ECO_RESULTS)/6_* $(ECO_STAMPS)/repair.done
	$(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=eco_5_route > /dev/null \
		|| { tail -n 20 $(ECO_LOGS)/eco_5_route.log; exit 1; }
	cp $< $@

$(ECO_STAMPS)/repair.hash: flow-force | $(ECO_STAMPS)/route.hash
	$(call eco_hash,repair,flow/eco_repair.tcl flow/eco_procs.tcl flow/clock_offsets.tcl flow/routing_layers.tcl,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_STAMPS)/route.hash)

$(ECO_STAMPS)/repair.done: $(ECO_STAMPS)/repair.hash $(ECO_STAMPS)/route.done
	rm -f $(ECO_RESULTS)/eco_6_* $(ECO_RESULTS)/6_* $(ECO_STAMPS)/final.done
	$(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=eco_6_repair > /dev/null \
		|| { tail -n 20 $(ECO_LOGS)/eco_6_repair.log; exit 1; }
	cp $< $@

# the ORFS final report and GDS, with release 1.1's constraints
$(ECO_STAMPS)/final.hash: flow-force | $(ECO_STAMPS)/repair.hash
	$(call eco_hash,final,flow/backend.mk flow/eco_changes.tcl,$(ECO_RESULTS)/6_final.gds,$(ECO_STAMPS)/repair.hash)

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.hash $(ECO_STAMPS)/repair.done
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb STAGE_NAME=6_final $(ECO_RUN) RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
		RUN_LOG_NAME_STEM=6_final_report > /dev/null
	rm -f $(ECO_REPORTS)/routed.png
	QT_QPA_PLATFORM=offscreen CHECK_ODB=$(ECO_RESULTS)/6_final.odb IMAGE=$(ECO_REPORTS)/routed.png IMAGE_WIDTH=600 \
		openroad -exit -no_init -no_splash flow/image.tcl
	BASE_ODB=$(FLOW_RESULTS)/6_final.odb ECO_ODB=$(ECO_RESULTS)/6_final.odb REPORT=$(ECO_REPORTS)/eco_changes.rpt \
		openroad -exit -no_init -no_splash -threads 1 flow/eco_changes.tcl > $(ECO_LOGS)/eco_changes.log
	cp $< $@

.PHONY: eco-place eco-clock eco-route eco-repair eco-final
eco-place: $(ECO_STAMPS)/place.done
eco-clock: $(ECO_STAMPS)/clock.done
eco-route: $(ECO_STAMPS)/route.done
eco-repair: $(ECO_STAMPS)/repair.done
eco-final: $(ECO_STAMPS)/final.done

# the patched netlist's changed cones in release 1.1's final database
ECO_INSERT_INPUTS = flow/eco_insert.tcl flow/eco_netlist.py $(ECO_RESULTS)/1_2_yosys.v

$(ECO_STAMPS)/insert.hash: flow-force | $(ECO_STAMPS)/synth.done $(FLOW_STAMPS)/final.hash
	$(call eco_hash,insert,$(ECO_INSERT_INPUTS),$(ECO_RESULTS)/eco_1_insert.odb,$(FLOW_STAMPS)/final.hash)

$(ECO_STAMPS)/insert.done: $(ECO_STAMPS)/insert.hash | $(ECO_STAMPS)/synth.done $(FLOW_STAMPS)/final.done
	rm -f $(ECO_RESULTS)/eco_1_* $(ECO_RESULTS)/eco_plan.txt $(ECO_RESULTS)/eco_added.txt $(ECO_RESULTS)/eco_touched.txt \
		$(ECO_RESULTS)/eco_removed.txt $(ECO_STAMPS)/place.done
	ECO_START_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) ECO_BASE_NETLIST=$(abspath $(FLOW_RESULTS)/1_2_yosys.v) \
		ECO_NETLIST=$(abspath $(ECO_RESULTS)/1_2_yosys.v) $(ECO_RUN) NUM_CORES=4 RUN_SCRIPT=$(abspath flow/eco_insert.tcl) \
		RUN_LOG_NAME_STEM=eco_1_insert > /dev/null || { tail -n 20 $(ECO_LOGS)/eco_1_insert.log; exit 1; }
	cp $< $@

# the new scan flops into the chains, once they are placed
$(ECO_STAMPS)/scan.hash: flow-force | $(ECO_STAMPS)/place.hash
	$(call eco_hash,scan,flow/eco_scan.tcl,$(ECO_RESULTS)/eco_3_scan.odb,$(ECO_STAMPS)/place.hash)

$(ECO_STAMPS)/scan.done: $(ECO_STAMPS)/scan.hash $(ECO_STAMPS)/place.done
	rm -f $(ECO_RESULTS)/eco_3_* $(ECO_REPORTS)/scan_chains.rpt $(ECO_STAMPS)/clock.done
	ECO_SCAN_INPUT=$(abspath $(ECO_RESULTS)/eco_2_place.odb) ECO_SCAN_OUTPUT=$(abspath $(ECO_RESULTS)/eco_3_scan.odb) \
		$(ECO_RUN) NUM_CORES=4 RUN_SCRIPT=$(abspath flow/eco_scan.tcl) RUN_LOG_NAME_STEM=eco_3_scan > /dev/null \
		|| { tail -n 20 $(ECO_LOGS)/eco_3_scan.log; exit 1; }
	cp $< $@

.PHONY: eco-insert eco-scan
eco-insert: $(ECO_STAMPS)/insert.done
eco-scan: $(ECO_STAMPS)/scan.done

# views for integration from the ECO's database, as flow.mk writes release 1.1's
$(ECO_STAMPS)/handoff.hash: flow-force | $(ECO_STAMPS)/final.hash
	$(call eco_hash,handoff,$(HANDOFF_INPUTS),$(ECO_HANDOFF_DIR)/hoverla_shp.lef,$(ECO_STAMPS)/final.hash)

$(ECO_STAMPS)/handoff.done: $(ECO_STAMPS)/handoff.hash $(ECO_STAMPS)/final.done
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR) $(ECO_CHECKS)
	@for step in views:slow shift:slow model_slow:slow model_fast:fast; do \
		HANDOFF_DIR=$(abspath $(ECO_HANDOFF_DIR)) HANDOFF_STEP=$${step%:*} $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) \
			CORNERS=$${step#*:} run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=7_handoff_$${step%:*} > /dev/null \
			|| { tail -n 20 $(ECO_LOGS)/7_handoff_$${step%:*}.log; exit 1; }; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_HANDOFF_DIR)/hoverla_shp.gds
	cd $(ECO_SOURCES) && SPEF=$(abspath $(ECO_HANDOFF_DIR))/hoverla_shp_typ.spef scripts/idle_power.sh \
		$(abspath $(ECO_RESULTS))/6_final.v $(abspath $(ECO_CHECKS))/idle_power_handoff \
		> $(abspath $(ECO_LOGS))/7_handoff_power.log 2>&1 || { tail -n 20 $(abspath $(ECO_LOGS))/7_handoff_power.log; exit 1; }
	python3 scripts/handoff_power.py $(ECO_CHECKS)/idle_power_handoff $(ECO_HANDOFF_DIR)/hoverla_shp_power.rpt
	python3 scripts/handoff_manifest.py $(ECO_HANDOFF_DIR) $(ECO_STAMPS)/final.hash
	cp $< $@

.PHONY: eco-handoff
eco-handoff: $(ECO_STAMPS)/handoff.done

# the [frozen] table of the ECO's sign-off configuration, written from the lists of removed and changed cells;
# the committed table must be the one that the ECO writes
ECO_FROZEN := signoff/hoverla_shp_memtest.frozen.toml
.PHONY: eco-frozen eco-frozen-check
eco-frozen: eco-final
	python3 flow/eco_frozen.py $(ECO_REPORTS)/eco_removed_cells.txt $(ECO_REPORTS)/eco_changes.rpt $(ECO_FROZEN)

eco-frozen-check: eco-final
	@mkdir -p $(ECO_CHECKS)
	python3 flow/eco_frozen.py $(ECO_REPORTS)/eco_removed_cells.txt $(ECO_REPORTS)/eco_changes.rpt \
		$(ECO_CHECKS)/frozen.toml
	@cmp -s $(ECO_CHECKS)/frozen.toml $(ECO_FROZEN) \
		|| { echo "FAIL $(ECO_FROZEN) differs from the table that the ECO writes (make eco-frozen)"; exit 1; }
	@echo "PASS $(ECO_FROZEN) is the table that the ECO writes"

# the [frozen] table's writer against its bad inputs: a release 1.1 cell that moved without being resized, and a
# report without its moved section
.PHONY: eco-selftest
eco-selftest:
	@mkdir -p $(ECO_CHECKS)
	python3 flow/eco_frozen.py tests/cases/eco_frozen/removed.txt tests/cases/eco_frozen/good.rpt $(ECO_CHECKS)/frozen_good.toml
	@for case in moved_unresized no_moved_section; do \
	  if python3 flow/eco_frozen.py tests/cases/eco_frozen/removed.txt tests/cases/eco_frozen/$$case.rpt \
	    $(ECO_CHECKS)/frozen_bad.toml > /dev/null 2>&1; then \
	    echo "FAIL eco_frozen accepted $$case.rpt"; exit 1; \
	  else echo "ok   eco_frozen rejects $$case.rpt"; fi; \
	done
