# ============================================================================
# tools.mk -- tool commands of the build
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH        ?= gatesyn
PNR          ?= /usr/local/bin/laypnr
SIM          ?= poppy
EQUIV        ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_RUN     = SYNTH_SLOTS=$(TRIAL_SLOTS) SYNTH_SDC=$(FUNC_SDC) $(SYNTH) tools/synth.tcl $(DESIGN_JSON) $(SYNTH_DIR) $(THREADS) $(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow runs the router in place of OpenROAD.
LAYOUT_RUN    = $(MAKE) -f $(FLOW_HOME)/Makefile \
                  FLOW_HOME=$(FLOW_HOME) \
                  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
                  WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
                  OPENROAD_EXE=$(PNR) \
                  NUM_CORES=$(THREADS) \
                  SKIP_REPORT_METRICS=1 \
                  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/samoa_hpf.v) \
                  SDC_FILE=$(abspath $(FLOW_BUILD)/samoa_hpf_flow.sdc) \
                  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
                  -o $(abspath $(FLOW_RESULTS)/1_2_yosys.v) \
                  -o $(abspath $(FLOW_RESULTS)/1_2_yosys.sdc)

# One script in a session of the router, as for the hand-off views
LAYOUT_SESSION = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Hook of a metal-only ECO that keeps its nets to a layer range, in the
# router's own command
ECO_NET_LAYERS_TCL = tools/eco_net_layers.tcl

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_REF     = $(SYNTH) ref --top samoa_hpf --remove-port scan_out
EQUIV_RUN     = $(EQUIV) --config
EQUIV_JOB     = $(PYTHON) tools/eqcheck_job.py

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call SIM_RUN,FILE_LIST,TOP,SEED): compile and run in four states
SIM_RUN       = $(SIM) sim --threads 2 -f $(1) --top $(2) --seed $(3)
# Gate-level runs take the cell models as a library, without their delays.
SIM_LIBRARY   = -v
SIM_NETLIST   = -nospecify

# ----------------------------------------------------------------------------
# Log checks
# ----------------------------------------------------------------------------

# An SDC object that matches nothing, as synthesis and the router report it
SYNTH_UNMATCHED  = 'SDC-002'
LAYOUT_UNMATCHED = 'WARNING STA-[0-9]+\].* not found'

# The global route log's line on its tightest area, which the congestion map
# copies beside the final congestion table
LAYOUT_TIGHTEST  = 'Tightest area'

.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
