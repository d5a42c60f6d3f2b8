# ============================================================================
# tests.mk -- derivative W unit tests and port trace
# ============================================================================

# W's hotness and successor units, and the whole design in every run of the
# bench, against C-LP's. Traces are compared up to the first cycle at which
# the epoch hold engages in either design, and whole where it engages in
# neither (tests/wide/trace_runs.py).
.PHONY: wide-unit-test wide-unit-test-fails wide-port-trace wide-port-trace-fails wide-port-trace-run \
        wide-survivor-tests wide-golden wide-golden-check wide-golden-compare wide-golden-fails

WIDE_UNIT_DIR  = $(WIDE_DIR)/unit
WIDE_TRACE_DIR = $(WIDE_DIR)/port_trace
WIDE_TRACES    = $(PYTHON) tests/wide/trace_runs.py

# $(call wide_design_files,SOURCE): the RTL and macro models of a source copy
wide_design_files = $(shell $(PYTHON) scripts/design_files.py $(1)/design.json files) \
                    $(filter $(1)/rtl/models/%,$(shell $(PYTHON) scripts/design_files.py $(1)/design.json bench.files))

# $(call wide_copy_files,FOLDER): the same for a copy of W's rtl folder
wide_copy_files = $(patsubst $(WIDE_SOURCE)/rtl/%,$(1)/rtl/%,$(call wide_design_files,$(WIDE_SOURCE)))

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

# slot_phase and random let the root gate close after W's scrub passes
# outlast C-LP's, where the read slots must keep C-LP's phase. The other
# cases hold the clock gates open where scrubs and idle stretches meet
# (pair_scrub, random_open). pairs_turn starves each macro in turn, and the
# probe of W checks that the hold engages four epochs after the starved
# macro's pass began, which C-LP never reaches.
WIDE_HOTNESS_CASES   = reset_init pair_direct pair_scrub slot_phase pairs pairs_turn random random_open
WIDE_SUCCESSOR_CASES = reset_init row_sets random

# $(call wide_unit_lists,FOLDER,W_FILES): C-LP's and W's file lists of each
# unit testbench
define wide_unit_lists
	$(call sim_file_list,$(1)/hotness_ref.f,$(call wide_design_files,$(LP_SOURCE)) \
	    tests/wide/hpf_hotness_probe_lp.sv tests/wide/hpf_hotness_wide_tb.sv)
	$(call sim_file_list,$(1)/hotness_new.f,$(2) tests/wide/hpf_hotness_probe_wide.sv tests/wide/hpf_hotness_wide_tb.sv)
	$(call sim_file_list,$(1)/successor_ref.f,$(call wide_design_files,$(LP_SOURCE)) \
	    tests/wide/hpf_successor_probe_lp.sv tests/wide/hpf_successor_wide_tb.sv)
	$(call sim_file_list,$(1)/successor_new.f,$(2) tests/wide/hpf_successor_probe_wide.sv tests/wide/hpf_successor_wide_tb.sv)
endef

# $(call wide_unit_compare,FOLDER,UNIT,CASES)
wide_unit_compare = REF_SIM='$(call SIM_RUN,$(1)/$(2)_ref.f,hpf_$(2)_wide_tb,1)' \
                    NEW_SIM='$(call SIM_RUN,$(1)/$(2)_new.f,hpf_$(2)_wide_tb,1)' \
                    $(WIDE_TRACES) unit $(1)/$(2) $(3)

wide-unit-test: $(LP_DESIGN) $(WIDE_DESIGN)
	rm -rf $(WIDE_UNIT_DIR)/trace
	$(call wide_unit_lists,$(WIDE_UNIT_DIR)/trace,$(call wide_design_files,$(WIDE_SOURCE)))
	@status=0; \
	{ $(call wide_unit_compare,$(WIDE_UNIT_DIR)/trace,hotness,$(WIDE_HOTNESS_CASES)) || status=1; \
	  $(call wide_unit_compare,$(WIDE_UNIT_DIR)/trace,successor,$(WIDE_SUCCESSOR_CASES)) || status=1; \
	} > $(WIDE_UNIT_DIR)/trace/compare.log 2>&1; \
	cat $(WIDE_UNIT_DIR)/trace/compare.log; exit $$status

# Three faults of W, each on a copy of its rtl folder. A hotness bypass
# that also matches the half counts a scrub as half 0, so a lookup of the
# other half, or a scrub after a lookup of half 1, reads the macro before
# the write-back and loses that update. A successor forwarding that matches
# the set loses the update of the row's previous set. A lookup write-back
# that copies its own half over the other loses the other set's counts.
# Each must fail the cases named, which pass on W's RTL. The comparison
# itself must fail on a case that the testbench does not know and on a run
# that ends without its end marker.
WIDE_UNIT_BAD   = hotness_bypass successor_forward other_half
WIDE_UNIT_CASES = $(WIDE_UNIT_DIR)/cases

wide-unit-test-fails: CHECKS_DIR = $(WIDE_UNIT_DIR)/checks
wide-unit-test-fails: $(LP_DESIGN) $(WIDE_DESIGN)
	rm -rf $(WIDE_UNIT_CASES)
	for name in $(WIDE_UNIT_BAD); do \
	    mkdir -p $(WIDE_UNIT_CASES)/$$name && cp -r $(WIDE_SOURCE)/rtl $(WIDE_UNIT_CASES)/$$name/rtl && \
	    patch -s --fuzz=0 -d $(WIDE_UNIT_CASES)/$$name -p1 < tests/cases/wide_$${name}_bad.patch || exit 1; \
	done
	$(call wide_unit_lists,$(WIDE_UNIT_CASES)/hotness_bypass,$(call wide_copy_files,$(WIDE_UNIT_CASES)/hotness_bypass))
	$(call wide_unit_lists,$(WIDE_UNIT_CASES)/successor_forward,$(call wide_copy_files,$(WIDE_UNIT_CASES)/successor_forward))
	$(call wide_unit_lists,$(WIDE_UNIT_CASES)/other_half,$(call wide_copy_files,$(WIDE_UNIT_CASES)/other_half))
	$(call expect_miss,$(call wide_unit_compare,$(WIDE_UNIT_CASES)/hotness_bypass,hotness,$(WIDE_HOTNESS_CASES)),\
	    $(WIDE_UNIT_CASES)/hotness_bypass.log,^pair_direct: traces differ at line [0-9]+ .hold in C-LP never)
	grep -E '^pair_scrub: traces differ at line [0-9]+ .hold in C-LP never' $(WIDE_UNIT_CASES)/hotness_bypass.log
	grep -E '^random_open: traces differ' $(WIDE_UNIT_CASES)/hotness_bypass.log
	$(call expect_miss,$(call wide_unit_compare,$(WIDE_UNIT_CASES)/successor_forward,successor,$(WIDE_SUCCESSOR_CASES)),\
	    $(WIDE_UNIT_CASES)/successor_forward.log,^row_sets: traces differ at line [0-9]+)
	grep -E '^random: traces differ' $(WIDE_UNIT_CASES)/successor_forward.log
	$(call expect_miss,$(call wide_unit_compare,$(WIDE_UNIT_CASES)/other_half,hotness,$(WIDE_HOTNESS_CASES)),\
	    $(WIDE_UNIT_CASES)/other_half.log,^pair_direct: traces differ at line [0-9]+ .hold in C-LP never)
	grep -E '^pair_scrub: traces differ at line [0-9]+ .hold in C-LP never' $(WIDE_UNIT_CASES)/other_half.log
	$(call expect_miss,$(call wide_unit_compare,$(WIDE_UNIT_CASES)/other_half,successor,no_such_case),\
	    $(WIDE_UNIT_CASES)/unknown.log,^no_such_case: the C-LP run failed .exit [1-9])
	$(call expect_miss,REF_SIM=true NEW_SIM=true $(WIDE_TRACES) unit $(WIDE_UNIT_CASES)/silent row_sets,\
	    $(WIDE_UNIT_CASES)/silent.log,^row_sets: the C-LP run gave no end marker)

# ----------------------------------------------------------------------------
# Port trace
# ----------------------------------------------------------------------------

# Both designs run C-LP's copy of the bench, which W's patch leaves alone.
WIDE_TRACE_BENCH = $(LP_SOURCE)/tb/hpf_ref_pkg.sv $(LP_SOURCE)/tb/samoa_hpf_tb.sv tests/wide/hpf_port_trace_wide.sv

# $(call wide_port_trace,FOLDER,W_FILES): each bench run on C-LP and on W
define wide_port_trace
	rm -rf $(1)
	mkdir -p $(1)
	$(call sim_file_list,$(1)/reference.f,$(call wide_design_files,$(LP_SOURCE)) $(WIDE_TRACE_BENCH))
	$(call sim_file_list,$(1)/design.f,$(2) $(WIDE_TRACE_BENCH))
	$(PYTHON) scripts/design_files.py $(LP_DESIGN) bench.plusargs > $(1)/runs.txt
	$(PYTHON) scripts/design_files.py $(WIDE_DESIGN) bench.plusargs | cmp - $(1)/runs.txt
	@REF_SIM='$(call SIM_RUN,$(1)/reference.f,hpf_port_trace_wide,1)' \
	NEW_SIM='$(call SIM_RUN,$(1)/design.f,hpf_port_trace_wide,1)' \
	    $(WIDE_TRACES) ports $(1)/runs --runs-file $(1)/runs.txt > $(1)/traces.log 2>&1; \
	status=$$?; cat $(1)/traces.log; exit $$status
endef

wide-port-trace: $(LP_DESIGN) $(WIDE_DESIGN)
	$(call wide_port_trace,$(WIDE_TRACE_DIR)/traces,$(call wide_design_files,$(WIDE_SOURCE)))

# A successor write-back into the quarter of the set with its two low bits
# swapped changes the workload run and five others before any hold.
wide-port-trace-fails: CHECKS_DIR = $(WIDE_TRACE_DIR)/checks
wide-port-trace-fails: $(LP_DESIGN) $(WIDE_DESIGN)
	rm -rf $(WIDE_TRACE_DIR)/bad
	mkdir -p $(WIDE_TRACE_DIR)/bad
	cp -r $(WIDE_SOURCE)/rtl $(WIDE_TRACE_DIR)/bad/rtl
	patch -s --fuzz=0 -d $(WIDE_TRACE_DIR)/bad -p1 < tests/cases/wide_quarter_select_bad.patch
	$(call expect_miss,$(MAKE) --no-print-directory wide-port-trace-run WIDE_TRACE_RUN_DIR=$(WIDE_TRACE_DIR)/bad/traces \
	    WIDE_TRACE_RUN_RTL=$(WIDE_TRACE_DIR)/bad,$(WIDE_TRACE_DIR)/bad/traces.log,^TRACES DIFFER: .*test=workload)
	grep -E '^test=workload: traces differ at line [0-9]+ .hold in C-LP never' $(WIDE_TRACE_DIR)/bad/traces.log

wide-port-trace-run: $(LP_DESIGN) $(WIDE_DESIGN)
	$(call wide_port_trace,$(WIDE_TRACE_RUN_DIR),$(call wide_copy_files,$(WIDE_TRACE_RUN_RTL)))

# ----------------------------------------------------------------------------
# Survivors of the mutation draw
# ----------------------------------------------------------------------------

# The four survivors of W's draw that C-LP's draw lacks, each as a patch on
# a copy of W's rtl folder, with the hotness cases that must fail on it and
# pass on W. Survivor 26 leaves the trace equal to C-LP's up to the first
# hold, since it only moves a later hold, so pairs_turn's own check of the
# hold catches it.
#
#   survivor  change in hpf_hotness.sv                        cases
#   0         macro 0 loads the lookup write data in a scrub   pair_scrub random
#   23        bank 3's pass start has bit 3 stuck at 1         slot_phase reset_init
#   26        macro 1's scrubber always wants a slot           pairs_turn
#   105       macro 1's scrub write data load inverted         pair_scrub reset_init
WIDE_SURVIVOR_DIR   = $(WIDE_DIR)/survivor_tests
WIDE_SURVIVOR_CASES = pair_scrub random slot_phase reset_init pairs_turn

# $(call wide_survivor_copy,FOLDER,N): W's rtl folder with survivor N
define wide_survivor_copy
	mkdir -p $(1)
	cp -r $(WIDE_SOURCE)/rtl $(1)/rtl
	patch -s --fuzz=0 -d $(1) -p1 < tests/cases/wide_survivor_$(2).patch
endef

# $(call wide_survivor,N,CASES,PATTERN): the cases fail on survivor N
define wide_survivor
	$(call wide_survivor_copy,$(WIDE_SURVIVOR_DIR)/$(1),$(1))
	$(call wide_unit_lists,$(WIDE_SURVIVOR_DIR)/$(1),$(call wide_copy_files,$(WIDE_SURVIVOR_DIR)/$(1)))
	$(call expect_miss,$(call wide_unit_compare,$(WIDE_SURVIVOR_DIR)/$(1),hotness,$(2)),$(WIDE_SURVIVOR_DIR)/$(1).log,$(3))
endef

wide-survivor-tests: CHECKS_DIR = $(WIDE_SURVIVOR_DIR)/checks
wide-survivor-tests: $(LP_DESIGN) $(WIDE_DESIGN)
	rm -rf $(WIDE_SURVIVOR_DIR)
	$(call wide_unit_lists,$(WIDE_SURVIVOR_DIR)/design,$(call wide_design_files,$(WIDE_SOURCE)))
	$(call wide_unit_compare,$(WIDE_SURVIVOR_DIR)/design,hotness,$(WIDE_SURVIVOR_CASES)) > $(WIDE_SURVIVOR_DIR)/design.log 2>&1 \
	    || { cat $(WIDE_SURVIVOR_DIR)/design.log; exit 1; }
	$(call wide_survivor,0,pair_scrub random,^random: traces differ at line [0-9]+ .hold in C-LP never. in W never)
	grep -E '^pair_scrub: the W run failed' $(WIDE_SURVIVOR_DIR)/0.log
	$(call wide_survivor,23,slot_phase reset_init,^slot_phase: traces differ at line [0-9]+ .hold in C-LP never. in W never)
	grep -E '^reset_init: traces differ at line [0-9]+' $(WIDE_SURVIVOR_DIR)/23.log
	$(call wide_survivor,26,pairs_turn,^pairs_turn: the W run failed)
	grep -E 'case pairs_turn: hold engaged again 768 lookups after its release, expected 1024' $(WIDE_SURVIVOR_DIR)/26.log
	$(call wide_survivor,105,pair_scrub reset_init,^pair_scrub: traces differ at line [0-9]+ .hold in C-LP never. in W never)
	grep -E '^reset_init: traces differ at line [0-9]+' $(WIDE_SURVIVOR_DIR)/105.log
	@echo "SURVIVOR TESTS: 4 of 4 caught; $(WIDE_SURVIVOR_CASES) pass on W"

# ----------------------------------------------------------------------------
# Scrub stream bench
# ----------------------------------------------------------------------------

# Sign-off's extra bench runs this stream through the ports of the whole
# design and compares every output with the golden trace, which comes from
# W's RTL. The same run on C-LP's RTL must give the same output changes up
# to the first cycle at which the hold engages in either design. The golden
# holds the first cycle at which a four-state run knows each output, and a
# hash of each clock's outputs per 256 of its cycles. Sign-off adds mclk's
# period (design.json) to the run, so the golden is made at that period.
WIDE_STREAM_DIR    = $(WIDE_DIR)/scrub_stream
WIDE_STREAM_BENCH  = tests/wide/hpf_scrub_stream_tb.sv
WIDE_STREAM_TRACE  = tests/wide/hpf_scrub_stream_trace.sv
WIDE_STREAM_GOLDEN = tests/wide/hpf_scrub_stream.golden
WIDE_STREAM_PERIOD = 1.111
WIDE_STREAM_LOG    = runs/record,period_ns=$(WIDE_STREAM_PERIOD).new.log

# $(call wide_stream_compare,FOLDER,W_FILES): C-LP's and W's recording runs
define wide_stream_compare
	rm -rf $(1)
	mkdir -p $(1)
	$(call sim_file_list,$(1)/reference.f,$(call wide_design_files,$(LP_SOURCE)) $(WIDE_STREAM_BENCH) $(WIDE_STREAM_TRACE))
	$(call sim_file_list,$(1)/design.f,$(2) $(WIDE_STREAM_BENCH) $(WIDE_STREAM_TRACE))
	echo '+record +period_ns=$(WIDE_STREAM_PERIOD)' > $(1)/runs.txt
	@REF_SIM='$(call SIM_RUN,$(1)/reference.f,hpf_scrub_stream_trace,1)' \
	NEW_SIM='$(call SIM_RUN,$(1)/design.f,hpf_scrub_stream_trace,1)' \
	    $(WIDE_TRACES) ports $(1)/runs --runs-file $(1)/runs.txt > $(1)/traces.log 2>&1; \
	status=$$?; cat $(1)/traces.log; exit $$status
endef

# $(call wide_stream_bench,FILES,GOLDEN): the bench alone, which passes only
# when its last line is BENCH PASS
wide_stream_bench = $(call SIM_RUN,$(1),hpf_scrub_stream_tb,1) +golden=$(2) +period_ns=$(WIDE_STREAM_PERIOD) \
                    2>&1 | awk '{ print } END { exit $$0 != "BENCH PASS" }'

# $(call wide_golden_record,FOLDER): the comparison with C-LP, then W's
# golden in FOLDER/golden.txt, which the bench must pass. The golden lists
# the period, the known outputs and then the windows, so that its last line
# is a window.
define wide_golden_record
	$(call wide_stream_compare,$(1)/record,$(call wide_design_files,$(WIDE_SOURCE)))
	sed -n 's/^GOLDEN //p' '$(1)/record/$(WIDE_STREAM_LOG)' > $(1)/recorded.txt
	grep -q '^period_ns $(WIDE_STREAM_PERIOD)$$' $(1)/recorded.txt
	{ echo "// Generated by make wide-golden from derivative W's RTL; do not edit."; \
	  echo "// Known outputs and window hashes of the scrub stream bench (hpf_scrub_stream_tb.sv)"; \
	  grep '^period_ns ' $(1)/recorded.txt; \
	  grep '^known ' $(1)/recorded.txt; \
	  grep '^window ' $(1)/recorded.txt; \
	} > $(1)/golden.txt
	$(call sim_file_list,$(1)/bench.f,$(call wide_design_files,$(WIDE_SOURCE)) $(WIDE_STREAM_BENCH))
	$(call wide_stream_bench,$(1)/bench.f,$(1)/golden.txt) > $(1)/bench.log
	tail -2 $(1)/bench.log
endef

wide-golden: $(LP_DESIGN) $(WIDE_DESIGN)
	$(call wide_golden_record,$(WIDE_STREAM_DIR)/golden)
	cp $(WIDE_STREAM_DIR)/golden/golden.txt $(WIDE_STREAM_GOLDEN)

# The committed golden must equal a fresh one
WIDE_GOLDEN_FILE ?= $(WIDE_STREAM_GOLDEN)

wide-golden-check: $(LP_DESIGN) $(WIDE_DESIGN)
	$(call wide_golden_record,$(WIDE_STREAM_DIR)/check)
	cmp $(WIDE_GOLDEN_FILE) $(WIDE_STREAM_DIR)/check/golden.txt && echo "GOLDEN MATCHES ITS GENERATOR"

wide-golden-compare: $(LP_DESIGN) $(WIDE_DESIGN)
	$(call wide_stream_compare,$(WIDE_STREAM_RUN_DIR),$(call wide_copy_files,$(WIDE_STREAM_RUN_RTL)))

# The bench must fail on a golden with one hash changed and its last line
# gone, and on each survivor's copy of W, and the check of the committed
# golden on that changed golden. The comparison with C-LP must fail on
# survivor 23's copy, whose read slots leave C-LP's phase after an idle
# stretch well before any hold.
WIDE_STREAM_CASES = $(WIDE_STREAM_DIR)/cases
WIDE_STREAM_BAD   = window mclk 20 0123456789abcdef

# $(call wide_stream_survivor,N): the bench fails on survivor N
define wide_stream_survivor
	$(call wide_survivor_copy,$(WIDE_STREAM_CASES)/$(1),$(1))
	$(call sim_file_list,$(WIDE_STREAM_CASES)/$(1)/bench.f,$(call wide_copy_files,$(WIDE_STREAM_CASES)/$(1)) $(WIDE_STREAM_BENCH))
	$(call expect_miss,$(call wide_stream_bench,$(WIDE_STREAM_CASES)/$(1)/bench.f,$(WIDE_STREAM_GOLDEN)),\
	    $(WIDE_STREAM_CASES)/$(1).log,ERROR [a-z_]+ (window|unknown))
endef

wide-golden-fails: CHECKS_DIR = $(WIDE_STREAM_CASES)/checks
wide-golden-fails: $(LP_DESIGN) $(WIDE_DESIGN)
	rm -rf $(WIDE_STREAM_CASES)
	mkdir -p $(WIDE_STREAM_CASES)
	! grep -q '^$(WIDE_STREAM_BAD)$$' $(WIDE_STREAM_GOLDEN)
	sed -e '$$d' -e 's/^window mclk 20 .*/$(WIDE_STREAM_BAD)/' $(WIDE_STREAM_GOLDEN) > $(WIDE_STREAM_CASES)/changed.golden
	grep -q '^$(WIDE_STREAM_BAD)$$' $(WIDE_STREAM_CASES)/changed.golden
	$(call sim_file_list,$(WIDE_STREAM_CASES)/design.f,$(call wide_design_files,$(WIDE_SOURCE)) $(WIDE_STREAM_BENCH))
	$(call expect_miss,$(call wide_stream_bench,$(WIDE_STREAM_CASES)/design.f,$(WIDE_STREAM_CASES)/changed.golden),\
	    $(WIDE_STREAM_CASES)/changed.log,ERROR mclk window 20 .*golden 0123456789abcdef)
	grep -E 'ERROR [a-z]+: [0-9]+ windows run, [0-9]+ in the golden trace' $(WIDE_STREAM_CASES)/changed.log
	$(call wide_stream_survivor,0)
	$(call wide_stream_survivor,23)
	$(call wide_stream_survivor,26)
	$(call wide_stream_survivor,105)
	$(call expect_miss,$(MAKE) --no-print-directory wide-golden-check WIDE_GOLDEN_FILE=$(WIDE_STREAM_CASES)/changed.golden,\
	    $(WIDE_STREAM_CASES)/check.log,changed.golden .*differ)
	$(call expect_miss,$(MAKE) --no-print-directory wide-golden-compare WIDE_STREAM_RUN_DIR=$(WIDE_STREAM_CASES)/compare \
	    WIDE_STREAM_RUN_RTL=$(WIDE_STREAM_CASES)/23,$(WIDE_STREAM_CASES)/compare.log,^record.period_ns=[0-9.]+: traces differ at line [0-9]+)
