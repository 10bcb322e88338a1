TOP_BUILD ?= build/pvb
TOP_LOGS := $(TOP_BUILD)/logs
TOP_RTL := $(if $(wildcard designs/pvb.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pvb.json"))["files"]))'),rtl/pvb_pkg.sv $(filter-out rtl/pvb_pkg.sv,$(wildcard rtl/*.sv)))
TOP_SDC := constraints/pvb_func.sdc constraints/pvb_shift.sdc constraints/pvb_common.sdc
TOP_SYNTH_SDC := constraints/pvb_synth.sdc
TOP_SETUP := flow/top/setup.tcl tools/layout_hooks.tcl
TOP_BANK_VIEWS := $(BANK_BUILD)/views/pvb_bank.lef $(BANK_BUILD)/views/pvb_bank_ss.lib
TOP_THREADS := 4
OPENROAD ?= openroad

.PHONY: top top-synth top-floorplan top-pdn top-scan-swap top-global-place top-scan-stitch top-place \
  top-picture top-content-check top-cts top-cts-repair top-global-route top-route \
  top-routed-picture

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
	  -sdc $(TOP_SYNTH_SDC) -blackboxes pvb_bank -macro_libs $(BANK_BUILD)/views/pvb_bank_ss.lib \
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
$(eval $(call top_inputs,cts_repair,$(TOP_BUILD)/6_1_cts.odb $(TOP_CORNERS) $(TOP_CLOCK_REPORTS) flow/top/cts_repair.tcl $(TOP_SDC) $(BANK_BUILD)/views/pvb_bank_ff.lib))
$(TOP_BUILD)/6_2_cts_repair.odb: $(TOP_BUILD)/cts_repair.inputs
	$(call top_stage,cts_repair)

# global route and its repair
$(eval $(call top_inputs,global_route,$(TOP_BUILD)/6_2_cts_repair.odb $(TOP_CORNERS) $(TOP_CLOCK_REPORTS) flow/top/global_route.tcl $(TOP_SDC)))
$(TOP_BUILD)/7_1_global_route.odb: $(TOP_BUILD)/global_route.inputs
	$(call top_stage,global_route)

# detailed route
$(eval $(call top_inputs,route,$(TOP_BUILD)/7_1_global_route.odb $(TOP_CORNERS) $(TOP_CLOCK_REPORTS) flow/top/route.tcl $(TOP_SDC)))
$(TOP_BUILD)/7_2_route.odb: $(TOP_BUILD)/route.inputs
	$(call top_stage,route)

# picture of the routed top
$(eval $(call top_inputs,routed_picture,$(TOP_BUILD)/7_2_route.odb $(BANK_BUILD)/views/pvb_bank.lef flow/top/routed_picture.tcl))
doc/images/pvb_routed.png: $(TOP_BUILD)/routed_picture.inputs
	@mkdir -p $(@D) $(TOP_LOGS)
	TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit -no_splash flow/top/routed_picture.tcl \
	  > $(TOP_LOGS)/routed_picture.log 2>&1 || (tail -30 $(TOP_LOGS)/routed_picture.log; false)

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
top: top-place top-picture
