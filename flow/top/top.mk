TOP_BUILD ?= build/pvb
TOP_LOGS := $(TOP_BUILD)/logs
TOP_RTL := $(if $(wildcard designs/pvb.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pvb.json"))["files"]))'),rtl/pvb_pkg.sv $(filter-out rtl/pvb_pkg.sv,$(wildcard rtl/*.sv)))
TOP_SDC := constraints/pvb_func.sdc constraints/pvb_shift.sdc constraints/pvb_common.sdc
TOP_SYNTH_SDC := constraints/pvb_synth.sdc
TOP_SETUP := flow/top/setup.tcl tools/layout_hooks.tcl
# the partition's abstract, and its budget view for timing (partition budgets document)
TOP_BANK_VIEWS := $(BANK_BUILD)/views/pvb_bank.lef $(BANK_BUILD)/budget_views/pvb_bank_ss.lib
TOP_THREADS := 4
OPENROAD ?= openroad

.PHONY: top top-synth top-floorplan top-pdn top-scan-swap top-global-place top-scan-stitch top-place \
  top-picture top-content-check top-cts top-cts-repair top-global-route top-route \
  top-eco top-routed-picture top-finish top-gds

# As for the partition, a stage runs again only when the content of one of its inputs changed.
top-content-check:

define top_inputs
$(TOP_BUILD)/$(1).inputs: $(2) top-content-check
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define top_stage
	@mkdir -p $(TOP_LOGS)
	TOP_BUILD=$(TOP_BUILD) $(PNR) $(PNR_FLAGS) flow/top/$(1).tcl > $(TOP_LOGS)/$(1).log 2>&1 || (tail -30 $(TOP_LOGS)/$(1).log; false)
endef

# synthesis, with the partition as a hardened block
$(eval $(call top_inputs,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SDC) $(SYNTH_SCRIPT) $(TOP_BANK_VIEWS)))
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.inputs
	@mkdir -p $(TOP_LOGS)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_FLAGS) -threads $(TOP_THREADS) -top pvb -files "$(TOP_RTL)" \
	  -sdc $(TOP_SYNTH_SDC) -blackboxes pvb_bank -macro_libs $(BANK_BUILD)/budget_views/pvb_bank_ss.lib \
	  -macro_lefs $(BANK_BUILD)/views/pvb_bank.lef -out $@ -reports $(TOP_BUILD)/reports \
	  > $(TOP_LOGS)/synth.log 2>&1 || (tail -30 $(TOP_LOGS)/synth.log; false)

# floorplan: die, partitions, channels, rows, taps and pins
$(eval $(call top_inputs,floorplan,$(TOP_BUILD)/1_synth.v $(TOP_SETUP) flow/top/floorplan.tcl $(TOP_SDC) $(TOP_BANK_VIEWS)))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call top_stage,floorplan)

# power grid
$(eval $(call top_inputs,pdn,$(TOP_BUILD)/2_floorplan.odb $(TOP_SETUP) flow/top/pdn.tcl))
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call top_stage,pdn)

# scan flop swap
$(eval $(call top_inputs,scan_swap,$(TOP_BUILD)/3_pdn.odb $(TOP_SETUP) flow/top/scan_swap.tcl))
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/scan_swap.inputs
	$(call top_stage,scan_swap)

# global placement
$(eval $(call top_inputs,global_place,$(TOP_BUILD)/4_scan.odb $(TOP_SETUP) flow/top/global_place.tcl $(TOP_SDC)))
$(TOP_BUILD)/5_1_place.odb: $(TOP_BUILD)/global_place.inputs
	$(call top_stage,global_place)

# scan stitching by location
$(eval $(call top_inputs,scan_stitch,$(TOP_BUILD)/5_1_place.odb $(TOP_SETUP) flow/top/scan_stitch.tcl $(TOP_SDC)))
$(TOP_BUILD)/5_2_stitch.odb: $(TOP_BUILD)/scan_stitch.inputs
	$(call top_stage,scan_stitch)

# placement repair
$(eval $(call top_inputs,repair,$(TOP_BUILD)/5_2_stitch.odb $(TOP_SETUP) flow/top/repair.tcl $(TOP_SDC)))
$(TOP_BUILD)/5_3_placed.odb $(TOP_BUILD)/5_3_placed.def &: $(TOP_BUILD)/repair.inputs
	$(call top_stage,repair)

# picture of the placed top
$(eval $(call top_inputs,picture,$(TOP_BUILD)/5_3_placed.def $(BANK_BUILD)/views/pvb_bank.lef flow/top/picture.tcl))
doc/images/pvb_placed.png: $(TOP_BUILD)/picture.inputs
	@mkdir -p $(@D) $(TOP_LOGS)
	TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || (tail -30 $(TOP_LOGS)/picture.log; false)

# clock tree, balanced against the partitions' own trees as their views give them
TOP_CLOCK_REPORTS := flow/top/clock_reports.tcl
$(eval $(call top_inputs,cts,$(TOP_BUILD)/5_3_placed.odb $(TOP_SETUP) $(TOP_CLOCK_REPORTS) flow/top/cts.tcl $(TOP_SDC) $(TOP_BANK_VIEWS)))
$(TOP_BUILD)/6_1_cts.odb: $(TOP_BUILD)/cts.inputs
	$(call top_stage,cts)

# repair after the tree, at the slow and the fast corner
TOP_CORNERS := flow/top/corners.tcl tools/layout_hooks.tcl
$(eval $(call top_inputs,cts_repair,$(TOP_BUILD)/6_1_cts.odb $(TOP_CORNERS) $(TOP_CLOCK_REPORTS) flow/top/cts_repair.tcl $(TOP_SDC) $(BANK_BUILD)/budget_views/pvb_bank_ff.lib))
$(TOP_BUILD)/6_2_cts_repair.odb: $(TOP_BUILD)/cts_repair.inputs
	$(call top_stage,cts_repair)

# global route and its repair
$(eval $(call top_inputs,global_route,$(TOP_BUILD)/6_2_cts_repair.odb $(TOP_CORNERS) $(TOP_CLOCK_REPORTS) flow/top/global_route.tcl tools/route_hooks.tcl $(TOP_SDC)))
$(TOP_BUILD)/7_1_global_route.odb: $(TOP_BUILD)/global_route.inputs
	$(call top_stage,global_route)

# detailed route
$(eval $(call top_inputs,route,$(TOP_BUILD)/7_1_global_route.odb $(TOP_CORNERS) $(TOP_CLOCK_REPORTS) flow/top/route.tcl $(TOP_SDC)))
$(TOP_BUILD)/7_2_route.odb: $(TOP_BUILD)/route.inputs
	$(call top_stage,route)

TOP_LEFS := $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(BANK_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(BANK_BUILD)/views/pvb_bank.lef

# parasitics of a routed stage from the extraction that sign-off uses
define top_extract
$(eval $(call top_inputs,extract_$(1),$(TOP_BUILD)/$(1).odb $(TOP_LEFS) flow/extract.tcl))
$(TOP_BUILD)/$(1).spef: $(TOP_BUILD)/extract_$(1).inputs
	@mkdir -p $(TOP_LOGS)
	EXTRACT_LEFS="$(TOP_LEFS)" EXTRACT_DEF=$(TOP_BUILD)/$(1).def EXTRACT_SPEF=$$@ \
	  $(OPENROAD) -threads $(TOP_THREADS) -exit -no_splash flow/extract.tcl \
	  > $(TOP_LOGS)/extract_$(1).log 2>&1 || (tail -30 $(TOP_LOGS)/extract_$(1).log; false)
endef
$(eval $(call top_extract,7_2_route))
$(eval $(call top_extract,7_3_eco))

# ECO rounds on the routed top, each on those parasitics of the stage before it, and the check of the
# result on the same extraction
$(eval $(call top_extract,7_4_eco))
$(eval $(call top_inputs,eco,$(TOP_BUILD)/7_2_route.odb $(TOP_BUILD)/7_2_route.spef $(TOP_CORNERS) $(TOP_CLOCK_REPORTS) flow/top/eco.tcl $(TOP_SDC)))
$(TOP_BUILD)/7_3_eco.odb: $(TOP_BUILD)/eco.inputs
	@mkdir -p $(TOP_LOGS)
	ECO_FROM=7_2_route ECO_TO=7_3_eco TOP_BUILD=$(TOP_BUILD) $(PNR) $(PNR_FLAGS) flow/top/eco.tcl \
	  > $(TOP_LOGS)/eco.log 2>&1 || (tail -30 $(TOP_LOGS)/eco.log; false)

$(eval $(call top_inputs,eco2,$(TOP_BUILD)/7_3_eco.odb $(TOP_BUILD)/7_3_eco.spef $(TOP_CORNERS) $(TOP_CLOCK_REPORTS) flow/top/eco.tcl $(TOP_SDC)))
$(TOP_BUILD)/7_4_eco.odb: $(TOP_BUILD)/eco2.inputs
	@mkdir -p $(TOP_LOGS)
	ECO_FROM=7_3_eco ECO_TO=7_4_eco TOP_BUILD=$(TOP_BUILD) $(PNR) $(PNR_FLAGS) flow/top/eco.tcl \
	  > $(TOP_LOGS)/eco2.log 2>&1 || (tail -30 $(TOP_LOGS)/eco2.log; false)

$(eval $(call top_inputs,eco_check,$(TOP_BUILD)/7_4_eco.odb $(TOP_BUILD)/7_4_eco.spef $(TOP_CORNERS) $(TOP_CLOCK_REPORTS) flow/top/eco_check.tcl $(TOP_SDC) $(BANK_BUILD)/budget_views/pvb_bank_tt.lib))
$(TOP_BUILD)/reports/eco_slack.txt: $(TOP_BUILD)/eco_check.inputs
	$(call top_stage,eco_check)

# fillers, then the final database, DEF and netlist
$(eval $(call top_inputs,finish,$(TOP_BUILD)/7_4_eco.odb $(TOP_BUILD)/reports/eco_slack.txt $(TOP_SETUP) flow/top/finish.tcl))
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/finish.inputs
	$(call top_stage,finish)

# GDS: the final DEF streamed with the platform's layer map and merged with the cells' layouts and the
# partition's own GDS. The technology file's LEF paths count from the DEF's folder. The SRAMs have no
# layout and stay empty cells.
$(TOP_BUILD)/klayout.lyt: $(BANK_PLATFORM)/KLayout/asap7.lyt $(TOP_LEFS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)

# The merge adds a stream's cells to those of the same name already read, so the partition's copy of
# the kit's cells would draw every shape twice, and its vias would join the top's vias of the same
# name. Its GDS goes into the merge with the kit's cells emptied and its vias renamed.
$(TOP_BUILD)/pvb_bank_merge.gds: $(BANK_BUILD)/final.gds
	$(PYTHON_EXE) -c 'import sys, pya; \
	  layout = pya.Layout(); layout.read(sys.argv[1]); top = layout.cell("pvb_bank").cell_index(); \
	  vias = [cell.cell_index() for cell in layout.each_cell() if cell.name.upper().startswith("VIA")]; \
	  [layout.rename_cell(index, "pvb_bank_" + layout.cell_name(index)) for index in vias]; \
	  [cell.clear() for cell in layout.each_cell() if cell.cell_index() not in vias + [top]]; \
	  layout.write(sys.argv[2])' $< $@

TOP_CELL_GDS := $(foreach flavor,L R SL,$(BANK_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
$(eval $(call top_inputs,gds,$(TOP_BUILD)/final.def $(TOP_BUILD)/klayout.lyt $(TOP_BUILD)/pvb_bank_merge.gds))
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	@mkdir -p $(TOP_LOGS)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=pvb -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TOP_BUILD)/pvb_bank_merge.gds $(TOP_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_LOGS)/gds.log 2>&1 || (tail -30 $(TOP_LOGS)/gds.log; false)

# picture of the routed top
$(eval $(call top_inputs,routed_picture,$(TOP_BUILD)/7_4_eco.odb $(BANK_BUILD)/views/pvb_bank.lef flow/top/routed_picture.tcl))
doc/images/pvb_routed.png: $(TOP_BUILD)/routed_picture.inputs
	@mkdir -p $(@D) $(TOP_LOGS)
	TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit -no_splash flow/top/routed_picture.tcl \
	  > $(TOP_LOGS)/routed_picture.log 2>&1 || (tail -30 $(TOP_LOGS)/routed_picture.log; false)

top-eco: $(TOP_BUILD)/reports/eco_slack.txt

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan-swap: $(TOP_BUILD)/4_scan.odb
top-global-place: $(TOP_BUILD)/5_1_place.odb
top-scan-stitch: $(TOP_BUILD)/5_2_stitch.odb
top-place: $(TOP_BUILD)/5_3_placed.odb
top-picture: doc/images/pvb_placed.png
top-cts: $(TOP_BUILD)/6_1_cts.odb
top-cts-repair: $(TOP_BUILD)/6_2_cts_repair.odb
top-global-route: $(TOP_BUILD)/7_1_global_route.odb
top-route: $(TOP_BUILD)/7_2_route.odb
top-routed-picture: doc/images/pvb_routed.png
top-finish: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top: top-place top-picture
