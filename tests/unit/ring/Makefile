# Unit tests of the ring node, register file, crossings and reset trees

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/ring
RTL   := $(addprefix $(ROOT)/rtl/,itm_pkg.sv itm_sync.sv itm_reset_tree.sv itm_config_cdc.sv \
           itm_status_cdc.sv itm_access_cdc.sv itm_ring_regs.sv itm_ring_node.sv)
BENCH := $(BUILD)/obj/Vring_tb
SEEDS := 1 2 3

LIBERTY_SOURCES := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
           SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
           INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib)

.PHONY: test synth clean

test: $(addprefix $(BUILD)/pass_,$(SEEDS))

$(BENCH): $(RTL) ring_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module ring_tb -Mdir $(BUILD)/obj -o Vring_tb \
	  $(RTL) ring_tb.sv > $(BUILD)/verilate.log 2>&1 || (tail -n 20 $(BUILD)/verilate.log; false)

$(BUILD)/pass_%: $(BENCH) check_ring.py $(ROOT)/model/ring.py
	rm -f $@
	$(BENCH) +verilator+seed+$* +trace=$(BUILD)/trace_$*.txt > $(BUILD)/bench_$*.log
	grep -E '^(ERROR|BENCH)' $(BUILD)/bench_$*.log
	grep -q '^BENCH PASS' $(BUILD)/bench_$*.log
	python3 check_ring.py $(BUILD)/trace_$*.txt
	touch $@

# Cell count at the slow corner, without the cell kinds the project bans or leaves to the flow
DONT_USE := $(foreach cell,*xp* DFFHQx4* SDF* ICG* DHL* DLL* DFFLQ* DFFASRHQN*,-dont_use $(cell))
LIBERTY  := $(foreach file,$(LIBERTY_SOURCES),-liberty liberty/$(notdir $(file:.gz=)))

synth: $(RTL)
	mkdir -p $(BUILD)/liberty
	for file in $(LIBERTY_SOURCES); do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gunzip -c $$file > $(BUILD)/liberty/$$name ;; *) cp $$file $(BUILD)/liberty/$$name ;; esac; \
	done
	cd $(BUILD) && yosys -q -l synth.log -p "read_slang $(RTL) --top itm_ring_node; \
	  synth -flatten -top itm_ring_node; \
	  dfflibmap $(DONT_USE) -liberty liberty/$(notdir $(lastword $(LIBERTY_SOURCES))); \
	  abc -D 952 $(DONT_USE) $(LIBERTY); \
	  opt_clean; \
	  tee -o cells.txt stat $(LIBERTY)"
	grep -E "cells|Chip area" $(BUILD)/cells.txt

clean:
	rm -rf $(BUILD)
