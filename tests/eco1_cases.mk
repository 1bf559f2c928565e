# Case files of the ECO runs, for inclusion in the top Makefile

# The patched generator in the ECO copy must give every committed case file byte for
# byte, those of the release 1.0 runs included.
ECO1_SOURCE ?= build/eco1/source
ECO1_CASES_CHECK := build/eco1/cases_check

.PHONY: eco1-cases-check
eco1-cases-check: eco1-source
	rm -rf $(ECO1_CASES_CHECK) && mkdir -p $(ECO1_CASES_CHECK)
	cd $(ECO1_SOURCE) && python3 tests/cases/gen_cases.py --out $(CURDIR)/$(ECO1_CASES_CHECK)
	for file in $(ECO1_CASES_CHECK)/*; do cmp $$file tests/cases/$${file##*/} || exit 1; done
	@echo "eco1-cases-check: $$(ls $(ECO1_CASES_CHECK) | wc -l) case files equal the committed ones"
