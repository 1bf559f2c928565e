# Unit bench of the spatial path against model/spatial.py

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/spatial
CASES := small_32x6 small_64x3 flat_48x4 one_line full_width minimum_blanking protocol

# Luma latencies besides the default: the RGB write delay changes with the depth
EXTRA_LATENCIES := 1 14
EXTRA_CASES := small_32x6 minimum_blanking

SOURCES := \
	$(ROOT)/rtl/itm_pkg.sv \
	$(ROOT)/rtl/itm_arith_pkg.sv \
	$(ROOT)/rtl/itm_flag_delay.sv \
	$(ROOT)/rtl/itm_sram_256x256.sv \
	$(ROOT)/rtl/itm_video_in.sv \
	$(ROOT)/rtl/itm_video_timing.sv \
	$(ROOT)/rtl/itm_luma_linebuf.sv \
	$(ROOT)/rtl/itm_divider.sv \
	$(ROOT)/rtl/itm_highlight_mask.sv \
	$(ROOT)/rtl/itm_rgb_linebuf.sv \
	$(ROOT)/rtl/itm_spatial.sv \
	$(ROOT)/tb/models/fakeram7_256x256.v \
	tb_spatial.sv

VERILATOR := verilator --binary --timing -j 4 --assert --timescale 1ns/1ps \
	-Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module tb_spatial

.PHONY: all vectors build run run-latencies check-fails clean

all: run run-latencies check-fails

$(BUILD)/cases/.done: gen_vectors.py $(ROOT)/model/spatial.py
	python3 gen_vectors.py $(BUILD)/cases $(CASES)
	python3 gen_vectors.py --corrupt $(BUILD)/cases small_32x6
	for latency in $(EXTRA_LATENCIES); do \
		python3 gen_vectors.py --luma-latency $$latency $(BUILD)/luma_$$latency/cases $(EXTRA_CASES) || exit 1; \
	done
	touch $@

vectors: $(BUILD)/cases/.done

$(BUILD)/obj/Vtb_spatial: $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/obj $(SOURCES)

$(BUILD)/luma_%/obj/Vtb_spatial: $(SOURCES)
	mkdir -p $(BUILD)/luma_$*
	$(VERILATOR) -GLUMA_LATENCY=$* -Mdir $(BUILD)/luma_$*/obj $(SOURCES)

build: $(BUILD)/obj/Vtb_spatial $(foreach latency,$(EXTRA_LATENCIES),$(BUILD)/luma_$(latency)/obj/Vtb_spatial)

run: build vectors
	@for name in $(CASES); do \
		$(BUILD)/obj/Vtb_spatial +case=$(BUILD)/cases/$$name || exit 1; \
	done

run-latencies: build vectors
	@for latency in $(EXTRA_LATENCIES); do \
		for name in $(EXTRA_CASES); do \
			$(BUILD)/luma_$$latency/obj/Vtb_spatial +case=$(BUILD)/luma_$$latency/cases/$$name || exit 1; \
		done; \
	done

# The bench must reject a case whose expected mask has one bit flipped
check-fails: build vectors
	@if $(BUILD)/obj/Vtb_spatial +case=$(BUILD)/cases/small_32x6_corrupt > $(BUILD)/corrupt.log 2>&1; then \
		echo "FAIL: bench passed a corrupted case"; exit 1; \
	else \
		grep -m 1 "cycle" $(BUILD)/corrupt.log; echo "PASS: bench rejects a corrupted case"; \
	fi

clean:
	rm -rf $(BUILD)
