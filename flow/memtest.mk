# Release 1.2: the memory self-test and the stream input repairs. eco/rtl.patch and eco/tb.patch are applied to a
# copy of the frozen sources, and the patched RTL is laid out by release 1.1's flow, on release 1.1's floorplan, as
# the variant memtest. Release 1.1's own build is untouched.
MEMTEST_CONFIG := signoff/hoverla_shp_memtest.toml
MEMTEST_SOURCES := build/eco/src
MEMTEST_VARIANT := memtest
MEMTEST_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hoverla_shp/$(MEMTEST_VARIANT)
MEMTEST_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/hoverla_shp/$(MEMTEST_VARIANT)
MEMTEST_STAMPS = $(FLOW_WORK)/stamps/$(MEMTEST_VARIANT)
MEMTEST_PATCHES = eco/rtl.patch eco/tb.patch
MEMTEST_HANDOFF_DIR := build/handoff
MEMTEST_CHECKS := build/checks/memtest
MEMTEST_SIGNOFF_OUT := build/signoff/hoverla_shp_memtest

# the patched RTL, as the release 1.2 design file lists it
MEMTEST_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' 2> /dev/null)

.PHONY: memtest-sources memtest-bench memtest-synth memtest-place memtest-cts memtest-route memtest-final \
	memtest-handoff

# patched copy of the frozen sources, with the constraints that the own scripts read, made again when a patch or a
# frozen source changes
$(MEMTEST_STAMPS)/sources.hash: flow-force
	@mkdir -p $(MEMTEST_STAMPS)
	@test -e $(MEMTEST_SOURCES)/rtl || rm -f $(MEMTEST_STAMPS)/sources.done
	@cat $(MEMTEST_PATCHES) $(DESIGN_SOURCES) $(wildcard tb/*.sv) $(wildcard scripts/*) $(wildcard constraints/*.sdc) \
		$(wildcard tests/cases/*.hex) \
		eco/design.json | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(MEMTEST_STAMPS)/sources.done: $(MEMTEST_STAMPS)/sources.hash
	rm -rf $(MEMTEST_SOURCES)
	mkdir -p $(MEMTEST_SOURCES)/tests
	cp -r rtl tb scripts constraints $(MEMTEST_SOURCES)/
	cp -r tests/cases $(MEMTEST_SOURCES)/tests/
	@for patch in $(MEMTEST_PATCHES); do \
	  patch -d $(MEMTEST_SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cp $< $@

memtest-sources: $(MEMTEST_STAMPS)/sources.done

# the patched bench on the patched RTL
memtest-bench: memtest-sources
	$(SIGNOFF) run $(MEMTEST_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/memtest_bench

# release 1.1's stages on the patched RTL: the same make file, run again for the variant, with the patched files as
# the design's sources, release 1.2's hand-off folder and the patched copy as the root of the simulations. The route
# ends with slew rounds on the last wires (route_repair_final.tcl), after release 1.1's route repair.
MEMTEST_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(MEMTEST_VARIANT) \
	VERILOG_FILES="$(abspath $(MEMTEST_RTL))" DESIGN_SOURCES="$(MEMTEST_RTL)" \
	HANDOFF_DIR=$(MEMTEST_HANDOFF_DIR) CHECKS=$(MEMTEST_CHECKS) SOURCES_ROOT=$(MEMTEST_SOURCES) \
	POST_DETAIL_ROUTE_TCL=$(abspath flow/route_repair_final.tcl) \
	ROUTE_INPUTS="$(ROUTE_INPUTS) flow/route_repair_final.tcl"

memtest-synth memtest-place memtest-cts memtest-route memtest-final: memtest-sources
	@test -n "$(MEMTEST_RTL)" || { echo "eco/design.json lists no sources"; exit 1; }
	$(MEMTEST_MAKE) $(patsubst memtest-%,%,$@)

memtest-handoff: memtest-final
	$(MEMTEST_MAKE) handoff
