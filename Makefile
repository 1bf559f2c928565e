# ITM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR ?= build/itm
export LIB_DIR ?= build/libs
export DESIGN_JSON ?= design.json

THREADS := 12
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
LOGS := $(BUILD_DIR)/logs

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
LIBS := $(LIB_DIR)/cells.json
SYNTH := $(BUILD_DIR)/1_synth.v
FLOORPLAN := $(BUILD_DIR)/2_floorplan.odb
PDN := $(BUILD_DIR)/2_pdn.odb
PLACE := $(BUILD_DIR)/3_place.odb
CTS := $(BUILD_DIR)/4_cts.odb
GRT := $(BUILD_DIR)/5_1_grt.odb
ROUTE := $(BUILD_DIR)/5_route.odb
ECO := $(BUILD_DIR)/5_3_eco.odb
FINAL := $(BUILD_DIR)/6_final.odb
GDS := $(BUILD_DIR)/6_final.gds

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so a new date alone redoes nothing.
STAMPS := $(BUILD_DIR)/stamps
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

.PHONY: bench-fails route-markers-fails records records-fails grt signoff signoff-run audit-final model-check unit FORCE libs synth floorplan pdn place cts route eco final gds clock-check clock-check-fails audit audit-fails check-floorplan check-floorplan-fails early layout-image ci
.DELETE_ON_ERROR:

# Libraries
libs: $(LIBS)
$(eval $(call stamp,libs,scripts/make_libs.py))
$(LIBS): $(STAMPS)/libs
	python3 scripts/make_libs.py --out $(LIB_DIR)

# Synthesis
synth: $(SYNTH)
$(eval $(call stamp,synth,flow/synth.tcl $(DESIGN_JSON) $(RTL) $(LIBS)))
$(SYNTH): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	@tail -n 4 $(BUILD_DIR)/reports/synth_stat.txt

# Physical stages
# A constraint that matches nothing stops the stage.
define openroad_stage
	@mkdir -p $(LOGS)
	$(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log
	@! grep -E "STA-[0-9]+\] .*(not found|matches no)" $(LOGS)/$(2).log
endef

floorplan: $(FLOORPLAN)
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/pins.tcl flow/lib.tcl constraints/itm_flow.sdc $(SYNTH)))
$(FLOORPLAN): $(STAMPS)/floorplan
	$(call openroad_stage,flow/floorplan.tcl,2_floorplan)

pdn: $(PDN)
$(eval $(call stamp,pdn,flow/pdn.tcl flow/lib.tcl $(FLOORPLAN)))
$(PDN): $(STAMPS)/pdn
	$(call openroad_stage,flow/pdn.tcl,2_pdn)

place: $(PLACE)
$(eval $(call stamp,place,flow/place.tcl flow/pins.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/lib.tcl constraints/itm_flow.sdc $(PDN)))
$(PLACE): $(STAMPS)/place
	$(call openroad_stage,flow/place.tcl,3_place)
$(BUILD_DIR)/3_place.v $(BUILD_DIR)/3_place.def: $(PLACE)

cts: $(CTS)
$(eval $(call stamp,cts,flow/cts.tcl flow/lib.tcl constraints/itm_flow.sdc $(PLACE)))
$(CTS): $(STAMPS)/cts
	$(call openroad_stage,flow/cts.tcl,4_cts)

grt: $(GRT)
$(eval $(call stamp,grt,flow/route.tcl flow/lib.tcl constraints/itm_flow.sdc $(CTS)))
$(GRT): $(STAMPS)/grt
	$(call openroad_stage,flow/route.tcl,5_1_grt)

route: $(ROUTE)
$(eval $(call stamp,route,flow/route_detail.tcl flow/route_markers.tcl flow/lib.tcl constraints/itm_flow.sdc $(GRT)))
$(ROUTE): $(STAMPS)/route
	$(call openroad_stage,flow/route_detail.tcl,5_route)

# ECO on the routed database: the last hold and clock-slew misses on
# extracted wires, with an incremental reroute; nothing changes when nothing
# misses.
eco: $(ECO)
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_extract.tcl flow/eco_clock_slew.tcl flow/route_markers.tcl flow/lib.tcl constraints/itm_flow.sdc $(ROUTE)))
$(ECO): $(STAMPS)/eco
	$(call openroad_stage,flow/eco.tcl,5_3_eco)

final: $(FINAL)
$(eval $(call stamp,final,flow/finish.tcl flow/lib.tcl constraints/itm_flow.sdc $(ECO)))
$(FINAL): $(STAMPS)/final
	$(call openroad_stage,flow/finish.tcl,6_final)
$(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.def: $(FINAL)

gds: $(GDS)
$(eval $(call stamp,gds,flow/stream.sh $(FINAL)))
$(GDS): $(STAMPS)/gds
	@mkdir -p $(LOGS)
	bash flow/stream.sh 2>&1 | tee $(LOGS)/6_stream.log

# Clock tree figures on the routed design at every corner
clock-check: $(FINAL) $(LIBS)
	python3 scripts/clock_tree_check.py $(FINAL) --log $(BUILD_DIR)/reports/clock_tree

# The placed database has no tree yet, so the check must fail on it.
clock-check-fails: $(PLACE) $(LIBS)
	@if python3 scripts/clock_tree_check.py $(PLACE) --parasitics estimate; then \
		echo "clock_tree_check passed a design without a clock tree"; exit 1; \
	else echo "clock_tree_check failed on the placed design, as it must"; fi

# Checks
AUDIT_NETLIST ?= $(BUILD_DIR)/3_place.v
audit: $(AUDIT_NETLIST) $(LIBS)
	python3 scripts/cell_audit.py --libs $(LIB_DIR) $(AUDIT_NETLIST)

# Each test netlist holds exactly one banned cell, which the audit must find.
AUDIT_CASES := tests/cases/audit_banned.v tests/cases/audit_banned_ao.v tests/cases/audit_clock.v
audit-fails: $(LIBS)
	@for netlist in $(AUDIT_CASES); do \
		if python3 scripts/cell_audit.py --libs $(LIB_DIR) --clocks clk $$netlist; then \
			echo "cell_audit passed $$netlist"; exit 1; \
		else echo "cell_audit failed on $$netlist, as it must"; fi; \
	done

check-floorplan: $(PLACE)
	python3 scripts/check_floorplan.py $(BUILD_DIR)/3_place.def --report $(BUILD_DIR)/reports/floorplan.json

check-floorplan-fails:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --report tests/cases/floorplan_bad.json; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed on tests/cases/floorplan_bad.def, as it must"; fi

early: $(PLACE)
	signoff run signoff/itm.toml --early $(PLACE)

# Continuous integration
# Model and table checks, unit benches, the sign-off function groups, and the
# flow through placement with its early sign-off, floorplan and cell checks and
# the scan flush's failure case.
ci: model-check unit bench-fails route-markers-fails audit-fails check-floorplan-fails clock-check-fails records-fails reset-x reset-x-fails
	signoff run signoff/itm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
	$(MAKE) place
	$(MAKE) check-floorplan audit early scan-flush-fails

model-check:
	python3 model/gen_tables.py --check
	python3 model/delta_e.py

# The bench must refuse a case whose power-up resets are shorter than the
# specification's 4 ring clocks: a copy of the frames run with a ring reset of 3.
POWERUP_BAD := build/bench/powerup_bad
bench-fails:
	bash tests/run_bench.sh
	rm -rf $(POWERUP_BAD) && mkdir -p $(POWERUP_BAD)/tests/cases
	cp tests/cases/frames.* $(POWERUP_BAD)/tests/cases/
	sed -i 's/^1100000000000004/1100000000000003/' $(POWERUP_BAD)/tests/cases/frames.ring
	! cmp -s tests/cases/frames.ring $(POWERUP_BAD)/tests/cases/frames.ring
	cd $(POWERUP_BAD) && { ../obj/Vitm_tb +test=frames +period_ns=0.952 > run.log 2>&1 || true; }
	grep -q "BENCH FAIL frames: case error: power-up resets of 48 pixel and 3 ring clocks" $(POWERUP_BAD)/run.log

unit:
	$(MAKE) -C tests/unit/arith all-bits
	$(MAKE) -C tests/unit/spatial all
	$(MAKE) -C tests/unit/stats
	$(MAKE) -C tests/unit/ring test

# Sign-off
# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks. Each step runs even when an earlier one fails, and the
# target fails at the end if any did.
SIGNOFF_STEPS := signoff-run audit-final clock-check check-floorplan scan-flush reset-x reset-x-gates model-check

signoff: $(GDS) $(LIBS)
	@failed=""; for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-run: $(GDS)
	signoff run signoff/itm.toml -j 8 --record

audit-final: $(FINAL) $(LIBS)
	python3 scripts/cell_audit.py --libs $(LIB_DIR) $(BUILD_DIR)/6_final.v

# Records of a routed run: the layout picture, the global-route congestion
# map and the worst paths of the last whole sign-off run, for runs/ and doc/
RUN ?= latest
records: $(GDS) $(GRT) $(LIBS)
	GDS=$(GDS) IMAGE=doc/layout.png klayout -zz -r flow/image_routed.py
	$(OPENROAD) flow/congestion_map.tcl 2>&1 | tail -n 1
	python3 scripts/congestion_map.py $(BUILD_DIR)/reports/congestion.csv --image doc/congestion.png
	python3 scripts/worst_paths.py build/signoff/itm/timing --run $(RUN) --output runs/$(RUN)_paths.txt

# The router-marker check must stop on a report with markers and on a
# missing report.
route-markers-fails:
	@if ROUTE_REPORT=tests/cases/route_markers_bad.rpt openroad -no_splash -no_init -exit flow/route_markers.tcl; then \
		echo "route_markers passed a report with markers"; exit 1; \
	else echo "route_markers failed on tests/cases/route_markers_bad.rpt, as it must"; fi
	@if ROUTE_REPORT=tests/cases/route_markers_missing.rpt openroad -no_splash -no_init -exit flow/route_markers.tcl; then \
		echo "route_markers passed a missing report"; exit 1; \
	else echo "route_markers failed on a missing report, as it must"; fi

# The record scripts must stop on a grid with a hole and on a path without
# its slack line.
records-fails:
	@if python3 scripts/congestion_map.py tests/cases/congestion_bad.csv --image /dev/null; then \
		echo "congestion_map passed a grid with a hole"; exit 1; \
	else echo "congestion_map failed on tests/cases/congestion_bad.csv, as it must"; fi
	@if python3 scripts/worst_paths.py tests/cases/worst_paths_bad --run bad --output /dev/null; then \
		echo "worst_paths passed a path without its slack"; exit 1; \
	else echo "worst_paths failed on tests/cases/worst_paths_bad, as it must"; fi

# Layout picture
layout-image: $(PLACE)
	DEF=$(BUILD_DIR)/3_place.def IMAGE=doc/placement.png klayout -zz -r flow/image.py
RESET_X_NETLIST ?= $(BUILD_DIR)/6_final.v
include tests/verify.mk
include tests/scan.mk
include tests/equiv.mk
