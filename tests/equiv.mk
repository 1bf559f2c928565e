# Proofs that surviving mutants change no output, for inclusion in the top Makefile

EQUIV_PROOFS := mask_max_east linebuf_column luma_stream pq_input mean_start
EQUIV_PATCHES := $(wildcard tests/equiv/*.patch)
EQUIV_SOURCES := $(patsubst tests/equiv/%.patch,build/equiv/src/%.sv,$(EQUIV_PATCHES))

.PHONY: equiv-mutants equiv-mutants-fails

# Each patch applies one change to a copy of a frozen RTL file.
build/equiv/src/%.sv: tests/equiv/%.patch
	@mkdir -p build/equiv/src
	patch -p1 -s -o - < $< > $@

# Every proof must pass, and the same proof on its failing case must find a
# counterexample; sby's own time-out ends an undecided proof as a failure.
equiv-mutants: $(EQUIV_SOURCES)
	@failed=""; for proof in $(EQUIV_PROOFS); do \
		(cd tests/equiv && sby -f -d ../../build/equiv/$$proof $$proof.sby prove > /dev/null) || failed="$$failed $$proof"; \
		echo "$$proof: $$(cat build/equiv/$$proof/status)"; \
	done; \
	if [ -n "$$failed" ]; then echo "equiv-mutants: failed:$$failed"; exit 1; fi

equiv-mutants-fails: $(EQUIV_SOURCES)
	@failed=""; for proof in $(EQUIV_PROOFS); do \
		(cd tests/equiv && sby -f -d ../../build/equiv/$${proof}_fails $$proof.sby fails > /dev/null) || failed="$$failed $$proof"; \
		echo "$$proof on its failing case: $$(cat build/equiv/$${proof}_fails/status)"; \
	done; \
	if [ -n "$$failed" ]; then echo "equiv-mutants-fails: not refused:$$failed"; exit 1; fi

ci-checks: equiv-mutants equiv-mutants-fails
