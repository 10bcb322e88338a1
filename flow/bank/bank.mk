BANK_BUILD := build/pvb_bank
BANK_LOGS := $(BANK_BUILD)/logs
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pvb_bank.json"))["files"]))')
BANK_SDC := constraints/pvb_bank.sdc
BANK_MACRO_VIEWS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
BANK_KIT := flow/bank/kit.tcl
OPENROAD ?= openroad

.PHONY: bank bank-synth bank-floorplan bank-macros bank-pins bank-taps bank-grid bank-scan-swap \
  bank-global-place bank-scan-stitch bank-place bank-views bank-picture bank-content-check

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
bank: bank-place bank-views bank-picture
