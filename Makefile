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
GLOBAL_DIR := $(BUILD_DIR)/global
GLOBAL := $(GLOBAL_DIR)/3_global.odb
CTS := $(BUILD_DIR)/4_cts.odb
GRT := $(BUILD_DIR)/5_1_grt.odb
ROUTE := $(BUILD_DIR)/5_route.odb
ECO := $(BUILD_DIR)/5_3_eco.odb
FINAL := $(BUILD_DIR)/6_final.odb
GDS := $(BUILD_DIR)/6_final.gds

# Checks before the clock tree judge the placed database, or CI's global
# placement when PLACED names it.
PLACED ?= $(PLACE)
PLACED_DEF = $(PLACED:.odb=.def)
PLACED_NETLIST = $(PLACED:.odb=.v)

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

.PHONY: global ci-flow ci-checks ci-function ci-bench bench-fails route-markers-fails records records-fails grt signoff signoff-run signoff-record audit-final model-check unit FORCE libs synth floorplan pdn place cts route eco final gds clock-check clock-check-fails audit audit-fails check-floorplan check-floorplan-fails early layout-image ci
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
$(eval $(call stamp,place,flow/place.tcl flow/place_global.tcl flow/supply_check.tcl flow/pins.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/lib.tcl constraints/itm_flow.sdc $(PDN)))
$(PLACE): $(STAMPS)/place
	$(call openroad_stage,flow/place.tcl,3_place)
$(BUILD_DIR)/3_place.v $(BUILD_DIR)/3_place.def: $(PLACE)

# CI's placement stops after global placement and the scan chains, and keeps
# its files under global/, apart from the placement stage's.
global: $(GLOBAL)
$(eval $(call stamp,global,flow/ci_global.tcl flow/place_global.tcl flow/supply_check.tcl flow/pins.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/lib.tcl constraints/itm_flow.sdc $(PDN)))
$(GLOBAL): $(STAMPS)/global
	$(call openroad_stage,flow/ci_global.tcl,3_global)
$(GLOBAL_DIR)/3_global.v $(GLOBAL_DIR)/3_global.def: $(GLOBAL)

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

# Hand-off views
# GDS, abstract, timing models, netlist, parasitics, constraints and cell
# audit of a final database, for chip integration. The defaults build the
# views of release 1.0. The views of another database take HANDOFF_DATABASE,
# HANDOFF_GDS and an output folder HANDOFF of another name, given alike to
# handoff and to its checks.
.PHONY: handoff handoff-check handoff-check-fails
HANDOFF_DATABASE ?= $(FINAL)
HANDOFF_GDS ?= $(GDS)
HANDOFF ?= build/handoff
HANDOFF_SUMS := $(HANDOFF)/SHA256SUMS

# The abstract and model scripts are frozen with 1.0. They read 6_final.odb
# from BUILD_DIR, and their first line names build/itm/6_final.odb, which is
# corrected after them for any other database.
ifneq ($(notdir $(HANDOFF_DATABASE)),6_final.odb)
$(error HANDOFF_DATABASE must be named 6_final.odb, the name that the abstract and model scripts read)
endif
HANDOFF_BUILD := $(patsubst %/,%,$(dir $(HANDOFF_DATABASE)))
HANDOFF_OPENROAD := openroad -no_splash -exit -threads 4
define handoff_session
	$(2) $(HANDOFF_OPENROAD) $(1) > $(HANDOFF)/logs/$(3).log 2>&1 || { tail -n 20 $(HANDOFF)/logs/$(3).log; exit 1; }
	@! grep -E "STA-[0-9]+\] .*(not found|matches no)" $(HANDOFF)/logs/$(3).log
	@grep "^handoff:" $(HANDOFF)/logs/$(3).log || true
endef

handoff: $(HANDOFF_SUMS)

# One stamp for each output folder
$(eval $(call stamp,$(notdir $(HANDOFF)),flow/handoff_abstract.tcl flow/handoff_model.tcl flow/handoff_constraints.tcl flow/eco_extract.tcl constraints/itm_func.sdc constraints/itm_shift.sdc scripts/cell_audit.py scripts/make_libs.py $(HANDOFF_DATABASE) $(HANDOFF_GDS) $(LIBS)))
$(HANDOFF_SUMS): $(STAMPS)/$(notdir $(HANDOFF))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	$(call handoff_session,flow/handoff_abstract.tcl,BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF),abstract)
	$(call handoff_session,flow/eco_extract.tcl,ECO_DATABASE=$(HANDOFF_DATABASE) ECO_SPEF=$(HANDOFF)/itm_SS.spef,extract)
	ln $(HANDOFF)/itm_SS.spef $(HANDOFF)/itm_TT.spef
	ln $(HANDOFF)/itm_SS.spef $(HANDOFF)/itm_FF.spef
	$(call handoff_session,flow/handoff_model.tcl,BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=SS,model_SS)
	$(call handoff_session,flow/handoff_model.tcl,BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=TT,model_TT)
	$(call handoff_session,flow/handoff_model.tcl,BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=FF,model_FF)
	sed -i '1s|from build/itm/6_final.odb|from $(HANDOFF_DATABASE)|' $(HANDOFF)/itm.lef $(HANDOFF)/itm_SS.lib $(HANDOFF)/itm_TT.lib $(HANDOFF)/itm_FF.lib
	$(call handoff_session,flow/handoff_constraints.tcl,HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_MODE=func HANDOFF_CORNER=SS,constraints_func_SS)
	$(call handoff_session,flow/handoff_constraints.tcl,HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_MODE=func HANDOFF_CORNER=TT,constraints_func_TT)
	$(call handoff_session,flow/handoff_constraints.tcl,HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_MODE=func HANDOFF_CORNER=FF,constraints_func_FF)
	$(call handoff_session,flow/handoff_constraints.tcl,HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_MODE=shift HANDOFF_CORNER=SS,constraints_shift_SS)
	$(call handoff_session,flow/handoff_constraints.tcl,HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_MODE=shift HANDOFF_CORNER=TT,constraints_shift_TT)
	$(call handoff_session,flow/handoff_constraints.tcl,HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_MODE=shift HANDOFF_CORNER=FF,constraints_shift_FF)
	cp $(HANDOFF_GDS) $(HANDOFF)/itm.gds
	python3 scripts/cell_audit.py --libs $(LIB_DIR) $(HANDOFF)/itm.v | tee $(HANDOFF)/itm_cell_audit.txt | tail -n 1
	cd $(HANDOFF) && sha256sum itm.* itm_* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# Timing models, abstract and constraints against the routed block at every
# corner
handoff-check: $(HANDOFF_SUMS) $(LIBS)
	python3 scripts/handoff_check.py --views $(HANDOFF) --database $(HANDOFF_DATABASE) --work $(HANDOFF)/check
	python3 scripts/handoff_constraints_check.py --views $(HANDOFF) --database $(HANDOFF_DATABASE) --work $(HANDOFF)/check

# Copies of the views must fail: one setup arc moved by 2 ps, one pin moved by
# a track, and the functional constraints at SS with the helper sourced and
# the budget of scan_out[16] moved by 1 ps.
HANDOFF_BAD := $(HANDOFF)/check_fails
handoff-check-fails: $(HANDOFF_SUMS) $(LIBS)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF)/itm_*.lib $(HANDOFF_BAD)/
	python3 tests/edit_liberty_arc.py $(HANDOFF_BAD)/itm_TT.lib "vi_g[3]" setup_rising rise_constraint 2.0
	awk '/^  PIN pix_clk$$/ { pin = 1 } pin && $$1 == "RECT" && !moved { $$3 += 0.048; $$5 += 0.048; moved = 1 } { print }' \
		$(HANDOFF)/itm.lef > $(HANDOFF_BAD)/itm.lef
	@if python3 scripts/handoff_check.py --views $(HANDOFF) --database $(HANDOFF_DATABASE) --models $(HANDOFF_BAD) --corners TT \
		--work $(HANDOFF_BAD)/work > $(HANDOFF_BAD)/check.log; then \
		cat $(HANDOFF_BAD)/check.log; echo "handoff_check passed a model with an edited arc"; exit 1; fi
	grep -F 'FAIL TT vi_g[3] setup rise' $(HANDOFF_BAD)/check.log
	grep -F 'FAIL LEF pin pix_clk' $(HANDOFF_BAD)/check.log
	@echo "handoff_check failed on the edited arc and pin, as it must"
	sed -e '2a source /opt/signoff/sdc.tcl' \
		-e '/get_ports {scan_out\[16\]}\]$$/s/^set_output_delay 5000\.000 -clock /set_output_delay 5001.000 -clock /' \
		$(HANDOFF)/itm_func_SS.sdc > $(HANDOFF_BAD)/itm_func_SS.sdc
	@if python3 scripts/handoff_constraints_check.py --views $(HANDOFF) --database $(HANDOFF_DATABASE) --constraints $(HANDOFF_BAD) \
		--modes func --corners SS --work $(HANDOFF_BAD)/work > $(HANDOFF_BAD)/constraints.log; then \
		cat $(HANDOFF_BAD)/constraints.log; echo "handoff_constraints_check passed edited constraints"; exit 1; fi
	grep -F 'FAIL func SS line 3 sources a file' $(HANDOFF_BAD)/constraints.log
	grep -F 'FAIL func SS scan_out[16] setup' $(HANDOFF_BAD)/constraints.log
	@echo "handoff_constraints_check failed on the sourced helper and the edited delay, as it must"

# Clock tree figures on the routed design at every corner
clock-check: $(FINAL) $(LIBS)
	python3 scripts/clock_tree_check.py $(FINAL) --log $(BUILD_DIR)/reports/clock_tree

# The placed database has no tree yet, so the check must fail on it. The
# recorded tree's worst pair at SS splits below the root, at 86.7 ps after
# its common path, and the same record with a stray line or an untimed sink
# must fail too, as must constraints without one of the derates.
CLOCK_CASE := tests/cases/clock_tree_skew.arrivals
CLOCK_BAD := $(BUILD_DIR)/clock_check_fails
clock-check-fails: $(PLACED) $(LIBS)
	@if python3 scripts/clock_tree_check.py $(PLACED) --parasitics estimate; then \
		echo "clock_tree_check passed a design without a clock tree"; exit 1; \
	else echo "clock_tree_check failed on the placed design, as it must"; fi
	@mkdir -p $(CLOCK_BAD)
	@if python3 scripts/clock_tree_check.py --records $(CLOCK_CASE) > $(CLOCK_BAD)/skew.log; then \
		cat $(CLOCK_BAD)/skew.log; echo "clock_tree_check passed a skew over the limit"; exit 1; fi
	grep -F 'SS: skew 86.7 ps from register_a/CLK (late) to register_c/CLK (early), split at trunk_west/Y' $(CLOCK_BAD)/skew.log
	grep -E '^SS +4 +250.0 +153.8 +86.7 +- +FAIL$$' $(CLOCK_BAD)/skew.log
	grep -E '^TT .* pass$$' $(CLOCK_BAD)/skew.log
	sed '3a leaf_b/Y' $(CLOCK_CASE) > $(CLOCK_BAD)/unparsed.arrivals
	@if python3 scripts/clock_tree_check.py --records $(CLOCK_BAD)/unparsed.arrivals > $(CLOCK_BAD)/unparsed.log; then \
		cat $(CLOCK_BAD)/unparsed.log; echo "clock_tree_check passed an unparsed line"; exit 1; fi
	grep -F "SS: unparsed line 4: 'leaf_b/Y'" $(CLOCK_BAD)/unparsed.log
	sed -e '/^SINK\tsram_d/{s/^SINK/UNTIMED/;s/\tleaf_d.*//}' $(CLOCK_CASE) > $(CLOCK_BAD)/untimed.arrivals
	@if python3 scripts/clock_tree_check.py --records $(CLOCK_BAD)/untimed.arrivals > $(CLOCK_BAD)/untimed.log; then \
		cat $(CLOCK_BAD)/untimed.log; echo "clock_tree_check passed an untimed sink"; exit 1; fi
	grep -F 'FF: untimed pin: sram_d/clk' $(CLOCK_BAD)/untimed.log
	sed '/^set_timing_derate -late 1.05 -net_delay$$/d' constraints/itm_func.sdc > $(CLOCK_BAD)/no_derate.sdc
	@if python3 scripts/clock_tree_check.py $(PLACED) --sdc $(CLOCK_BAD)/no_derate.sdc > $(CLOCK_BAD)/no_derate.log; then \
		cat $(CLOCK_BAD)/no_derate.log; echo "clock_tree_check passed constraints without the late net derate"; exit 1; fi
	grep -F 'does not set set_timing_derate -late 1.05 -net_delay' $(CLOCK_BAD)/no_derate.log
	@echo "clock_tree_check failed on the skew case, the stray line, the untimed sink and the missing derate, as it must"

# Checks
AUDIT_NETLIST ?= $(PLACED_NETLIST)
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

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --report $(BUILD_DIR)/reports/floorplan.json

check-floorplan-fails:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --report tests/cases/floorplan_bad.json; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed on tests/cases/floorplan_bad.def, as it must"; fi

early: $(PLACED)
	signoff run signoff/itm.toml --early $(PLACED) -j 4

# Continuous integration
# Three lanes run side by side on at most four threads each: the flow up to
# global placement, the sign-off function groups followed by the quick
# checks, and the bench with its bound assertions and the case files. The
# checks on the flow's database come last, on up to nine threads, when the
# other lanes have normally ended. Each lane's output is printed in one piece
# when it ends, and make ci fails when any lane failed. ECO 1's flow is not
# in CI (README, functional ECO 1).
CI_THREADS := 4
CI_LOGS := build/ci
CI_PLACED := PLACED=$(GLOBAL) SCAN_NETLIST=$(GLOBAL_DIR)/3_global.v SCAN_CHAINS=$(GLOBAL_DIR)/reports/scan_chains.txt

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@declare -A lanes; failed=""; \
	for lane in ci-flow ci-checks ci-bench; do \
		$(MAKE) --no-print-directory --keep-going $$lane > $(CI_LOGS)/$$lane.log 2>&1 & lanes[$$!]=$$lane; \
	done; \
	while [ $${#lanes[@]} -gt 0 ]; do \
		status=0; wait -n -p finished || status=$$?; \
		lane=$${lanes[$$finished]}; unset "lanes[$$finished]"; \
		echo "make ci: $$lane ended with exit $$status after $$((SECONDS / 60)) min $$((SECONDS % 60)) s, with this output:"; \
		cat $(CI_LOGS)/$$lane.log; \
		if [ $$status != 0 ]; then failed="$$failed $$lane"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci: failed:$$failed"; exit 1; fi; \
	echo "make ci: every lane passed"

# The stages before CI's placement give the same files on 4 threads as on 12.
# The checks on CI's database run three at a time: the clock-tree check on 4
# threads, the early sign-off on 4 and the scan flush on 1.
ci-flow:
	$(MAKE) --no-print-directory THREADS=$(CI_THREADS) $(GLOBAL)
	$(MAKE) --no-print-directory --keep-going --jobs 3 --output-sync=target THREADS=$(CI_THREADS) $(CI_PLACED) \
		clock-check-fails early scan-flush-fails check-floorplan audit audit-fails

ci-checks: ci-function model-check unit bench-fails route-markers-fails check-floorplan-fails records-fails reset-x reset-x-fails

ci-function:
	signoff run signoff/itm.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff/ci_function

ci-bench: cases-check bench-checks bench-checks-fails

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
# project's own checks.
# Each step runs even when an earlier one fails, and the target fails at the
# end if any did.
SIGNOFF_STEPS := signoff-run audit-final clock-check check-floorplan scan-flush reset-x reset-x-gates model-check handoff-check handoff-check-fails

signoff: $(GDS) $(LIBS) handoff
	@failed=""; for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The release bars: nothing open, the main bench alone for coverage and
# mutants, and the figures held to runs/signoff.csv, which a run of its own
# writes (signoff-record).
signoff-run: $(GDS)
	signoff run signoff/itm.toml -j 8 --release

signoff-record: $(GDS)
	signoff run signoff/itm.toml -j 8 --record --out build/signoff/record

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
