# ============================================================================
# Makefile -- build and checks of samoa_hpf
# ============================================================================

DESIGN_JSON  ?= design.json
FLOW_BUILD   ?= build/flow
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
SIGNOFF      ?= signoff

SYNTH_DIR     = $(FLOW_BUILD)/synth
FLOW_RESULTS  = $(FLOW_BUILD)/orfs/results/asap7/samoa_hpf/base
FLOW_LOGS     = $(FLOW_BUILD)/orfs/logs/asap7/samoa_hpf/base
FLOW_REPORTS  = $(FLOW_BUILD)/orfs/reports/asap7/samoa_hpf/base
PLACED_DEF    = $(FLOW_RESULTS)/3_3_place_gp.def
PLACED_NET    = $(FLOW_RESULTS)/3_3_place_gp.v
EQUIV_DIR     = $(FLOW_BUILD)/equiv

CELL_LIBS     = $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS    = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_LIBS    = $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS))
LAYOUT_LEFS   = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# The platform's own list, with the flops that have no scan twin
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

include tools/tools.mk

RTL_FILES    := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) files)
RTL_INCLUDES := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) inc)
FLOW_SCRIPTS := $(wildcard flow/*.tcl) flow/config.mk

.PHONY: FORCE model synth floorplan place equiv early check-floorplan check-floorplan-fails bench ci clean

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/samoa_hpf.v

# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the inputs' checksums and is rewritten only when they move.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(TRIAL_SLOTS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMPS = $(FLOW_BUILD)/stamps

$(STAMPS)/synth.sha256: $(DESIGN_JSON) $(RTL_FILES) constraints/samoa_hpf_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(SYNTH_DIR)/samoa_hpf.v: $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[012]" $(SYNTH_DIR)/synth.log || true
	! grep -E $(SYNTH_UNMATCHED) $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

FLOW_SDC_SOURCES = constraints/samoa_hpf_func.sdc constraints/samoa_hpf_flow.sdc

$(STAMPS)/floorplan.sha256: $(SYNTH_DIR)/samoa_hpf.v $(FLOW_SDC_SOURCES) $(FLOW_SCRIPTS) tools/tools.mk FORCE
	$(content_stamp)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	rm -rf $(FLOW_BUILD)/orfs
	mkdir -p $(FLOW_RESULTS)
	cat $(FLOW_SDC_SOURCES) > $(FLOW_BUILD)/samoa_hpf_flow.sdc
	cp $(SYNTH_DIR)/samoa_hpf.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_BUILD)/samoa_hpf_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_RUN) $(abspath $@)

place: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_RESULTS)/2_floorplan.odb
	$(LAYOUT_RUN) $(abspath $(FLOW_RESULTS)/3_3_place_gp.odb)
	! grep -E $(LAYOUT_UNMATCHED) $(FLOW_LOGS)/1_synth.log
	test -s $@
	cat $(FLOW_REPORTS)/3_3_place_checks.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan --def $(PLACED_DEF) --config flow/config.mk $(addprefix --lef ,$(LAYOUT_LEFS))

# A placed design whose outline, macros, pins and chains miss the plan
check-floorplan-fails:
	! $(PYTHON) scripts/check_floorplan --def tests/cases/floorplan_bad.def --config tests/cases/floorplan_bad.mk \
	    $(addprefix --lef ,$(LAYOUT_LEFS))

equiv: $(PLACED_DEF)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) $(EQUIV_LIBS) $(addprefix -I ,$(RTL_INCLUDES)) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	$(EQUIV_JOB) --netlist $(PLACED_NET) --hints $(SYNTH_DIR)/hints \
	    --folder $(EQUIV_DIR) --threads $(THREADS) $(EQUIV_LIBS)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_RUN) job.yaml

early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/samoa_hpf.toml --early $(PLACED_DEF)

bench:
	$(SIGNOFF) run signoff/samoa_hpf.toml --only lock,design,bench

ci: check-tools check-floorplan-fails place check-floorplan equiv early bench

# Protocol models, outside CI (about ten minutes on four threads)
model:
	bash model/run_models.sh all

clean:
	rm -rf $(FLOW_BUILD)

FORCE:
