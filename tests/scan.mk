# Scan shift flush of the routed netlist, or of the placed one before routing

BUILD_DIR ?= build/itm
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.v) $(BUILD_DIR)/3_place.v)
SCAN_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt

.PHONY: scan-flush scan-flush-fails

scan-flush:
	scripts/scan_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS) build/verif/scan_flush

# A copy of the netlist with one flop taken out of a chain must fail on a mismatch
# (exit 1), not on a missing input (exit 2).
scan-flush-fails:
	@status=0; scripts/scan_flush.sh --break $(SCAN_NETLIST) $(SCAN_CHAINS) build/verif/scan_flush_break || status=$$?; \
	if [ $$status = 1 ]; then echo "scan_flush failed on a broken chain, as it must"; \
	else echo "scan_flush gave $$status on a broken chain, not 1"; exit 1; fi
