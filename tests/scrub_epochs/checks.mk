# ============================================================================
# checks.mk -- faults that the scrub and epoch-hold sequences must catch
# ============================================================================

# Each case patches a copy of one configuration's sources and runs the
# design's own bench alone, with the released clocks. The run must fail
# with the message of the check that answers the fault.
#
#   case          sources   patch                                  run         check
#   survivor_0    W         macro 0's scrub takes lookup data      idle        scrub refresh, banks 0 and 1
#   survivor_105  W         macro 1's scrub data load inverted     idle        scrub refresh, banks 2 and 3
#   survivor_26   W         macro 1's scrubber always wants        idle        page-pair hold bound
#   survivor_26   W         (the same)                             reset_mclk  one-bank hold bound
#   refresh       1.0       bank 2's scrub takes lookup data       idle        scrub refresh, bank 2
#   hold          1.0       hold after three epochs of a pass      reset_mclk  one-bank hold bound

.PHONY: bench-revision-fails

REVISION_CASES_DIR = build/bench_revision/cases

# $(call revision_copy,FOLDER,SOURCE,PATCH): sources with one patch
define revision_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(2)/rtl $(2)/tb $(2)/design.json $(1)/
	patch -s --fuzz=0 -d $(1) -p1 < $(3)
	sed -i -E 's#"([^"]*/)?(rtl|tb)/#"$(1)/\2/#' $(1)/design.json
	@{ printf -- '$(SIM_LIBRARY) %s\n' $(CELL_MODELS); \
	  $(PYTHON) scripts/design_files.py $(1)/design.json files; \
	  $(PYTHON) scripts/design_files.py $(1)/design.json bench.files; } > $(1)/files.f
endef

# $(call revision_case,FOLDER,RUN,PATTERN): the run fails with the message
define revision_case
	$(call expect_miss,$(call SIM_RUN,$(1)/files.f,samoa_hpf_tb,1) +test=$(2) +period_ns=1.111,$(1)/$(2).log,$(3))
endef

bench-revision-fails: CHECKS_DIR = $(REVISION_CASES_DIR)
bench-revision-fails: $(WIDE_DESIGN)
	$(call revision_copy,$(REVISION_CASES_DIR)/survivor_0,$(WIDE_SOURCE),tests/cases/wide_survivor_0.patch)
	$(call revision_case,$(REVISION_CASES_DIR)/survivor_0,idle,ERROR scrub refresh. bank 0: .* not offered at a count of 3)
	$(call revision_copy,$(REVISION_CASES_DIR)/survivor_105,$(WIDE_SOURCE),tests/cases/wide_survivor_105.patch)
	$(call revision_case,$(REVISION_CASES_DIR)/survivor_105,idle,ERROR scrub refresh. bank 2: .* not offered at a count of 3)
	$(call revision_copy,$(REVISION_CASES_DIR)/survivor_26,$(WIDE_SOURCE),tests/cases/wide_survivor_26.patch)
	$(call revision_case,$(REVISION_CASES_DIR)/survivor_26,idle,ERROR epoch hold. page pairs: .* offered at a count of 2)
	$(call revision_case,$(REVISION_CASES_DIR)/survivor_26,reset_mclk,ERROR epoch hold. one-bank stream: .* offered at a count of 2)
	$(call revision_copy,$(REVISION_CASES_DIR)/refresh,.,tests/cases/scrub_refresh_bad.patch)
	$(call revision_case,$(REVISION_CASES_DIR)/refresh,idle,ERROR scrub refresh. bank 2: .* not offered at a count of 3)
	$(call revision_copy,$(REVISION_CASES_DIR)/hold,.,tests/cases/epoch_hold_early_bad.patch)
	$(call revision_case,$(REVISION_CASES_DIR)/hold,reset_mclk,ERROR epoch hold. one-bank stream: .* offered at a count of 2)
	@echo "BENCH REVISION FAULTS: 6 of 6 runs failed with their check"
