# ============================================================================
# tests.mk -- derivative W unit tests and port trace
# ============================================================================

# W's hotness and successor units, and the whole design in every run of the
# bench, against C-LP's. Traces are compared up to the first cycle at which
# the epoch hold engages in either design, and whole where it engages in
# neither (tests/wide/trace_runs.py).
.PHONY: wide-unit-test wide-unit-test-fails wide-port-trace wide-port-trace-fails wide-port-trace-run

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
# (pair_scrub, random_open).
WIDE_HOTNESS_CASES   = reset_init pair_direct pair_scrub slot_phase pairs random random_open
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
	    patch -s -d $(WIDE_UNIT_CASES)/$$name -p1 < tests/cases/wide_$${name}_bad.patch || exit 1; \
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
	patch -s -d $(WIDE_TRACE_DIR)/bad -p1 < tests/cases/wide_quarter_select_bad.patch
	$(call expect_miss,$(MAKE) --no-print-directory wide-port-trace-run WIDE_TRACE_RUN_DIR=$(WIDE_TRACE_DIR)/bad/traces \
	    WIDE_TRACE_RUN_RTL=$(WIDE_TRACE_DIR)/bad,$(WIDE_TRACE_DIR)/bad/traces.log,^TRACES DIFFER: .*test=workload)
	grep -E '^test=workload: traces differ at line [0-9]+ .hold in C-LP never' $(WIDE_TRACE_DIR)/bad/traces.log

wide-port-trace-run: $(LP_DESIGN) $(WIDE_DESIGN)
	$(call wide_port_trace,$(WIDE_TRACE_RUN_DIR),$(call wide_copy_files,$(WIDE_TRACE_RUN_RTL)))
