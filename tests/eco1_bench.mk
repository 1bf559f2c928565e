# ECO 1 checks of the bench and the case files on the patched copy, for inclusion in the top Makefile

ECO1_SOURCE ?= build/eco1/source
ECO1_CASES_CHECK := build/eco1/cases_check
ECO1_NO_FORWARDING := build/eco1/no_forwarding

.PHONY: eco1-cases-check eco1-bench-checks eco1-bench-seeds eco1-bench-checks-fails eco1-stats-unit

# The patched generator in the ECO copy must give every committed case file byte for
# byte, those of the release 1.0 runs included.
eco1-cases-check: eco1-source
	rm -rf $(ECO1_CASES_CHECK) && mkdir -p $(ECO1_CASES_CHECK)
	cd $(ECO1_SOURCE) && python3 tests/cases/gen_cases.py --out $(CURDIR)/$(ECO1_CASES_CHECK)
	for file in $(ECO1_CASES_CHECK)/*; do cmp $$file tests/cases/$${file##*/} || exit 1; done
	@echo "eco1-cases-check: $$(ls $(ECO1_CASES_CHECK) | wc -l) case files equal the committed ones"

# Every run with the histogram's and the RGB line buffer's assertions bound in and the
# scrub's counts printed, from zeros, and then from the 24 random starts of record a01
eco1-bench-checks: eco1-source
	bash tests/bench_checks.sh $(ECO1_SOURCE)

eco1-bench-seeds: eco1-source
	bash tests/bench_checks.sh $(ECO1_SOURCE) 24

# The histogram's assertion must fire on a copy without same-bin forwarding
eco1-bench-checks-fails: eco1-source
	rm -rf $(ECO1_NO_FORWARDING) && mkdir -p $(ECO1_NO_FORWARDING)
	cp -r $(ECO1_SOURCE)/. $(ECO1_NO_FORWARDING)/
	patch -p1 -d $(ECO1_NO_FORWARDING) --batch < tests/faults/histogram_no_forwarding.patch
	sed 's#$(ECO1_SOURCE)/#$(ECO1_NO_FORWARDING)/#g' $(ECO1_SOURCE)/design.json > $(ECO1_NO_FORWARDING)/design.json
	! bash tests/bench_checks.sh $(ECO1_NO_FORWARDING) > $(ECO1_NO_FORWARDING)/checks.log
	grep "^FAIL" $(ECO1_NO_FORWARDING)/checks.log
	grep -q "Assertion failed in itm_tb.dut.u_histogram.u_check" $(ECO1_NO_FORWARDING)/checks.log

# The statistics unit bench on the patched copy. Its Makefile lists the RTL by
# hand, so the list is given again here with the scrub unit.
ECO1_STATS_RTL := itm_pkg.sv itm_sram_128x64_rf.sv itm_sram_256x64.sv itm_sram_256x32.sv itm_tag_scrub.sv \
	itm_histogram.sv itm_zone_stats.sv itm_curve_generator.sv itm_curve_ram.sv
eco1-stats-unit: eco1-source
	rm -rf build/unit/stats_eco1
	$(MAKE) -C tests/unit/stats ROOT=$(abspath $(ECO1_SOURCE)) BUILD=$(abspath build/unit/stats_eco1) \
		RTL="$(addprefix $(abspath $(ECO1_SOURCE))/rtl/,$(ECO1_STATS_RTL))"
