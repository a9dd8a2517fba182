# Implementation flow of Grebe-HZC, each level from synthesis through placement

LEVELS := hzc_slice hzc_remap hzc_top hzc_top_2x2
BUILD := build
BUILD_DIR := $(abspath $(BUILD))
THREADS ?= 4
SIGNOFF_DIR := /opt/signoff

include tools/flow.mk
include flow/spares.mk

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL := $(sort $(wildcard rtl/slice/*.sv))
REMAP_RTL := $(sort $(wildcard rtl/remap/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))

RTL_hzc_slice := $(COMMON_RTL) $(SLICE_RTL)
RTL_hzc_remap := $(COMMON_RTL) $(REMAP_RTL)
RTL_hzc_top := $(COMMON_RTL) $(SLICE_RTL) $(REMAP_RTL) $(TOP_RTL)
$(foreach level,$(LEVELS),$(eval SDC_$(level) := constraints/$(level)_func.sdc))

# The derivative top lays out the product top's module, netlist and constraints in its own outline
TOPS := hzc_top hzc_top_2x2
RTL_hzc_top_2x2 := $(RTL_hzc_top)
SDC_hzc_top_2x2 := $(SDC_hzc_top)

# Libraries: slow corner, all three Vt, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS_hzc_slice := fakeram_256x128
MACROS_hzc_remap := fakeram_256x64 fakeram7_64x28
BOXES_hzc_top := hzc_remap hzc_slice
BOXES_hzc_top_2x2 := $(BOXES_hzc_top)
RESETS_hzc_slice := rst_n
RESETS_hzc_remap := rst_n
RESETS_hzc_top := rst_n presetn
RESETS_hzc_top_2x2 := $(RESETS_hzc_top)
LEFS_hzc_slice := $(foreach macro,$(MACROS_hzc_slice),$(PLATFORM_DIR)/lef/$(macro).lef)
LEFS_hzc_remap := $(foreach macro,$(MACROS_hzc_remap),$(PLATFORM_DIR)/lef/$(macro).lef)
LEFS_hzc_top := $(foreach level,$(BOXES_hzc_top),$(BUILD)/$(level)/views/$(level).lef)
LEFS_hzc_top_2x2 := $(LEFS_hzc_top)

# The platform's unused cells and DFFHQx4, which has no scan twin. They go on make's command line,
# since the platform's config overwrites any earlier setting.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(filter-out ICG*,$(DONT_USE))

# The stock flow runs its own steps one at a time (-j1), whatever -j the levels run with
results = $(BUILD)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) \
  PROJECT_DIR=$(CURDIR) BUILD_DIR=$(BUILD_DIR) HZC_SDC=$(abspath $(SDC_$(1))) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOLS) HZC_TOOL_SETTINGS=$(PNR_SETTINGS_$(1)) \
  HZC_TOOL_LATE_SETTINGS=$(PNR_LATE_SETTINGS_$(1)) \
  -o $(abspath $(call results,$(1)))/1_2_yosys.v -o $(abspath $(call results,$(1)))/1_2_yosys.sdc

FLOORPLAN_HOOKS := flow/common.mk \
  $(addprefix flow/scripts/,macro_place.tcl pins.tcl scan_swap.tcl tapcell.tcl)
PLACE_HOOKS := flow/spares.mk \
  $(addprefix flow/scripts/,global_place_hooks.tcl scan_stitch.tcl spare_cells.tcl place_report.tcl \
    partition_branches.tcl budget_report.tcl)

.PHONY: all sizes synth floorplan place check ci-flow clean
all: place

# Synthesis of level $(1) from the RTL files $(3) into folder $(2), whose synth.v is the netlist
define synthesize
mkdir -p $(2)/synth
SYNTH_TOP=$(1) SYNTH_OUT=$(2)/synth SYNTH_RTL='$(3)' SYNTH_SDC=$(SDC_$(1)) \
SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_BLACKBOXES='$(BOXES_$(1))' SYNTH_RESETS='$(RESETS_$(1))' \
SYNTH_LIBS='$(VT_LIBS) $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)' \
SYNTH_LEFS='$(CELL_LEFS) $(filter $(PLATFORM_DIR)/%,$(LEFS_$(1)))' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
$(SYNTH_CMD) > $(2)/synth/synth.log 2>&1 || (tail -20 $(2)/synth/synth.log; false)
python3 scripts/cell_mix.py $(2)/synth/cells.txt --max-slvt 35 > $(2)/synth/mix.txt
cat $(2)/synth/mix.txt
cp $(2)/synth/$(1).v $(2)/synth.v
endef

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-$(1) picture-$(1) clean-$(1)

$(if $(filter hzc_top_2x2,$(1)),,$(BUILD)/$(1)/synth.v: $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl scripts/cell_mix.py
	$$(call synthesize,$(1),$(BUILD)/$(1),$(RTL_$(1))))

$(call results,$(1))/1_synth.odb: $(BUILD)/$(1)/synth.v $(SDC_$(1))
	mkdir -p $(call results,$(1))
	cp $(BUILD)/$(1)/synth.v $(call results,$(1))/1_2_yosys.v
	cp $(SDC_$(1)) $(call results,$(1))/1_2_yosys.sdc
	rm -f $(call results,$(1))/1_synth.*
	$$(call orfs,$(1)) synth

$(call results,$(1))/2_floorplan.odb: $(call results,$(1))/1_synth.odb flow/$(1)/config.mk $(FLOORPLAN_HOOKS) \
    $(wildcard flow/$(1)/*.tcl)
	rm -f $(call results,$(1))/2_*
	$$(call orfs,$(1)) floorplan

$(call results,$(1))/3_place.odb: $(call results,$(1))/2_floorplan.odb $(PLACE_HOOKS)
	rm -f $(call results,$(1))/3_*
	$$(call orfs,$(1)) place

$(BUILD)/$(1)/placed.def: $(call results,$(1))/3_place.odb

synth-$(1): $(call results,$(1))/1_synth.odb
floorplan-$(1): $(call results,$(1))/2_floorplan.odb
place-$(1): $(call results,$(1))/3_place.odb check-$(1)

check-$(1): $(BUILD)/$(1)/placed.def
	HZC_LEVEL=$(1) HZC_DEF=$(BUILD)/$(1)/placed.def HZC_LEFS='$(CELL_LEFS) $(LEFS_$(1))' \
	HZC_SCAN_ORDER=$(BUILD)/$(1)/scan_chains.tsv \
	$(CHECK_CMD) scripts/check_floorplan.tcl

picture-$(1): $(BUILD)/$(1)/placed.def
	HZC_DEF=$(BUILD)/$(1)/placed.def HZC_LEFS='$(CELL_LEFS) $(LEFS_$(1))' \
	HZC_IMAGE=runs/$(1)_placed.png HZC_IMAGE_SIZE=800 \
	$(VIEW_CMD) flow/scripts/picture.tcl

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include tools/equivalence.mk
include tools/sim.mk
include tools/gating.mk

# Each level's own grid, and the top's clock and final-report hooks
$(foreach level,$(BOXES_hzc_top),$(call results,$(level))/2_floorplan.odb): flow/scripts/pdn.tcl
$(foreach top,$(TOPS),$(call results,$(top))/2_floorplan.odb): flow/scripts/pdn_top.tcl $(PNR_SETTINGS_hzc_top)

# The derivative's netlist is the product top's, from the same RTL and constraints
PNR_SETTINGS_hzc_top_2x2 = $(PNR_SETTINGS_hzc_top)
PNR_LATE_SETTINGS_hzc_top_2x2 = $(PNR_LATE_SETTINGS_hzc_top)
$(call results,hzc_top_2x2)/2_floorplan.odb: flow/hzc_top/config.mk

$(BUILD)/hzc_top_2x2/synth.v: $(BUILD)/hzc_top/synth.v
	mkdir -p $(@D)/synth
	cp $(BUILD)/hzc_top/synth/cells.txt $(BUILD)/hzc_top/synth/mix.txt $(@D)/synth/
	cp $< $@

# The top takes the routed partitions by their views, and its flow times their ports by budget
# views, whose arcs are the port budgets of each partition's sign-off configuration
include flow/budget.mk
# Each top has budget views of its own, built with its settings in flow/budget.mk
budget_views_of = $(foreach level,$(BOXES_hzc_top),$(foreach corner,slow fast,$(BUILD)/$(1)/budget/$(level)_$(corner).lib))
$(foreach top,$(TOPS),$(call results,$(top))/1_synth.odb): $(LEFS_hzc_top)

define budget_view_rules
$(call results,$(1))/1_synth.odb: $(call budget_views_of,$(1))

$(BUILD)/$(1)/budget/%.lib: $(LEFS_hzc_top) scripts/budget_views.py scripts/port_budgets.py $(SDC_hzc_top) flow/budget.mk \
    $(foreach level,$(BOXES_hzc_top),signoff/$(level).toml)
	mkdir -p $$(@D)
	level=$$$$(echo $$* | sed 's/_[a-z]*$$$$//'); \
	python3 scripts/budget_views.py --lib $(BUILD)/$$$$level/views/$$*.lib \
	  --clock $(BUILD)/$$$$level/views/$$*_clock.txt --config signoff/$$$$level.toml --sdc $(SDC_hzc_top) \
	  --margin-late $(BUDGET_VIEW_MARGIN_LATE) --margin-early $(BUDGET_VIEW_MARGIN_EARLY) \
	  --real '$(BUDGET_VIEW_REAL)' --side $$(if $$(filter %_slow,$$*),late,early) $(BUDGET_VIEW_ARGS_$(1)) \
	  --out $$@ --table $(BUILD)/$(1)/budget/$$$$level.tsv
endef
$(foreach top,$(TOPS),$(eval $(call budget_view_rules,$(top))))

$(foreach top,$(TOPS),$(call results,$(top))/4_cts.odb): flow/scripts/partition_clocks.tcl $(PNR_LATE_SETTINGS_hzc_top)
$(foreach top,$(TOPS),$(call results,$(top))/5_route.odb): flow/scripts/hold_eco.tcl
$(foreach top,$(TOPS),$(BUILD)/$(top)/final.def): flow/scripts/final_rc.tcl \
  $(foreach level,$(BOXES_hzc_top),$(BUILD)/$(level)/final.gds)

# Die sizes from the partitions' synthesis, to be copied into their configs by hand
sizes: $(BUILD)/hzc_slice/synth.v $(BUILD)/hzc_remap/synth.v
	python3 scripts/floorplan_size.py --slice $(BUILD)/hzc_slice/synth/cells.txt \
	  --remap $(BUILD)/hzc_remap/synth/cells.txt --lef-dir $(PLATFORM_DIR)/lef

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
check: $(foreach level,$(LEVELS),check-$(level))

# CI: the slice from RTL through global placement, its equivalence with the RTL, and the floorplan
# and equivalence checks failing on their bad cases
ci-flow: place-hzc_slice equiv-hzc_slice equiv-bad-hzc_slice
	! HZC_LEVEL=hzc_slice HZC_DEF=tests/cases/bad_slice.def \
	  HZC_LEFS='$(CELL_LEFS) $(LEFS_hzc_slice)' HZC_SCAN_ORDER=tests/cases/bad_slice_chains.tsv \
	  $(CHECK_CMD) scripts/check_floorplan.tcl > $(BUILD)/hzc_slice/bad_case.log 2>&1
	grep -c FAILED $(BUILD)/hzc_slice/bad_case.log

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# Sign-off command: quick checks of every level, coverage from RTL freeze on, and the early run
# on each placed DEF
SIGNOFF_QUICK := lock,design,bench,mutants,coverage

signoff-quick-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_QUICK) -j $(THREADS) --out $(BUILD)/signoff/$*.quick

# The three levels' quick runs side by side. Each builds the whole design's bench in the simulator
# again, which takes most of its time: about 11 minutes a level one after another, 12 for all three
# at once.
.PHONY: signoff-quick
signoff-quick:
	$(MAKE) -j3 $(foreach level,$(LEVELS),signoff-quick-$(level))

signoff-early-%: $(BUILD)/%/placed.def
	signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def -j $(THREADS) --out $(BUILD)/signoff/$*.early

include model/model.mk

# The README's test command
ci: tools-present sim action-tests action-tests-bad gating-checks-rtl gating-checks-bad ci-flow place check \
  spare-report-placed $(foreach level,$(LEVELS),signoff-early-$(level)) signoff-quick

# Sign-off of the whole design: every level to GDS, the committed bump sites checked against the
# top's grid, one whole run a level in the order of the hierarchy, the hand-off views, then our own
# checks. Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_SCRIPTS := scan-shift reset-sim action-tests action-tests-bad gating-checks gating-checks-bad bank-clock \
  layout-figures flat-timing partition-budget clock-report hold-census spare-report spare-pictures

# The derivative top lays out the product top's module, whose name its netlists, DEFs and SPEFs carry
MODULE_hzc_top_2x2 := hzc_top
module_of = $(or $(MODULE_$(1)),$(1))

# The derivative's quick checks would only repeat the product top's, on the same RTL and bench
signoff-quick: LEVELS := $(filter-out hzc_top_2x2,$(LEVELS))

.PHONY: signoff bumps
bumps: $(foreach top,$(TOPS),$(BUILD)/$(top)/final.def)
	failed=""; \
	$(foreach top,$(TOPS),python3 scripts/bump_sources.py $(BUILD)/$(top)/final.def $(BUILD)/$(top)/bumps.toml \
	  && diff signoff/$(top).bumps.toml $(BUILD)/$(top)/bumps.toml || failed="$$failed $(top)";) \
	test -z "$$failed" || { echo "bump sites differ from the committed ones:$$failed"; exit 1; }

# The partitions' runs go side by side, then the two tops' runs, which read the partitions' runs.
# Each run's console goes to build/signoff/LEVEL.log, printed when the pair is done.
signoff: gds abstract
	failed=""; \
	$(MAKE) bumps || failed="$$failed bumps"; \
	mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/*.failed; \
	for group in "$(PARTITIONS)" "$(TOPS)"; do \
	  for level in $$group; do \
	    { signoff run signoff/$$level.toml -j $(THREADS) --out $(BUILD)/signoff/$$level \
	      > $(BUILD)/signoff/$$level.log 2>&1 || echo "$$level" > $(BUILD)/signoff/$$level.failed; } & \
	  done; \
	  wait; \
	  for level in $$group; do \
	    cat $(BUILD)/signoff/$$level.log; \
	    if test -e $(BUILD)/signoff/$$level.failed; then failed="$$failed $$level"; rm $(BUILD)/signoff/$$level.failed; fi; \
	  done; \
	done; \
	$(MAKE) views || failed="$$failed views"; \
	for script in $(SIGNOFF_SCRIPTS); do $(MAKE) $$script || failed="$$failed $$script"; done; \
	if test -n "$$failed"; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step ran to its end; each level's verdict is the last line of its run"

# Clock tree, routing and GDS of every level, both corners from the tree on
PARTITIONS := hzc_slice hzc_remap
late = $(call orfs,$(1)) HZC_LATE=1
CTS_HOOKS := $(addprefix flow/scripts/,clock_prepare.tcl clock_repair.tcl)
ROUTE_HOOKS := flow/scripts/route_report.tcl flow/scripts/route_prepare.tcl
FINAL_HOOKS := flow/scripts/final_summary.tcl flow/scripts/budget_report.tcl

define late_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) gds-$(1) picture-routed-$(1)

$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb $(CTS_HOOKS)
	rm -f $(call results,$(1))/4_*
	$$(call late,$(1)) cts

$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb $(ROUTE_HOOKS)
	rm -f $(call results,$(1))/5_*
	$$(call late,$(1)) grt

$(call results,$(1))/5_route.odb: $(call results,$(1))/5_1_grt.odb flow/scripts/remove_blockages.tcl
	rm -f $(call results,$(1))/5_2_* $(call results,$(1))/5_3_* $(call results,$(1))/5_route.*
	$$(call late,$(1)) route

$(BUILD)/$(1)/final.def: $(call results,$(1))/5_route.odb $(FINAL_HOOKS)
	rm -f $(call results,$(1))/6_*
	$$(call late,$(1)) finish
	cp $(call results,$(1))/6_final.def $(BUILD)/$(1)/final.def
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call results,$(1))/6_final.v $(BUILD)/$(1)/final.v

cts-$(1): $(call results,$(1))/4_cts.odb
grt-$(1): $(call results,$(1))/5_1_grt.odb
route-$(1): $(call results,$(1))/5_route.odb
gds-$(1): $(BUILD)/$(1)/final.def

picture-routed-$(1): $(BUILD)/$(1)/final.def
	HZC_DEF=$(BUILD)/$(1)/final.def HZC_LEFS='$(CELL_LEFS) $(LEFS_$(1))' \
	HZC_IMAGE=runs/$(1)_routed.png HZC_IMAGE_SIZE=600 \
	$(VIEW_CMD) flow/scripts/picture.tcl
endef

# The router's view sessions of level $(1), one corner a session, on 6_final.odb and 6_final.spef
# of results folder $(2), into folder $(3), from SDC $(4) without its driving cells, with the
# partitions' views of the same corner from $(5)/PARTITION. A failed session stops the recipe.
define view_sessions
grep -v set_driving_cell $(4) > $(3)/$(1)_views.sdc || exit 1; \
$(foreach corner,slow typical fast,HZC_CORNER=$(corner) HZC_VIEWS=$(3) HZC_DESIGN=$(1) \
  HZC_DB=$(2)/6_final.odb HZC_SPEF=$(2)/6_final.spef HZC_VIEW_SDC=$(3)/$(1)_views.sdc \
  HZC_LIBS='$(VIEW_LIBS_$(corner)) $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib) \
    $(foreach level,$(BOXES_$(1)),$(5)/$(level)/$(level)_$(corner).lib)' \
  $(PNR_CMD) flow/scripts/write_views.tcl > $(3)/$(corner).log 2>&1 \
  || { tail -20 $(3)/$(corner).log; exit 1; };)
endef

# Views for the top, one corner a session from the SDC without its driving cells
define view_rules
.PHONY: abstract-$(1)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final.def flow/scripts/write_views.tcl
	mkdir -p $(BUILD)/$(1)/views
	$(call view_sessions,$(1),$(call results,$(1)),$(BUILD)/$(1)/views,$(SDC_$(1)))

abstract-$(1): $(BUILD)/$(1)/views/$(1).lef
endef

VIEW_LIBS_slow := $(VT_LIBS)
VIEW_LIBS_typical := $(subst _SS_,_TT_,$(VT_LIBS))
VIEW_LIBS_fast := $(subst _SS_,_FF_,$(VT_LIBS))

$(foreach level,$(LEVELS),$(eval $(call late_rules,$(level))))

# The final GDS comes with the final DEF, for the tops that read the partitions' GDS under make -j
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final.gds: $(BUILD)/$(level)/final.def))
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

.PHONY: route gds abstract
route: $(foreach level,$(LEVELS),route-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
abstract: $(foreach level,$(PARTITIONS),abstract-$(level))

# Hand-off views of every level in build/views/LEVEL (GDS, LEF, Liberty a corner, netlist, SPEF a
# corner, SDC a mode and MANIFEST.rst), from the final databases and the whole sign-off runs that
# make signoff leaves. Nothing here rebuilds a layout: scripts/views.py fails on a missing input,
# or on one that is not what the level's sign-off run read, and leaves no MANIFEST. The
# partitions' LEF and Liberty are those of make abstract; the top's come from view sessions on its
# final database with the partitions' views of the same corner (logs in build/views/sessions).
# VIEWS_FROM (with VIEWS_RESULTS, the results folder below each level, % for its name and
# {variant} for its layout variant),
# VIEWS_SIGNOFF and VIEWS_SDC point it at another copy of the build, VIEWS_DIR elsewhere.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_FROM ?= $(BUILD)
VIEWS_RESULTS ?= results/asap7/%/{variant}
VIEWS_SIGNOFF ?= $(BUILD)/signoff
VIEWS_SDC ?= constraints
VIEWS_SESSIONS = $(VIEWS_DIR)/sessions
views_results = $(VIEWS_FROM)/$(1)/$(subst {variant},$(or $(VIEWS_VARIANT_$(1)),base),$(subst %,$(1),$(VIEWS_RESULTS)))

# The folder of level $(1)'s final files and sign-off run
views_run = $(or $(VIEWS_RUN_$(1)),$(1))

# Arguments of scripts/views.py for level $(1), whose LEF, Liberty and their SDC are in folder $(2). The
# derivative top's files are named after it, and their contents after its module.
views_args = --level $(1) $(if $(MODULE_$(1)),--module $(MODULE_$(1))) --out $(VIEWS_DIR)/$(1) \
  --gds $(VIEWS_FROM)/$(call views_run,$(1))/final.gds \
  --netlist $(VIEWS_FROM)/$(call views_run,$(1))/final.v --final-def $(VIEWS_FROM)/$(call views_run,$(1))/final.def \
  --flow-def $(call views_results,$(1))/6_final.def --flow-netlist $(call views_results,$(1))/6_final.v \
  --lef $(2)/$(1).lef $(foreach corner,slow typical fast,--lib $(corner)=$(2)/$(1)_$(corner).lib) \
  --view-sdc $(2)/$(1)_views.sdc --signoff $(VIEWS_SIGNOFF)/$(call views_run,$(1)) \
  $(foreach corner,SS TT FF,--spef $(corner)=$(VIEWS_SIGNOFF)/$(call views_run,$(1))/parasitics/$(corner).spef) \
  $(foreach mode,func shift,--sdc $(mode)=$(VIEWS_SDC)/$(call module_of,$(1))_$(mode).sdc)
views_top_args = $(call views_args,$(1),$(VIEWS_SESSIONS)/$(1)) --made views \
  --sessions $(VIEWS_SESSIONS)/$(1) $(foreach level,$(BOXES_$(1)),--part $(VIEWS_DIR)/$(level)) \
  --input $(call views_results,$(1))/6_final.odb --input $(call views_results,$(1))/6_final.spef

.PHONY: views $(foreach level,$(LEVELS),views-$(level))
views: $(foreach level,$(LEVELS),views-$(level))

# A partition's run also removes the old views of the level built on its views
$(foreach level,$(PARTITIONS),views-$(level)): views-%:
	python3 scripts/views.py write $(call views_args,$*,$(VIEWS_FROM)/$*/views) --made abstract \
	  $(foreach level,$(LEVELS),$(if $(filter $*,$(BOXES_$(level))),--stale $(VIEWS_DIR)/$(level)))

$(foreach top,$(TOPS),views-$(top)): views-%: $(foreach level,$(BOXES_hzc_top),views-$(level))
	python3 scripts/views.py check $(call views_top_args,$*)
	mkdir -p $(VIEWS_SESSIONS)/$*
	rm -f $(VIEWS_SESSIONS)/$*/$**
	$(call view_sessions,$*,$(call views_results,$*),$(VIEWS_SESSIONS)/$*,$(VIEWS_SDC)/$(call module_of,$*)_func.sdc,$(VIEWS_DIR))
	python3 scripts/views.py write $(call views_top_args,$*)

# Utilization, channels and Vt share of the final layouts, one summary a top with its partitions
FIGURES_TOP_DEF ?= $(BUILD)/hzc_top/final.def
FIGURES_TOP_CELLS ?= $(BUILD)/hzc_top/synth/cells.txt
FIGURES_REPORT ?= runs/layout_figures.txt
FIGURES_TOP_DEF_hzc_top_2x2 ?= $(BUILD)/hzc_top_2x2/final.def
FIGURES_TOP_CELLS_hzc_top_2x2 ?= $(BUILD)/hzc_top_2x2/synth/cells.txt
FIGURES_REPORT_hzc_top_2x2 ?= runs/hzc_top_2x2_layout_figures.txt
FIGURES_BAD := $(BUILD)/figures
FIGURES_MADE := \# generated by make layout-figures-bad
FIGURES_LEFS := $(CELL_LEFS) $(foreach level,$(PARTITIONS) hzc_top,$(LEFS_$(level)))
figures = python3 scripts/layout_figures.py --out $(1) --lef $(FIGURES_LEFS) \
  --level hzc_slice $(2) $(BUILD)/hzc_slice/synth/cells.txt \
  --level hzc_remap $(BUILD)/hzc_remap/final.def $(BUILD)/hzc_remap/synth/cells.txt \
  --level hzc_top $(3) $(FIGURES_TOP_CELLS)
figures_2x2 = python3 scripts/layout_figures.py --out $(1) --lef $(FIGURES_LEFS) \
  --level hzc_slice $(BUILD)/hzc_slice/final.def $(BUILD)/hzc_slice/synth/cells.txt \
  --level hzc_remap $(BUILD)/hzc_remap/final.def $(BUILD)/hzc_remap/synth/cells.txt \
  --level hzc_top_2x2 $(2) $(FIGURES_TOP_CELLS_hzc_top_2x2) --module hzc_top_2x2=$(MODULE_hzc_top_2x2)

.PHONY: layout-figures layout-figures-bad
layout-figures:
	failed=""; \
	$(call figures,$(FIGURES_REPORT),$(BUILD)/hzc_slice/final.def,$(FIGURES_TOP_DEF)) || failed="$$failed hzc_top"; \
	$(call figures_2x2,$(FIGURES_REPORT_hzc_top_2x2),$(FIGURES_TOP_DEF_hzc_top_2x2)) || failed="$$failed hzc_top_2x2"; \
	test -z "$$failed" || { echo "layout figures failed:$$failed"; exit 1; }

# Each bad copy must fail with its own message: u_slice0 moved 3.24 um north over a 14 um channel,
# the slice's rows cut to 90% of their sites, every third slice cell that is not SLVT made SLVT, and
# the derivative's u_slice3 moved 3.24 um south, which widens the spine beside it to 13.5 um
layout-figures-bad:
	mkdir -p $(FIGURES_BAD)
	awk 'BEGIN { print "$(FIGURES_MADE)" } $$2 == "u_slice0" && $$5 == "FIXED" { $$8 += 3240 } 1' \
	  $(FIGURES_TOP_DEF) > $(FIGURES_BAD)/channel.def
	! $(call figures,$(FIGURES_BAD)/channel.txt,$(BUILD)/hzc_slice/final.def,$(FIGURES_BAD)/channel.def) \
	  > /dev/null
	grep 'FAILED: hzc_top: channel south of u_slice0 is 14.040 um, over 12 um' $(FIGURES_BAD)/channel.txt
	awk 'BEGIN { print "$(FIGURES_MADE)" } $$1 == "ROW" { $$8 = int($$8 * 0.9) } 1' \
	  $(BUILD)/hzc_slice/final.def > $(FIGURES_BAD)/core.def
	! $(call figures,$(FIGURES_BAD)/core.txt,$(FIGURES_BAD)/core.def,$(FIGURES_TOP_DEF)) > /dev/null
	grep 'FAILED: hzc_slice: starting utilization .* over 1.0 point from 53%' $(FIGURES_BAD)/core.txt
	awk 'BEGIN { print "$(FIGURES_MADE)" } \
	  $$1 == "-" && $$3 ~ /_ASAP7_75t_(L|R)$$/ && $$3 !~ /^(DECAP|FILLER|TAPCELL)/ && ++count % 3 == 0 \
	  { sub(/_ASAP7_75t_(L|R)$$/, "_ASAP7_75t_SL", $$3) } 1' $(BUILD)/hzc_slice/final.def > $(FIGURES_BAD)/slvt.def
	! $(call figures,$(FIGURES_BAD)/slvt.txt,$(FIGURES_BAD)/slvt.def,$(FIGURES_TOP_DEF)) > /dev/null
	grep 'FAILED: hzc_slice: SLVT holds .* over 35%' $(FIGURES_BAD)/slvt.txt
	awk 'BEGIN { print "$(FIGURES_MADE)" } $$2 == "u_slice3" && $$5 == "FIXED" { $$8 -= 3240 } 1' \
	  $(FIGURES_TOP_DEF_hzc_top_2x2) > $(FIGURES_BAD)/spine.def
	! $(call figures_2x2,$(FIGURES_BAD)/spine.txt,$(FIGURES_BAD)/spine.def) > /dev/null
	grep 'FAILED: hzc_top_2x2: channel spine between the rows (u_slice1, u_slice3) is 13.500 um, over 12 um' \
	  $(FIGURES_BAD)/spine.txt

include tools/reset.mk
include tools/action.mk
include tools/scan.mk

# Flat timing across the hierarchy, of each top on its own sign-off run
FLAT_SLICE_OUT ?= $(BUILD)/signoff/hzc_slice
FLAT_REMAP_OUT ?= $(BUILD)/signoff/hzc_remap
FLAT_TOP_OUT ?= $(BUILD)/signoff/hzc_top
FLAT_DEVELOPMENT ?= 0
FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_REPORT ?= runs/flat_timing.rst
FLAT_TOP_OUT_hzc_top_2x2 ?= $(BUILD)/signoff/hzc_top_2x2
FLAT_DIR_hzc_top_2x2 ?= $(BUILD)/flat_timing_hzc_top_2x2
FLAT_REPORT_hzc_top_2x2 ?= runs/hzc_top_2x2_flat_timing.rst
FLAT_TOP_OUT_hzc_top = $(FLAT_TOP_OUT)
FLAT_DIR_hzc_top = $(FLAT_DIR)
FLAT_REPORT_hzc_top = $(FLAT_REPORT)
FLAT_PLACED := $(FLAT_DIR)/placed
FLAT_BAD := $(FLAT_DIR)/bad
FLAT_VIEWS := $(foreach level,hzc_remap hzc_slice,$(BUILD)/$(level)/views/$(level))
FLAT_RUN = python3 scripts/flat_timing.py --slice $(FLAT_SLICE_OUT) --remap $(FLAT_REMAP_OUT) \
  --libs '$(VT_LIBS)' --macro-libs '$(foreach macro,$(MACROS_hzc_slice) $(MACROS_hzc_remap),$(LIB_DIR)/$(macro).lib)' \
  --jobs $(THREADS) --threads 1
FLAT_PLACED_TOP := --development --top-netlist $(FLAT_PLACED)/hzc_top.v --top-spef $(FLAT_PLACED)/hzc_top.spef

# Before a top is routed, FLAT_DEVELOPMENT=1 times its placed netlist with parasitics estimated from
# placement. The report says so on its first line.
flat_placed_dir = $(FLAT_DIR_$(1))/placed
flat_placed = $(call flat_placed_dir,$(1))/$(call module_of,$(1))
ifeq ($(FLAT_DEVELOPMENT),1)
FLAT_TOP := $(FLAT_PLACED_TOP)
flat_top = --development --top-netlist $(call flat_placed,$(1)).v --top-spef $(call flat_placed,$(1)).spef
else
FLAT_TOP := --top-netlist $(FLAT_TOP_OUT)/layout/final.v --top-spef '$(FLAT_TOP_OUT)/parasitics/{corner}.spef'
flat_top = --top-netlist $(FLAT_TOP_OUT_$(1))/layout/final.v --top-spef '$(FLAT_TOP_OUT_$(1))/parasitics/{corner}.spef'
endif

# flat-timing-TOP times one top alone. flat-timing times both, the second also when the first fails.
.PHONY: flat-timing flat-timing-bad flat-timing-placed $(foreach top,$(TOPS),flat-timing-$(top) flat-timing-placed-$(top))
flat-timing: $(if $(filter 1,$(FLAT_DEVELOPMENT)),$(foreach top,$(TOPS),flat-timing-placed-$(top)))
	failed=""; \
	$(foreach top,$(TOPS),$(FLAT_RUN) $(call flat_top,$(top)) --out $(FLAT_DIR_$(top)) --report $(FLAT_REPORT_$(top)) \
	  || failed="$$failed $(top)";) \
	test -z "$$failed" || { echo "flat timing failed:$$failed"; exit 1; }

$(foreach top,$(TOPS),flat-timing-$(top)): flat-timing-%: $(if $(filter 1,$(FLAT_DEVELOPMENT)),flat-timing-placed-%)
	$(FLAT_RUN) $(call flat_top,$*) --out $(FLAT_DIR_$*) --report $(FLAT_REPORT_$*)

flat-timing-placed: flat-timing-placed-hzc_top

$(foreach top,$(TOPS),flat-timing-placed-$(top)): flat-timing-placed-%:
	mkdir -p $(call flat_placed_dir,$*)
	HZC_DEF=$(BUILD)/$*/placed.def HZC_LEFS='$(CELL_LEFS) $(addsuffix .lef,$(FLAT_VIEWS))' \
	HZC_LIBS='$(VT_LIBS) $(addsuffix _slow.lib,$(FLAT_VIEWS))' HZC_RC=$(PLATFORM_DIR)/setRC.tcl \
	HZC_NETLIST=$(call flat_placed,$*).v HZC_SPEF=$(call flat_placed,$*).spef \
	$(CHECK_CMD) scripts/flat_timing_placed.tcl > $(call flat_placed_dir,$*)/placed.log 2>&1 \
	  || (tail -20 $(call flat_placed_dir,$*)/placed.log; false)

# Each bad input must fail with its own message: u_slice2's rst_n left open in the top and in the
# derivative top, one net taken out of the slice's SPEF, no SPEF of the top outside development
# mode, and two session reports, one with a garbled line and one with misses, untimed endpoints and
# a missing derate
flat-timing-bad: flat-timing-placed flat-timing-placed-hzc_top_2x2
	mkdir -p $(FLAT_BAD)/slice/layout $(FLAT_BAD)/slice/parasitics
	sed -f tests/cases/flat_open_port.sed $(FLAT_PLACED)/hzc_top.v > $(FLAT_BAD)/open_port.v
	! $(FLAT_RUN) $(FLAT_PLACED_TOP) --top-netlist $(FLAT_BAD)/open_port.v --sessions SS:func \
	  --out $(FLAT_BAD)/open_port --report $(FLAT_BAD)/open_port.rst > $(FLAT_BAD)/open_port.log
	grep "FLAT FAILED: SS func: partition inputs not connected in the top: u_slice2/rst_n" $(FLAT_BAD)/open_port.log
	sed -f tests/cases/flat_open_port.sed $(call flat_placed,hzc_top_2x2).v > $(FLAT_BAD)/open_port_hzc_top_2x2.v
	! $(FLAT_RUN) --development --top-netlist $(FLAT_BAD)/open_port_hzc_top_2x2.v \
	  --top-spef $(call flat_placed,hzc_top_2x2).spef --sessions SS:func --out $(FLAT_BAD)/open_port_hzc_top_2x2 \
	  --report $(FLAT_BAD)/open_port_hzc_top_2x2.rst > $(FLAT_BAD)/open_port_hzc_top_2x2.log
	grep "FLAT FAILED: SS func: partition inputs not connected in the top: u_slice2/rst_n" \
	  $(FLAT_BAD)/open_port_hzc_top_2x2.log
	ln -sf $(abspath $(FLAT_SLICE_OUT))/layout/final.v $(FLAT_BAD)/slice/layout/final.v
	awk -f tests/cases/flat_drop_net.awk $(FLAT_SLICE_OUT)/parasitics/SS.spef > $(FLAT_BAD)/slice/parasitics/SS.spef
	! $(FLAT_RUN) $(FLAT_PLACED_TOP) --slice $(FLAT_BAD)/slice --sessions SS:func \
	  --out $(FLAT_BAD)/drop_net --report $(FLAT_BAD)/drop_net.rst > $(FLAT_BAD)/drop_net.log
	grep "FLAT FAILED: SS func: annotation is incomplete" $(FLAT_BAD)/drop_net.log
	! $(FLAT_RUN) --top-netlist $(FLAT_PLACED)/hzc_top.v --top-spef '$(FLAT_BAD)/unrouted/{corner}.spef' \
	  --out $(FLAT_BAD)/unrouted --report $(FLAT_BAD)/unrouted.rst > $(FLAT_BAD)/unrouted.log
	grep 'FLAT FAILED: missing input .*unrouted/SS.spef.* development mode' $(FLAT_BAD)/unrouted.log
	! python3 scripts/flat_timing.py --check-report tests/cases/flat_unparsed_report.txt > $(FLAT_BAD)/unparsed.log
	grep "FLAT FAILED: .* unparsed line 'hold -3.1 missed 2'" $(FLAT_BAD)/unparsed.log
	! python3 scripts/flat_timing.py --check-report tests/cases/flat_misses_report.txt > $(FLAT_BAD)/misses.log
	grep 'FLAT FAILED: SS func: setup misses by 12.5 ps on 3 paths' $(FLAT_BAD)/misses.log
	grep 'FLAT FAILED: SS func: the SDC derates 2 of the 3 typical-only macros' $(FLAT_BAD)/misses.log
	grep 'FLAT FAILED: SS func: 40 unconstrained endpoints in u_slice1' $(FLAT_BAD)/misses.log

# The partitions' port budgets against their contexts in the last flat timing run of each top: the
# top's part of every port group must keep each budget by the stated margins. A slice budget 100 ps
# too tight on res, a remap budget too tight on cfg and a cut line in a copy of each top's SS
# context must each fail.
# The margins are the most by which flat timing came out worse than the flow's own estimate at a
# group within 50 ps of its budget, on the tops of release 1.2 timed by budget views: 11.9 ps late
# (prim_ready of the remap). Early, flat timing was never worse there, and 2 ps are kept. Further
# from the edge it was up to 17.6 ps worse late (res, 144 ps inside) and 16.0 ps early (req inputs,
# 121 ps inside).
BUDGET_MARGIN_LATE ?= 12
BUDGET_MARGIN_EARLY ?= 2
BUDGET_REPORT_hzc_top_2x2 ?= runs/hzc_top_2x2_partition_budget.rst
BUDGET_BAD := $(BUILD)/partition_budget_bad
budget_run = python3 scripts/partition_budget.py --flat $(1) --sdc constraints/hzc_top_func.sdc \
  --level hzc_slice $(2) u_slice0,u_slice1,u_slice2,u_slice3 --level hzc_remap $(3) u_remap \
  --margin-late $(BUDGET_MARGIN_LATE) --margin-early $(BUDGET_MARGIN_EARLY)

.PHONY: partition-budget partition-budget-bad
partition-budget:
	failed=""; \
	$(call budget_run,$(FLAT_DIR),signoff/hzc_slice.toml,signoff/hzc_remap.toml) \
	  --report $(BUILD)/partition_budget.rst || failed="$$failed hzc_top"; \
	$(call budget_run,$(FLAT_DIR_hzc_top_2x2),signoff/hzc_slice.toml,signoff/hzc_remap.toml) \
	  --report $(BUDGET_REPORT_hzc_top_2x2) || failed="$$failed hzc_top_2x2"; \
	test -z "$$failed" || { echo "partition budgets failed:$$failed"; exit 1; }

partition-budget-bad:
	rm -rf $(BUDGET_BAD)
	mkdir -p $(BUDGET_BAD)/cut_line/SS_func
	! $(call budget_run,$(FLAT_DIR),tests/cases/partition_budget_slice_tight.toml,signoff/hzc_remap.toml) \
	  --report $(BUDGET_BAD)/slice_tight.rst > $(BUDGET_BAD)/slice_tight.log
	grep "BUDGET FAILED: hzc_slice res: output late part .* over 585 ps" $(BUDGET_BAD)/slice_tight.log
	! $(call budget_run,$(FLAT_DIR),signoff/hzc_slice.toml,tests/cases/partition_budget_remap_tight.toml) \
	  --report $(BUDGET_BAD)/remap_tight.rst > $(BUDGET_BAD)/remap_tight.log
	grep "BUDGET FAILED: hzc_remap cfg: output late part .* over 335 ps" $(BUDGET_BAD)/remap_tight.log
	cp $(FLAT_DIR)/SS_func/report.txt $(BUDGET_BAD)/cut_line/SS_func/
	awk -f tests/cases/partition_budget_cut_line.awk $(FLAT_DIR)/SS_func/context.tsv \
	  > $(BUDGET_BAD)/cut_line/SS_func/context.tsv
	ln -s $(abspath $(FLAT_DIR))/FF_func $(abspath $(FLAT_DIR))/FF_shift $(BUDGET_BAD)/cut_line/
	! $(call budget_run,$(BUDGET_BAD)/cut_line,signoff/hzc_slice.toml,signoff/hzc_remap.toml) \
	  --report $(BUDGET_BAD)/cut_line.rst > $(BUDGET_BAD)/cut_line.log
	grep "BUDGET FAILED: .*/SS_func/context.tsv: line 40: unparsed line" $(BUDGET_BAD)/cut_line.log
	mkdir -p $(BUDGET_BAD)/cut_line_hzc_top_2x2/SS_func
	cp $(FLAT_DIR_hzc_top_2x2)/SS_func/report.txt $(BUDGET_BAD)/cut_line_hzc_top_2x2/SS_func/
	awk -f tests/cases/partition_budget_cut_line.awk $(FLAT_DIR_hzc_top_2x2)/SS_func/context.tsv \
	  > $(BUDGET_BAD)/cut_line_hzc_top_2x2/SS_func/context.tsv
	ln -s $(abspath $(FLAT_DIR_hzc_top_2x2))/FF_func $(abspath $(FLAT_DIR_hzc_top_2x2))/FF_shift \
	  $(BUDGET_BAD)/cut_line_hzc_top_2x2/
	! $(call budget_run,$(BUDGET_BAD)/cut_line_hzc_top_2x2,signoff/hzc_slice.toml,signoff/hzc_remap.toml) \
	  --report $(BUDGET_BAD)/cut_line_hzc_top_2x2.rst > $(BUDGET_BAD)/cut_line_hzc_top_2x2.log
	grep "BUDGET FAILED: .*cut_line_hzc_top_2x2/SS_func/context.tsv: line 40: unparsed line" \
	  $(BUDGET_BAD)/cut_line_hzc_top_2x2.log

# Hold cells of each level's final netlist: the endpoints they protect, the share that is margin
# at FF, and the flow's hold slack against sign-off's on the same netlist. Paths take {level}, {run}
# (the top's is HOLD_TOP's) and {variant}, and the SDC {mode}; HOLD_* point it at another copy of the
# runs, HOLD_LABEL goes on the record's first line. The derivative top has a record of its own, of
# the top alone, since its partitions are the product top's.
HOLD_NETLIST ?= $(BUILD)/signoff/{run}/layout/final.v
HOLD_SIGNOFF_SPEF ?= $(BUILD)/signoff/{run}/parasitics/FF.spef
HOLD_FLOW_SPEF ?= $(BUILD)/{level}/results/asap7/{level}/{variant}/6_final.spef
HOLD_TOP ?=
HOLD_VIEWS ?= $(BUILD)/{level}/views/{level}_fast.lib
HOLD_SDC ?= constraints/{level}_{mode}.sdc
HOLD_DIR ?= $(BUILD)/hold_census
HOLD_REPORT ?= runs/hold_census.rst
HOLD_LABEL ?=
HOLD_FLOW_SPEF_hzc_top_2x2 ?= $(BUILD)/{run}/results/asap7/{run}/{variant}/6_final.spef
HOLD_DIR_hzc_top_2x2 ?= $(BUILD)/hold_census_hzc_top_2x2
HOLD_REPORT_hzc_top_2x2 ?= runs/hzc_top_2x2_hold_census.rst
HOLD_BAD := $(HOLD_DIR)/bad
hold_run = python3 scripts/hold_census.py --netlist '$(HOLD_NETLIST)' --signoff-spef '$(HOLD_SIGNOFF_SPEF)' \
  --flow-spef '$(2)' --views '$(HOLD_VIEWS)' --sdc '$(HOLD_SDC)' --libs '$(VT_LIBS)' \
  --macro-libs '$(foreach macro,$(MACROS_hzc_slice) $(MACROS_hzc_remap),$(LIB_DIR)/$(macro).lib)' \
  $(1) --jobs 4 --threads 1
HOLD_RUN = $(call hold_run,$(HOLD_TOP),$(HOLD_FLOW_SPEF))
HOLD_RUN_hzc_top_2x2 = $(call hold_run,--levels hzc_top --top-run hzc_top_2x2,$(HOLD_FLOW_SPEF_hzc_top_2x2))

.PHONY: hold-census hold-census-bad
hold-census:
	failed=""; \
	$(HOLD_RUN) --out $(HOLD_DIR) --report $(HOLD_REPORT) $(if $(HOLD_LABEL),--label '$(HOLD_LABEL)') \
	  || failed="$$failed hzc_top"; \
	$(HOLD_RUN_hzc_top_2x2) --out $(HOLD_DIR_hzc_top_2x2) --report $(HOLD_REPORT_hzc_top_2x2) \
	  || failed="$$failed hzc_top_2x2"; \
	test -z "$$failed" || { echo "hold census failed:$$failed"; exit 1; }

# Each bad input must fail with its own message and leave no record: sign-off SPEFs that do not
# exist, for the levels and for the derivative top, and a session report with a garbled line
hold-census-bad:
	mkdir -p $(HOLD_BAD)
	rm -f $(HOLD_BAD)/missing.rst $(HOLD_BAD)/missing_hzc_top_2x2.rst
	! $(HOLD_RUN) --signoff-spef '$(HOLD_BAD)/missing/{level}/FF.spef' \
	  --out $(HOLD_BAD)/missing --report $(HOLD_BAD)/missing.rst > $(HOLD_BAD)/missing.log
	grep 'HOLD FAILED: missing input .*missing/hzc_slice/FF.spef' $(HOLD_BAD)/missing.log
	test ! -e $(HOLD_BAD)/missing.rst
	! $(HOLD_RUN_hzc_top_2x2) --signoff-spef '$(HOLD_BAD)/missing/{run}/FF.spef' \
	  --out $(HOLD_BAD)/missing_hzc_top_2x2 --report $(HOLD_BAD)/missing_hzc_top_2x2.rst \
	  > $(HOLD_BAD)/missing_hzc_top_2x2.log
	grep 'HOLD FAILED: missing input .*missing/hzc_top_2x2/FF.spef' $(HOLD_BAD)/missing_hzc_top_2x2.log
	test ! -e $(HOLD_BAD)/missing_hzc_top_2x2.rst
	! python3 scripts/hold_census.py --check-report tests/cases/hold_unparsed_report.txt > $(HOLD_BAD)/unparsed.log
	grep "HOLD FAILED: .* unparsed line 'path u_bank2.u_ram/wd_in\[89\] slack 41.0'" $(HOLD_BAD)/unparsed.log

# Clock insertion delay and skew of the whole hierarchy read flat, at SS, TT and FF, from the same
# sign-off runs as flat timing, for each top. CLOCK_* point it at other copies of those runs.
CLOCK_SLICE_OUT ?= $(FLAT_SLICE_OUT)
CLOCK_REMAP_OUT ?= $(FLAT_REMAP_OUT)
CLOCK_TOP_OUT ?= $(FLAT_TOP_OUT)
CLOCK_DIR ?= $(BUILD)/clock_report
CLOCK_REPORT ?= runs/clock_report.rst
CLOCK_TOP_OUT_hzc_top_2x2 ?= $(FLAT_TOP_OUT_hzc_top_2x2)
CLOCK_DIR_hzc_top_2x2 ?= $(BUILD)/clock_report_hzc_top_2x2
CLOCK_REPORT_hzc_top_2x2 ?= runs/hzc_top_2x2_clock_report.rst
CLOCK_BAD := $(CLOCK_DIR)/bad
CLOCK_RUN = python3 scripts/clock_report.py --slice $(CLOCK_SLICE_OUT) --remap $(CLOCK_REMAP_OUT) \
  --libs '$(VT_LIBS)' --macro-libs '$(foreach macro,$(MACROS_hzc_slice) $(MACROS_hzc_remap),$(LIB_DIR)/$(macro).lib)' \
  --sdc constraints/hzc_top_func.sdc --jobs 3 --threads 1

.PHONY: clock-report clock-report-bad
clock-report:
	failed=""; \
	$(CLOCK_RUN) --top-netlist $(CLOCK_TOP_OUT)/layout/final.v --top-spef '$(CLOCK_TOP_OUT)/parasitics/{corner}.spef' \
	  --out $(CLOCK_DIR) --report $(CLOCK_REPORT) || failed="$$failed hzc_top"; \
	$(CLOCK_RUN) --top-netlist $(CLOCK_TOP_OUT_hzc_top_2x2)/layout/final.v \
	  --top-spef '$(CLOCK_TOP_OUT_hzc_top_2x2)/parasitics/{corner}.spef' \
	  --out $(CLOCK_DIR_hzc_top_2x2) --report $(CLOCK_REPORT_hzc_top_2x2) || failed="$$failed hzc_top_2x2"; \
	test -z "$$failed" || { echo "clock report failed:$$failed"; exit 1; }

# Each bad input must fail with its own message: a top SPEF that does not exist, for each top, and a
# session report with a garbled line
clock-report-bad:
	mkdir -p $(CLOCK_BAD)
	rm -f $(CLOCK_BAD)/missing.rst $(CLOCK_BAD)/missing_hzc_top_2x2.rst
	! $(CLOCK_RUN) --top-netlist $(CLOCK_TOP_OUT)/layout/final.v --top-spef '$(CLOCK_BAD)/missing/{corner}.spef' \
	  --out $(CLOCK_BAD)/missing --report $(CLOCK_BAD)/missing.rst > $(CLOCK_BAD)/missing.log
	grep 'CLOCK FAILED: missing input .*missing/SS.spef' $(CLOCK_BAD)/missing.log
	test ! -e $(CLOCK_BAD)/missing.rst
	! $(CLOCK_RUN) --top-netlist $(CLOCK_TOP_OUT_hzc_top_2x2)/layout/final.v \
	  --top-spef '$(CLOCK_BAD)/missing_hzc_top_2x2/{corner}.spef' --out $(CLOCK_BAD)/missing_hzc_top_2x2 \
	  --report $(CLOCK_BAD)/missing_hzc_top_2x2.rst > $(CLOCK_BAD)/missing_hzc_top_2x2.log
	grep 'CLOCK FAILED: missing input .*missing_hzc_top_2x2/SS.spef' $(CLOCK_BAD)/missing_hzc_top_2x2.log
	test ! -e $(CLOCK_BAD)/missing_hzc_top_2x2.rst
	! python3 scripts/clock_report.py --check-report tests/cases/clock_unparsed_report.txt > $(CLOCK_BAD)/unparsed.log
	grep "CLOCK FAILED: .* unparsed line 'level clk u_slice0 73 390.8 402.0'" $(CLOCK_BAD)/unparsed.log

# Bank clock branches, register tree and internal path classes of the slice at SS and FF, from its
# sign-off run's netlist and parasitics
BANK_CLOCK_FROM ?= $(BUILD)/signoff/hzc_slice
BANK_CLOCK_REPORT ?= runs/hzc_slice_bank_clock.txt

.PHONY: bank-clock
bank-clock:
	rm -f $(BANK_CLOCK_REPORT)
	$(foreach corner,SS FF,HZC_CORNER=$(corner) \
	  HZC_LIBS='$(subst _SS_,_$(corner)_,$(VT_LIBS)) $(LIB_DIR)/fakeram_256x128.lib' \
	  HZC_NETLIST=$(BANK_CLOCK_FROM)/layout/final.v HZC_SPEF=$(BANK_CLOCK_FROM)/parasitics/$(corner).spef \
	  HZC_SDC=constraints/hzc_slice_func.sdc HZC_OUT=$(BUILD)/bank_clock_$(corner).txt \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/bank_clock.tcl > $(BUILD)/bank_clock_$(corner).log 2>&1 \
	  || { tail -5 $(BUILD)/bank_clock_$(corner).log; exit 1; }; \
	  cat $(BUILD)/bank_clock_$(corner).txt >> $(BANK_CLOCK_REPORT);)

# Worst setup path of each path class of each level at placement: slow corner, wires estimated from
# placement, ideal clocks, partitions by the top's budget views
PATH_CLASS_DIR ?= $(BUILD)/path_classes

.PHONY: path-classes
path-classes: $(foreach level,$(LEVELS),$(call results,$(level))/3_place.odb)
	mkdir -p $(PATH_CLASS_DIR)
	$(foreach level,$(LEVELS),HZC_LEVEL=$(level) HZC_DB=$(call results,$(level))/3_place.odb HZC_SDC=$(SDC_$(level)) \
	  HZC_LIBS='$(VT_LIBS) $(foreach macro,$(MACROS_$(level)),$(LIB_DIR)/$(macro).lib) \
	    $(foreach box,$(BOXES_$(level)),$(BUILD)/$(level)/budget/$(box)_slow.lib)' \
	  HZC_RC=$(PLATFORM_DIR)/setRC.tcl HZC_OUT=$(PATH_CLASS_DIR)/$(level).txt \
	  $(PNR_CMD) scripts/path_classes.tcl > $(PATH_CLASS_DIR)/$(level).log 2>&1 \
	  || { tail -5 $(PATH_CLASS_DIR)/$(level).log; exit 1; };)
	$(foreach level,$(LEVELS),cat $(PATH_CLASS_DIR)/$(level).txt;)

# Setup slack of the register-to-register endpoints of each routed level at the slow corner, from
# which the spare cell distance is derived (specification, spare cells)
.PHONY: path-slack
path-slack: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
	$(foreach level,$(LEVELS),HZC_DB=$(call results,$(level))/6_final.odb HZC_SDC=$(SDC_$(level)) \
	  HZC_SPEF=$(call results,$(level))/6_final.spef HZC_OUT=$(BUILD)/$(level)/path_slack.txt \
	  HZC_LIBS='$(VT_LIBS) $(foreach macro,$(MACROS_$(level)),$(LIB_DIR)/$(macro).lib) \
	    $(foreach box,$(BOXES_$(level)),$(BUILD)/$(box)/views/$(box)_slow.lib)' \
	  $(PNR_CMD) scripts/path_slack.tcl > $(BUILD)/$(level)/path_slack.log 2>&1 \
	  || { tail -20 $(BUILD)/$(level)/path_slack.log; exit 1; };)
	$(foreach level,$(LEVELS),echo $(level); cat $(BUILD)/$(level)/path_slack.txt;)

# Spare cell groups of each level against the group list that detailed placement wrote: contents,
# ties, open outputs, place, distance from the logic and area, with a picture of each level. The
# placed variant runs in CI on the placed DEFs. SPARE_FROM points it at another copy of the build.
SPARE_FROM ?= $(BUILD)
SPARE_DIR := $(BUILD)/spare_report
SPARE_BAD := $(SPARE_DIR)/bad
SPARE_SLICE := $(SPARE_FROM)/hzc_slice
SPARE_TIES := $(word 1,$(HZC_SPARE_TIE_LOW)) $(word 1,$(HZC_SPARE_TIE_HIGH))
SPARE_RUN_hzc_slice := hzc_slice
SPARE_RUN_hzc_remap := hzc_remap
SPARE_RUN_hzc_top := hzc_top
SPARE_RUN_hzc_top_2x2 := hzc_top_2x2

# Report of level $(1) on DEF $(2), netlist option $(3) and group list $(4) at distance $(5), into $(6)
spare_report = python3 scripts/spare_report.py --level $(1) $(if $(MODULE_$(1)),--design $(MODULE_$(1))) \
  --def $(2) $(3) --lef $(CELL_LEFS) $(LEFS_$(1)) \
  --groups $(4) --recipe $(HZC_SPARE_CELLS) --ties $(SPARE_TIES) --distance $(5) --report $(6)
spare_final = $(call spare_report,$(1),$(SPARE_FROM)/$(1)/final.def,--netlist $(SPARE_FROM)/$(1)/final.v \
  --cells $(SPARE_FROM)/$(1)/spare_cells.tsv,$(SPARE_FROM)/$(1)/spare_groups.tsv,$(SPARE_DISTANCE_$(1)),$(2))
spare_bad = ! $(call spare_report,hzc_slice,$(1),--netlist $(SPARE_SLICE)/final.v --cells $(SPARE_SLICE)/spare_cells.tsv,\
  $(2),$(3),$(SPARE_BAD)/$(4).rst) > $(SPARE_BAD)/$(4).log

.PHONY: spare-report spare-report-placed spare-report-bad spare-pictures
spare-report:
	failed=""; \
	$(foreach level,$(LEVELS),$(call spare_final,$(level),runs/$(level)_spares.rst) || failed="$$failed $(level)";) \
	test -z "$$failed" || { echo "spare report failed:$$failed"; exit 1; }

SPARE_PLACED_LEVELS := $(LEVELS)

spare-report-placed:
	mkdir -p $(SPARE_DIR)
	$(foreach level,$(SPARE_PLACED_LEVELS),$(call spare_report,$(level),$(BUILD)/$(level)/placed.def,--cells $(BUILD)/$(level)/spare_cells.tsv,\
	  $(BUILD)/$(level)/spare_groups.tsv,$(SPARE_DISTANCE_$(level)),$(SPARE_DIR)/$(level)_placed.rst) &&) true

# Each bad copy of the slice must fail with its own message: group spare_g001 deleted, a spare output
# driving a real net, a spare input moved off its tie, a tie net reaching a real pin, a spare cell of
# the wrong master, a spare moved, a limit of 5 um, and a garbled line in the group list. A spare
# moved in the derivative top must fail as well.
SPARE_TOP_2X2 := $(SPARE_FROM)/hzc_top_2x2
spare-report-bad:
	mkdir -p $(SPARE_BAD)
	awk -f tests/cases/spare_drop_group.awk $(SPARE_SLICE)/final.def $(SPARE_SLICE)/final.def > $(SPARE_BAD)/drop_group.def
	$(foreach edit,output_load input_off_tie tie_reach wrong_master moved,\
	  awk -f tests/cases/spare_$(edit).awk $(SPARE_SLICE)/final.def > $(SPARE_BAD)/$(edit).def &&) true
	sed -f tests/cases/spare_plan_unparsed.sed $(SPARE_SLICE)/spare_groups.tsv > $(SPARE_BAD)/plan_unparsed.tsv
	$(foreach edit,drop_group output_load input_off_tie tie_reach wrong_master moved,$(call spare_bad,\
	  $(SPARE_BAD)/$(edit).def,$(SPARE_SLICE)/spare_groups.tsv,$(SPARE_DISTANCE_hzc_slice),$(edit)) &&) true
	$(call spare_bad,$(SPARE_SLICE)/final.def,$(SPARE_SLICE)/spare_groups.tsv,5,tight)
	$(call spare_bad,$(SPARE_SLICE)/final.def,$(SPARE_BAD)/plan_unparsed.tsv,$(SPARE_DISTANCE_hzc_slice),plan_unparsed)
	grep 'SPARE FAILED: hzc_slice: group spare_g001 of the plan is missing from the DEF' $(SPARE_BAD)/drop_group.log
	grep 'SPARE FAILED: hzc_slice: spare output spare_g001_nand2x1_0/Y loads ' $(SPARE_BAD)/output_load.log
	grep 'SPARE FAILED: hzc_slice: netlist and DEF disagree on spare_g001_nand2x1_0/Y' $(SPARE_BAD)/output_load.log
	grep 'SPARE FAILED: hzc_slice: spare input spare_g001_nand2x1_1/A is untied: on net ' $(SPARE_BAD)/input_off_tie.log
	grep 'SPARE FAILED: hzc_slice: tie net spare_g001_low of group spare_g001 reaches ' $(SPARE_BAD)/tie_reach.log
	grep 'SPARE FAILED: hzc_slice: group spare_g001 holds 3 NAND2x1_ASAP7_75t_L where the recipe has 2' \
	  $(SPARE_BAD)/wrong_master.log
	grep 'SPARE FAILED: hzc_slice: spare cell spare_g001_nand2x1_0 moved after placement' $(SPARE_BAD)/moved.log
	grep 'SPARE FAILED: hzc_slice: .* logic cells lie over 5 um from every spare group, the furthest ' $(SPARE_BAD)/tight.log
	grep "SPARE FAILED: hzc_slice: input not read: .*plan_unparsed.tsv:3: unparsed line 'spare_g001 " \
	  $(SPARE_BAD)/plan_unparsed.log
	awk -f tests/cases/spare_moved.awk $(SPARE_TOP_2X2)/final.def > $(SPARE_BAD)/moved_hzc_top_2x2.def
	! $(call spare_report,hzc_top_2x2,$(SPARE_BAD)/moved_hzc_top_2x2.def,--netlist $(SPARE_TOP_2X2)/final.v \
	  --cells $(SPARE_TOP_2X2)/spare_cells.tsv,$(SPARE_TOP_2X2)/spare_groups.tsv,$(SPARE_DISTANCE_hzc_top_2x2),\
	  $(SPARE_BAD)/moved_hzc_top_2x2.rst) > $(SPARE_BAD)/moved_hzc_top_2x2.log
	grep 'SPARE FAILED: hzc_top_2x2: spare cell spare_g001_nand2x1_0 moved after placement' \
	  $(SPARE_BAD)/moved_hzc_top_2x2.log

spare-pictures:
	$(foreach level,$(LEVELS),python3 scripts/spare_picture.py --def $(SPARE_FROM)/$(SPARE_RUN_$(level))/final.def \
	  --lef $(CELL_LEFS) $(LEFS_$(level)) --groups $(SPARE_FROM)/$(SPARE_RUN_$(level))/spare_groups.tsv \
	  --distance $(SPARE_DISTANCE_$(level)) --out runs/$(level)_spares.png &&) true
