# Verification targets beside the sign-off bench, for inclusion in the top Makefile

RESET_X_NETLIST ?= build/itm/1_synth.v

.PHONY: reset-x reset-x-fails reset-x-gates linked-bench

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
