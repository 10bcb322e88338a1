POWER_BUILD := build/power
POWER_THREADS := 4
POWER_TOP_NETLIST ?= build/pvb/final.v
POWER_BANK_NETLIST ?= build/pvb_bank/final.v
POWER_BANK_SPEF ?= build/signoff/pvb_bank/parasitics/TT.spef

# The top's parasitics come from its sign-off run; until that has run, the report says that the
# top's nets carry no wire.
POWER_TOP_SPEF ?= $(wildcard build/signoff/pvb/parasitics/TT.spef)

# the specification's limit and idle length; the share of pins the dumps must annotate
POWER_LIMIT_PCT := 15
POWER_MIN_IDLE_CYCLES := 2000
POWER_MIN_ANNOTATED_PCT := 95

# Windows in ns ("from until") in place of the workload's own, to measure a part of a pass.
POWER_FULL_WINDOW_NS ?=
POWER_IDLE_WINDOW_NS ?=

POWER_RTL := $(wildcard rtl/*.sv)
POWER_BENCH := tb/pvb_tb_pkg.sv tb/pvb_stream_source.sv tb/pvb_stream_sink.sv tb/pvb_port_checks.sv tb/pvb_tb.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/power/power_main.cpp tb/power/trace.vlt tb/power/run.sh
POWER_RUN = POWER_BUILD=$(POWER_BUILD) POWER_JOBS=$(POWER_THREADS) tb/power/run.sh

.PHONY: idle-power power-content-check

# A step runs again when the content of one of its inputs, or a window asked for, changed. Files of
# the other levels' flows are only hashed, never made here, so this target never runs their stages;
# a missing one stops it.
power-content-check:

define power_inputs
$(POWER_BUILD)/$(1).inputs: $(2) power-content-check
	@mkdir -p $$(@D)
	@for file in $(3); do test -s $$$$file || { echo "POWER FAIL: missing input $$$$file"; exit 1; }; done
	@(sha256sum $(2) $(3); echo "$(4)") > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the workload on the RTL, which gives the windows
$(eval $(call power_inputs,rtl,$(POWER_RTL) $(POWER_BENCH) tb/models/ICGx1_ASAP7_75t_R.sv))
$(POWER_BUILD)/rtl/obj/Vpvb_tb: $(POWER_BUILD)/rtl.inputs
	$(POWER_RUN) rtl

$(eval $(call power_inputs,windows,$(POWER_BUILD)/rtl/obj/Vpvb_tb,,full $(POWER_FULL_WINDOW_NS) idle $(POWER_IDLE_WINDOW_NS)))
$(POWER_BUILD)/windows.txt: $(POWER_BUILD)/windows.inputs
	POWER_FULL_WINDOW_NS="$(POWER_FULL_WINDOW_NS)" POWER_IDLE_WINDOW_NS="$(POWER_IDLE_WINDOW_NS)" $(POWER_RUN) windows

# the netlists of both levels in the simulator
$(eval $(call power_inputs,gate,$(POWER_BENCH) rtl/pvb_pkg.sv tb/scan/scan_flop.sv tb/power/cells.py tb/scan/chains.py,$(POWER_TOP_NETLIST) $(POWER_BANK_NETLIST)))
$(POWER_BUILD)/gate/obj/Vpvb_tb: $(POWER_BUILD)/gate.inputs
	TOP_NETLIST=$(POWER_TOP_NETLIST) BANK_NETLIST=$(POWER_BANK_NETLIST) $(POWER_RUN) gate

# one dump of the nets for each window, and the span of each
$(POWER_BUILD)/full.vcd $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/dumps.txt &: $(POWER_BUILD)/gate/obj/Vpvb_tb $(POWER_BUILD)/windows.txt
	$(POWER_RUN) dump

# power of each window at the typical corner, both levels flat
$(eval $(call power_inputs,report,$(POWER_BUILD)/full.vcd $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/dumps.txt flow/power/idle_power.tcl \
  constraints/pvb_func.sdc constraints/pvb_common.sdc,$(POWER_BANK_SPEF) $(POWER_TOP_SPEF),top parasitics '$(POWER_TOP_SPEF)'))
$(POWER_BUILD)/idle_power.rpt: $(POWER_BUILD)/report.inputs
	POWER_BUILD=$(POWER_BUILD) POWER_THREADS=$(POWER_THREADS) POWER_WINDOWS=$(POWER_BUILD)/dumps.txt \
	  POWER_TOP_NETLIST=$(POWER_BUILD)/netlist/pvb.v POWER_BANK_NETLIST=$(POWER_BUILD)/netlist/pvb_bank.v \
	  POWER_BANK_SPEF=$(POWER_BANK_SPEF) POWER_TOP_SPEF="$(POWER_TOP_SPEF)" POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) \
	  POWER_MIN_IDLE_CYCLES=$(POWER_MIN_IDLE_CYCLES) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
	  $(PNR) -exit -no_splash -threads $(POWER_THREADS) flow/power/idle_power.tcl > $(POWER_BUILD)/idle_power.log 2>&1 \
	  || { rm -f $@; grep -E 'IDLE POWER FAIL|Error' $(POWER_BUILD)/idle_power.log | head -5; false; }
	@grep -E '^(idle standard-cell|IDLE POWER)' $@

idle-power: $(POWER_BUILD)/idle_power.rpt
