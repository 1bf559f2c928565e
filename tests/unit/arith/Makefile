# Unit tests of the pixel arithmetic against the bit-exact model
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/arith
LINEAR_BITS ?= 14
UNITS := linearizer luma expansion color_matrix pq_encoder
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

PACKAGES := $(ROOT)/rtl/itm_tables_pkg.sv $(ROOT)/rtl/itm_arith_pkg.sv
VECTORS := $(BUILD)/vectors_$(LINEAR_BITS)

.PHONY: all $(UNITS) all-bits tables

all: tables $(UNITS)

tables:
	python3 $(ROOT)/model/gen_tables.py --check

$(VECTORS)/linearizer.hex: gen_vectors.py $(wildcard $(ROOT)/model/*.py)
	python3 gen_vectors.py --linear-bits $(LINEAR_BITS) --output $(VECTORS)

$(UNITS): %: $(VECTORS)/linearizer.hex
	verilator $(VERILATOR_FLAGS) $(if $(filter luma,$*),,-GLINEAR_BITS=$(LINEAR_BITS)) --top-module itm_$*_tb \
		--Mdir $(BUILD)/obj_$*_$(LINEAR_BITS) -o sim \
		$(PACKAGES) $(ROOT)/rtl/itm_compressor.sv $(ROOT)/rtl/itm_$*.sv itm_$*_tb.sv > $(BUILD)/build_$*_$(LINEAR_BITS).log
	$(BUILD)/obj_$*_$(LINEAR_BITS)/sim +vectors=$(VECTORS)

all-bits:
	$(MAKE) all LINEAR_BITS=14
	$(MAKE) all LINEAR_BITS=16
	$(MAKE) all LINEAR_BITS=18
