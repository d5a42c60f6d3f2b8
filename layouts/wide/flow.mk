# ============================================================================
# flow.mk -- derivative W layout, sign-off and checks
# ============================================================================

# W is laid out by the rules of the Makefile on its source copy, with its own
# settings, floorplan and spare sites and C-LP's pins. Its macro list comes
# from its settings and goes to every make below on the command line, so that
# synthesis, the grid, the hold sessions and the checks read W's macros.
.PHONY: wide-synth wide-place wide-global-route wide-layout wide-equiv wide-check-floorplan \
        wide-check-floorplan-fails wide-early wide-layout-ci wide-signoff wide-targets wide-bench wide-handoff \
        wide-check-handoff wide-check-handoff-fails wide-spares wide-spares-fails wide-chains wide-chains-fails \
        wide-picture wide-trace-clock-tree wide-area-table wide-congestion-map wide-band-crossing wide-spare-sites \
        wide-release

WIDE_MACROS  := $(shell sed -n 's/^export MACRO_NAMES *= *//p' $(WIDE_LAYOUT)/config.mk)
WIDE_LEFS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(WIDE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
WIDE_RESULTS  = $(WIDE_FLOW)/orfs/results/asap7/samoa_hpf/base
WIDE_PLACED   = $(WIDE_RESULTS)/3_3_place_gp.def

# A trial places no spares with WIDE_SPARES=0, and its spare sites are then
# written from that placement into a file of its own (WIDE_SITES). Both
# settings join the floorplan's stamp only when set, as does TIER_ORDER.
WIDE_SPARES   ?= 1
WIDE_SITES    ?= $(WIDE_LAYOUT)/spare_sites.tcl
WIDE_NO_SPARES = $(if $(filter 0,$(WIDE_SPARES)),POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/place_checks.tcl)

WIDE_MAKE     = $(MAKE) --no-print-directory DESIGN_JSON=$(WIDE_DESIGN) FLOW_BUILD=$(WIDE_FLOW) \
                CHECKS_DIR=$(WIDE_DIR)/checks HANDOFF_DIR=$(WIDE_DIR)/handoff \
                FLOW_CONFIG=$(WIDE_LAYOUT)/config.mk MACRO_NAMES="$(WIDE_MACROS)" \
                FLOW_INPUTS="$(WIDE_LAYOUT)/floorplan.tcl $(WIDE_SITES) $(LP_LAYOUT)/config.mk \
                $(addprefix $(COMPACT_LAYOUT)/,config.mk pins.tcl) flow/spares.tcl" SPARE_SITES=$(abspath $(WIDE_SITES)) \
                CTS_INPUTS=flow/spares_fix.tcl HOLD_FAST=1 ECO_CORNER=fast \
                ECO_SDCS="$(WIDE_FLOW)/samoa_hpf_flow.sdc constraints/samoa_hpf_shift.sdc" $(WIDE_NO_SPARES)

$(STAMPS)/floorplan.sha256: private STAMP_SETTING = $(if $(TIER_ORDER), TIER_ORDER=$(TIER_ORDER))$(if \
    $(filter command line,$(origin POST_GLOBAL_PLACE_TCL)), POST_GLOBAL_PLACE_TCL=$(POST_GLOBAL_PLACE_TCL))

WIDE_NEEDS_LP = @test -s $(LP_FINAL)/samoa_hpf.def || { echo "missing $(LP_FINAL)/samoa_hpf.def: run make lp-layout first"; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

wide-synth: $(WIDE_DESIGN)
	$(WIDE_MAKE) synth

wide-place: $(WIDE_DESIGN)
	$(WIDE_MAKE) place

wide-global-route: $(WIDE_DESIGN)
	$(WIDE_MAKE) global-route

wide-equiv: $(WIDE_DESIGN)
	$(WIDE_MAKE) equiv

wide-layout: $(WIDE_DESIGN)
	$(WIDE_MAKE) gds

wide-check-floorplan: $(WIDE_DESIGN)
	$(WIDE_MAKE) check-floorplan

# W's placement against derivative C's settings, which expect 16 macros of
# the narrow masters
wide-check-floorplan-fails: $(WIDE_DESIGN)
	$(WIDE_MAKE) place
	@mkdir -p $(WIDE_CASES)
	$(call expect_miss,$(PYTHON) scripts/check_floorplan --def $(WIDE_PLACED) --config $(COMPACT_LAYOUT)/config.mk \
	    $(addprefix --lef ,$(WIDE_LEFS)),$(WIDE_CASES)/floorplan.log,MISS  16 macros placed \(found 8\))

# Through global placement, with the floorplan check and early sign-off, for CI
wide-layout-ci: wide-check-floorplan wide-check-floorplan-fails wide-early

wide-early: $(WIDE_DESIGN)
	$(WIDE_MAKE) place
	$(SIGNOFF) run signoff/samoa_hpf_wide.toml --early $(WIDE_PLACED) --out $(WIDE_DIR)/signoff_early

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# W's frozen ports, pins and outline are read from C-LP's final DEF.
wide-signoff: $(WIDE_DESIGN)
	$(WIDE_NEEDS_LP)
	@status=0; \
	$(WIDE_MAKE) gds || status=1; \
	$(SIGNOFF) run signoff/samoa_hpf_wide.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory wide-targets || status=1; \
	exit $$status

wide-targets: $(WIDE_DESIGN)
	$(WIDE_MAKE) check-targets

wide-bench: $(WIDE_DESIGN)
	$(SIGNOFF) run signoff/samoa_hpf_wide.toml --only lock,design,bench --out $(WIDE_DIR)/signoff_bench

wide-handoff: $(WIDE_DESIGN)
	$(WIDE_MAKE) handoff

wide-check-handoff: $(WIDE_DESIGN)
	$(WIDE_MAKE) check-handoff

wide-check-handoff-fails: $(WIDE_DESIGN)
	$(WIDE_MAKE) check-handoff-fails

wide-picture: $(WIDE_DESIGN)
	$(WIDE_MAKE) picture PICTURE_FILE=runs/wide_layout.png

# The latest sink of each clock, stage by stage at SS, on W's final layout
wide-trace-clock-tree: $(WIDE_DESIGN)
	$(WIDE_MAKE) trace-clock-tree

# ----------------------------------------------------------------------------
# Spare cells and scan chains
# ----------------------------------------------------------------------------

# The sites are written over the rows of a placement without spares. The
# grid is derivative C's with a 17 um row pitch, because W's three pin
# channels take channel groups, which are smaller, and at 18 um the spares
# were 1.71% of the cell area against revision B's 1.81%. The committed file
# names the DEF that it came from.
WIDE_SITES_DEF  ?= $(WIDE_PLACED)
WIDE_SITES_NAME ?= derivative W's trial b, placed without spares

wide-spare-sites:
	$(PYTHON) scripts/spare_sites $(WIDE_SITES_DEF) --name "$(WIDE_SITES_NAME)" --pitch-x 22 --pitch-y 17 \
	    --control-cells 150 -o $(WIDE_SITES)

WIDE_FINAL_DEF   ?= $(WIDE_FINAL)/samoa_hpf.def
WIDE_CASES        = $(WIDE_DIR)/checks/cases
WIDE_SPARE_CHECK  = $(PYTHON) scripts/check_spares $(addprefix --lef ,$(WIDE_LEFS))

# The channel between H1 and S0, whose groups the fail case removes
WIDE_CHANNEL      = 90.7 109.0 101.8 195.3

wide-spares:
	$(call logged_check,$(WIDE_SPARE_CHECK) $(WIDE_FINAL_DEF),$(WIDE_DIR)/checks/spares.log)

wide-spares-fails:
	@mkdir -p $(WIDE_CASES)
	$(PYTHON) tests/cases/spares_channel_bad.py --channel $(WIDE_CHANNEL) $(WIDE_FINAL_DEF) \
	    $(WIDE_CASES)/spares_channel_bad.def
	$(call expect_miss,$(WIDE_SPARE_CHECK) $(WIDE_CASES)/spares_channel_bad.def,\
	    $(WIDE_CASES)/spares_channel.log,MISS  row \S+ point \((9[0-9]|10[01])\.[0-9]+.{2}[0-9.]+\) lies [0-9.]+ um from)
	sed -f tests/cases/spares_untied_bad.sed $(WIDE_FINAL_DEF) > $(WIDE_CASES)/spares_untied_bad.def
	! cmp -s $(WIDE_FINAL_DEF) $(WIDE_CASES)/spares_untied_bad.def
	$(call expect_miss,$(WIDE_SPARE_CHECK) $(WIDE_CASES)/spares_untied_bad.def,\
	    $(WIDE_CASES)/spares_untied.log,MISS  spare_[gc][0-9]{3}_nand2 input B on no net)

wide-chains:
	$(call logged_check,$(CHAIN_CHECK) $(WIDE_FINAL_DEF),$(WIDE_DIR)/checks/chains.log)

wide-chains-fails:
	@mkdir -p $(WIDE_CASES)
	$(PYTHON) tests/cases/scan_chain_bad.py $(WIDE_FINAL_DEF) $(WIDE_CASES)/scan_chain_bad.def
	$(call expect_miss,$(CHAIN_CHECK) $(WIDE_CASES)/scan_chain_bad.def,\
	    $(WIDE_CASES)/scan_chain.log,MISS  every scan flop is in a chain)
	! grep -E '^MISS  chain' $(WIDE_CASES)/scan_chain.log

# ----------------------------------------------------------------------------
# Floorplan judgement at global routing
# ----------------------------------------------------------------------------

# The staging band's M6 crossing against release 1.0's 397 nets, the
# congestion map and the area table. The table takes its cells from W's own
# placement, or from its final layout with WIDE_AREA_CELLS.
wide-band-crossing:
	$(call logged_check,$(BAND_CROSSING) --bound $(BAND_CROSSING_BOUND) --guide $(WIDE_RESULTS)/route.guide \
	    $(WIDE_PLACED),$(WIDE_DIR)/checks/band_crossing.log)

wide-congestion-map: $(WIDE_DESIGN)
	$(WIDE_MAKE) congestion-map

WIDE_AREA_TABLE ?= $(WIDE_DIR)/area_table.rst
WIDE_AREA_CELLS ?= $(WIDE_PLACED)

wide-area-table:
	rm -f $(WIDE_DIR)/checks/band_crossing.log
	-$(MAKE) --no-print-directory wide-band-crossing
	$(PYTHON) scripts/area_table $(addprefix --lef ,$(WIDE_LEFS)) $(WIDE_LAYOUT)/config.mk --cells $(WIDE_AREA_CELLS) \
	    --placement $(WIDE_PLACED) --band-crossing $(WIDE_DIR)/checks/band_crossing.log \
	    --title "Area table of derivative W" -o $(WIDE_AREA_TABLE)

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# W's part of the release run, after C-LP's layout is rebuilt
wide-release:
	@status=0; \
	$(MAKE) --no-print-directory wide-signoff || status=1; \
	$(MAKE) --no-print-directory wide-spares wide-spares-fails wide-chains wide-chains-fails || status=1; \
	$(MAKE) --no-print-directory wide-handoff || status=1; \
	$(MAKE) --no-print-directory wide-check-handoff || status=1; \
	$(MAKE) --no-print-directory wide-check-handoff-fails || status=1; \
	exit $$status
