FLOW_CORES ?= 8
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hoverla_shp/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/hoverla_shp/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/hoverla_shp/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb

# abc hangs in some shells when TMPDIR is long, so it is pinned here
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)

DESIGN_SOURCES := $(shell tclsh flow/design_files.tcl files 2> /dev/null)

# stage inputs
SYNTH_INPUTS = design.json $(DESIGN_SOURCES) flow/config.mk flow/design_files.tcl \
	constraints/hoverla_shp_flow.sdc constraints/hoverla_shp_func.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/strict_names.tcl flow/tracks.tcl flow/routing_layers.tcl \
	flow/scan_replace.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/check_supplies.tcl \
	constraints/hoverla_shp_flow.sdc constraints/hoverla_shp_func.sdc
PLACE_INPUTS = flow/config.mk flow/post_global_place.tcl flow/scan_stitch.tcl flow/sram_drivers.tcl flow/post_detail_place.tcl \
	flow/check_place.tcl flow/check_timing.tcl constraints/hoverla_shp_func.sdc constraints/hoverla_shp_shift.sdc
CTS_INPUTS = flow/backend.mk flow/clock_trunk.tcl flow/clock_offsets.tcl flow/post_cts.tcl flow/sram_feeds.tcl \
	constraints/hoverla_shp_flow.sdc constraints/hoverla_shp_func.sdc
ROUTE_INPUTS = flow/backend.mk flow/routing_layers.tcl flow/pre_global_route.tcl flow/post_global_route.tcl \
	flow/clock_offsets.tcl flow/route_repair.tcl flow/sram_feeds.tcl
FINAL_INPUTS = flow/backend.mk
HANDOFF_INPUTS = flow/backend.mk flow/handoff.tcl constraints/hoverla_shp_func.sdc constraints/hoverla_shp_shift.sdc \
	scripts/idle_power.sh scripts/idle_power.tcl scripts/handoff_power.py scripts/handoff_manifest.py
HANDOFF_DIR = build/handoff
# the root of the sources whose testbenches the power simulation takes
SOURCES_ROOT ?= .

# a stage runs again when the hash of its inputs, its tools and the stage before it changes, or when its database is
# gone. The hash file is rewritten only on a change, so make sees its date move only then.
define stage_hash
	@mkdir -p $(FLOW_STAMPS)
	@test -f $(3) || rm -f $(FLOW_STAMPS)/$(1).done
	@{ cat $(2) $(4) /dev/null; yosys -V; openroad -version; } | sha256sum > $(FLOW_STAMPS)/$(1).hash.new
	@cmp -s $(FLOW_STAMPS)/$(1).hash.new $(FLOW_STAMPS)/$(1).hash \
		&& rm $(FLOW_STAMPS)/$(1).hash.new || mv $(FLOW_STAMPS)/$(1).hash.new $(FLOW_STAMPS)/$(1).hash
endef

# one mode's constraints on the placed design
check_mode = CHECK_ODB=$(FLOW_PLACED) CHECK_SDC=$(abspath $(2)) $(ORFS) run RUN_SCRIPT=$(abspath flow/check_timing.tcl) \
	RUN_LOG_NAME_STEM=3_check_$(1)

# a check on a spoiled input must fail with the finding named on the input's first line
expect_failure = echo "bad input $(1)"; log=$(FLOW_LOGS)/selftest_$(notdir $(1)).log; \
	if $(2) > $$log 2>&1; then echo "$(1) was accepted"; exit 1; fi; \
	grep -q -e "$$(sed -n '1s/^\# expect: //p' $(1))" $$log || { echo "$(1) failed without its finding, see $$log"; exit 1; };

.PHONY: synth floorplan place cts route final handoff flow-check flow-selftest flow-image flow-clean flow-force

$(FLOW_STAMPS)/synth.hash: flow-force
	@test -f design.json || { echo "design.json is missing"; exit 1; }
	@test -n "$(DESIGN_SOURCES)" || { echo "design.json lists no sources"; exit 1; }
	$(call stage_hash,synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,)

$(FLOW_STAMPS)/floorplan.hash: flow-force | $(FLOW_STAMPS)/synth.hash
	$(call stage_hash,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_STAMPS)/synth.hash)

$(FLOW_STAMPS)/place.hash: flow-force | $(FLOW_STAMPS)/floorplan.hash
	$(call stage_hash,place,$(PLACE_INPUTS),$(FLOW_PLACED),$(FLOW_STAMPS)/floorplan.hash)

$(FLOW_STAMPS)/cts.hash: flow-force | $(FLOW_STAMPS)/place.hash
	$(call stage_hash,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,$(FLOW_STAMPS)/place.hash)

$(FLOW_STAMPS)/route.hash: flow-force | $(FLOW_STAMPS)/cts.hash
	$(call stage_hash,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,$(FLOW_STAMPS)/cts.hash)

$(FLOW_STAMPS)/final.hash: flow-force | $(FLOW_STAMPS)/route.hash
	$(call stage_hash,final,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(FLOW_STAMPS)/route.hash)

$(FLOW_STAMPS)/handoff.hash: flow-force | $(FLOW_STAMPS)/final.hash
	$(call stage_hash,handoff,$(HANDOFF_INPUTS),$(HANDOFF_DIR)/hoverla_shp.lef,$(FLOW_STAMPS)/final.hash)

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.done
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/synth.done
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_STAMPS)/place.done
	$(ORFS) do-floorplan
	cp $< $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/floorplan.done
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/final.done
	$(ORFS) do-place
	@for mode in flow func shift; do \
		$(call check_mode,$$mode,constraints/hoverla_shp_$$mode.sdc) > /dev/null \
			|| { tail -n 20 $(FLOW_LOGS)/3_check_$$mode.log; exit 1; }; \
	done
	cp $< $@

# each stage reports timing at both corners, the loops and the clock arrivals on its own database
stage_report = CHECK_ODB=$(FLOW_RESULTS)/$(2).odb STAGE_NAME=$(1) $(ORFS) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	RUN_LOG_NAME_STEM=$(1)_report

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/place.done
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/final.done
	$(ORFS) do-cts
	$(call stage_report,4_cts,4_cts) > /dev/null
	cp $< $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/cts.done
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_STAMPS)/final.done
	$(ORFS) do-route
	$(call stage_report,5_route,5_route) > /dev/null
	cp $< $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash $(FLOW_STAMPS)/route.done
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_STAMPS)/handoff.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call stage_report,6_final,6_final) > /dev/null
	rm -f $(FLOW_REPORTS)/routed.png
	QT_QPA_PLATFORM=offscreen CHECK_ODB=$(FLOW_RESULTS)/6_final.odb IMAGE=$(FLOW_REPORTS)/routed.png IMAGE_WIDTH=600 \
		openroad -exit -no_init -no_splash flow/image.tcl
	cp $< $@

# views for integration, one corner in each session so that a view never mixes corners
$(FLOW_STAMPS)/handoff.done: $(FLOW_STAMPS)/handoff.hash $(FLOW_STAMPS)/final.done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(CHECKS)
	@for step in views:slow shift:slow model_slow:slow model_fast:fast; do \
		HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_STEP=$${step%:*} $(ORFS) CORNERS=$${step#*:} run \
			RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=7_handoff_$${step%:*} > /dev/null \
			|| { tail -n 20 $(FLOW_LOGS)/7_handoff_$${step%:*}.log; exit 1; }; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/hoverla_shp.gds
	cd $(SOURCES_ROOT) && SPEF=$(abspath $(HANDOFF_DIR))/hoverla_shp_typ.spef scripts/idle_power.sh \
		$(abspath $(FLOW_RESULTS))/6_final.v $(abspath $(CHECKS))/idle_power_handoff > $(abspath $(FLOW_LOGS))/7_handoff_power.log \
		2>&1 || { tail -n 20 $(abspath $(FLOW_LOGS))/7_handoff_power.log; exit 1; }
	python3 scripts/handoff_power.py $(CHECKS)/idle_power_handoff $(HANDOFF_DIR)/hoverla_shp_power.rpt
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(FLOW_STAMPS)/final.hash
	cp $< $@

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done
handoff: $(FLOW_STAMPS)/handoff.done

flow-check: place
	@tclsh scripts/check_floorplan.tcl $(FLOW_PLACED) flow/config.mk > $(FLOW_REPORTS)/floorplan_check.rpt; \
		status=$$?; cat $(FLOW_REPORTS)/floorplan_check.rpt; exit $$status

flow-selftest: place
	@$(foreach case,$(wildcard tests/cases/flow/*.sdc),$(call expect_failure,$(case),$(call check_mode,selftest,$(case))))
	@$(foreach case,$(wildcard tests/cases/flow/*.tcl),$(call expect_failure,$(case),CHECK_ODB=$(FLOW_PLACED) \
		CHECK_EDIT=$(abspath $(case)) $(ORFS) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=3_selftest))
	@$(foreach case,$(wildcard tests/cases/floorplan/*.tcl),$(call expect_failure,$(case),tclsh scripts/check_floorplan.tcl \
		$(FLOW_PLACED) flow/config.mk $(case)))
	@$(foreach case,$(wildcard tests/cases/floorplan/*.mk),$(call expect_failure,$(case),tclsh scripts/check_floorplan.tcl \
		$(FLOW_PLACED) $(case)))
	@echo "every bad input was rejected"

flow-image: place
	rm -f $(FLOW_REPORTS)/placed.png
	QT_QPA_PLATFORM=offscreen CHECK_ODB=$(FLOW_PLACED) IMAGE=$(FLOW_REPORTS)/placed.png \
		openroad -exit -no_init -no_splash flow/image.tcl
	test -s $(FLOW_REPORTS)/placed.png

flow-clean:
	rm -rf $(FLOW_WORK)
