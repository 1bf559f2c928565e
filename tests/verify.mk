# Verification targets beside the sign-off bench, for inclusion in the top Makefile

RESET_X_NETLIST ?= build/itm/1_synth.v

.PHONY: reset-x reset-x-fails reset-x-gates linked-bench cases-check bench-checks bench-seeds bench-checks-fails

# Four-state reset check of the RTL, and of the netlist once the flow has written it
reset-x:
	scripts/reset_x_check.sh --out build/verif/reset_x

# The bench never asserts the pixel reset here, so the check must fail.
reset-x-fails:
	@if scripts/reset_x_check.sh --fault --out build/verif/reset_x_fault; then \
		echo "reset_x_check passed a bench without the pixel reset"; exit 1; \
	else echo "reset_x_check failed without the pixel reset, as it must"; fi

reset-x-gates: $(RESET_X_NETLIST)
	scripts/reset_x_check.sh --netlist $(RESET_X_NETLIST) --out build/verif/reset_x_gates

# Two linked mappers, outside sign-off
LINKED_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

linked-bench:
	@mkdir -p build/verif/linked
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module itm_linked_tb \
		-Mdir build/verif/linked/obj $(LINKED_FILES) tb/models/*.v tb/itm_linked_tb.sv > build/verif/linked/build.log 2>&1
	build/verif/linked/obj/Vitm_linked_tb +test=linked_pair +period_ns=0.952 | tee build/verif/linked/run.log | grep -v '^- '
	@test "$$(grep -v '^- ' build/verif/linked/run.log | tail -n 1)" = "BENCH PASS"

# The generator must give every committed case file byte for byte.
CASES_CHECK := build/verif/cases_check
cases-check:
	rm -rf $(CASES_CHECK) && mkdir -p $(CASES_CHECK)
	python3 tests/cases/gen_cases.py --out $(CASES_CHECK)
	for file in $(CASES_CHECK)/*; do cmp $$file tests/cases/$${file##*/} || exit 1; done
	@echo "cases-check: $$(ls $(CASES_CHECK) | wc -l) case files equal the committed ones"

# Every bench run with the histogram's and the RGB line buffer's assertions
# bound in and the scrub's counts printed, from zeros, and then from the 24
# random starts of record a01
bench-checks:
	bash tests/bench_checks.sh

bench-seeds:
	bash tests/bench_checks.sh . 24

# The histogram's assertion must fire on a copy without same-bin forwarding.
NO_FORWARDING := build/verif/no_forwarding
bench-checks-fails:
	rm -rf $(NO_FORWARDING) && mkdir -p $(NO_FORWARDING)/tests
	cp -r rtl tb model design.json $(NO_FORWARDING)/
	cp -r tests/cases $(NO_FORWARDING)/tests/
	patch -p1 -d $(NO_FORWARDING) --batch < tests/faults/histogram_no_forwarding.patch
	python3 scripts/eco_source_design.py $(NO_FORWARDING)/design.json $(NO_FORWARDING)
	! bash tests/bench_checks.sh $(NO_FORWARDING) > $(NO_FORWARDING)/checks.log
	grep "^FAIL" $(NO_FORWARDING)/checks.log
	grep -q "Assertion failed in itm_tb.dut.u_histogram.u_check" $(NO_FORWARDING)/checks.log
