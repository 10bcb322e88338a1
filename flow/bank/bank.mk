BANK_BUILD := build/pvb_bank
BANK_LOGS := $(BANK_BUILD)/logs
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pvb_bank.json"))["files"]))')
BANK_SDC := constraints/pvb_bank.sdc
BANK_MACRO_VIEWS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
BANK_KIT := flow/bank/kit.tcl tools/layout_hooks.tcl
OPENROAD ?= openroad

.PHONY: bank bank-synth bank-floorplan bank-macros bank-pins bank-taps bank-grid bank-scan-swap \
  bank-global-place bank-scan-stitch bank-place bank-views bank-picture bank-content-check \
  bank-cts bank-cts-repair bank-global-route bank-route bank-finish bank-gds bank-final-views bank-budget-views \
  bank-routed-picture bank-final bank-signoff

# A stage runs again only when the content of one of its inputs changed: each stage depends on a list
# of its inputs' hashes, which is rewritten only when it differs.
bank-content-check:

define bank_inputs
$(BANK_BUILD)/$(1).inputs: $(2) bank-content-check
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run a layout stage with its log
define bank_stage
	@mkdir -p $(BANK_LOGS)
	$(PNR) $(PNR_FLAGS) flow/bank/$(1).tcl > $(BANK_LOGS)/$(1).log 2>&1 || (tail -30 $(BANK_LOGS)/$(1).log; false)
endef

# synthesis
$(eval $(call bank_inputs,synth,$(BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT)))
$(BANK_BUILD)/synth.v: $(BANK_BUILD)/synth.inputs
	@mkdir -p $(BANK_LOGS)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_FLAGS) -top pvb_bank -files "$(BANK_RTL)" -sdc $(BANK_SDC) \
	  -macro_libs "$(BANK_MACRO_VIEWS)" -out $@ -reports $(BANK_BUILD)/reports \
	  > $(BANK_LOGS)/synth.log 2>&1 || (tail -30 $(BANK_LOGS)/synth.log; false)

# floorplan
$(eval $(call bank_inputs,floorplan,$(BANK_BUILD)/synth.v $(BANK_KIT) flow/bank/floorplan.tcl $(BANK_SDC)))
$(BANK_BUILD)/floorplan.odb: $(BANK_BUILD)/floorplan.inputs
	$(call bank_stage,floorplan)

# macro placement
$(eval $(call bank_inputs,macros,$(BANK_BUILD)/floorplan.odb $(BANK_KIT) flow/bank/macros.tcl $(BANK_SDC)))
$(BANK_BUILD)/macros.odb: $(BANK_BUILD)/macros.inputs
	$(call bank_stage,macros)

# pins
$(eval $(call bank_inputs,pins,$(BANK_BUILD)/macros.odb $(BANK_KIT) flow/bank/pins.tcl $(BANK_SDC)))
$(BANK_BUILD)/pins.odb: $(BANK_BUILD)/pins.inputs
	$(call bank_stage,pins)

# taps
$(eval $(call bank_inputs,taps,$(BANK_BUILD)/pins.odb $(BANK_KIT) flow/bank/taps.tcl))
$(BANK_BUILD)/taps.odb: $(BANK_BUILD)/taps.inputs
	$(call bank_stage,taps)

# power grid
$(eval $(call bank_inputs,grid,$(BANK_BUILD)/taps.odb $(BANK_KIT) flow/bank/grid.tcl))
$(BANK_BUILD)/grid.odb: $(BANK_BUILD)/grid.inputs
	$(call bank_stage,grid)

# scan flop swap
$(eval $(call bank_inputs,scan_swap,$(BANK_BUILD)/grid.odb $(BANK_KIT) flow/bank/scan_swap.tcl))
$(BANK_BUILD)/scan_swap.odb: $(BANK_BUILD)/scan_swap.inputs
	$(call bank_stage,scan_swap)

# global placement
$(eval $(call bank_inputs,place,$(BANK_BUILD)/scan_swap.odb $(BANK_KIT) flow/bank/place.tcl $(BANK_SDC)))
$(BANK_BUILD)/global.odb: $(BANK_BUILD)/place.inputs
	$(call bank_stage,place)

# scan stitching
$(eval $(call bank_inputs,scan_stitch,$(BANK_BUILD)/global.odb $(BANK_KIT) flow/bank/scan_stitch.tcl))
$(BANK_BUILD)/scan_stitch.odb: $(BANK_BUILD)/scan_stitch.inputs
	$(call bank_stage,scan_stitch)

# placement repair, with the abstract view
$(eval $(call bank_inputs,repair,$(BANK_BUILD)/scan_stitch.odb $(BANK_KIT) flow/bank/repair.tcl $(BANK_SDC)))
$(BANK_BUILD)/placed.odb $(BANK_BUILD)/placed.def $(BANK_BUILD)/pvb_bank.lef &: $(BANK_BUILD)/repair.inputs
	$(call bank_stage,repair)

# timing views, one corner a session
$(eval $(call bank_inputs,views,$(BANK_BUILD)/placed.odb $(BANK_KIT) flow/bank/views.tcl $(BANK_SDC)))
$(BANK_BUILD)/pvb_bank_%.lib: $(BANK_BUILD)/views.inputs
	@mkdir -p $(BANK_LOGS)
	BANK_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) $(PNR_FLAGS) flow/bank/views.tcl \
	  > $(BANK_LOGS)/views_$*.log 2>&1 || (tail -30 $(BANK_LOGS)/views_$*.log; false)

# picture of the placed partition
$(eval $(call bank_inputs,picture,$(BANK_BUILD)/placed.def flow/bank/picture.tcl))
doc/images/pvb_bank_placed.png: $(BANK_BUILD)/picture.inputs
	@mkdir -p $(@D) $(BANK_LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 8 -exit -no_splash flow/bank/picture.tcl > $(BANK_LOGS)/picture.log 2>&1 \
	  || (tail -30 $(BANK_LOGS)/picture.log; false)

# clock tree, with the SRAM clock pins among its sinks
BANK_REPORTS_TCL := flow/bank/reports.tcl
$(eval $(call bank_inputs,cts,$(BANK_BUILD)/placed.odb $(BANK_KIT) $(BANK_REPORTS_TCL) flow/bank/cts.tcl $(BANK_SDC)))
$(BANK_BUILD)/cts.odb: $(BANK_BUILD)/cts.inputs
	$(call bank_stage,cts)

# setup and hold repair after the tree, slow and fast corners together
$(eval $(call bank_inputs,cts_repair,$(BANK_BUILD)/cts.odb $(BANK_KIT) $(BANK_REPORTS_TCL) flow/bank/cts_repair.tcl $(BANK_SDC)))
$(BANK_BUILD)/cts_repair.odb: $(BANK_BUILD)/cts_repair.inputs
	$(call bank_stage,cts_repair)

# global route and its repair
$(eval $(call bank_inputs,global_route,$(BANK_BUILD)/cts_repair.odb $(BANK_KIT) $(BANK_REPORTS_TCL) flow/bank/global_route.tcl $(BANK_SDC)))
$(BANK_BUILD)/global_route.odb: $(BANK_BUILD)/global_route.inputs
	$(call bank_stage,global_route)

# detailed route
$(eval $(call bank_inputs,route,$(BANK_BUILD)/global_route.odb $(BANK_KIT) $(BANK_REPORTS_TCL) flow/bank/route.tcl $(BANK_SDC)))
$(BANK_BUILD)/route.odb: $(BANK_BUILD)/route.inputs
	$(call bank_stage,route)

BANK_PLATFORM := $(FLOW_HOME)/platforms/asap7
BANK_LEFS := $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(BANK_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(BANK_PLATFORM)/lef/fakeram_256x128.lef $(BANK_PLATFORM)/lef/fakeram7_256x32.lef

# parasitics of a routed stage from the extraction that sign-off uses
define bank_extract
$(eval $(call bank_inputs,extract_$(1),$(BANK_BUILD)/$(1).odb $(BANK_LEFS) flow/extract.tcl))
$(BANK_BUILD)/$(1).spef: $(BANK_BUILD)/extract_$(1).inputs
	@mkdir -p $(BANK_LOGS)
	EXTRACT_LEFS="$(BANK_LEFS)" EXTRACT_DEF=$(BANK_BUILD)/$(1).def EXTRACT_SPEF=$$@ \
	  $(OPENROAD) -threads 8 -exit -no_splash flow/extract.tcl > $(BANK_LOGS)/extract_$(1).log 2>&1 \
	  || (tail -30 $(BANK_LOGS)/extract_$(1).log; false)
endef
$(eval $(call bank_extract,route))
$(eval $(call bank_extract,eco))

# ECO on the routed partition, on those parasitics, and the check of the result on the same extraction
$(eval $(call bank_inputs,eco,$(BANK_BUILD)/route.odb $(BANK_BUILD)/route.spef $(BANK_KIT) $(BANK_REPORTS_TCL) flow/bank/eco.tcl $(BANK_SDC)))
$(BANK_BUILD)/eco.odb: $(BANK_BUILD)/eco.inputs
	$(call bank_stage,eco)

$(eval $(call bank_inputs,eco_check,$(BANK_BUILD)/eco.odb $(BANK_BUILD)/eco.spef $(BANK_KIT) $(BANK_REPORTS_TCL) flow/bank/eco_check.tcl $(BANK_SDC)))
$(BANK_BUILD)/reports/eco_slack.txt: $(BANK_BUILD)/eco_check.inputs
	$(call bank_stage,eco_check)

# fillers, then the final database, DEF and netlist
$(eval $(call bank_inputs,finish,$(BANK_BUILD)/eco.odb $(BANK_BUILD)/reports/eco_slack.txt $(BANK_KIT) flow/bank/finish.tcl))
$(BANK_BUILD)/final.odb $(BANK_BUILD)/final.def $(BANK_BUILD)/final.v &: $(BANK_BUILD)/finish.inputs
	$(call bank_stage,finish)

# GDS: the routed DEF streamed with the platform's layer map and merged with the cells' layouts. The
# technology file lists the LEFs by absolute path, since KLayout reads them relative to the DEF otherwise.
# The SRAMs have no layout and stay empty cells.
KLAYOUT ?= klayout
BANK_CELL_GDS := $(foreach flavor,L R SL,$(BANK_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
$(BANK_BUILD)/klayout.lyt: $(BANK_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BANK_LEFS) --reference-dir $(BANK_BUILD)

$(eval $(call bank_inputs,gds,$(BANK_BUILD)/final.def $(BANK_BUILD)/klayout.lyt))
$(BANK_BUILD)/final.gds: $(BANK_BUILD)/gds.inputs
	@mkdir -p $(BANK_LOGS)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=pvb_bank -rd in_def=$(BANK_BUILD)/final.def \
	  -rd in_files="$(BANK_CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BANK_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BANK_LOGS)/gds.log 2>&1 || (tail -30 $(BANK_LOGS)/gds.log; false)

# parasitics of the routed partition from the extraction that sign-off uses
$(eval $(call bank_inputs,extract,$(BANK_BUILD)/final.odb $(BANK_LEFS) flow/extract.tcl))
$(BANK_BUILD)/final.spef: $(BANK_BUILD)/extract.inputs
	@mkdir -p $(BANK_LOGS)
	EXTRACT_LEFS="$(BANK_LEFS)" EXTRACT_DEF=$(BANK_BUILD)/final.def EXTRACT_SPEF=$@ \
	  $(OPENROAD) -threads 8 -exit -no_splash flow/extract.tcl > $(BANK_LOGS)/extract.log 2>&1 || (tail -30 $(BANK_LOGS)/extract.log; false)

# views of the routed partition for the top: the abstract and one timing view a corner, each in a
# session of its own, on those parasitics
$(eval $(call bank_inputs,final_views,$(BANK_BUILD)/final.odb $(BANK_BUILD)/final.spef $(BANK_KIT) flow/bank/final_views.tcl $(BANK_SDC)))
$(BANK_BUILD)/views/pvb_bank_%.lib: $(BANK_BUILD)/final_views.inputs
	@mkdir -p $(BANK_LOGS)
	BANK_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) $(PNR_FLAGS) flow/bank/final_views.tcl \
	  > $(BANK_LOGS)/final_views_$*.log 2>&1 || (tail -30 $(BANK_LOGS)/final_views_$*.log; false)
$(BANK_BUILD)/views/pvb_bank.lef: $(BANK_BUILD)/views/pvb_bank_ss.lib

# Budget views for the top's layout flow (partition budgets document, Holding each side to its share):
# each timing view with its port arcs moved by the partition's own slack at that port, as the sign-off
# command's timing of the routed partition gives it, in a run of its own. The views are written again
# when the content of the layout, the constraints or the configuration changed.
BANK_BUDGET_SIGNOFF := build/signoff/pvb_bank_budget
BANK_FUNC_PERIOD_PS := 714
BANK_SHIFT_PERIOD_PS := 10000
$(eval $(call bank_inputs,budget_timing,$(BANK_BUILD)/final.def $(BANK_BUILD)/final.v $(BANK_SDC) constraints/pvb_bank_func.sdc \
  constraints/pvb_bank_shift.sdc signoff/pvb_bank.toml signoff/pvb_bank.limits.toml))
$(BANK_BUILD)/budget_views/timing.done: $(BANK_BUILD)/budget_timing.inputs
	@mkdir -p $(@D)
	$(SIGNOFF) run signoff/pvb_bank.toml --only slack -j 8 --out $(BANK_BUDGET_SIGNOFF) > $(BANK_LOGS)/budget_timing.log 2>&1 \
	  || (tail -30 $(BANK_LOGS)/budget_timing.log; false)
	@for mode in func shift; do for corner in SS TT FF; do test -s $(BANK_BUDGET_SIGNOFF)/timing/$$mode/$$corner/sta.tsv \
	  || { echo "budget views: no timing of $$mode at $$corner in $(BANK_BUDGET_SIGNOFF)"; exit 1; }; done; done
	@touch $@
$(BANK_BUILD)/budget_views/pvb_bank_%.lib: $(BANK_BUILD)/views/pvb_bank_%.lib $(BANK_BUILD)/budget_views/timing.done flow/bank/budget_view.py
	python3 flow/bank/budget_view.py $(BANK_BUILD)/views/pvb_bank_$*.lib \
	  $(BANK_BUDGET_SIGNOFF)/timing/func/$(shell echo $* | tr a-z A-Z)/sta.tsv \
	  $(BANK_BUDGET_SIGNOFF)/timing/shift/$(shell echo $* | tr a-z A-Z)/sta.tsv $(BANK_FUNC_PERIOD_PS) $(BANK_SHIFT_PERIOD_PS) $@

# picture of the routed partition
$(eval $(call bank_inputs,routed_picture,$(BANK_BUILD)/final.def flow/bank/routed_picture.tcl))
doc/images/pvb_bank_routed.png: $(BANK_BUILD)/routed_picture.inputs
	@mkdir -p $(@D) $(BANK_LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 8 -exit -no_splash flow/bank/routed_picture.tcl \
	  > $(BANK_LOGS)/routed_picture.log 2>&1 || (tail -30 $(BANK_LOGS)/routed_picture.log; false)

bank-synth: $(BANK_BUILD)/synth.v
bank-floorplan: $(BANK_BUILD)/floorplan.odb
bank-macros: $(BANK_BUILD)/macros.odb
bank-pins: $(BANK_BUILD)/pins.odb
bank-taps: $(BANK_BUILD)/taps.odb
bank-grid: $(BANK_BUILD)/grid.odb
bank-scan-swap: $(BANK_BUILD)/scan_swap.odb
bank-global-place: $(BANK_BUILD)/global.odb
bank-scan-stitch: $(BANK_BUILD)/scan_stitch.odb
bank-place: $(BANK_BUILD)/placed.odb
bank-views: $(BANK_BUILD)/pvb_bank_ss.lib $(BANK_BUILD)/pvb_bank_tt.lib $(BANK_BUILD)/pvb_bank_ff.lib
bank-picture: doc/images/pvb_bank_placed.png
bank: bank-place bank-views bank-picture bank-final
bank-cts: $(BANK_BUILD)/cts.odb
bank-cts-repair: $(BANK_BUILD)/cts_repair.odb
bank-global-route: $(BANK_BUILD)/global_route.odb
bank-route: $(BANK_BUILD)/route.odb
bank-finish: $(BANK_BUILD)/final.odb
bank-gds: $(BANK_BUILD)/final.gds
bank-final-views: $(BANK_BUILD)/views/pvb_bank.lef $(BANK_BUILD)/views/pvb_bank_ss.lib \
  $(BANK_BUILD)/views/pvb_bank_tt.lib $(BANK_BUILD)/views/pvb_bank_ff.lib
bank-budget-views: $(BANK_BUILD)/budget_views/pvb_bank_ss.lib $(BANK_BUILD)/budget_views/pvb_bank_tt.lib \
  $(BANK_BUILD)/budget_views/pvb_bank_ff.lib
bank-routed-picture: doc/images/pvb_bank_routed.png
bank-final: bank-gds bank-final-views bank-budget-views bank-routed-picture

# the sign-off command on the routed partition; it runs for minutes
bank-signoff: bank-final
	signoff run signoff/pvb_bank.toml -j 8 --out build/signoff/pvb_bank
