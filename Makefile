# ============================================================================
# Makefile -- build and checks of samoa_hpf
# ============================================================================

# A recipe that fails, or is cut short by a full disk, leaves no file that a
# later make would take as current.
.DELETE_ON_ERROR:

DESIGN_JSON  ?= design.json
FLOW_BUILD   ?= build/flow
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
SIGNOFF      ?= signoff

# Flow settings and constraints. A speed grade points these at its own
# settings and at its copy of the constraints in the build folder.
FLOW_CONFIG  ?= flow/config.mk
SDC_DIR      ?= constraints
FUNC_SDC      = $(SDC_DIR)/samoa_hpf_func.sdc
SHIFT_SDC     = $(SDC_DIR)/samoa_hpf_shift.sdc

SYNTH_DIR     = $(FLOW_BUILD)/synth
FLOW_RESULTS  = $(FLOW_BUILD)/orfs/results/asap7/samoa_hpf/base
FLOW_LOGS     = $(FLOW_BUILD)/orfs/logs/asap7/samoa_hpf/base
FLOW_REPORTS  = $(FLOW_BUILD)/orfs/reports/asap7/samoa_hpf/base
PLACED_DEF    = $(FLOW_RESULTS)/3_3_place_gp.def
PLACED_NET    = $(FLOW_RESULTS)/3_3_place_gp.v
EQUIV_DIR     = $(FLOW_BUILD)/equiv

# Macro masters of the layout. A layout with other macros gives its list on
# make's command line, which also puts it into the environment of the
# synthesis and layout scripts.
MACRO_NAMES   = fakeram_256x128 fakeram_256x64 fakeregfile_128x64

CELL_LIBS     = $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS    = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_LIBS    = $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS))
LAYOUT_LEFS   = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# The platform's own list, with the flops that have no scan twin
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

include tools/tools.mk

RTL_FILES    := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) files)
RTL_INCLUDES := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) inc)
# Files that a layout's settings name, such as its pin placement
FLOW_INPUTS   ?= flow/pins.tcl
# The global routing settings are read at the floorplan and kept in the
# database, so they count as a floorplan input.
FLOW_SCRIPTS  := flow/floorplan.tcl flow/pdn.tcl flow/global_route.tcl flow/scan_insert.tcl \
                 flow/scan_stitch.tcl flow/place_checks.tcl flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) \
                 $(FLOW_INPUTS)
CTS_SCRIPTS   := flow/cts.tcl flow/cts_timing.tcl
# Hooks of the clock tree stage that a layout's settings add
CTS_INPUTS    ?=
ROUTE_SCRIPTS := flow/route.tcl

.PHONY: FORCE model function layout-ci synth floorplan place cts global-route route eco gds signoff signoff-record handoff handoff-views picture equiv early check-floorplan check-floorplan-fails bench ci clean

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/samoa_hpf.v

# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the inputs' checksums and is rewritten only when they move.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(TRIAL_SLOTS)$(STAMP_SETTING)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMPS = $(FLOW_BUILD)/stamps

$(STAMPS)/synth.sha256: $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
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

FLOW_SDC_SOURCES = $(FUNC_SDC) constraints/samoa_hpf_flow.sdc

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
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

FINAL_DIR   = $(FLOW_BUILD)/final
HANDOFF_DIR = build/handoff

# HOLD_FAST=1 adds hold repair at the fast corner alone after the clock tree
# stage, for a layout that times one corner to a session (hold_fast.tcl).
# Release 1.0 leaves it unset. The setting joins the stamp only when set.
HOLD_FAST        ?=
HOLD_FAST_MARGIN ?= 15

$(STAMPS)/cts.sha256: private STAMP_SETTING = $(if $(HOLD_FAST), HOLD_FAST_MARGIN=$(HOLD_FAST_MARGIN))
$(STAMPS)/cts.sha256: $(PLACED_DEF) $(CTS_SCRIPTS) $(CTS_INPUTS) $(if $(HOLD_FAST),flow/hold_fast.tcl) FORCE
	$(content_stamp)

cts: $(FLOW_RESULTS)/4_cts.odb

define hold_fast_recipe
mv $@ $(FLOW_RESULTS)/4_cts_slow.odb
	HOLD_INPUT=$(FLOW_RESULTS)/4_cts_slow.odb HOLD_OUTPUT=$@ HOLD_SDC=$(FLOW_BUILD)/samoa_hpf_flow.sdc \
	    HOLD_REPORT=$(FLOW_REPORTS)/4_hold_fast.rpt HOLD_MARGIN=$(HOLD_FAST_MARGIN) HOLD_DONT_USE='$(LAYOUT_DONT_USE)' \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SESSION) flow/hold_fast.tcl > $(FLOW_LOGS)/4_hold_fast.log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/4_hold_fast.log; exit 1)
	grep -E '^(before|after|hold buffers)' $(FLOW_REPORTS)/4_hold_fast.rpt
endef

# The flow's own stages track dates only, so a stage's results are removed
# before it is run again. A new floorplan removes every later result, so each
# stage also follows the one before it.
$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256 $(PLACED_DEF)
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.* $(FLOW_RESULTS)/4_*
	$(LAYOUT_RUN) $(abspath $@)
	$(if $(HOLD_FAST),$(hold_fast_recipe))
	cat $(FLOW_REPORTS)/4_clock_tree.rpt | sed -n '/== summary/,$$p'

$(STAMPS)/route.sha256: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS) FORCE
	$(content_stamp)

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/route.sha256 $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(LAYOUT_RUN) $(abspath $(FLOW_RESULTS)/5_1_grt.odb)
	$(LAYOUT_RUN) $(abspath $@)

# Global routing alone, to judge a floorplan before detailed routing. The
# route stage runs it again.
global-route: $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(LAYOUT_RUN) $(abspath $(FLOW_RESULTS)/5_1_grt.odb)

# Shift-mode hold repair on the routed database. It works on the layout
# before fill cells and writes a flow variant of its own, whose fill, final
# report and GDS merge are the flow's steps.
ECO_RESULTS     = $(FLOW_BUILD)/orfs/results/asap7/samoa_hpf/eco
ECO_REPORTS     = $(FLOW_BUILD)/orfs/reports/asap7/samoa_hpf/eco
ECO_HOLD_MARGIN = 10
ECO_DELAY_CELL  = BUFx2_ASAP7_75t_R
# Empty to lay out release 1.0 again, whose ECO timed the slow and fast
# corners in one session. A later layout sets fast, which is then timed alone
# (Own timing sessions and the kit's Liberty releases, section 5).
ECO_CORNER     ?=
ROUTING_LAYERS := $(shell sed -n 's/^export \(M[AI][XN]_ROUTING_LAYER\) *= *\([^ ]*\)/\1=\2/p' flow/config.mk)

# The corner setting joins the stamp only when it is set, so that the stamp
# of release 1.0 stays as it was. It is private to keep it out of the stamps
# of earlier stages.
$(STAMPS)/eco.sha256: private STAMP_SETTING = $(if $(ECO_CORNER), ECO_CORNER=$(ECO_CORNER))
# Each constraint file in ECO_SDCS is a pass of its own, in order; release 1.0
# has the shift-mode pass alone.
ECO_SDCS ?= $(SHIFT_SDC)

# ECO_CLOCK_BALANCE=1 runs a clock pass ahead of the hold passes: the
# registers that a clock mux clocks directly are moved in time within their
# domain by whole buffer stages (eco_clock.tcl), for a layout whose tree
# builder missed that balance.
ECO_CLOCK_BALANCE ?=

$(STAMPS)/eco.sha256: $(FLOW_RESULTS)/5_route.odb flow/eco_hold.tcl $(if $(ECO_CLOCK_BALANCE),flow/eco_clock.tcl) \
        $(ECO_SDCS) FORCE
	$(content_stamp)

eco: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco.sha256 $(FLOW_RESULTS)/5_route.odb
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	@input=$(FLOW_RESULTS)/5_2_route.odb; \
	if [ -n "$(ECO_CLOCK_BALANCE)" ]; then \
	    echo "ECO clock pass: $(FLOW_BUILD)/samoa_hpf_flow.sdc"; \
	    ECO_INPUT=$$input ECO_OUTPUT=$(ECO_RESULTS)/5_2_route_clock.odb \
	        ECO_SDC=$(FLOW_BUILD)/samoa_hpf_flow.sdc ECO_SPEF=$(ECO_REPORTS)/eco_clock.spef \
	        ECO_REPORT=$(ECO_REPORTS)/eco_clock.rpt PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTING_LAYERS) \
	        $(LAYOUT_SESSION) flow/eco_clock.tcl > $(ECO_REPORTS)/eco_clock.log 2>&1 \
	        || { tail -20 $(ECO_REPORTS)/eco_clock.log; exit 1; }; \
	    grep -E 'stages|^(before|after) |groups moved|nets routed' $(ECO_REPORTS)/eco_clock.rpt; \
	    input=$(ECO_RESULTS)/5_2_route_clock.odb; \
	fi; \
	pass=0; last=$(words $(ECO_SDCS)); \
	for sdc in $(ECO_SDCS); do \
	    pass=$$((pass + 1)); name=eco_hold; output=$(ECO_RESULTS)/5_2_route.odb; \
	    test $$pass -eq 1 || name=eco_hold_$$pass; \
	    test $$pass -eq $$last || output=$(ECO_RESULTS)/5_2_route_pass$$pass.odb; \
	    echo "ECO pass $$pass: $$sdc"; \
	    ECO_INPUT=$$input ECO_OUTPUT=$$output \
	        ECO_SDC=$$sdc ECO_SPEF=$(ECO_REPORTS)/$$name.spef \
	        ECO_REPORT=$(ECO_REPORTS)/$$name.rpt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
	        ECO_CORNER=$(ECO_CORNER) \
	        PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTING_LAYERS) \
	        $(LAYOUT_SESSION) flow/eco_hold.tcl > $(ECO_REPORTS)/$$name.log 2>&1 \
	        || { tail -20 $(ECO_REPORTS)/$$name.log; exit 1; }; \
	    grep -E '^(before|after|round|ECO)' $(ECO_REPORTS)/$$name.rpt; \
	    input=$$output; \
	done
	$(LAYOUT_RUN) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc

gds: $(FINAL_DIR)/samoa_hpf.gds

$(FINAL_DIR)/samoa_hpf.gds: $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/6_*
	$(LAYOUT_RUN) FLOW_VARIANT=eco do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.odb $(FINAL_DIR)/samoa_hpf.odb
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DIR)/samoa_hpf.def
	cp $(ECO_RESULTS)/6_final.v $(FINAL_DIR)/samoa_hpf.v
	cp $(ECO_RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# The whole sign-off, then the project's own target checks; both always run
# SIGNOFF_ARGS=--record keeps the figures in runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: $(FINAL_DIR)/samoa_hpf.gds
	@status=0; \
	$(SIGNOFF) run signoff/samoa_hpf.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	exit $$status

signoff-record: $(FINAL_DIR)/samoa_hpf.gds
	$(SIGNOFF) run signoff/samoa_hpf.toml -j $(THREADS) --record

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift
FINAL_VIEWS     = $(addprefix $(FINAL_DIR)/samoa_hpf.,odb def v gds)

handoff: $(FINAL_DIR)/samoa_hpf.gds
	$(MAKE) --no-print-directory handoff-views

# The views of the final layout as it stands, without its stages, so that a
# copy of a signed-off build gives its views without being laid out again.
# Timing views come one corner to a session, from constraints without the
# drivers of the slow library, so no view takes another corner's delays. The
# SS session comes first, because it extracts the parasitics and writes the
# abstract.
handoff-views:
	@for file in $(FINAL_VIEWS); do test -s $$file || { echo "missing $$file"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/samoa_hpf.gds $(FINAL_DIR)/samoa_hpf.v $(HANDOFF_DIR)/
	$(foreach mode,$(HANDOFF_MODES),cp $(SDC_DIR)/samoa_hpf_$(mode).sdc $(HANDOFF_DIR)/samoa_hpf_$(mode).sdc;)
	grep -v set_driving_cell $(FUNC_SDC) > $(HANDOFF_DIR)/view_func.sdc
	$(foreach corner,$(HANDOFF_CORNERS),\
	    FINAL_DIR=$(abspath $(FINAL_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$(corner) \
	    $(LAYOUT_SESSION) flow/handoff.tcl > $(HANDOFF_DIR)/view_$(corner).log 2>&1 || { tail -20 $(HANDOFF_DIR)/view_$(corner).log; exit 1; };)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_DIR)/samoa_hpf.spef $(HANDOFF_DIR)/samoa_hpf_$(corner).spef;)
	rm $(HANDOFF_DIR)/view_func.sdc $(HANDOFF_DIR)/samoa_hpf.spef
	ls -l $(HANDOFF_DIR)

# A small picture of the routed block for the README
PICTURE_FILE ?= runs/layout.png

picture: $(FINAL_DIR)/samoa_hpf.gds
	FINAL_DIR=$(abspath $(FINAL_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=$(abspath $(PICTURE_FILE)) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan --def $(PLACED_DEF) --config $(FLOW_CONFIG) $(addprefix --lef ,$(LAYOUT_LEFS))

# A placed design whose outline, macros, pins and chains miss the plan
check-floorplan-fails:
	$(call expect_miss,$(PYTHON) scripts/check_floorplan --def tests/cases/floorplan_bad.def \
	    --config tests/cases/floorplan_bad.mk $(addprefix --lef ,$(LAYOUT_LEFS)),\
	    $(CHECKS_DIR)/cases/floorplan.log,MISS  die area 2500.0 um2 within 36200 to 37550)

equiv: $(PLACED_DEF)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) $(EQUIV_LIBS) $(addprefix -I ,$(RTL_INCLUDES)) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	$(EQUIV_JOB) --netlist $(PLACED_NET) --hints $(SYNTH_DIR)/hints \
	    --folder $(EQUIV_DIR) --threads $(THREADS) $(EQUIV_LIBS)
	@status=0; \
	( cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_RUN) job.yaml ) || status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "EQUIVALENCE PROVED"; \
	else \
	    echo "EQUIVALENCE FAILED (exit $$status)"; exit 1; \
	fi

early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/samoa_hpf.toml --early $(PLACED_DEF)

# The sign-off bench, then the same runs with the bound checks, and the
# proof of mutant 2
bench:
	@status=0; \
	$(SIGNOFF) run signoff/samoa_hpf.toml --only lock,design,bench || status=1; \
	$(MAKE) --no-print-directory bound-checks mutant-2-proof mutant-ports bench-fails || status=1; \
	exit $$status

# Bench, coverage and mutants, in a folder of their own so that they can run
# beside the layout
FUNCTION_CORES ?= 6

function:
	@status=0; \
	$(SIGNOFF) run signoff/samoa_hpf.toml --only lock,design,bench,coverage,mutants \
	    -j $(FUNCTION_CORES) --out build/signoff/function || status=1; \
	$(MAKE) --no-print-directory bound-checks mutant-2-proof mutant-ports bench-fails || status=1; \
	exit $$status

layout-ci: check-floorplan-fails place check-floorplan equiv early

ci: check-tools function layout-ci

# Protocol models, outside CI (about ten minutes on four threads)
model:
	bash model/run_models.sh all

clean:
	rm -rf $(FLOW_BUILD)

FORCE:

# ----------------------------------------------------------------------------
# Target checks
# ----------------------------------------------------------------------------

# Targets that sign-off does not measure, on the final layout. Each check has
# a twin that runs it on a small bad input from tests/cases and must see it
# fail. Point FINAL_ODB, FINAL_DEF and FINAL_NET at another stage, with
# CHECK_SPEF=placement, to look at a layout before routing.

.PHONY: trace-clock-tree check-targets check-targets-fails check-clock-tree check-clock-tree-fails check-hold-buffers \
        check-hold-buffers-fails check-idle-power check-idle-power-fails check-vt-mix check-vt-mix-fails \
        check-outline check-outline-fails check-xcheck check-xcheck-fails check-scan-flush check-scan-flush-fails

CHECKS_DIR    = build/scratch_checks
FINAL_ODB    ?= $(FLOW_BUILD)/final/samoa_hpf.odb
FINAL_DEF    ?= $(FLOW_BUILD)/final/samoa_hpf.def
FINAL_NET    ?= $(FLOW_BUILD)/final/samoa_hpf.v
CHECK_SPEF   ?= $(CHECKS_DIR)/$(basename $(notdir $(FINAL_ODB))).spef
CHECK_THREADS = 3
LAYOUT_TCL    = $(PNR) -exit -no_init -threads $(CHECK_THREADS)
MODES         = func shift
CHECK_CORNERS = slow typical fast
MACRO_MODELS  = $(foreach macro,$(MACRO_NAMES),rtl/models/$(macro).sv)
CELL_MODELS   = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

TARGET_CHECKS = check-clock-tree check-hold-buffers check-idle-power check-vt-mix check-outline \
                check-xcheck check-scan-flush

# Every check runs, and the misses are listed together at the end.
check-targets:
	@failed=""; \
	for target in $(TARGET_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "TARGET CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "TARGET CHECKS PASSED"

check-targets-fails: $(addsuffix -fails,$(TARGET_CHECKS))

# $(call expect_miss,COMMAND,LOG,PATTERN): the command fails, for the reason given
define expect_miss
	@mkdir -p $(CHECKS_DIR)/cases
	@if $(1) > $(2) 2>&1; then cat $(2); echo "expected a miss: $(1)"; exit 1; fi
	@grep -m 5 -E '$(3)' $(2) || { cat $(2); echo "failed for another reason than $(3)"; exit 1; }
endef

# The timer's progress lines are not shown
TIMER_QUIET = grep -v -E '^read |^generated-by|^\[(INFO|WARNING) (STA|ODB|EST|LPN)-'

# The kit's models are RVT only. A copy of the netlist names every cell by its
# RVT twin, which has the same function, for simulation alone.
# $(call sim_netlist,NETLIST,COPY)
define sim_netlist
	@mkdir -p $(dir $(2))
	test -s $(1) || { echo "missing netlist $(1)"; exit 1; }
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# $(call sim_file_list,LIST,SOURCES): the cell models are a library
define sim_file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(foreach model,$(CELL_MODELS),'$(SIM_LIBRARY) $(model)') $(2) > $(1)
endef

# ----------------------------------------------------------------------------
# Clock tree and hold, from the extracted layout
# ----------------------------------------------------------------------------

TIMING_ENV = CHECK_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM CHECK_MACROS="$(MACRO_NAMES)" \
             CHECK_RC=$(PLATFORM_DIR)/setRC.tcl

# The layout is extracted once and its SPEF serves all three corners, because
# the kit gives one set of extraction rules.
$(CHECKS_DIR)/$(basename $(notdir $(FINAL_ODB))).spef: $(wildcard $(FINAL_ODB))
	@mkdir -p $(@D)
	CHECK_DB=$(FINAL_ODB) CHECK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CHECK_SPEF=$@ \
	    $(LAYOUT_TCL) scripts/extract_parasitics.tcl > $(CHECKS_DIR)/extract.log 2>&1 \
	    || { $(TIMER_QUIET) $(CHECKS_DIR)/extract.log | tail -20; rm -f $@; exit 1; }
	@grep -E '^(Routed|NOTE)' $(CHECKS_DIR)/extract.log

# Each mode and corner is timed in a session of its own, as sign-off times.
check-clock-tree: $(filter-out placement,$(CHECK_SPEF))
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for mode in $(MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        log=$(CHECKS_DIR)/clock_tree_$${mode}_$$corner.log; \
	        $(TIMING_ENV) CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(SDC_DIR)/samoa_hpf_$$mode.sdc \
	            CHECK_CORNER=$$corner $(LAYOUT_TCL) scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	        $(TIMER_QUIET) $$log; \
	    done; \
	done; \
	exit $$status

# The latest sink of each clock, stage by stage, at the slow corner
TRACE_DIR = $(CHECKS_DIR)/trace

trace-clock-tree: $(filter-out placement,$(CHECK_SPEF))
	@mkdir -p $(TRACE_DIR)
	@for mode in $(MODES); do \
	    clocks="mclk hclk fclk pclk"; test $$mode = shift && clocks=scan_clk; \
	    $(TIMING_ENV) CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(SDC_DIR)/samoa_hpf_$$mode.sdc \
	        TRACE_CORNER=SS TRACE_CLOCKS="$$clocks" \
	        $(LAYOUT_TCL) scripts/trace_clock_tree.tcl > $(TRACE_DIR)/$$mode.log 2>&1 \
	        || { tail -5 $(TRACE_DIR)/$$mode.log; exit 1; }; \
	    echo "Mode $$mode"; $(TIMER_QUIET) $(TRACE_DIR)/$$mode.log | grep -v -E '^(Database|Constraints|Parasitics)'; \
	done

check-clock-tree-fails:
	$(call expect_miss,$(TIMING_ENV) CHECK_DB=tests/cases/timing_bad.def \
	    CHECK_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	    CHECK_SDC=tests/cases/timing_bad.sdc CHECK_SPEF=tests/cases/timing_bad.spef CHECK_CORNER=slow \
	    $(LAYOUT_TCL) scripts/check_clock_tree.tcl,$(CHECKS_DIR)/cases/clock_tree.log,MISS insertion.*skew)

# Buffers that are new since placement are listed beside the hold buffers.
check-hold-buffers: $(filter-out placement,$(CHECK_SPEF))
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for mode in $(MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        log=$(CHECKS_DIR)/hold_$${mode}_$$corner.log; \
	        $(TIMING_ENV) CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(SDC_DIR)/samoa_hpf_$$mode.sdc \
	            CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_PLACED_DEF=$(PLACED_DEF) \
	            $(LAYOUT_TCL) scripts/check_hold_buffers.tcl > $$log 2>&1 || status=1; \
	        $(TIMER_QUIET) $$log; \
	    done; \
	done; \
	echo "Hold slack by mode and corner"; \
	grep -h -E '^  (Mode|func|shift) ' $(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/hold_$(mode)_$(corner).log)) \
	    | awk '/^  Mode/ && seen++ { next } 1'; \
	exit $$status

check-hold-buffers-fails:
	$(call expect_miss,$(TIMING_ENV) CHECK_DB=tests/cases/timing_bad.def \
	    CHECK_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	    CHECK_SDC=tests/cases/timing_bad.sdc CHECK_SPEF=tests/cases/timing_bad.spef CHECK_MODE=func \
	    CHECK_CORNER=fast CHECK_PLACED_DEF=tests/cases/timing_bad.def \
	    $(LAYOUT_TCL) scripts/check_hold_buffers.tcl,$(CHECKS_DIR)/cases/hold.log,MISS  hold buffer area)

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

POWER_DIR = $(CHECKS_DIR)/power

check-idle-power: $(filter-out placement,$(CHECK_SPEF))
	$(call sim_netlist,$(FINAL_NET),$(POWER_DIR)/netlist.v)
	$(call sim_file_list,$(POWER_DIR)/files.f,$(SIM_NETLIST) $(MACRO_MODELS) $(POWER_DIR)/netlist.v \
	    tb/hpf_ref_pkg.sv tb/samoa_hpf_tb.sv tests/power/hpf_power_harness.sv)
	rm -f $(POWER_DIR)/activity.vcd
	$(call SIM_RUN,$(POWER_DIR)/files.f,hpf_power_harness,1) +test=workload +vcd=$(POWER_DIR)/activity.vcd \
	    > $(POWER_DIR)/sim.log 2>&1 || { tail -20 $(POWER_DIR)/sim.log; exit 1; }
	grep '^WINDOW' $(POWER_DIR)/sim.log
	@windows="$$(awk '/^WINDOW/ { printf "%s %s %s ", $$2, $$3, $$4 }' $(POWER_DIR)/sim.log)"; \
	$(TIMING_ENV) CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(FUNC_SDC) \
	    CHECK_VCD=$(POWER_DIR)/activity.vcd CHECK_VCD_SCOPE=hpf_power_harness/bench/dut CHECK_WINDOWS="$$windows" \
	    CHECK_CORNER=typical $(LAYOUT_TCL) scripts/check_idle_power.tcl > $(POWER_DIR)/power.log 2>&1; \
	status=$$?; $(TIMER_QUIET) $(POWER_DIR)/power.log; exit $$status

check-idle-power-fails:
	$(call expect_miss,$(TIMING_ENV) CHECK_DB=tests/cases/timing_bad.def \
	    CHECK_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	    CHECK_SDC=tests/cases/timing_bad.sdc CHECK_SPEF=tests/cases/timing_bad.spef CHECK_CORNER=typical \
	    CHECK_VCD=tests/cases/power_bad.vcd CHECK_VCD_SCOPE=power_bad/dut CHECK_WINDOWS="load 0 2000 idle 2000 4000" \
	    $(LAYOUT_TCL) scripts/check_idle_power.tcl,$(CHECKS_DIR)/cases/power.log,Idle standard-cell power: [0-9.]+%)

# ----------------------------------------------------------------------------
# Threshold mix and outline
# ----------------------------------------------------------------------------

check-vt-mix:
	$(PYTHON) scripts/check_vt_mix $(FINAL_DEF)

check-vt-mix-fails:
	$(call expect_miss,$(PYTHON) scripts/check_vt_mix tests/cases/vt_mix_bad.def,$(CHECKS_DIR)/cases/vt_mix.log,SLVT [0-9.]+% of cells)

check-outline:
	$(PYTHON) scripts/check_outline $(FINAL_DEF) --config $(FLOW_CONFIG) $(addprefix --lef ,$(LAYOUT_LEFS))

check-outline-fails:
	$(call expect_miss,$(PYTHON) scripts/check_outline tests/cases/outline_bad.def --config flow/config.mk \
	    $(addprefix --lef ,$(LAYOUT_LEFS)),$(CHECKS_DIR)/cases/outline.log,aspect 1.000 outside)

# Both checks against derivative C's bands, for CI, which lays out no
# derivative C. tests/cases/outline_small.py writes the placed DEFs, whose only
# nets are the scan chains. The first trial's 2,733 sites by 715 rows at 66%
# passes both. 2,750 sites by 716 rows (30,203 um2) misses the die band, 53%
# misses the utilization band, and settings without a band or with a missing
# include cannot be checked.
.PHONY: band-fails-ci

BAND_CI       = build/ci_cases/band
BAND_SETTINGS = layouts/compact/config.mk
BAND_LEFS     = $(addprefix --lef ,$(LAYOUT_LEFS))

band-fails-ci:
	@mkdir -p $(BAND_CI)
	$(PYTHON) tests/cases/outline_small.py --sites 2733 --rows 715 --utilization 66 > $(BAND_CI)/inside.def
	$(PYTHON) tests/cases/outline_small.py --sites 2750 --rows 716 --utilization 66 > $(BAND_CI)/over.def
	$(PYTHON) tests/cases/outline_small.py --sites 2733 --rows 715 --utilization 53 > $(BAND_CI)/sparse.def
	$(call logged_check,$(PYTHON) scripts/check_outline $(BAND_CI)/inside.def --config $(BAND_SETTINGS) $(BAND_LEFS),\
	    $(BAND_CI)/outline_inside.log)
	$(call logged_check,$(PYTHON) scripts/check_floorplan --def $(BAND_CI)/inside.def --config $(BAND_SETTINGS) $(BAND_LEFS),\
	    $(BAND_CI)/floorplan_inside.log)
	$(call expect_miss,$(PYTHON) scripts/check_outline $(BAND_CI)/over.def --config $(BAND_SETTINGS) $(BAND_LEFS),\
	    $(BAND_CI)/outline_over.log,OUTLINE CHECK FAILED: die area 30203.3 um2 outside 28500 to 30000$$)
	$(call expect_miss,$(PYTHON) scripts/check_floorplan --def $(BAND_CI)/over.def --config $(BAND_SETTINGS) $(BAND_LEFS),\
	    $(BAND_CI)/floorplan_over.log,MISS  die area 30203.3 um2 within 28500 to 30000)
	$(call expect_miss,$(PYTHON) scripts/check_outline $(BAND_CI)/sparse.def --config $(BAND_SETTINGS) $(BAND_LEFS),\
	    $(BAND_CI)/outline_sparse.log,OUTLINE CHECK FAILED: utilization 53.0% outside 66% \+- 3$$)
	$(call expect_miss,$(PYTHON) scripts/check_floorplan --def $(BAND_CI)/sparse.def --config $(BAND_SETTINGS) $(BAND_LEFS),\
	    $(BAND_CI)/floorplan_sparse.log,MISS  utilization 53.0% within 66 \+- 3% \(specification 53%\))
	$(call expect_miss,$(PYTHON) scripts/check_outline $(BAND_CI)/inside.def --config tests/cases/band_missing.mk $(BAND_LEFS),\
	    $(BAND_CI)/outline_missing.log,OUTLINE CHECK FAILED: .* sets no die area band)
	$(call expect_miss,$(PYTHON) scripts/check_floorplan --def $(BAND_CI)/inside.def --config tests/cases/band_missing.mk \
	    $(BAND_LEFS),$(BAND_CI)/floorplan_missing.log,MISS  OUTLINE_DIE_AREA_UM2 .* is a die area band)
	$(call expect_miss,$(PYTHON) scripts/check_outline $(BAND_CI)/inside.def --config tests/cases/band_include_bad.mk \
	    $(BAND_LEFS),$(BAND_CI)/outline_include.log,OUTLINE CHECK FAILED: .* includes .*settings.mk: No such file)
	$(call expect_miss,$(PYTHON) scripts/check_floorplan --def $(BAND_CI)/inside.def --config tests/cases/band_include_bad.mk \
	    $(BAND_LEFS),$(BAND_CI)/floorplan_include.log,FLOORPLAN CHECK FAILED: .* includes .*settings.mk: No such file)

# ----------------------------------------------------------------------------
# Four-state and scan simulations
# ----------------------------------------------------------------------------

XCHECK_DIR = $(CHECKS_DIR)/xcheck

# $(call run_xcheck,NAME,DESIGN_SOURCES)
define run_xcheck
	$(call sim_file_list,$(XCHECK_DIR)/$(1).f,$(2) $(MACRO_MODELS) tests/xcheck/hpf_xcheck_tb.sv)
	$(call SIM_RUN,$(XCHECK_DIR)/$(1).f,hpf_xcheck_tb,1) > $(XCHECK_DIR)/$(1).log 2>&1 \
	    || { grep -E 'error|ERROR' $(XCHECK_DIR)/$(1).log | head -20; exit 1; }
	grep '^XCHECK PASS' $(XCHECK_DIR)/$(1).log | sed 's/^/$(1): /'
endef

check-xcheck:
	$(call run_xcheck,rtl,$(RTL_FILES))
	$(call sim_netlist,$(SYNTH_DIR)/samoa_hpf.v,$(XCHECK_DIR)/netlist.v)
	$(call run_xcheck,netlist,$(SIM_NETLIST) $(XCHECK_DIR)/netlist.v)

check-xcheck-fails:
	$(call sim_file_list,$(CHECKS_DIR)/cases/xcheck.f,tests/cases/xcheck_bad.sv tests/xcheck/hpf_xcheck_tb.sv)
	$(call expect_miss,$(call SIM_RUN,$(CHECKS_DIR)/cases/xcheck.f,hpf_xcheck_tb,1),$(CHECKS_DIR)/cases/xcheck.log,apb_pready is x)

SCAN_DIR = $(CHECKS_DIR)/scan_flush

# Spare flops are tied off outside the chains and are not counted.
SPARE_PREFIX = spare_

# Every scan flop of the netlist must be found in exactly one chain.
check-scan-flush:
	$(call sim_netlist,$(FINAL_NET),$(SCAN_DIR)/netlist.v)
	$(call sim_file_list,$(SCAN_DIR)/files.f,$(SIM_NETLIST) $(MACRO_MODELS) $(SCAN_DIR)/netlist.v \
	    tests/scan_flush/hpf_scan_flush_tb.sv)
	flops=$$(grep -E '^\s*SDF[HL]x' $(FINAL_NET) | grep -c -v -E '^\s*SDF[HL]x\S*\s+\\?$(SPARE_PREFIX)'); \
	$(call SIM_RUN,$(SCAN_DIR)/files.f,hpf_scan_flush_tb,1) +scan_flops=$$flops > $(SCAN_DIR)/sim.log 2>&1; \
	status=$$?; grep -E '^chain|SCAN FLUSH|rror' $(SCAN_DIR)/sim.log; \
	test $$status -eq 0 && grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/sim.log

check-scan-flush-fails:
	$(call sim_file_list,$(CHECKS_DIR)/cases/scan_flush.f,$(SIM_NETLIST) tests/cases/scan_flush_bad.sv \
	    tests/scan_flush/hpf_scan_flush_tb.sv)
	$(call expect_miss,$(call SIM_RUN,$(CHECKS_DIR)/cases/scan_flush.f,hpf_scan_flush_tb,1) +scan_flops=32,\
	    $(CHECKS_DIR)/cases/scan_flush.log,chain 5: the pattern never reached)

# ----------------------------------------------------------------------------
# Bench checks
# ----------------------------------------------------------------------------

.PHONY: bound-checks bench-fails slot-check-fails staging-check-fails mutant-1-fails mutant-2-proof mutant-2-proof-fails \
        mutant-ports mutant-ports-fails ring-read-proof

BENCH_SOURCES   = $(MACRO_MODELS) tb/hpf_ref_pkg.sv tb/samoa_hpf_tb.sv tb/hpf_slot_checks.sv tb/hpf_staging_checks.sv
BOUND_CHECK_DIR = $(CHECKS_DIR)/bound_checks
MUTANT_DIR      = $(CHECKS_DIR)/mutant_1

# Every run of the bench list again, with the slot number and staging checks
# bound into the design. The sign-off bench may not reach inside the design,
# so the checks cannot go into its file list. The checks print their counts
# after BENCH PASS.
bound-checks:
	$(call sim_file_list,$(BOUND_CHECK_DIR)/files.f,$(RTL_FILES) $(BENCH_SOURCES))
	@$(PYTHON) scripts/design_files.py $(DESIGN_JSON) bench.plusargs > $(BOUND_CHECK_DIR)/runs.txt
	@failed=""; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    log=$(BOUND_CHECK_DIR)/$$name.log; \
	    $(call SIM_RUN,$(BOUND_CHECK_DIR)/files.f,samoa_hpf_tb,1) $$plusargs > $$log 2>&1; \
	    status=$$?; \
	    grep -m 3 '^ERROR: ' $$log; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$$name: pass"; \
	    else \
	        echo "$$name: FAIL (exit $$status)"; failed="$$failed $$name"; \
	    fi; \
	    grep -E 'u_write_gate_check: |gen_slice.5..u_ram.u_ring_read_check: ' $$log | sed 's/^.*\.u_/  u_/'; \
	done < $(BOUND_CHECK_DIR)/runs.txt; \
	if [ -n "$$failed" ]; then echo "BOUND CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "BOUND CHECKS PASSED"

bench-fails: slot-check-fails staging-check-fails mutant-1-fails mutant-2-proof-fails mutant-ports-fails

# A workload run whose first line at the near-tier writer carries slot 14
slot-check-fails:
	$(call sim_file_list,$(CHECKS_DIR)/cases/slot_number.f,$(RTL_FILES) $(BENCH_SOURCES) tests/cases/slot_number_bad.sv)
	$(call expect_miss,$(call SIM_RUN,$(CHECKS_DIR)/cases/slot_number.f,slot_number_bad,1) +test=workload,\
	    $(CHECKS_DIR)/cases/slot_number.log,u_line_slot_check.*slot number 14 at)

# The write root gate held shut after five lines, then slice 5 reading at the
# write pointer with its write data changing after each falling edge
staging-check-fails:
	$(call sim_file_list,$(CHECKS_DIR)/cases/write_gate.f,$(RTL_FILES) $(BENCH_SOURCES) tests/cases/write_gate_bad.sv)
	$(call expect_miss,$(call SIM_RUN,$(CHECKS_DIR)/cases/write_gate.f,write_gate_bad,1) +test=workload,\
	    $(CHECKS_DIR)/cases/write_gate.log,u_write_gate_check.closed_cleared: write pointer 5)
	grep -m 1 'u_write_gate_check.closed_no_write: ' $(CHECKS_DIR)/cases/write_gate.log
	grep -m 1 'u_write_gate_check.write_after_open: ' $(CHECKS_DIR)/cases/write_gate.log
	$(call sim_file_list,$(CHECKS_DIR)/cases/ring_read.f,$(RTL_FILES) $(BENCH_SOURCES) tests/cases/ring_read_bad.sv)
	$(call expect_miss,$(call SIM_RUN,$(CHECKS_DIR)/cases/ring_read.f,ring_read_bad,1) +test=workload,\
	    $(CHECKS_DIR)/cases/ring_read.log,gen_slice.5..u_ram.u_ring_read_check.read_after_landing: read of entry)
	grep -m 1 'gen_slice.5..u_ram.u_ring_read_check.same_write: ' $(CHECKS_DIR)/cases/ring_read.log

# Surviving mutant 1 of the sign-off draw against the reset_hclk run
mutant-1-fails:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	cp -r rtl $(MUTANT_DIR)/rtl
	patch -s --fuzz=0 -d $(MUTANT_DIR) -p1 < tests/mutants/mutant_1.patch
	$(call sim_file_list,$(MUTANT_DIR)/files.f,$(addprefix $(MUTANT_DIR)/,$(RTL_FILES)) $(BENCH_SOURCES))
	$(call expect_miss,$(call SIM_RUN,$(MUTANT_DIR)/files.f,samoa_hpf_tb,1) +test=reset_hclk,\
	    $(MUTANT_DIR)/sim.log,verdict for id [0-9]+. which no waiting event has)

# Signatures of every output in each run, RTL and mutants side by side. A
# mutant passes when every checkpoint of every run equals the RTL's, which is
# expected of mutants that no port can see. PORTS_RUNS replaces the bench list.
PORTS_DIR     ?= $(CHECKS_DIR)/mutant_ports
PORTS_MUTANTS ?= 2 11
PORTS_SEEDS   ?= 1
PORTS_RUNS    ?=
PORTS_SOURCES  = $(MACRO_MODELS) tb/hpf_ref_pkg.sv tb/samoa_hpf_tb.sv tests/mutants/hpf_port_trace.sv

mutant-ports:
	rm -rf $(PORTS_DIR)
	mkdir -p $(PORTS_DIR)
	$(call sim_file_list,$(PORTS_DIR)/rtl.f,$(RTL_FILES) $(PORTS_SOURCES))
	@for number in $(PORTS_MUTANTS); do \
	    mkdir -p $(PORTS_DIR)/mutant_$$number && cp -r rtl $(PORTS_DIR)/mutant_$$number/rtl && \
	    patch -s --fuzz=0 -d $(PORTS_DIR)/mutant_$$number -p1 < tests/mutants/mutant_$$number.patch || exit 1; \
	    sed -E "s#^rtl/(hpf_|samoa_hpf)#$(PORTS_DIR)/mutant_$$number/rtl/\1#" $(PORTS_DIR)/rtl.f > $(PORTS_DIR)/mutant_$$number.f; \
	done
	@if [ -n "$(PORTS_RUNS)" ]; then echo "$(PORTS_RUNS)"; else $(PYTHON) scripts/design_files.py $(DESIGN_JSON) bench.plusargs; fi \
	    > $(PORTS_DIR)/runs.txt
	@failed=""; \
	while read -r plusargs; do \
	    for seed in $(PORTS_SEEDS); do \
	        name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ',')_seed$$seed; \
	        for design in rtl $(addprefix mutant_,$(PORTS_MUTANTS)); do \
	            $(call SIM_RUN,$(PORTS_DIR)/$$design.f,hpf_port_trace,$$seed) $$plusargs +seed=$$seed \
	                > $(PORTS_DIR)/$$name.$$design.log 2>&1; \
	            grep '^PORTS' $(PORTS_DIR)/$$name.$$design.log > $(PORTS_DIR)/$$name.$$design.ports; \
	        done; \
	        if ! grep -q '^PORTS END' $(PORTS_DIR)/$$name.rtl.ports; then \
	            echo "$$name: no signature from the RTL"; failed="$$failed $$name"; continue; \
	        fi; \
	        for number in $(PORTS_MUTANTS); do \
	            if cmp -s $(PORTS_DIR)/$$name.rtl.ports $(PORTS_DIR)/$$name.mutant_$$number.ports; then \
	                echo "$$name: mutant $$number ports equal ($$(cut -d' ' -f3 $(PORTS_DIR)/$$name.rtl.ports | tail -1) changes)"; \
	            else \
	                first=$$(diff $(PORTS_DIR)/$$name.rtl.ports $(PORTS_DIR)/$$name.mutant_$$number.ports \
	                         | sed -n 's/^< PORTS [0-9]* \([0-9]*\) .*/\1/p' | head -1); \
	                echo "$$name: mutant $$number ports differ, first in the checkpoint at $$first ps"; \
	                failed="$$failed $$name/$$number"; \
	            fi; \
	        done; \
	    done; \
	done < $(PORTS_DIR)/runs.txt; \
	if [ -n "$$failed" ]; then echo "MUTANT PORTS DIFFER:$$failed"; exit 1; fi; \
	echo "MUTANT PORTS EQUAL"

# Mutant 1, which the reset_hclk run kills, must differ there
mutant-ports-fails:
	$(call expect_miss,$(MAKE) --no-print-directory mutant-ports PORTS_MUTANTS=1 PORTS_RUNS=+test=reset_hclk \
	    PORTS_DIR=$(CHECKS_DIR)/cases/mutant_ports,\
	    $(CHECKS_DIR)/cases/mutant_ports.log,test=reset_hclk_seed1: mutant 1 ports differ)

# Mutant 2 of the sign-off draw against the RTL, from the first fclk edge in
# reset, for any inputs and clock waveforms. The prove task must pass by
# induction, and the cover task must reach a write before and after a closed
# root gate. An undecided proof fails, as sby then exits non-zero.
SBY            ?= sby
PROOF_DIR       = $(CHECKS_DIR)/mutant_2_proof
PROOF_RTL       = hpf_pkg.sv hpf_sync.sv hpf_clock_gate.sv hpf_stage_ram.sv hpf_far_requester.sv hpf_staging.sv
PROOF_FORMAL    = hpf_formal_cells.sv hpf_mutant_2_miter.sv mutant_2.sby

# $(call mutant_2_job,FOLDER,SED_OPTIONS)
define mutant_2_job
	rm -rf $(1)
	mkdir -p $(1)/job
	cp -r rtl $(1)/rtl
	patch -s --fuzz=0 -d $(1) -p1 < tests/mutants/mutant_2.patch
	sed -e 's/^module hpf_staging$$/module hpf_staging_mutant/' $(2) $(1)/rtl/hpf_staging.sv > $(1)/job/hpf_staging_mutant.sv
	cp $(addprefix rtl/,$(PROOF_RTL)) $(addprefix tests/formal/,$(PROOF_FORMAL)) $(1)/job/
endef

mutant-2-proof:
	$(call mutant_2_job,$(PROOF_DIR),)
	@status=0; \
	( cd $(PROOF_DIR)/job && $(SBY) -f mutant_2.sby ) > $(PROOF_DIR)/sby.log 2>&1 || status=$$?; \
	grep -E 'summary: (engine|successful|  reached)|DONE' $(PROOF_DIR)/sby.log; \
	if [ $$status -eq 0 ] && [ "$$(grep -c 'DONE (PASS, rc=0)' $(PROOF_DIR)/sby.log)" -eq 2 ]; then \
	    echo "MUTANT 2 PROVED"; \
	else \
	    echo "MUTANT 2 NOT PROVED (exit $$status)"; exit 1; \
	fi

# The mutant with its pointer no longer cleared when the link drops
mutant-2-proof-fails:
	$(call mutant_2_job,$(CHECKS_DIR)/cases/mutant_2_proof,-f tests/cases/mutant_2_proof_bad.sed)
	! grep -q "(!frst_n || !write_active)" $(CHECKS_DIR)/cases/mutant_2_proof/job/hpf_staging_mutant.sv
	$(call expect_miss,sh -c 'cd $(CHECKS_DIR)/cases/mutant_2_proof/job && $(SBY) -f mutant_2.sby prove',\
	    $(CHECKS_DIR)/cases/mutant_2_proof.log,failed assertion hpf_mutant_2_miter.write_gray_equal)

# Mutant 11's window on the far link as a whole, outside CI. PDR has not
# decided it within its 40 minutes, so this target fails as it stands. The
# frontend does not read the concurrent assertions of the join and the FIFO,
# so the job's copies leave them out.
RING_PROOF_DIR = $(CHECKS_DIR)/ring_read_proof
RING_PROOF_RTL = hpf_pkg.sv hpf_sync.sv hpf_clock_gate.sv hpf_reset_sync.sv hpf_stage_ram.sv \
                 hpf_far_requester.sv hpf_staging.sv
RING_PROOF_STRIP = /: assert property ($$/,+1d

ring-read-proof:
	rm -rf $(RING_PROOF_DIR)
	mkdir -p $(RING_PROOF_DIR)
	cp $(addprefix rtl/,$(RING_PROOF_RTL)) $(addprefix tests/formal/,hpf_formal_cells.sv hpf_ring_read_proof.sv ring_read.sby) \
	    $(RING_PROOF_DIR)/
	$(foreach unit,hpf_cdc_join hpf_async_fifo,sed -e '$(RING_PROOF_STRIP)' rtl/$(unit).sv > $(RING_PROOF_DIR)/$(unit).sv;)
	@status=0; \
	( cd $(RING_PROOF_DIR) && $(SBY) -f ring_read.sby prove ) > $(RING_PROOF_DIR)/sby.log 2>&1 || status=$$?; \
	grep -E 'summary: (engine|successful|  failed)|DONE' $(RING_PROOF_DIR)/sby.log; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(RING_PROOF_DIR)/sby.log; then \
	    echo "RING READ WINDOW PROVED"; \
	else \
	    echo "RING READ WINDOW NOT PROVED (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views in build/handoff against the layout, the plan, the constraints and
# the RTL. Each check has a twin that must see it fail on a bad copy of one
# view, made from the real view by a small edit under tests/cases, because a
# view of the whole block is too large to keep there.

.PHONY: check-handoff check-handoff-fails check-handoff-lef check-handoff-lef-fails check-handoff-liberty \
        check-handoff-liberty-fails check-handoff-sdc check-handoff-sdc-fails handoff-sdc check-handoff-equiv \
        check-handoff-equiv-fails handoff-equiv

HANDOFF_CHECKS = check-handoff-lef check-handoff-liberty check-handoff-sdc check-handoff-equiv
HANDOFF_CASES  = $(CHECKS_DIR)/handoff_cases

check-handoff:
	@failed=""; \
	for target in $(HANDOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "HANDOFF CHECKS PASSED"

check-handoff-fails: $(addsuffix -fails,$(HANDOFF_CHECKS))

# Equivalence of a netlist with the RTL in functional mode, as for the placed
# netlist in CI
EQUIV_NETLIST ?= $(HANDOFF_DIR)/samoa_hpf.v
EQUIV_FOLDER  ?= $(CHECKS_DIR)/handoff_equiv
EQUIV_THREADS ?= 4

handoff-equiv:
	@test -s $(EQUIV_NETLIST) || { echo "missing netlist $(EQUIV_NETLIST)"; exit 1; }
	rm -rf $(EQUIV_FOLDER)
	mkdir -p $(EQUIV_FOLDER)/in
	$(EQUIV_REF) $(EQUIV_LIBS) $(addprefix -I ,$(RTL_INCLUDES)) -o $(EQUIV_FOLDER)/in/ref.v $(RTL_FILES) > $(EQUIV_FOLDER)/ref.log 2>&1
	$(EQUIV_JOB) --netlist $(EQUIV_NETLIST) --hints $(SYNTH_DIR)/hints \
	    --folder $(EQUIV_FOLDER) --threads $(EQUIV_THREADS) $(EQUIV_LIBS)
	@status=0; \
	( cd "$$(realpath $(EQUIV_FOLDER))" && $(EQUIV_RUN) job.yaml ) || status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "EQUIVALENCE PROVED: $(EQUIV_NETLIST)"; \
	else \
	    echo "EQUIVALENCE FAILED (exit $$status): $(EQUIV_NETLIST)"; exit 1; \
	fi

check-handoff-equiv: handoff-equiv

# The cell in front of the apb_prdata[3] register given the opposite function,
# found by query in each netlist
check-handoff-equiv-fails:
	@mkdir -p $(HANDOFF_CASES)
	$(PYTHON) tests/cases/handoff_equiv_bad.py --register 'u_regs.apb_prdata[3]' $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    $(HANDOFF_DIR)/samoa_hpf.v $(HANDOFF_CASES)/equiv_bad.v
	! cmp -s $(HANDOFF_DIR)/samoa_hpf.v $(HANDOFF_CASES)/equiv_bad.v
	$(call expect_miss,$(MAKE) --no-print-directory handoff-equiv EQUIV_NETLIST=$(HANDOFF_CASES)/equiv_bad.v \
	    EQUIV_FOLDER=$(HANDOFF_CASES)/equiv,$(HANDOFF_CASES)/equiv.log,EQUIVALENCE FAILED \(exit 1\))

# A Python with the klayout module
PYTHON_EXE ?= $(PYTHON)

HANDOFF_LEF_CHECK = $(PYTHON_EXE) scripts/check_handoff_lef --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
                    --gds $(HANDOFF_DIR)/samoa_hpf.gds --netlist $(HANDOFF_DIR)/samoa_hpf.v

check-handoff-lef:
	$(HANDOFF_LEF_CHECK) --lef $(HANDOFF_DIR)/samoa_hpf.lef

# The abstract with mclk moved from M4 to M5
check-handoff-lef-fails:
	@mkdir -p $(HANDOFF_CASES)
	sed -f tests/cases/handoff_lef_bad.sed $(HANDOFF_DIR)/samoa_hpf.lef > $(HANDOFF_CASES)/lef_bad.lef
	$(call expect_miss,$(HANDOFF_LEF_CHECK) --lef $(HANDOFF_CASES)/lef_bad.lef,$(HANDOFF_CASES)/lef.log,mclk on M5 .* planned west edge)

# Each model in a session with its own corner alone, on the routed database
# and the hand-off parasitics, from the constraints that the models were
# written from. The tolerance is derived in the hand-off run record.
HANDOFF_TOLERANCE_PS = 2.0
HANDOFF_VIEW_SDC     = $(CHECKS_DIR)/handoff_view_func.sdc

# $(call liberty_check,CORNER,MODEL)
liberty_check = $(TIMING_ENV) CHECK_CORNER=$(1) CHECK_MODEL=$(2) CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
                CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(HANDOFF_DIR)/samoa_hpf_$(1).spef CHECK_SDC=$(HANDOFF_VIEW_SDC) \
                $(LAYOUT_TCL) scripts/check_handoff_liberty.tcl

$(HANDOFF_VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

check-handoff-liberty: $(HANDOFF_VIEW_SDC)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call liberty_check,$$corner,$(HANDOFF_DIR)/samoa_hpf_$$corner.lib) > $(CHECKS_DIR)/handoff_liberty_$$corner.log 2>&1 \
	        || status=1; \
	    $(TIMER_QUIET) $(CHECKS_DIR)/handoff_liberty_$$corner.log; \
	done; \
	exit $$status

# The SS model with one clock-to-output entry 10 ps too late
check-handoff-liberty-fails: $(HANDOFF_VIEW_SDC)
	@mkdir -p $(HANDOFF_CASES)
	awk -f tests/cases/handoff_liberty_bad.awk $(HANDOFF_DIR)/samoa_hpf_SS.lib > $(HANDOFF_CASES)/liberty_bad_SS.lib
	! cmp -s $(HANDOFF_DIR)/samoa_hpf_SS.lib $(HANDOFF_CASES)/liberty_bad_SS.lib
	$(call expect_miss,$(call liberty_check,SS,$(HANDOFF_CASES)/liberty_bad_SS.lib),\
	    $(HANDOFF_CASES)/liberty.log,MISS  nt_wr_valid +mclk +rising_edge +early +rise)

# One mode's SDC on the hand-off netlist with its parasitics. An object that
# the constraints name and the netlist lacks is only a warning of the timer,
# so the log is searched for it.
HANDOFF_SDC     ?= $(HANDOFF_DIR)/samoa_hpf_func.sdc
HANDOFF_SDC_LOG ?= $(CHECKS_DIR)/handoff_sdc.log

handoff-sdc:
	@mkdir -p $(dir $(HANDOFF_SDC_LOG))
	@status=0; \
	$(TIMING_ENV) CHECK_NETLIST=$(HANDOFF_DIR)/samoa_hpf.v CHECK_SPEF=$(HANDOFF_DIR)/samoa_hpf_SS.spef CHECK_SDC=$(HANDOFF_SDC) \
	    $(LAYOUT_TCL) scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_LOG) 2>&1 || status=1; \
	$(TIMER_QUIET) $(HANDOFF_SDC_LOG); \
	unmatched="$$(grep -E $(LAYOUT_UNMATCHED) $(HANDOFF_SDC_LOG))"; \
	if [ -n "$$unmatched" ]; then echo "$$unmatched" | sed 's/^/MISS  unmatched object: /'; status=1; fi; \
	grep -q '^SDC SESSION DONE' $(HANDOFF_SDC_LOG) || status=1; \
	if [ $$status -eq 0 ]; then echo "SDC CHECK PASSED: $(HANDOFF_SDC)"; else echo "SDC CHECK FAILED: $(HANDOFF_SDC)"; fi; \
	exit $$status

check-handoff-sdc:
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	    $(MAKE) --no-print-directory handoff-sdc HANDOFF_SDC=$(HANDOFF_DIR)/samoa_hpf_$$mode.sdc \
	        HANDOFF_SDC_LOG=$(CHECKS_DIR)/handoff_sdc_$$mode.log || status=1; \
	done; \
	exit $$status

# The functional constraints naming a port that the netlist lacks, and the
# shift-mode constraints without output delays
check-handoff-sdc-fails:
	@mkdir -p $(HANDOFF_CASES)
	sed -f tests/cases/handoff_sdc_bad.sed $(HANDOFF_DIR)/samoa_hpf_func.sdc > $(HANDOFF_CASES)/sdc_bad_func.sdc
	$(call expect_miss,$(MAKE) --no-print-directory handoff-sdc HANDOFF_SDC=$(HANDOFF_CASES)/sdc_bad_func.sdc \
	    HANDOFF_SDC_LOG=$(HANDOFF_CASES)/sdc_session.log,$(HANDOFF_CASES)/sdc.log,MISS  unmatched object: .*nt_wr_rdy)
	sed -f tests/cases/handoff_sdc_unconstrained_bad.sed $(HANDOFF_DIR)/samoa_hpf_shift.sdc > $(HANDOFF_CASES)/sdc_bad_shift.sdc
	$(call expect_miss,$(MAKE) --no-print-directory handoff-sdc HANDOFF_SDC=$(HANDOFF_CASES)/sdc_bad_shift.sdc \
	    HANDOFF_SDC_LOG=$(HANDOFF_CASES)/sdc_session_shift.log,$(HANDOFF_CASES)/sdc_shift.log,MISS  [0-9]+ unconstrained endpoints)

# ----------------------------------------------------------------------------
# Release 1.1: successor offers off, a functional ECO on release 1.0
# ----------------------------------------------------------------------------

# The change is kept as patches under eco/succ_off and applied to a copy of
# the RTL, the bench and design.json in the build folder, so that the frozen
# sources still build release 1.0. The layout is release 1.0's final
# database, patched by a script; its own synthesis is only the reference for
# the equivalence checks.

.PHONY: succ-off-source succ-off-synth succ-off-layout succ-off-signoff succ-off-targets succ-off-bench \
        succ-off-handoff succ-off-check-handoff succ-off-check-handoff-fails succ-off-bench-fails succ-off-release

SUCC_OFF_DIR     = build/succ_off
SUCC_OFF_SOURCE  = $(SUCC_OFF_DIR)/source
SUCC_OFF_DESIGN  = $(SUCC_OFF_SOURCE)/design.json
SUCC_OFF_FLOW    = $(SUCC_OFF_DIR)/flow
SUCC_OFF_WORK    = $(SUCC_OFF_DIR)/orfs
SUCC_OFF_RESULTS = $(SUCC_OFF_WORK)/results/asap7/samoa_hpf/succ_off
SUCC_OFF_REPORTS = $(SUCC_OFF_WORK)/reports/asap7/samoa_hpf/succ_off
SUCC_OFF_FINAL   = $(SUCC_OFF_FLOW)/final
SUCC_OFF_PATCHES = $(addprefix eco/succ_off/,rtl.patch model.patch bench.patch)
SUCC_OFF_STAMPS  = $(SUCC_OFF_DIR)/stamps
BENCH_FILES     := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) bench.files)

# Every make below runs on the patched copy
SUCC_OFF_MAKE    = $(MAKE) --no-print-directory DESIGN_JSON=$(SUCC_OFF_DESIGN) FLOW_BUILD=$(SUCC_OFF_FLOW) \
                   CHECKS_DIR=$(SUCC_OFF_DIR)/checks HANDOFF_DIR=$(SUCC_OFF_DIR)/handoff

$(SUCC_OFF_STAMPS)/source.sha256: $(SUCC_OFF_PATCHES) $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) FORCE
	$(content_stamp)

succ-off-source: $(SUCC_OFF_DESIGN)

$(SUCC_OFF_DESIGN): $(SUCC_OFF_STAMPS)/source.sha256
	rm -rf $(SUCC_OFF_SOURCE)
	mkdir -p $(SUCC_OFF_SOURCE)
	cp -r rtl tb design.json $(SUCC_OFF_SOURCE)/
	for patch in $(SUCC_OFF_PATCHES); do patch -s --fuzz=0 -d $(SUCC_OFF_SOURCE) -p1 < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb)/#"$(SUCC_OFF_SOURCE)/\1/#' $@

succ-off-synth: $(SUCC_OFF_DESIGN)
	$(SUCC_OFF_MAKE) synth

# The patch on release 1.0's final layout, then the flow's fill, final
# report and GDS merge in a flow variant of its own
# The final database has no rule of its own, because the checks below run
# with another FLOW_BUILD and must never lay out again. It is counted into
# the stamp beside the GDS that it comes with.
$(SUCC_OFF_STAMPS)/layout.sha256: $(FINAL_DIR)/samoa_hpf.gds eco/succ_off/layout_eco.tcl constraints/samoa_hpf_func.sdc FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(FINAL_DIR)/samoa_hpf.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

succ-off-layout: $(SUCC_OFF_FINAL)/samoa_hpf.gds

$(SUCC_OFF_FINAL)/samoa_hpf.gds: $(SUCC_OFF_STAMPS)/layout.sha256
	rm -rf $(SUCC_OFF_RESULTS) $(SUCC_OFF_REPORTS) $(SUCC_OFF_FINAL)
	mkdir -p $(SUCC_OFF_RESULTS) $(SUCC_OFF_REPORTS)
	cp $(ECO_RESULTS)/5_1_grt.sdc $(SUCC_OFF_RESULTS)/5_1_grt.sdc
	ECO_INPUT=$(FINAL_DIR)/samoa_hpf.odb ECO_OUTPUT=$(SUCC_OFF_RESULTS)/5_2_route.odb \
	    ECO_SDC=constraints/samoa_hpf_func.sdc ECO_SPEF=$(SUCC_OFF_REPORTS)/layout_eco.spef \
	    ECO_REPORT=$(SUCC_OFF_REPORTS)/layout_eco.rpt PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTING_LAYERS) \
	    $(LAYOUT_SESSION) eco/succ_off/layout_eco.tcl > $(SUCC_OFF_REPORTS)/layout_eco.log 2>&1 \
	    || (tail -20 $(SUCC_OFF_REPORTS)/layout_eco.log; exit 1)
	cat $(SUCC_OFF_REPORTS)/layout_eco.rpt
	$(LAYOUT_RUN) WORK_HOME=$(abspath $(SUCC_OFF_WORK)) FLOW_VARIANT=succ_off do-5_3_fillcell do-5_route do-5_route.sdc
	$(LAYOUT_RUN) WORK_HOME=$(abspath $(SUCC_OFF_WORK)) FLOW_VARIANT=succ_off do-finish do-gds
	mkdir -p $(SUCC_OFF_FINAL)
	$(foreach view,odb def v,cp $(SUCC_OFF_RESULTS)/6_final.$(view) $(SUCC_OFF_FINAL)/samoa_hpf.$(view);)
	cp $(SUCC_OFF_RESULTS)/6_final.gds $@
	sha256sum $(SUCC_OFF_FINAL)/samoa_hpf.def

# The whole sign-off of the ECO, then the own target checks on its layout
succ-off-signoff: succ-off-synth $(SUCC_OFF_FINAL)/samoa_hpf.gds
	@status=0; \
	$(SIGNOFF) run signoff/samoa_hpf_succ_off.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory succ-off-targets || status=1; \
	exit $$status

# Hold buffers are counted against release 1.0's placement.
succ-off-targets: $(SUCC_OFF_DESIGN)
	$(SUCC_OFF_MAKE) PLACED_DEF=$(PLACED_DEF) check-targets

# The ECO's part of the release run, after `make signoff` has built release 1.0
succ-off-release:
	@status=0; \
	$(MAKE) --no-print-directory succ-off-signoff || status=1; \
	$(MAKE) --no-print-directory succ-off-handoff || status=1; \
	$(MAKE) --no-print-directory succ-off-check-handoff || status=1; \
	$(MAKE) --no-print-directory succ-off-check-handoff-fails || status=1; \
	exit $$status

succ-off-bench: $(SUCC_OFF_DESIGN)
	$(SIGNOFF) run signoff/samoa_hpf_succ_off.toml --only lock,design,bench --out $(SUCC_OFF_DIR)/signoff_bench

succ-off-handoff: $(SUCC_OFF_FINAL)/samoa_hpf.gds
	$(SUCC_OFF_MAKE) handoff-views

succ-off-check-handoff: $(SUCC_OFF_DESIGN)
	$(SUCC_OFF_MAKE) check-handoff

succ-off-check-handoff-fails: $(SUCC_OFF_DESIGN)
	$(SUCC_OFF_MAKE) check-handoff-fails

# The bench and model patches without the RTL patch: the promotion run must
# see a successor requested while SUCC_THRESHOLD is zero.
SUCC_OFF_UNPATCHED = $(SUCC_OFF_DIR)/unpatched

succ-off-bench-fails:
	rm -rf $(SUCC_OFF_UNPATCHED)
	mkdir -p $(SUCC_OFF_UNPATCHED)
	cp -r rtl tb $(SUCC_OFF_UNPATCHED)/
	for patch in $(filter-out eco/succ_off/rtl.patch,$(SUCC_OFF_PATCHES)); do \
	    patch -s --fuzz=0 -d $(SUCC_OFF_UNPATCHED) -p1 < $$patch || exit 1; \
	done
	$(call sim_file_list,$(SUCC_OFF_UNPATCHED)/files.f,$(addprefix $(SUCC_OFF_UNPATCHED)/,$(RTL_FILES) $(BENCH_FILES)))
	$(call expect_miss,$(call SIM_RUN,$(SUCC_OFF_UNPATCHED)/files.f,samoa_hpf_tb,1) +test=promotion,\
	    $(SUCC_OFF_UNPATCHED)/sim.log,successor offered while SUCC_THRESHOLD was zero)

# ----------------------------------------------------------------------------
# Speed grade M1100: mclk at 1.1 GHz, a new layout of release 1.1's function
# ----------------------------------------------------------------------------

# The grade's design.json, functional constraints, flow settings and any RTL
# patch of its own live in grades/m1100. They apply to a copy of the sources
# in build/m1100/source: the frozen RTL and bench, then release 1.1's patches,
# then the grade's own. The layout is built by the rules above with the
# grade's settings, from synthesis on.

.PHONY: m1100-source m1100-synth m1100-place m1100-layout m1100-signoff m1100-targets m1100-bench m1100-handoff \
        m1100-check-handoff m1100-check-handoff-fails m1100-release m1100-bounds m1100-bounds-fails \
        m1100-footprint m1100-footprint-fails m1100-picture m1100-equiv m1100-pins m1100-second-pops

M1100_GRADE   = grades/m1100
M1100_DIR     = build/m1100
M1100_SOURCE  = $(M1100_DIR)/source
M1100_DESIGN  = $(M1100_SOURCE)/design.json
M1100_FLOW    = $(M1100_DIR)/flow
M1100_SDC_DIR = $(M1100_SOURCE)/constraints
M1100_STAMPS  = $(M1100_DIR)/stamps
M1100_PATCHES = $(sort $(wildcard $(M1100_GRADE)/*.patch))

# Every make below runs on the grade's copy, with its settings. Hold is
# repaired at the fast corner after the tree, then on the routed layout for
# the flow's constraints (both modes) and for shift mode, each in a session
# of that corner alone.
M1100_MAKE    = $(MAKE) --no-print-directory DESIGN_JSON=$(M1100_DESIGN) FLOW_BUILD=$(M1100_FLOW) \
                CHECKS_DIR=$(M1100_DIR)/checks HANDOFF_DIR=$(M1100_DIR)/handoff \
                FLOW_CONFIG=$(M1100_GRADE)/config.mk FLOW_INPUTS=$(M1100_GRADE)/pins.tcl \
                SDC_DIR=$(M1100_SDC_DIR) HOLD_FAST=1 ECO_CORNER=fast ECO_CLOCK_BALANCE=1 \
                ECO_SDCS="$(M1100_FLOW)/samoa_hpf_flow.sdc $(M1100_SDC_DIR)/samoa_hpf_shift.sdc"

# The frozen sources, named from the frozen design.json, so that the stamp
# reads the same in the makes that run on the copy
M1100_INPUTS := $(shell $(PYTHON) scripts/design_files.py design.json files) \
                $(shell $(PYTHON) scripts/design_files.py design.json bench.files)

$(M1100_STAMPS)/source.sha256: $(SUCC_OFF_PATCHES) $(M1100_PATCHES) $(M1100_GRADE)/design.json \
        $(M1100_GRADE)/samoa_hpf_func.sdc constraints/samoa_hpf_shift.sdc $(M1100_INPUTS) FORCE
	$(content_stamp)

m1100-source: $(M1100_DESIGN)

# The shift-mode constraints name no mclk figure and are release 1.0's.
$(M1100_DESIGN): $(M1100_STAMPS)/source.sha256
	rm -rf $(M1100_SOURCE)
	mkdir -p $(M1100_SDC_DIR)
	cp -r rtl tb $(M1100_SOURCE)/
	for patch in $(SUCC_OFF_PATCHES) $(M1100_PATCHES); do patch -s --fuzz=0 -d $(M1100_SOURCE) -p1 < $$patch || exit 1; done
	cp $(M1100_GRADE)/samoa_hpf_func.sdc constraints/samoa_hpf_shift.sdc $(M1100_SDC_DIR)/
	sed -E 's#"(rtl|tb|constraints)/#"$(M1100_SOURCE)/\1/#' $(M1100_GRADE)/design.json > $@

m1100-synth: $(M1100_DESIGN)
	$(M1100_MAKE) synth

m1100-place: $(M1100_DESIGN)
	$(M1100_MAKE) place

m1100-equiv: $(M1100_DESIGN)
	$(M1100_MAKE) equiv

m1100-layout: $(M1100_DESIGN)
	$(M1100_MAKE) gds

# The whole sign-off of the grade, then the own target checks on its layout.
# The frozen footprint is read from release 1.0's final layout, which is
# built first.
m1100-signoff: $(FINAL_DIR)/samoa_hpf.gds $(M1100_DESIGN)
	@status=0; \
	$(M1100_MAKE) gds || status=1; \
	$(SIGNOFF) run signoff/samoa_hpf_m1100.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory m1100-targets || status=1; \
	exit $$status

m1100-targets: $(M1100_DESIGN)
	$(M1100_MAKE) check-targets

# The locked bench on the grade's copy, mclk at 0.909 ns
m1100-bench: $(M1100_DESIGN)
	$(SIGNOFF) run signoff/samoa_hpf_m1100.toml --only lock,design,bench --out $(M1100_DIR)/signoff_bench

# Each crossing bound into or out of mclk, and the mclk reset's, equals one
# period of the faster clock of the pair.
m1100-bounds: $(M1100_DESIGN)
	tclsh scripts/check_crossing_bounds.tcl $(M1100_SDC_DIR)/samoa_hpf_func.sdc

# The grade's constraints with the mclk to hclk bound written as 1,000 ps
m1100-bounds-fails:
	@mkdir -p $(M1100_DIR)/checks/cases
	sed -f tests/cases/crossing_bound_bad.sed $(M1100_GRADE)/samoa_hpf_func.sdc > $(M1100_DIR)/checks/cases/crossing_bound_bad.sdc
	! cmp -s $(M1100_GRADE)/samoa_hpf_func.sdc $(M1100_DIR)/checks/cases/crossing_bound_bad.sdc
	$(call expect_miss,tclsh scripts/check_crossing_bounds.tcl $(M1100_DIR)/checks/cases/crossing_bound_bad.sdc,\
	    $(M1100_DIR)/checks/cases/crossing_bounds.log,MISS  mclk to hclk bound 1000 ps)

m1100-handoff: $(M1100_DESIGN)
	$(M1100_MAKE) handoff

m1100-check-handoff: $(M1100_DESIGN)
	@status=0; \
	$(M1100_MAKE) check-handoff || status=1; \
	$(MAKE) --no-print-directory m1100-footprint || status=1; \
	exit $$status

m1100-check-handoff-fails: $(M1100_DESIGN)
	$(M1100_MAKE) check-handoff-fails
	$(MAKE) --no-print-directory m1100-footprint-fails

# The grade's abstract against release 1.0's final layout: the same pins, on
# the same layers and shapes, and the same outline
M1100_FOOTPRINT = $(PYTHON) scripts/check_footprint --def $(FINAL_DIR)/samoa_hpf.def

m1100-footprint:
	$(M1100_FOOTPRINT) --lef $(M1100_DIR)/handoff/samoa_hpf.lef

# The abstract with the pin mclk moved by one track
m1100-footprint-fails:
	@mkdir -p $(M1100_DIR)/checks/handoff_cases
	sed -f tests/cases/footprint_bad.sed $(M1100_DIR)/handoff/samoa_hpf.lef > $(M1100_DIR)/checks/handoff_cases/footprint_bad.lef
	$(call expect_miss,$(M1100_FOOTPRINT) --lef $(M1100_DIR)/checks/handoff_cases/footprint_bad.lef,\
	    $(M1100_DIR)/checks/handoff_cases/footprint.log,MISS  pin mclk)

# How often the ordering unit pops two host events in one mclk cycle, in
# every run of the bench list with mclk at 0.909 ns, where the count must be
# zero, and in the workload run at 1.111 ns, release 1.1's period, where it
# must not (verification document, section 8.6). The probe is bound into the
# grade's copy of the RTL.
M1100_PROBE_DIR = $(M1100_DIR)/checks/second_pops

# $(call second_pops,PLUSARGS,PERIOD,LOG): the run's count, or fail
define second_pops
$(call SIM_RUN,$(M1100_PROBE_DIR)/files.f,samoa_hpf_tb,1) $(1) +period_ns=$(2) > $(3) 2>&1 \
    && grep -qx 'BENCH PASS' $(3) && sed -n 's/^SECOND POP PROBE: [0-9]* pops, \([0-9]*\) with a second event$$/\1/p' $(3) | grep .
endef

m1100-second-pops: $(M1100_DESIGN)
	@mkdir -p $(M1100_PROBE_DIR)
	@{ printf '%s\n' $(foreach model,$(CELL_MODELS),'$(SIM_LIBRARY) $(model)'); \
	   $(PYTHON) scripts/design_files.py $(M1100_DESIGN) files; $(PYTHON) scripts/design_files.py $(M1100_DESIGN) bench.files; \
	   echo tests/mutants/hpf_second_pop_probe.sv; } > $(M1100_PROBE_DIR)/files.f
	@$(PYTHON) scripts/design_files.py $(M1100_DESIGN) bench.plusargs > $(M1100_PROBE_DIR)/runs.txt
	@failed=""; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    count=$$($(call second_pops,$$plusargs,0.909,$(M1100_PROBE_DIR)/$$name.log)); \
	    echo "$$name at 0.909 ns: $${count:-no count} second pops"; \
	    test "$$count" = 0 || failed="$$failed $$name"; \
	done < $(M1100_PROBE_DIR)/runs.txt; \
	count=$$($(call second_pops,+test=workload,1.111,$(M1100_PROBE_DIR)/workload_1111.log)); \
	echo "test=workload at 1.111 ns: $${count:-no count} second pops"; \
	test -n "$$count" && test "$$count" -gt 0 || failed="$$failed workload_at_1.111"; \
	if [ -n "$$failed" ]; then echo "SECOND POP COUNTS FAILED:$$failed"; exit 1; fi; \
	echo "SECOND POP COUNTS PASSED"

# The grade's pin placement, written again from release 1.0's final DEF. The
# place_pin commands must come out as committed; the header names the DEF
# that the committed file was written from (run r33), so it is left out.
m1100-pins: $(FINAL_DIR)/samoa_hpf.gds
	$(PYTHON) scripts/pins_from_def $(FINAL_DIR)/samoa_hpf.def --name "release 1.0" -o $(M1100_DIR)/pins.tcl
	grep -v '^#' $(M1100_DIR)/pins.tcl > $(M1100_DIR)/pins_body.tcl
	grep -v '^#' $(M1100_GRADE)/pins.tcl | cmp - $(M1100_DIR)/pins_body.tcl && echo "PIN PLACEMENT IS RELEASE 1.0'S"

m1100-picture: $(M1100_DESIGN)
	$(M1100_MAKE) picture PICTURE_FILE=runs/m1100_layout.png

# The grade's part of the release run, after `make signoff` has built release
# 1.0 and `make succ-off-release` release 1.1
m1100-release:
	@status=0; \
	$(MAKE) --no-print-directory m1100-signoff || status=1; \
	$(MAKE) --no-print-directory m1100-bounds m1100-bounds-fails m1100-pins m1100-second-pops || status=1; \
	$(MAKE) --no-print-directory m1100-handoff || status=1; \
	$(MAKE) --no-print-directory m1100-check-handoff || status=1; \
	$(MAKE) --no-print-directory m1100-check-handoff-fails || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.3: layout revision B, release 1.1's function with spare cells
# ----------------------------------------------------------------------------

# Revision B is a new 900 MHz layout of release 1.1's function, built by the
# rules above from a copy of the sources with release 1.1's patches. Its
# settings in layouts/revb add spare cell groups after global placement and
# take the grade's one-corner sessions.

.PHONY: revb-source revb-synth revb-place revb-layout revb-signoff revb-targets revb-bench revb-handoff \
        revb-check-handoff revb-check-handoff-fails revb-release revb-pins revb-spare-sites revb-picture revb-equiv

REVB_LAYOUT  = layouts/revb
REVB_DIR     = build/revb
REVB_SOURCE  = $(REVB_DIR)/source
REVB_DESIGN  = $(REVB_SOURCE)/design.json
REVB_FLOW    = $(REVB_DIR)/flow
REVB_STAMPS  = $(REVB_DIR)/stamps

REVB_MAKE    = $(MAKE) --no-print-directory DESIGN_JSON=$(REVB_DESIGN) FLOW_BUILD=$(REVB_FLOW) \
               CHECKS_DIR=$(REVB_DIR)/checks HANDOFF_DIR=$(REVB_DIR)/handoff \
               FLOW_CONFIG=$(REVB_LAYOUT)/config.mk FLOW_INPUTS="$(REVB_LAYOUT)/pins.tcl $(REVB_LAYOUT)/spare_sites.tcl flow/spares.tcl" \
               CTS_INPUTS=flow/spares_fix.tcl HOLD_FAST=1 ECO_CORNER=fast \
               ECO_SDCS="$(REVB_FLOW)/samoa_hpf_flow.sdc constraints/samoa_hpf_shift.sdc"

$(REVB_STAMPS)/source.sha256: $(SUCC_OFF_PATCHES) design.json $(M1100_INPUTS) FORCE
	$(content_stamp)

revb-source: $(REVB_DESIGN)

$(REVB_DESIGN): $(REVB_STAMPS)/source.sha256
	rm -rf $(REVB_SOURCE)
	mkdir -p $(REVB_SOURCE)
	cp -r rtl tb $(REVB_SOURCE)/
	for patch in $(SUCC_OFF_PATCHES); do patch -s --fuzz=0 -d $(REVB_SOURCE) -p1 < $$patch || exit 1; done
	sed -E -e 's#"(rtl|tb)/#"$(REVB_SOURCE)/\1/#' -e 's#"flow/config.mk"#"$(REVB_LAYOUT)/config.mk"#' design.json > $@

revb-synth: $(REVB_DESIGN)
	$(REVB_MAKE) synth

revb-place: $(REVB_DESIGN)
	$(REVB_MAKE) place

revb-equiv: $(REVB_DESIGN)
	$(REVB_MAKE) equiv

revb-layout: $(REVB_DESIGN)
	$(REVB_MAKE) gds

# The whole sign-off of revision B, then the own target checks on its
# layout. The frozen footprint is read from release 1.0's final layout,
# which `make gds` builds. It is not a prerequisite, so that a release run
# can sign off revision B beside release 1.0's own sign-off without a second
# make on release 1.0's stages.
REVB_NEEDS_RELEASE_1_0 = @test -s $(FINAL_DIR)/samoa_hpf.def || { echo "missing $(FINAL_DIR)/samoa_hpf.def: run make gds first"; exit 1; }

revb-signoff: $(REVB_DESIGN)
	$(REVB_NEEDS_RELEASE_1_0)
	@status=0; \
	$(REVB_MAKE) gds || status=1; \
	$(SIGNOFF) run signoff/samoa_hpf_revb.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory revb-targets || status=1; \
	exit $$status

revb-targets: $(REVB_DESIGN)
	$(REVB_MAKE) check-targets

revb-bench: $(REVB_DESIGN)
	$(SIGNOFF) run signoff/samoa_hpf_revb.toml --only lock,design,bench --out $(REVB_DIR)/signoff_bench

revb-handoff: $(REVB_DESIGN)
	$(REVB_MAKE) handoff

# The abstract's pins and outline against release 1.0's final layout
REVB_FOOTPRINT = $(PYTHON) scripts/check_footprint --def $(FINAL_DIR)/samoa_hpf.def

revb-check-handoff: $(REVB_DESIGN)
	@status=0; \
	$(REVB_MAKE) check-handoff || status=1; \
	$(REVB_FOOTPRINT) --lef $(REVB_DIR)/handoff/samoa_hpf.lef || status=1; \
	exit $$status

revb-check-handoff-fails: $(REVB_DESIGN)
	$(REVB_MAKE) check-handoff-fails
	@mkdir -p $(REVB_DIR)/checks/handoff_cases
	sed -f tests/cases/footprint_bad.sed $(REVB_DIR)/handoff/samoa_hpf.lef > $(REVB_DIR)/checks/handoff_cases/footprint_bad.lef
	$(call expect_miss,$(REVB_FOOTPRINT) --lef $(REVB_DIR)/checks/handoff_cases/footprint_bad.lef,\
	    $(REVB_DIR)/checks/handoff_cases/footprint.log,MISS  pin mclk)

# The pin placement, written again from release 1.0's final DEF. The
# place_pin commands must come out as committed; the header names the DEF
# that the committed file was written from (run r33), so it is left out.
revb-pins:
	$(REVB_NEEDS_RELEASE_1_0)
	@mkdir -p $(REVB_DIR)
	$(PYTHON) scripts/pins_from_def $(FINAL_DIR)/samoa_hpf.def --name "release 1.0" -o $(REVB_DIR)/pins.tcl
	grep -v '^#' $(REVB_DIR)/pins.tcl > $(REVB_DIR)/pins_body.tcl
	grep -v '^#' $(REVB_LAYOUT)/pins.tcl | cmp - $(REVB_DIR)/pins_body.tcl && echo "PIN PLACEMENT IS RELEASE 1.0'S"

# The spare sites, written again from release 1.0's final DEF of run r33,
# which the repaired layout of release 1.8 replaces. The sites follow where
# r33 placed the control units, so this target is outside the build and
# the release run, and runs at commit ea4d51d, where `make gds` builds r33.
revb-spare-sites:
	$(REVB_NEEDS_RELEASE_1_0)
	@mkdir -p $(REVB_DIR)
	$(PYTHON) scripts/spare_sites $(FINAL_DIR)/samoa_hpf.def --name "release 1.0" -o $(REVB_DIR)/spare_sites.tcl
	cmp $(REVB_DIR)/spare_sites.tcl $(REVB_LAYOUT)/spare_sites.tcl && echo "SPARE SITES ARE THE COMMITTED ONES"

revb-picture: $(REVB_DESIGN)
	$(REVB_MAKE) picture PICTURE_FILE=runs/revb_layout.png
	$(PYTHON) scripts/spare_map $(REVB_FLOW)/final/samoa_hpf.def $(addprefix --lef ,$(LAYOUT_LEFS)) -o runs/revb_spares.png

# Revision B's part of the release run. Its sign-off reads release 1.0's
# final layout, which `make signoff` builds.
revb-release:
	@status=0; \
	$(MAKE) --no-print-directory revb-signoff || status=1; \
	$(MAKE) --no-print-directory revb-pins revb-spares revb-spares-fails revb-chains revb-chains-fails || status=1; \
	$(MAKE) --no-print-directory revb-handoff || status=1; \
	$(MAKE) --no-print-directory revb-check-handoff || status=1; \
	$(MAKE) --no-print-directory revb-check-handoff-fails || status=1; \
	exit $$status

# Spare cell groups and scan chains of revision B's final layout and of the
# hot-offers-off change's. Point REVB_FINAL_DEF and THR_OFF_FINAL_DEF at
# another build to check its layout.
.PHONY: revb-spares revb-spares-fails revb-chains revb-chains-fails thr-off-spares thr-off-spares-fails spares-fails-ci

REVB_FINAL_DEF    ?= $(REVB_FLOW)/final/samoa_hpf.def
REVB_CASES         = $(REVB_DIR)/checks/cases
THR_OFF_FINAL_DEF ?= $(THR_OFF_DIR)/flow/final/samoa_hpf.def
THR_OFF_CASES      = $(THR_OFF_DIR)/checks/cases
SPARE_CHECK        = $(PYTHON) scripts/check_spares $(addprefix --lef ,$(LAYOUT_LEFS))
CHAIN_CHECK        = $(PYTHON) scripts/check_floorplan --chains-only --def

# $(call logged_check,COMMAND,LOG): the command's report, kept in LOG
define logged_check
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

revb-spares:
	$(call logged_check,$(SPARE_CHECK) $(REVB_FINAL_DEF),$(REVB_DIR)/checks/spares.log)

# The lookup channel's groups removed, and one spare NAND2 input taken off
# its tie net
revb-spares-fails:
	@mkdir -p $(REVB_CASES)
	$(PYTHON) tests/cases/spares_channel_bad.py $(REVB_FINAL_DEF) $(REVB_CASES)/spares_channel_bad.def
	$(call expect_miss,$(SPARE_CHECK) $(REVB_CASES)/spares_channel_bad.def,\
	    $(REVB_CASES)/spares_channel.log,MISS  row \S+ point \((4[6-9]|5[0-8])\.[0-9]+.{2}[0-9.]+\) lies [0-9.]+ um from)
	sed -f tests/cases/spares_untied_bad.sed $(REVB_FINAL_DEF) > $(REVB_CASES)/spares_untied_bad.def
	! cmp -s $(REVB_FINAL_DEF) $(REVB_CASES)/spares_untied_bad.def
	$(call expect_miss,$(SPARE_CHECK) $(REVB_CASES)/spares_untied_bad.def,\
	    $(REVB_CASES)/spares_untied.log,MISS  spare_[gc][0-9]{3}_nand2 input B on no net)

revb-chains:
	$(call logged_check,$(CHAIN_CHECK) $(REVB_FINAL_DEF),$(REVB_DIR)/checks/chains.log)

# One flop rewired out of its chain, which still runs from scan_in to scan_out
revb-chains-fails:
	@mkdir -p $(REVB_CASES)
	$(PYTHON) tests/cases/scan_chain_bad.py $(REVB_FINAL_DEF) $(REVB_CASES)/scan_chain_bad.def
	$(call expect_miss,$(CHAIN_CHECK) $(REVB_CASES)/scan_chain_bad.def,\
	    $(REVB_CASES)/scan_chain.log,MISS  every scan flop is in a chain)
	! grep -E '^MISS  chain' $(REVB_CASES)/scan_chain.log

thr-off-spares:
	$(call logged_check,$(SPARE_CHECK) $(THR_OFF_FINAL_DEF),$(THR_OFF_DIR)/checks/spares.log)

# Revision B's cases on the change's own layout
thr-off-spares-fails:
	$(MAKE) --no-print-directory revb-spares-fails REVB_FINAL_DEF=$(THR_OFF_FINAL_DEF) REVB_CASES=$(THR_OFF_CASES)

# The same cases on a small DEF written by tests/cases/spares_small.py, for
# CI, which lays out no revision B: it passes as written and fails with the
# channel's groups removed, with a spare input untied, and with a tied spare
# listed as used.
SPARES_CI = build/ci_cases/spares

spares-fails-ci:
	@mkdir -p $(SPARES_CI)
	$(PYTHON) tests/cases/spares_small.py > $(SPARES_CI)/small.def
	$(call logged_check,$(SPARE_CHECK) $(SPARES_CI)/small.def,$(SPARES_CI)/small.log)
	$(PYTHON) tests/cases/spares_channel_bad.py $(SPARES_CI)/small.def $(SPARES_CI)/channel_bad.def
	$(call expect_miss,$(SPARE_CHECK) $(SPARES_CI)/channel_bad.def,\
	    $(SPARES_CI)/channel.log,MISS  row \S+ point \((4[6-9]|5[0-8])\.[0-9]+.{2}[0-9.]+\) lies [0-9.]+ um from)
	sed -f tests/cases/spares_untied_bad.sed $(SPARES_CI)/small.def > $(SPARES_CI)/untied_bad.def
	$(call expect_miss,$(SPARE_CHECK) $(SPARES_CI)/untied_bad.def,\
	    $(SPARES_CI)/untied.log,MISS  spare_[gc][0-9]{3}_nand2 input B on no net)
	echo spare_c001_nand2 > $(SPARES_CI)/used_bad.txt
	$(call expect_miss,$(SPARE_CHECK) --used $(SPARES_CI)/used_bad.txt $(SPARES_CI)/small.def,\
	    $(SPARES_CI)/used.log,MISS  spare_c001_nand2 is listed as used but every input is still tied)

# ----------------------------------------------------------------------------
# Release 1.3: hot offers off, on revision B
# ----------------------------------------------------------------------------

# The change is kept as patches under eco/thr_off, applied after release
# 1.1's to a copy of the RTL, the bench and design.json in the build folder.
# The frozen sources still build release 1.0, and revision B's copy release
# 1.1's function.

.PHONY: thr-off-source thr-off-synth thr-off-bench thr-off-bench-fails

THR_OFF_DIR     = build/thr_off
THR_OFF_SOURCE  = $(THR_OFF_DIR)/source
THR_OFF_DESIGN  = $(THR_OFF_SOURCE)/design.json
THR_OFF_FLOW    = $(THR_OFF_DIR)/flow
THR_OFF_PATCHES = $(addprefix eco/thr_off/,rtl.patch model.patch bench.patch)
THR_OFF_STAMPS  = $(THR_OFF_DIR)/stamps

THR_OFF_MAKE    = $(MAKE) --no-print-directory DESIGN_JSON=$(THR_OFF_DESIGN) FLOW_BUILD=$(THR_OFF_FLOW) \
                  CHECKS_DIR=$(THR_OFF_DIR)/checks HANDOFF_DIR=$(THR_OFF_DIR)/handoff \
                  FLOW_CONFIG=$(REVB_LAYOUT)/config.mk FLOW_INPUTS="$(REVB_LAYOUT)/pins.tcl $(REVB_LAYOUT)/spare_sites.tcl flow/spares.tcl" \
                  CTS_INPUTS=flow/spares_fix.tcl HOLD_FAST=1 ECO_CORNER=fast \
                  ECO_SDCS="$(THR_OFF_FLOW)/samoa_hpf_flow.sdc constraints/samoa_hpf_shift.sdc"

$(THR_OFF_STAMPS)/source.sha256: $(SUCC_OFF_PATCHES) $(THR_OFF_PATCHES) design.json $(M1100_INPUTS) FORCE
	$(content_stamp)

thr-off-source: $(THR_OFF_DESIGN)

$(THR_OFF_DESIGN): $(THR_OFF_STAMPS)/source.sha256
	rm -rf $(THR_OFF_SOURCE)
	mkdir -p $(THR_OFF_SOURCE)
	cp -r rtl tb design.json $(THR_OFF_SOURCE)/
	for patch in $(SUCC_OFF_PATCHES) $(THR_OFF_PATCHES); do patch -s --fuzz=0 -d $(THR_OFF_SOURCE) -p1 < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb)/#"$(THR_OFF_SOURCE)/\1/#' $@

thr-off-synth: $(THR_OFF_DESIGN)
	$(THR_OFF_MAKE) synth

thr-off-bench: $(THR_OFF_DESIGN)
	$(SIGNOFF) run signoff/samoa_hpf_thr_off.toml --only lock,design,bench --out $(THR_OFF_DIR)/signoff_bench

# The model and bench patches on two wrong RTLs, each run through the
# promotion run. Without the RTL patch, a page is offered while THRESHOLD is
# zero. With the gate on the offer register alone, a miss at zero with the
# queue full is still refused and its count written to zero, so the page
# counted at zero is not offered on its next miss after the queue drained.
THR_OFF_UNPATCHED  = $(THR_OFF_DIR)/unpatched
THR_OFF_OFFER_ONLY = $(THR_OFF_DIR)/offer_only

# $(call thr_off_copy,FOLDER,RTL_PATCH): release 1.1's patches, then RTL_PATCH
# in place of the change's own, then its model and bench patches
define thr_off_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(SUCC_OFF_PATCHES) $(2) $(filter-out eco/thr_off/rtl.patch,$(THR_OFF_PATCHES)); do \
	    patch -s --fuzz=0 -d $(1) -p1 < $$patch || exit 1; \
	done
	$(call sim_file_list,$(1)/files.f,$(addprefix $(1)/,$(RTL_FILES) $(BENCH_FILES)))
endef

thr-off-bench-fails:
	$(call thr_off_copy,$(THR_OFF_UNPATCHED),)
	$(call expect_miss,$(call SIM_RUN,$(THR_OFF_UNPATCHED)/files.f,samoa_hpf_tb,1) +test=promotion,\
	    $(THR_OFF_UNPATCHED)/sim.log,offered while THRESHOLD was zero)
	$(call thr_off_copy,$(THR_OFF_OFFER_ONLY),tests/cases/thr_off_offer_only.patch)
	$(call expect_miss,$(call SIM_RUN,$(THR_OFF_OFFER_ONLY)/files.f,samoa_hpf_tb,1) +test=promotion,\
	    $(THR_OFF_OFFER_ONLY)/sim.log,count not kept at THRESHOLD zero)

# From release 1.8 the change is laid out anew in revision B's floorplan and
# flow, with spares of its own, because the RTL repair adds registers. The
# metal-only draw on revision B's spares (eco/thr_off/layout_eco.tcl) runs
# at commit ea4d51d.
.PHONY: thr-off-layout thr-off-signoff thr-off-targets thr-off-handoff thr-off-check-handoff \
        thr-off-check-handoff-fails thr-off-picture thr-off-release

THR_OFF_FINAL   = $(THR_OFF_FLOW)/final
REVB_FINAL      = $(REVB_FLOW)/final

thr-off-layout: $(THR_OFF_DESIGN)
	$(THR_OFF_MAKE) gds
	sha256sum $(THR_OFF_FINAL)/samoa_hpf.def

# The whole sign-off of the change, then the own target checks on its layout
thr-off-signoff: $(THR_OFF_DESIGN)
	@status=0; \
	$(THR_OFF_MAKE) gds || status=1; \
	$(SIGNOFF) run signoff/samoa_hpf_thr_off.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory thr-off-targets || status=1; \
	exit $$status

thr-off-targets: $(THR_OFF_DESIGN)
	$(THR_OFF_MAKE) check-targets

thr-off-handoff: $(THR_OFF_DESIGN)
	$(THR_OFF_MAKE) handoff-views

# The change's abstract against revision B's: the same pins and outline
THR_OFF_FOOTPRINT = $(PYTHON) scripts/check_footprint --def $(REVB_FINAL)/samoa_hpf.def

thr-off-check-handoff: $(THR_OFF_DESIGN)
	@status=0; \
	$(THR_OFF_MAKE) check-handoff || status=1; \
	$(THR_OFF_FOOTPRINT) --lef $(THR_OFF_DIR)/handoff/samoa_hpf.lef || status=1; \
	exit $$status

thr-off-check-handoff-fails: $(THR_OFF_DESIGN)
	$(THR_OFF_MAKE) check-handoff-fails
	@mkdir -p $(THR_OFF_DIR)/checks/handoff_cases
	sed -f tests/cases/footprint_bad.sed $(THR_OFF_DIR)/handoff/samoa_hpf.lef > $(THR_OFF_DIR)/checks/handoff_cases/footprint_bad.lef
	$(call expect_miss,$(THR_OFF_FOOTPRINT) --lef $(THR_OFF_DIR)/checks/handoff_cases/footprint_bad.lef,\
	    $(THR_OFF_DIR)/checks/handoff_cases/footprint.log,MISS  pin mclk)

thr-off-picture: $(THR_OFF_DESIGN)
	$(PYTHON) scripts/spare_map $(THR_OFF_FINAL)/samoa_hpf.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --scale 8 -o runs/thr_off_spares.png

# The change's part of the release run, after revision B's
thr-off-release:
	@status=0; \
	$(MAKE) --no-print-directory thr-off-signoff || status=1; \
	$(MAKE) --no-print-directory thr-off-bench-fails thr-off-spares thr-off-spares-fails || status=1; \
	$(MAKE) --no-print-directory thr-off-handoff || status=1; \
	$(MAKE) --no-print-directory thr-off-check-handoff || status=1; \
	$(MAKE) --no-print-directory thr-off-check-handoff-fails || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.4: derivative C, release 1.3's function on a smaller outline
# ----------------------------------------------------------------------------

# A new 900 MHz layout of the frozen RTL with release 1.1's and the hot-offers-
# off change's patches, on a die of at most 30,000 um2, with revision B's spare
# cell scheme and flow settings. Its settings, floorplan, pins and spare sites
# are in layouts/compact.
.PHONY: compact-source compact-synth compact-place compact-global-route compact-layout compact-signoff \
        compact-targets compact-bench compact-handoff compact-check-handoff compact-check-handoff-fails \
        compact-pins compact-pins-fails compact-picture compact-equiv compact-early compact-check-floorplan compact-layout-ci \
        compact-release

COMPACT_LAYOUT = layouts/compact
COMPACT_DIR    = build/compact
COMPACT_SOURCE = $(COMPACT_DIR)/source
COMPACT_DESIGN = $(COMPACT_SOURCE)/design.json
COMPACT_FLOW   = $(COMPACT_DIR)/flow
COMPACT_STAMPS = $(COMPACT_DIR)/stamps
COMPACT_FINAL  = $(COMPACT_FLOW)/final

COMPACT_MAKE   = $(MAKE) --no-print-directory DESIGN_JSON=$(COMPACT_DESIGN) FLOW_BUILD=$(COMPACT_FLOW) \
                 CHECKS_DIR=$(COMPACT_DIR)/checks HANDOFF_DIR=$(COMPACT_DIR)/handoff \
                 FLOW_CONFIG=$(COMPACT_LAYOUT)/config.mk \
                 FLOW_INPUTS="$(addprefix $(COMPACT_LAYOUT)/,floorplan.tcl pins.tcl spare_sites.tcl) flow/spares.tcl" \
                 CTS_INPUTS=flow/spares_fix.tcl HOLD_FAST=1 ECO_CORNER=fast \
                 ECO_SDCS="$(COMPACT_FLOW)/samoa_hpf_flow.sdc constraints/samoa_hpf_shift.sdc"

$(COMPACT_STAMPS)/source.sha256: $(SUCC_OFF_PATCHES) $(THR_OFF_PATCHES) design.json $(M1100_INPUTS) FORCE
	$(content_stamp)

compact-source: $(COMPACT_DESIGN)

$(COMPACT_DESIGN): $(COMPACT_STAMPS)/source.sha256
	rm -rf $(COMPACT_SOURCE)
	mkdir -p $(COMPACT_SOURCE)
	cp -r rtl tb design.json $(COMPACT_SOURCE)/
	for patch in $(SUCC_OFF_PATCHES) $(THR_OFF_PATCHES); do patch -s --fuzz=0 -d $(COMPACT_SOURCE) -p1 < $$patch || exit 1; done
	sed -i -E -e 's#"(rtl|tb)/#"$(COMPACT_SOURCE)/\1/#' -e 's#"flow/config.mk"#"$(COMPACT_LAYOUT)/config.mk"#' $@

compact-synth: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) synth

compact-place: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) place

compact-global-route: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) global-route

compact-equiv: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) equiv

compact-layout: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) gds

compact-check-floorplan: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) check-floorplan

# Through global placement, with the floorplan check and early sign-off, for CI
compact-layout-ci: compact-check-floorplan compact-early

compact-early: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) place
	$(SIGNOFF) run signoff/samoa_hpf_compact.toml --early $(COMPACT_FLOW)/orfs/results/asap7/samoa_hpf/base/3_3_place_gp.def \
	    --out $(COMPACT_DIR)/signoff_early

compact-signoff: $(COMPACT_DESIGN)
	$(REVB_NEEDS_RELEASE_1_0)
	@status=0; \
	$(COMPACT_MAKE) gds || status=1; \
	$(SIGNOFF) run signoff/samoa_hpf_compact.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory compact-targets || status=1; \
	exit $$status

compact-targets: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) check-targets

compact-bench: $(COMPACT_DESIGN)
	$(SIGNOFF) run signoff/samoa_hpf_compact.toml --only lock,design,bench --out $(COMPACT_DIR)/signoff_bench

compact-handoff: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) handoff

compact-check-handoff: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) check-handoff

compact-check-handoff-fails: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) check-handoff-fails

compact-picture: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) picture PICTURE_FILE=runs/compact_layout.png
	$(PYTHON) scripts/spare_map $(COMPACT_FINAL)/samoa_hpf.def $(addprefix --lef ,$(LAYOUT_LEFS)) -o runs/compact_spares.png

# Derivative C's pins, written again from release 1.0's final DEF. The
# committed files must come out the same, and the pin file must pass its check.
COMPACT_PINS      = $(PYTHON) scripts/pins_scaled $(FINAL_DIR)/samoa_hpf.def --name "release 1.0"
COMPACT_DIE       = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(COMPACT_LAYOUT)/config.mk))
COMPACT_PIN_CASES = $(COMPACT_DIR)/checks/pin_cases

compact-pins:
	$(REVB_NEEDS_RELEASE_1_0)
	@mkdir -p $(COMPACT_DIR)
	$(COMPACT_PINS) --die $(COMPACT_DIE) -o $(COMPACT_DIR)/pins.tcl --table $(COMPACT_DIR)/pins_table.rst
	cmp $(COMPACT_DIR)/pins.tcl $(COMPACT_LAYOUT)/pins.tcl && echo "PIN FILE IS THE COMMITTED ONE"
	cmp $(COMPACT_DIR)/pins_table.rst $(COMPACT_LAYOUT)/pins_table.rst && echo "PIN TABLE IS THE COMMITTED ONE"
	$(COMPACT_PINS) --die $(COMPACT_DIE) --check $(COMPACT_LAYOUT)/pins.tcl

# Eleven faults in a copy of the pin file, and a die whose west edge is too
# short for the data bus and the line-write pins after it
compact-pins-fails:
	$(REVB_NEEDS_RELEASE_1_0)
	@mkdir -p $(COMPACT_PIN_CASES)
	sed -f tests/cases/pins_scaled_bad.sed $(COMPACT_LAYOUT)/pins.tcl > $(COMPACT_PIN_CASES)/pins_bad.tcl
	! cmp -s $(COMPACT_LAYOUT)/pins.tcl $(COMPACT_PIN_CASES)/pins_bad.tcl
	$(call expect_miss,$(COMPACT_PINS) --die $(COMPACT_DIE) --check $(COMPACT_PIN_CASES)/pins_bad.tcl,\
	    $(COMPACT_PIN_CASES)/pins_bad.log,^12 misses)
	@for miss in 'header does not name' 'unparsed line' 'vd_hit\[0\] of the source is not placed' \
	             'apb_paddr\[0\] stands 1.8900 um from a die corner' 'far_rsp_data\[511\] .* not at the source' \
	             'host_ev_type .* outside its part' 'scan_clk is not the source.s M5 shape' \
	             'scan_en .* off the M5 tracks' 'test_mode is on no edge' 'miss_addr\[3\] and miss_addr\[2\] stand' \
	             'north edge.s order differs'; do \
	    grep -q -E "^MISS  .*$$miss" $(COMPACT_PIN_CASES)/pins_bad.log || { echo "no miss for $$miss"; exit 1; }; \
	done
	rm -f $(COMPACT_PIN_CASES)/pins_short.tcl
	$(call expect_miss,$(COMPACT_PINS) --die 151.902 106 -o $(COMPACT_PIN_CASES)/pins_short.tcl,\
	    $(COMPACT_PIN_CASES)/pins_short.log,MISS  the west edge cannot hold its pins)
	test ! -e $(COMPACT_PIN_CASES)/pins_short.tcl

# Spare cell groups and scan chains of the final layout. The bad channel case
# removes the groups of the lookup column's middle channel, between the
# second and third bank pairs.
.PHONY: compact-spares compact-spares-fails compact-chains compact-chains-fails

COMPACT_FINAL_DEF ?= $(COMPACT_FINAL)/samoa_hpf.def
COMPACT_CASES      = $(COMPACT_DIR)/checks/cases
COMPACT_CHANNEL    = 46.8 66.96 58.0 194.16

compact-spares:
	$(call logged_check,$(SPARE_CHECK) $(COMPACT_FINAL_DEF),$(COMPACT_DIR)/checks/spares.log)

compact-spares-fails:
	@mkdir -p $(COMPACT_CASES)
	$(PYTHON) tests/cases/spares_channel_bad.py --channel $(COMPACT_CHANNEL) $(COMPACT_FINAL_DEF) \
	    $(COMPACT_CASES)/spares_channel_bad.def
	$(call expect_miss,$(SPARE_CHECK) $(COMPACT_CASES)/spares_channel_bad.def,\
	    $(COMPACT_CASES)/spares_channel.log,MISS  row \S+ point \((4[6-9]|5[0-8])\.[0-9]+.{2}[0-9.]+\) lies [0-9.]+ um from)
	sed -f tests/cases/spares_untied_bad.sed $(COMPACT_FINAL_DEF) > $(COMPACT_CASES)/spares_untied_bad.def
	! cmp -s $(COMPACT_FINAL_DEF) $(COMPACT_CASES)/spares_untied_bad.def
	$(call expect_miss,$(SPARE_CHECK) $(COMPACT_CASES)/spares_untied_bad.def,\
	    $(COMPACT_CASES)/spares_untied.log,MISS  spare_[gc][0-9]{3}_nand2 input B on no net)

compact-chains:
	$(call logged_check,$(CHAIN_CHECK) $(COMPACT_FINAL_DEF),$(COMPACT_DIR)/checks/chains.log)

compact-chains-fails:
	@mkdir -p $(COMPACT_CASES)
	$(PYTHON) tests/cases/scan_chain_bad.py $(COMPACT_FINAL_DEF) $(COMPACT_CASES)/scan_chain_bad.def
	$(call expect_miss,$(CHAIN_CHECK) $(COMPACT_CASES)/scan_chain_bad.def,\
	    $(COMPACT_CASES)/scan_chain.log,MISS  every scan flop is in a chain)
	! grep -E '^MISS  chain' $(COMPACT_CASES)/scan_chain.log

# Derivative C's part of the release run, after the five released layouts
# are rebuilt
compact-release:
	@status=0; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	$(MAKE) --no-print-directory compact-pins compact-pins-fails compact-spares compact-spares-fails compact-chains compact-chains-fails || status=1; \
	$(MAKE) --no-print-directory band-fails-ci || status=1; \
	$(MAKE) --no-print-directory compact-handoff || status=1; \
	$(MAKE) --no-print-directory compact-check-handoff || status=1; \
	$(MAKE) --no-print-directory compact-check-handoff-fails || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Staging band crossing and area table
# ----------------------------------------------------------------------------

# Each east-west wire crosses a staging slice on M6 alone. The bound is
# release 1.0's worst cut on its own global route guides, counted the same
# way (slice 4, 397 nets on 473 free tracks).
BAND_CROSSING       = $(PYTHON) scripts/band_crossing --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
BAND_CROSSING_BOUND = 397
BAND_CASES          = build/ci_cases/band_crossing
COMPACT_RESULTS     = $(COMPACT_FLOW)/orfs/results/asap7/samoa_hpf/base
AREA_TABLE          = $(PYTHON) scripts/area_table $(addprefix --lef ,$(LAYOUT_LEFS))

.PHONY: band-crossing band-crossing-fails band-crossing-fails-ci compact-band-crossing compact-area-table

# Release 1.0's routed wires, a report without a bound
band-crossing:
	$(REVB_NEEDS_RELEASE_1_0)
	$(call logged_check,$(BAND_CROSSING) $(FINAL_DIR)/samoa_hpf.def,$(CHECKS_DIR)/band_crossing.log)

# The same with a bound one below its worst cut
band-crossing-fails:
	$(REVB_NEEDS_RELEASE_1_0)
	$(call expect_miss,$(BAND_CROSSING) --bound 401 $(FINAL_DIR)/samoa_hpf.def,\
	    $(CHECKS_DIR)/cases/band_crossing_bound.log,MISS  worst cut of 402 nets \(slice 4\) is over the bound of 401)

# A small DEF and guide from tests/cases/band_crossing_small.py with 13
# crossings among wiring that must not count: both pass at a bound of 13 and
# fail at 12.
band-crossing-fails-ci:
	@mkdir -p $(BAND_CASES)
	$(PYTHON) tests/cases/band_crossing_small.py $(BAND_CASES)/small.def $(BAND_CASES)/small.guide
	$(call logged_check,$(BAND_CROSSING) --slices 1 --bound 13 $(BAND_CASES)/small.def,$(BAND_CASES)/wires.log)
	$(call logged_check,$(BAND_CROSSING) --slices 1 --bound 13 --guide $(BAND_CASES)/small.guide $(BAND_CASES)/small.def,\
	    $(BAND_CASES)/guide.log)
	$(call expect_miss,$(BAND_CROSSING) --slices 1 --bound 12 $(BAND_CASES)/small.def,\
	    $(BAND_CASES)/wires_bound.log,MISS  worst cut of 13 nets \(slice 0\) is over the bound of 12)
	$(call expect_miss,$(BAND_CROSSING) --slices 1 --bound 12 --guide $(BAND_CASES)/small.guide $(BAND_CASES)/small.def,\
	    $(BAND_CASES)/guide_bound.log,MISS  worst cut of 13 nets \(slice 0\) is over the bound of 12)

# Derivative C at global routing, from the guides beside its placement
compact-band-crossing:
	$(call logged_check,$(BAND_CROSSING) --bound $(BAND_CROSSING_BOUND) --guide $(COMPACT_RESULTS)/route.guide \
	    $(COMPACT_RESULTS)/3_3_place_gp.def,$(COMPACT_DIR)/checks/band_crossing.log)

# The committed area table of derivative C's settings with revision B's
# cells. It takes the band's crossing also when that is over its bound, but
# never an older report.
compact-area-table:
	rm -f $(COMPACT_DIR)/checks/band_crossing.log
	-$(MAKE) --no-print-directory compact-band-crossing
	$(AREA_TABLE) $(COMPACT_LAYOUT)/config.mk --cells $(REVB_FINAL_DEF) \
	    --band-crossing $(COMPACT_DIR)/checks/band_crossing.log --title "Area table of derivative C" \
	    -o $(COMPACT_LAYOUT)/area_table.rst

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

# Demand over free tracks per gcell from the global route's guides. It is a
# report and judges nothing.
CONGESTION_MAP  ?= $(FLOW_REPORTS)/congestion_map.png
CONGESTION_TEXT ?= $(FLOW_REPORTS)/congestion_map.txt

.PHONY: congestion-map congestion-map-fails compact-congestion-map

congestion-map:
	$(PYTHON) scripts/congestion_map --guide $(FLOW_RESULTS)/route.guide --def $(PLACED_DEF) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --layer M6 \
	    --log $(FLOW_LOGS)/5_1_grt.log --log-line $(LAYOUT_TIGHTEST) \
	    -o $(CONGESTION_MAP) --summary $(CONGESTION_TEXT)

congestion-map-fails:
	@mkdir -p $(CHECKS_DIR)/cases
	printf 'net\n(\n0 0 570 1140 M3\n)\n' > $(CHECKS_DIR)/cases/congestion.guide
	$(call expect_miss,$(PYTHON) scripts/congestion_map --guide $(CHECKS_DIR)/cases/missing.guide \
	    --def tests/cases/floorplan_bad.def -o $(CHECKS_DIR)/cases/congestion.png,$(CHECKS_DIR)/cases/congestion_missing.log,cannot read guide file)
	$(call expect_miss,$(PYTHON) scripts/congestion_map --guide /dev/null \
	    --def tests/cases/floorplan_bad.def -o $(CHECKS_DIR)/cases/congestion.png,$(CHECKS_DIR)/cases/congestion_empty.log,no guide boxes)
	$(call expect_miss,$(PYTHON) scripts/congestion_map --guide $(CHECKS_DIR)/cases/congestion.guide \
	    --def tests/cases/floorplan_bad.def -o $(CHECKS_DIR)/cases/congestion.png,$(CHECKS_DIR)/cases/congestion_tracks.log,no TRACKS)

compact-congestion-map: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) congestion-map

# ----------------------------------------------------------------------------
# Release 1.5: derivative C-LP, derivative C at less workload power
# ----------------------------------------------------------------------------

# Derivative C's function, outline, pins and floorplan, with C-LP's own RTL
# patches after release 1.1's and the hot-offers-off change's. Its settings
# and patches are in layouts/lp.
.PHONY: lp-source lp-synth lp-place lp-global-route lp-layout lp-signoff lp-targets lp-bench lp-handoff \
        lp-check-handoff lp-check-handoff-fails lp-picture lp-equiv lp-early lp-check-floorplan lp-layout-ci \
        lp-baseline lp-mutants lp-spares lp-spares-fails lp-chains lp-chains-fails lp-release lp-cost-table

LP_LAYOUT  = layouts/lp
LP_DIR    ?= build/lp
LP_SOURCE  = $(LP_DIR)/source
LP_DESIGN  = $(LP_SOURCE)/design.json
LP_FLOW    = $(LP_DIR)/flow
LP_STAMPS  = $(LP_DIR)/stamps
LP_FINAL   = $(LP_FLOW)/final
LP_PATCHES = $(addprefix $(LP_LAYOUT)/,rtl_clock_gates.patch rtl_scrub.patch)

LP_MAKE    = $(MAKE) --no-print-directory DESIGN_JSON=$(LP_DESIGN) FLOW_BUILD=$(LP_FLOW) \
             CHECKS_DIR=$(LP_DIR)/checks HANDOFF_DIR=$(LP_DIR)/handoff \
             FLOW_CONFIG=$(LP_LAYOUT)/config.mk \
             FLOW_INPUTS="$(addprefix $(COMPACT_LAYOUT)/,floorplan.tcl pins.tcl spare_sites.tcl) flow/spares.tcl" \
             CTS_INPUTS=flow/spares_fix.tcl HOLD_FAST=1 ECO_CORNER=fast ECO_CLOCK_BALANCE=1 \
             ECO_SDCS="$(LP_FLOW)/samoa_hpf_flow.sdc constraints/samoa_hpf_shift.sdc"

LP_NEEDS_COMPACT = @test -s $(COMPACT_FINAL)/samoa_hpf.def || { echo "missing $(COMPACT_FINAL)/samoa_hpf.def: run make compact-layout first"; exit 1; }

$(LP_STAMPS)/source.sha256: $(SUCC_OFF_PATCHES) $(THR_OFF_PATCHES) $(LP_PATCHES) design.json $(M1100_INPUTS) FORCE
	$(content_stamp)

lp-source: $(LP_DESIGN)

$(LP_DESIGN): $(LP_STAMPS)/source.sha256
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r rtl tb design.json $(LP_SOURCE)/
	for patch in $(SUCC_OFF_PATCHES) $(THR_OFF_PATCHES) $(LP_PATCHES); do patch -s --fuzz=0 -d $(LP_SOURCE) -p1 < $$patch || exit 1; done
	sed -i -E -e 's#"(rtl|tb)/#"$(LP_SOURCE)/\1/#' -e 's#"flow/config.mk"#"$(LP_LAYOUT)/config.mk"#' $@

lp-synth: $(LP_DESIGN)
	$(LP_MAKE) synth

lp-place: $(LP_DESIGN)
	$(LP_MAKE) place

lp-global-route: $(LP_DESIGN)
	$(LP_MAKE) global-route

lp-equiv: $(LP_DESIGN)
	$(LP_MAKE) equiv

lp-layout: $(LP_DESIGN)
	$(LP_MAKE) gds

lp-check-floorplan: $(LP_DESIGN)
	$(LP_MAKE) check-floorplan

# Through global placement, with the floorplan check and early sign-off, for CI
lp-layout-ci: lp-check-floorplan lp-early

lp-early: $(LP_DESIGN)
	$(LP_MAKE) place
	$(SIGNOFF) run signoff/samoa_hpf_lp.toml --early $(LP_FLOW)/orfs/results/asap7/samoa_hpf/base/3_3_place_gp.def \
	    --out $(LP_DIR)/signoff_early

lp-signoff: $(LP_DESIGN)
	$(LP_NEEDS_COMPACT)
	@status=0; \
	$(LP_MAKE) gds || status=1; \
	$(SIGNOFF) run signoff/samoa_hpf_lp.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-targets || status=1; \
	exit $$status

lp-targets: $(LP_DESIGN)
	$(LP_MAKE) check-targets

lp-bench: $(LP_DESIGN)
	$(SIGNOFF) run signoff/samoa_hpf_lp.toml --only lock,design,bench --out $(LP_DIR)/signoff_bench

# The mutation bars on the sources with the patches given (default: all of
# C-LP's). A release run allows no --only, and the configuration names no
# extra bench, so this run counts the locked bench alone, as a release does.
LP_MUTANT_PATCHES ?= $(LP_PATCHES)
LP_MUTANT_DIR      = $(LP_DIR)/mutants_$(subst .patch,,$(notdir $(lastword $(LP_MUTANT_PATCHES))))

lp-mutants:
	rm -rf $(LP_MUTANT_DIR)/source
	mkdir -p $(LP_MUTANT_DIR)/source
	cp -r rtl tb design.json $(LP_MUTANT_DIR)/source/
	for patch in $(SUCC_OFF_PATCHES) $(THR_OFF_PATCHES) $(LP_MUTANT_PATCHES); do \
	    patch -s --fuzz=0 -d $(LP_MUTANT_DIR)/source -p1 < $$patch || exit 1; done
	sed -i -E -e 's#"(rtl|tb)/#"$(LP_MUTANT_DIR)/source/\1/#' $(LP_MUTANT_DIR)/source/design.json
	$(SIGNOFF) run signoff/samoa_hpf_lp.toml -D source=$(LP_MUTANT_DIR)/source --only lock,design,bench,mutants \
	    -j $(THREADS) --out $(LP_MUTANT_DIR)/signoff

# Derivative C's released layout under C-LP's limits: the power baseline and
# the figures that C-LP is compared with. Derivative C was signed off whole in
# release 1.4, so the checks that give the goals and the cost table's figures
# are run, and they must fail on the power goal alone.
LP_BASELINE_CHECKS = design,bench,size,placement,routing,slack,power,ir,goals

lp-baseline:
	$(LP_NEEDS_COMPACT)
	@mkdir -p $(LP_DIR)
	$(call expect_miss,$(SIGNOFF) run signoff/samoa_hpf_lp_baseline.toml --only $(LP_BASELINE_CHECKS) -j $(THREADS) \
	    --out $(LP_DIR)/signoff_baseline,$(LP_DIR)/baseline.log,fail power_mw: [0-9.]+ \(at most 82.8\))
	grep -E '^SIGNOFF FAIL .*failed: goals;' $(LP_DIR)/baseline.log
	! grep -E '^(FAIL|ERROR) ' $(LP_DIR)/baseline.log | grep -v -E '^FAIL +goals '
	! grep -E '^ +(error|fail) ' $(LP_DIR)/baseline.log | grep -v -E 'fail power_mw'

# ----------------------------------------------------------------------------
# C-LP scrub passes: the hotness unit against derivative C's
# ----------------------------------------------------------------------------

# A copy of the sources with release 1.1's and the hot-offers-off change's
# patches and C-LP's scrub patch alone. The hotness unit of that copy and of
# derivative C's copy run the same directed and random cases, and every
# output must change in the same cycle to the same value.
.PHONY: lp-scrub-source lp-scrub-test lp-scrub-test-fails

LP_SCRUB_DIR     = build/lp_scrub
LP_SCRUB_SOURCE  = $(LP_SCRUB_DIR)/source
LP_SCRUB_DESIGN  = $(LP_SCRUB_SOURCE)/design.json
LP_SCRUB_STAMPS  = $(LP_SCRUB_DIR)/stamps
LP_SCRUB_PATCHES = $(SUCC_OFF_PATCHES) $(THR_OFF_PATCHES) layouts/lp/rtl_scrub.patch
LP_SCRUB_UNIT    = hpf_pkg.sv hpf_clock_gate.sv hpf_sram_256x128.sv hpf_hotness.sv
LP_SCRUB_TB      = tests/lp/hpf_hotness_trace_tb.sv
LP_SCRUB_CASES   = starved_40 starved_255 chase trickle oldest sweep random
LP_SCRUB_BAD     = hold bypass bookkeeping

$(LP_SCRUB_STAMPS)/source.sha256: $(LP_SCRUB_PATCHES) design.json $(RTL_FILES) $(BENCH_FILES) FORCE
	$(content_stamp)

lp-scrub-source: $(LP_SCRUB_DESIGN)

$(LP_SCRUB_DESIGN): $(LP_SCRUB_STAMPS)/source.sha256
	rm -rf $(LP_SCRUB_SOURCE)
	mkdir -p $(LP_SCRUB_SOURCE)
	cp -r rtl tb design.json $(LP_SCRUB_SOURCE)/
	for patch in $(LP_SCRUB_PATCHES); do patch -s --fuzz=0 -d $(LP_SCRUB_SOURCE) -p1 < $$patch || exit 1; done
	sed -i -E -e 's#"(rtl|tb)/#"$(LP_SCRUB_SOURCE)/\1/#' $@

# $(call lp_scrub_lists,FOLDER,RTL): file lists of derivative C's unit and of
# the unit in RTL
define lp_scrub_lists
	$(call sim_file_list,$(1)/ref.f,$(MACRO_MODELS) $(addprefix $(COMPACT_SOURCE)/rtl/,$(LP_SCRUB_UNIT)) $(LP_SCRUB_TB))
	$(call sim_file_list,$(1)/new.f,$(MACRO_MODELS) $(addprefix $(2)/,$(LP_SCRUB_UNIT)) $(LP_SCRUB_TB))
endef

# $(call lp_scrub_compare,FOLDER): every case on both lists of the folder
lp_scrub_compare = REF_SIM='$(call SIM_RUN,$(1)/ref.f,hpf_hotness_trace_tb,1)' \
                   NEW_SIM='$(call SIM_RUN,$(1)/new.f,hpf_hotness_trace_tb,1)' \
                   sh tests/lp/hpf_hotness_trace.sh $(1) $(LP_SCRUB_CASES)

lp-scrub-test: $(COMPACT_DESIGN) $(LP_SCRUB_DESIGN)
	rm -rf $(LP_SCRUB_DIR)/trace
	$(call lp_scrub_lists,$(LP_SCRUB_DIR)/trace,$(LP_SCRUB_SOURCE)/rtl)
	$(call logged_check,$(call lp_scrub_compare,$(LP_SCRUB_DIR)/trace),$(LP_SCRUB_DIR)/trace/compare.log)

# Three wrong ways to skip, each on the patched copy. A refresh spacing of
# nine epochs lets a stamp reach sixteen epochs and wrap, so that a page
# left alone comes back undecayed and is offered at its first miss. The
# bypass taken from a skipped scrub reads another row from the write data
# register, so that a lookup chasing the scrubber loses its page. A skipped
# pass that ends at its first slot lets the root gate close early, so that
# the read slots come later.
LP_SCRUB_CASES_DIR = $(LP_SCRUB_DIR)/cases

lp-scrub-test-fails: CHECKS_DIR = $(LP_SCRUB_DIR)/checks
lp-scrub-test-fails: $(COMPACT_DESIGN) $(LP_SCRUB_DESIGN)
	rm -rf $(LP_SCRUB_CASES_DIR)
	for name in $(LP_SCRUB_BAD); do \
	    mkdir -p $(LP_SCRUB_CASES_DIR)/$$name && cp -r $(LP_SCRUB_SOURCE)/rtl $(LP_SCRUB_CASES_DIR)/$$name/rtl && \
	    patch -s --fuzz=0 -d $(LP_SCRUB_CASES_DIR)/$$name -p1 < tests/cases/lp_scrub_$${name}_bad.patch || exit 1; \
	done
	$(call lp_scrub_lists,$(LP_SCRUB_CASES_DIR)/hold,$(LP_SCRUB_CASES_DIR)/hold/rtl)
	$(call lp_scrub_lists,$(LP_SCRUB_CASES_DIR)/bypass,$(LP_SCRUB_CASES_DIR)/bypass/rtl)
	$(call lp_scrub_lists,$(LP_SCRUB_CASES_DIR)/bookkeeping,$(LP_SCRUB_CASES_DIR)/bookkeeping/rtl)
	$(call expect_miss,$(call lp_scrub_compare,$(LP_SCRUB_CASES_DIR)/hold),\
	    $(LP_SCRUB_CASES_DIR)/hold.log,sweep: traces differ at line [0-9]+ in phase count_[0-9]+: reference .cycle ([0-9]+) ready=1 offer=0 page=cf30c01 refused=0.* design .cycle \1 ready=1 offer=1 page=cf30c01 refused=0)
	$(call expect_miss,$(call lp_scrub_compare,$(LP_SCRUB_CASES_DIR)/bypass),\
	    $(LP_SCRUB_CASES_DIR)/bypass.log,chase: traces differ at line [0-9]+ in phase chase: reference .cycle ([0-9]+) ready=1 offer=1 page=([0-9a-f]+) refused=0.* design .cycle \1 ready=1 offer=0 page=\2 refused=0)
	$(call expect_miss,$(call lp_scrub_compare,$(LP_SCRUB_CASES_DIR)/bookkeeping),\
	    $(LP_SCRUB_CASES_DIR)/bookkeeping.log,traces differ at line [0-9]+ in phase [a-z_0-9]+: .* .the same outputs later by [0-9]+ cycles?.)

# Every output of every run of the bench, on derivative C's RTL and on C-LP's,
# folded into signatures at checkpoints (the mutants' port trace). Neither of
# C-LP's patches may change an output in any cycle. The fail case gates the
# staging read register on a narrower enable than its load, which the
# backpressure run shows.
.PHONY: lp-port-trace lp-port-trace-fails lp-port-trace-run

LP_TRACE_DIR     = $(LP_DIR)/port_trace
LP_TRACE_SOURCES = $(MACRO_MODELS) $(COMPACT_SOURCE)/tb/hpf_ref_pkg.sv $(COMPACT_SOURCE)/tb/samoa_hpf_tb.sv \
                   tests/mutants/hpf_port_trace.sv
LP_TRACE_UNITS   = $(shell $(PYTHON) scripts/design_files.py design.json files)

# $(call lp_port_trace,FOLDER,RTL): each run on derivative C's RTL and on RTL
define lp_port_trace
	rm -rf $(1)
	mkdir -p $(1)
	$(call sim_file_list,$(1)/reference.f,$(addprefix $(COMPACT_SOURCE)/,$(LP_TRACE_UNITS)) $(LP_TRACE_SOURCES))
	$(call sim_file_list,$(1)/design.f,$(addprefix $(2)/,$(subst rtl/,,$(LP_TRACE_UNITS))) $(LP_TRACE_SOURCES))
	@$(PYTHON) scripts/design_files.py $(COMPACT_DESIGN) bench.plusargs > $(1)/runs.txt
	@failed=""; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    for design in reference design; do \
	        $(call SIM_RUN,$(1)/$$design.f,hpf_port_trace,1) $$plusargs > $(1)/$$name.$$design.log 2>&1; \
	        grep '^PORTS' $(1)/$$name.$$design.log > $(1)/$$name.$$design.ports; \
	    done; \
	    if ! grep -q '^PORTS END' $(1)/$$name.reference.ports || ! grep -q '^PORTS END' $(1)/$$name.design.ports; then \
	        echo "$$name: a run gave no signature"; failed="$$failed $$name"; \
	    elif cmp -s $(1)/$$name.reference.ports $(1)/$$name.design.ports; then \
	        echo "$$name: outputs equal ($$(cut -d' ' -f3 $(1)/$$name.reference.ports | tail -1) changes)"; \
	    else \
	        echo "$$name: outputs differ"; failed="$$failed $$name"; \
	    fi; \
	done < $(1)/runs.txt; \
	if [ -n "$$failed" ]; then echo "PORT TRACES DIFFER:$$failed"; exit 1; fi; \
	echo "PORT TRACES EQUAL"
endef

lp-port-trace: $(COMPACT_DESIGN) $(LP_DESIGN)
	$(call lp_port_trace,$(LP_TRACE_DIR),$(LP_SOURCE)/rtl)

lp-port-trace-fails: $(COMPACT_DESIGN) $(LP_DESIGN)
	rm -rf $(LP_TRACE_DIR)_bad
	mkdir -p $(LP_TRACE_DIR)_bad
	cp -r $(LP_SOURCE)/rtl $(LP_TRACE_DIR)_bad/rtl
	patch -s --fuzz=0 -d $(LP_TRACE_DIR)_bad -p1 < tests/cases/lp_line_gate_bad.patch
	$(call expect_miss,$(MAKE) --no-print-directory lp-port-trace-run LP_TRACE_RUN_DIR=$(LP_TRACE_DIR)_bad/traces \
	    LP_TRACE_RUN_RTL=$(LP_TRACE_DIR)_bad/rtl,$(LP_TRACE_DIR)_bad/traces.log,^PORT TRACES DIFFER: .*test=backpressure)

lp-port-trace-run:
	$(call lp_port_trace,$(LP_TRACE_RUN_DIR),$(LP_TRACE_RUN_RTL))

# ----------------------------------------------------------------------------
# Power breakdown of a sign-off power run
# ----------------------------------------------------------------------------

.PHONY: power-access-counts power-breakdown-fails lp-baseline-power lp-power-breakdown

ACCESS_DIR     ?= $(LP_DIR)/access
ACCESS_COUNTS  ?= $(ACCESS_DIR)/access_counts.txt
ACCESS_HARNESS  = tests/power/hpf_access_counts.sv
ACCESS_BENCH    = $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) bench.files)
BREAKDOWN       = $(PYTHON) scripts/power_breakdown $(addprefix --liberty ,$(MACRO_LIBS))

# Macro clock cycles by access type over the workload run, in RTL, on the
# sources that DESIGN_JSON names. The run must pass, and every cycle of a
# bank must have an access type.
power-access-counts:
	@mkdir -p $(ACCESS_DIR) $(dir $(ACCESS_COUNTS))
	$(call sim_file_list,$(ACCESS_DIR)/access.f,$(RTL_FILES) $(ACCESS_BENCH) $(ACCESS_HARNESS))
	$(call SIM_RUN,$(ACCESS_DIR)/access.f,hpf_access_counts,1) +test=workload > $(ACCESS_DIR)/access.log 2>&1 \
	    || { tail -20 $(ACCESS_DIR)/access.log; exit 1; }
	@grep -qx 'BENCH PASS' $(ACCESS_DIR)/access.log \
	    || { tail -20 $(ACCESS_DIR)/access.log; echo "the workload run did not pass"; exit 1; }
	@grep -qx 'ACCESS COUNTS COMPLETE' $(ACCESS_DIR)/access.log \
	    || { grep -E '^(ERROR|RUN|ACCESS)' $(ACCESS_DIR)/access.log; echo "access counts incomplete"; exit 1; }
	grep -E '^(RUN|ACCESS) [a-z]' $(ACCESS_DIR)/access.log > $(ACCESS_COUNTS)
	@cat $(ACCESS_COUNTS)

# A power table with a short line, a negative figure and a total that is
# not the sum of its parts
power-breakdown-fails:
	$(call expect_miss,$(BREAKDOWN) tests/cases/power_instances_bad.tsv -o $(CHECKS_DIR)/cases/power_breakdown.rst,\
	    $(CHECKS_DIR)/cases/power_breakdown.log,CHECK ERROR: .*power_instances_bad.tsv:4: unparsed line)
	grep -m 1 'CHECK ERROR: .*:5: negative' $(CHECKS_DIR)/cases/power_breakdown.log
	grep -m 1 'CHECK ERROR: .*:6: total_w' $(CHECKS_DIR)/cases/power_breakdown.log

# Derivative C's baseline power run under C-LP's limits, with the access
# counts of derivative C's sources
LP_BASELINE_POWER = $(LP_DIR)/signoff_baseline/power/instances.tsv
LP_POWER          = build/signoff/samoa_hpf_lp/power/instances.tsv

lp-baseline-power:
	@test -s $(LP_BASELINE_POWER) || { echo "missing $(LP_BASELINE_POWER): run make lp-baseline first"; exit 1; }
	$(MAKE) --no-print-directory DESIGN_JSON=$(COMPACT_DESIGN) ACCESS_DIR=$(LP_DIR)/access_baseline power-access-counts
	$(BREAKDOWN) $(LP_BASELINE_POWER) --accesses $(LP_DIR)/access_baseline/access_counts.txt --make-target lp-baseline-power \
	    --title "Power of derivative C under C-LP's limits" -o $(LP_LAYOUT)/baseline_power.rst

# C-LP's sign-off power run against the baseline, with C-LP's access counts
lp-power-breakdown: $(LP_DESIGN)
	@test -s $(LP_BASELINE_POWER) || { echo "missing $(LP_BASELINE_POWER): run make lp-baseline first"; exit 1; }
	@test -s $(LP_POWER) || { echo "missing $(LP_POWER): run make lp-signoff first"; exit 1; }
	$(MAKE) --no-print-directory DESIGN_JSON=$(LP_DESIGN) ACCESS_DIR=$(LP_DIR)/access power-access-counts
	$(BREAKDOWN) $(LP_POWER) --before $(LP_BASELINE_POWER) --accesses $(LP_DIR)/access/access_counts.txt \
	    --make-target lp-power-breakdown --title "Power of derivative C-LP against derivative C" \
	    -o $(LP_LAYOUT)/lp_power.rst

# C-LP against derivative C: slack, areas, cells, power, IR drop and trees,
# from C-LP's whole sign-off and the baseline run, with both own checks
lp-cost-table: $(LP_DESIGN)
	$(PYTHON) scripts/cost_table.py \
	    "derivative C:$(LP_DIR)/signoff_baseline/report.json:$(COMPACT_DIR)/checks:$(COMPACT_FINAL)/samoa_hpf.def" \
	    "C-LP:build/signoff/samoa_hpf_lp/report.json:$(LP_DIR)/checks:$(LP_FINAL)/samoa_hpf.def" \
	    > $(LP_DIR)/cost_table.rst
	cat $(LP_DIR)/cost_table.rst

lp-handoff: $(LP_DESIGN)
	$(LP_MAKE) handoff

lp-check-handoff: $(LP_DESIGN)
	$(LP_MAKE) check-handoff

lp-check-handoff-fails: $(LP_DESIGN)
	$(LP_MAKE) check-handoff-fails

lp-picture: $(LP_DESIGN)
	$(LP_MAKE) picture PICTURE_FILE=runs/lp_layout.png

# Spare cell groups and scan chains of the final layout, with derivative C's
# fail cases
LP_FINAL_DEF ?= $(LP_FINAL)/samoa_hpf.def
LP_CASES      = $(LP_DIR)/checks/cases

lp-spares:
	$(call logged_check,$(SPARE_CHECK) $(LP_FINAL_DEF),$(LP_DIR)/checks/spares.log)

lp-spares-fails:
	@mkdir -p $(LP_CASES)
	$(PYTHON) tests/cases/spares_channel_bad.py --channel $(COMPACT_CHANNEL) $(LP_FINAL_DEF) \
	    $(LP_CASES)/spares_channel_bad.def
	$(call expect_miss,$(SPARE_CHECK) $(LP_CASES)/spares_channel_bad.def,\
	    $(LP_CASES)/spares_channel.log,MISS  row \S+ point \((4[6-9]|5[0-8])\.[0-9]+.{2}[0-9.]+\) lies [0-9.]+ um from)
	sed -f tests/cases/spares_untied_bad.sed $(LP_FINAL_DEF) > $(LP_CASES)/spares_untied_bad.def
	! cmp -s $(LP_FINAL_DEF) $(LP_CASES)/spares_untied_bad.def
	$(call expect_miss,$(SPARE_CHECK) $(LP_CASES)/spares_untied_bad.def,\
	    $(LP_CASES)/spares_untied.log,MISS  spare_[gc][0-9]{3}_nand2 input B on no net)

lp-chains:
	$(call logged_check,$(CHAIN_CHECK) $(LP_FINAL_DEF),$(LP_DIR)/checks/chains.log)

lp-chains-fails:
	@mkdir -p $(LP_CASES)
	$(PYTHON) tests/cases/scan_chain_bad.py $(LP_FINAL_DEF) $(LP_CASES)/scan_chain_bad.def
	$(call expect_miss,$(CHAIN_CHECK) $(LP_CASES)/scan_chain_bad.def,\
	    $(LP_CASES)/scan_chain.log,MISS  every scan flop is in a chain)
	! grep -E '^MISS  chain' $(LP_CASES)/scan_chain.log

# C-LP's part of the release run, after the six released layouts are rebuilt
lp-release:
	@status=0; \
	$(MAKE) --no-print-directory lp-signoff || status=1; \
	$(MAKE) --no-print-directory lp-spares lp-spares-fails lp-chains lp-chains-fails || status=1; \
	$(MAKE) --no-print-directory lp-handoff || status=1; \
	$(MAKE) --no-print-directory lp-check-handoff || status=1; \
	$(MAKE) --no-print-directory lp-check-handoff-fails || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.6: derivative W, C-LP with the hotness and successor tables in
# three 256x256 macros
# ----------------------------------------------------------------------------

# C-LP's sources with one more patch, applied to a copy as for C-LP. Its flow
# settings, floorplan and rules are in layouts/wide.
.PHONY: wide-source wide-model wide-model-check wide-model-check-fails wide-mutants wide-reference wide-cost-table

WIDE_LAYOUT  = layouts/wide
WIDE_DIR    ?= build/wide
WIDE_SOURCE  = $(WIDE_DIR)/source
WIDE_DESIGN  = $(WIDE_SOURCE)/design.json
WIDE_FLOW    = $(WIDE_DIR)/flow
WIDE_STAMPS  = $(WIDE_DIR)/stamps
WIDE_FINAL   = $(WIDE_FLOW)/final
WIDE_PATCHES = $(LP_PATCHES) $(WIDE_LAYOUT)/rtl_wide_sram.patch

$(WIDE_STAMPS)/source.sha256: $(SUCC_OFF_PATCHES) $(THR_OFF_PATCHES) $(WIDE_PATCHES) design.json \
                              rtl/models/fakeram7_256x256.sv $(M1100_INPUTS) FORCE
	$(content_stamp)

wide-source: $(WIDE_DESIGN)

$(WIDE_DESIGN): $(WIDE_STAMPS)/source.sha256
	rm -rf $(WIDE_SOURCE)
	mkdir -p $(WIDE_SOURCE)
	cp -r rtl tb design.json $(WIDE_SOURCE)/
	for patch in $(SUCC_OFF_PATCHES) $(THR_OFF_PATCHES) $(WIDE_PATCHES); do patch -s --fuzz=0 -d $(WIDE_SOURCE) -p1 < $$patch || exit 1; done
	sed -i -E -e 's#"(rtl|tb)/#"$(WIDE_SOURCE)/\1/#' -e 's#"flow/config.mk"#"$(WIDE_LAYOUT)/config.mk"#' $@

# The wide macro's model is the 256x128 model with its name and width changed
# (scripts/wide_model). The committed copy must equal a fresh one.
WIDE_MODEL = $(PYTHON) scripts/wide_model rtl/models/fakeram_256x128.sv

wide-model:
	$(WIDE_MODEL) -o rtl/models/fakeram7_256x256.sv

WIDE_MODEL_FILE ?= rtl/models/fakeram7_256x256.sv

wide-model-check:
	@mkdir -p $(WIDE_DIR)/checks
	$(WIDE_MODEL) -o $(WIDE_DIR)/checks/fakeram7_256x256.sv
	cmp $(WIDE_MODEL_FILE) $(WIDE_DIR)/checks/fakeram7_256x256.sv && echo "MODEL MATCHES ITS GENERATOR"

# A model whose write enable is inverted must fail the comparison
wide-model-check-fails:
	@mkdir -p $(WIDE_DIR)/checks/cases
	sed -e 's/if (we_in)/if (!we_in)/' rtl/models/fakeram7_256x256.sv > $(WIDE_DIR)/checks/cases/fakeram7_256x256_bad.sv
	$(call expect_miss,$(MAKE) --no-print-directory wide-model-check WIDE_MODEL_FILE=$(WIDE_DIR)/checks/cases/fakeram7_256x256_bad.sv,\
	    $(WIDE_DIR)/checks/cases/model.log,fakeram7_256x256_bad.sv .*differ)

# The mutation bars with the locked bench alone, as a release counts them,
# on W's sources before its layout
wide-mutants: $(WIDE_DESIGN)
	$(SIGNOFF) run signoff/samoa_hpf_wide.toml --only lock,design,bench,mutants -j $(THREADS) --out $(WIDE_DIR)/mutants

# C-LP's released layout, judged again by the checks that give the cost
# table's figures, and its own target checks. C-LP was signed off whole in
# release 1.5.
WIDE_REFERENCE_CHECKS = design,bench,size,placement,routing,slack,power,ir,goals

wide-reference:
	@test -s $(LP_FINAL)/samoa_hpf.def || { echo "missing $(LP_FINAL)/samoa_hpf.def: run make lp-layout first"; exit 1; }
	@mkdir -p $(WIDE_DIR)
	$(SIGNOFF) run signoff/samoa_hpf_lp.toml --only $(WIDE_REFERENCE_CHECKS) -j $(THREADS) \
	    --out $(WIDE_DIR)/signoff_lp > $(WIDE_DIR)/reference.log 2>&1 || { tail -20 $(WIDE_DIR)/reference.log; exit 1; }
	tail -3 $(WIDE_DIR)/reference.log
	$(MAKE) --no-print-directory lp-targets

# W against C-LP: slack, macros, areas, cells, flops, Liberty power by kind
# and unit, IR drop and trees, from W's whole sign-off and the reference run
wide-cost-table:
	$(PYTHON) scripts/cost_table.py --power \
	    "C-LP:$(WIDE_DIR)/signoff_lp/report.json:$(LP_DIR)/checks:$(LP_FINAL)/samoa_hpf.def" \
	    "W:build/signoff/samoa_hpf_wide/report.json:$(WIDE_DIR)/checks:$(WIDE_FINAL)/samoa_hpf.def" \
	    > $(WIDE_DIR)/cost_table.rst
	cat $(WIDE_DIR)/cost_table.rst

include $(WIDE_LAYOUT)/tests.mk
include $(WIDE_LAYOUT)/flow.mk
include tests/scrub_epochs/checks.mk
include tests/bench_trace/trace.mk
include tests/crossings/crossings.mk
include tests/repair/repair.mk
