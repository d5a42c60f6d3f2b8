# ============================================================================
# crossings.mk -- directed tests of late synchronizer resolutions
# ============================================================================

.PHONY: crossing-tests crossing-tests-fails

CROSSING_DIR     = build/crossings
CROSSING_BENCH   = tests/crossings/hpf_crossing_tb.sv
CROSSING_TESTS   = statistic_reset dropped_reset
CROSSING_RELEASED_PATCH ?= tests/repair/released_rtl.patch

# $(call crossing_run,FILE_LIST,TEST)
crossing_run = $(call SIM_RUN,$(1),hpf_crossing_tb,1) +test=$(2)

# ----------------------------------------------------------------------------
# Checkout's RTL
# ----------------------------------------------------------------------------

# Both tests run, and the misses are listed together at the end.
crossing-tests:
	$(call sim_file_list,$(CROSSING_DIR)/checkout.f,$(RTL_FILES) $(MACRO_MODELS) $(CROSSING_BENCH))
	@failed=""; \
	for test in $(CROSSING_TESTS); do \
	    log=$(CROSSING_DIR)/$$test.log; \
	    start=$$(date +%s%N); \
	    $(call crossing_run,$(CROSSING_DIR)/checkout.f,$$test) > $$log 2>&1 \
	        && grep -q "^CROSSING PASS: $$test" $$log || failed="$$failed $$test"; \
	    grep -E '^\[.*(ERROR|held at|ended with|reads)|^CROSSING' $$log; \
	    echo "$$test: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done; \
	if [ -n "$$failed" ]; then echo "CROSSING TESTS FAILED:$$failed"; exit 1; fi; \
	echo "CROSSING TESTS PASSED"

# ----------------------------------------------------------------------------
# Released RTL
# ----------------------------------------------------------------------------

# The released sources are a copy of rtl/ with the reverse patch of the
# repair applied. Each test must fail on them with its own message.
CROSSING_RELEASED = $(CROSSING_DIR)/released

crossing-tests-fails: CHECKS_DIR = $(CROSSING_DIR)
crossing-tests-fails:
	rm -rf $(CROSSING_RELEASED)
	mkdir -p $(CROSSING_RELEASED)
	cp -r rtl $(CROSSING_RELEASED)/
	test -s $(CROSSING_RELEASED_PATCH) || { echo "missing released patch $(CROSSING_RELEASED_PATCH)"; exit 1; }
	patch -s --fuzz=0 --no-backup-if-mismatch -d $(CROSSING_RELEASED) -p1 < $(CROSSING_RELEASED_PATCH)
	$(call sim_file_list,$(CROSSING_RELEASED)/files.f,$(addprefix $(CROSSING_RELEASED)/,$(RTL_FILES) $(MACRO_MODELS)) \
	    $(CROSSING_BENCH))
	$(call expect_miss,$(call crossing_run,$(CROSSING_RELEASED)/files.f,statistic_reset),\
	    $(CROSSING_RELEASED)/statistic_reset.log,ERROR statistics read in mclk reset: pslverr 0. data 37)
	$(call expect_miss,$(call crossing_run,$(CROSSING_RELEASED)/files.f,dropped_reset),\
	    $(CROSSING_RELEASED)/dropped_reset.log,ERROR HOST_DROPPED after hclk reset: read 23 )
	@echo "CROSSING FAULTS: 2 of 2 tests failed with their check"
