# Unit tests of the statistics units and the curve generator

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/stats
TESTS := streaks zones scene_cut filter linked blanking big_frame

RTL := $(addprefix $(ROOT)/rtl/, itm_pkg.sv itm_sram_128x64_rf.sv itm_sram_256x64.sv \
  itm_sram_256x32.sv itm_tag_scrub.sv itm_histogram.sv itm_zone_stats.sv itm_curve_generator.sv itm_curve_ram.sv)
MODELS := $(addprefix $(ROOT)/tb/models/, fakeregfile_128x64.v fakeram_256x64.v fakeram7_256x32.v)

.PHONY: all clean
all: $(addprefix $(BUILD)/pass/, $(TESTS))

$(BUILD)/obj/Vstats_tb: $(RTL) $(MODELS) stats_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module stats_tb -Mdir $(BUILD)/obj $(RTL) $(MODELS) stats_tb.sv

$(BUILD)/vectors/.done: gen_vectors.py $(ROOT)/model/stats.py
	python3 gen_vectors.py $(BUILD)/vectors
	touch $@

$(BUILD)/pass/%: $(BUILD)/obj/Vstats_tb $(BUILD)/vectors/.done
	mkdir -p $(BUILD)/pass
	$(BUILD)/obj/Vstats_tb +vectors=$(BUILD)/vectors/$*.hex
	touch $@

clean:
	rm -rf $(BUILD)
