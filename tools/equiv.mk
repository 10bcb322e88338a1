EQUIV_BUILD := build/equiv
EQUIV_SCRIPT := tools/equiv.tcl
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
EQUIV_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(BANK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(BANK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

# The top's last netlist is written from its last database, the placed one until the top is routed.
EQUIV_TOP_DB ?= $(TOP_BUILD)/5_3_placed.odb

.PHONY: equiv-bank equiv-top equiv-bank-broken equiv-top-broken

# prove a netlist against the RTL; the summary stands in build/equiv/NAME.txt
define equiv_run
	@mkdir -p $(EQUIV_BUILD)
	@tclsh $(EQUIV_SCRIPT) -work $(EQUIV_BUILD)/$(1) -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL) $(2) \
	  > $(EQUIV_BUILD)/$(1).txt 2>&1; status=$$?; cat $(EQUIV_BUILD)/$(1).txt; \
	  echo "$(1): exit $$status, folder $(EQUIV_BUILD)/$(1)"; $(3)
endef

EQUIV_BANK_ARGS = -top pvb_bank -files "$(BANK_RTL)" -netlist $(BANK_BUILD)/final.v \
  -libs "$(EQUIV_CELL_LIBS) $(BANK_MACRO_VIEWS)" -clocks clk -constants "scan_en 0" -drop scan_out
EQUIV_TOP_ARGS = -top pvb -files "$(TOP_RTL)" -netlist $(EQUIV_BUILD)/pvb.v -libs "$(EQUIV_CELL_LIBS)" \
  -blackboxes pvb_bank -clocks "clk hclk" -constants "scan_en 0" -drop "scan_out[39:32]"

# partition: the routed netlist
equiv-bank: $(BANK_BUILD)/final.v
	$(call equiv_run,pvb_bank,$(EQUIV_BANK_ARGS),test $$status -eq 0)

# top: the partition is a box compared at its pins
$(EQUIV_BUILD)/pvb.v: $(EQUIV_TOP_DB)
	@mkdir -p $(@D)
	EQUIV_DB=$< EQUIV_NETLIST=$@ $(PNR) -exit -no_splash -threads $(EQUIV_THREADS) tools/equiv_netlist.tcl > $(EQUIV_BUILD)/pvb_netlist.log 2>&1 \
	  || (tail -30 $(EQUIV_BUILD)/pvb_netlist.log; false)

equiv-top: $(EQUIV_BUILD)/pvb.v
	$(call equiv_run,pvb,$(EQUIV_TOP_ARGS),test $$status -eq 0)

# the same proofs on a copy with one gate changed, which must end as not equivalent (exit 1)
equiv-bank-broken: $(BANK_BUILD)/final.v
	$(call equiv_run,pvb_bank_broken,$(EQUIV_BANK_ARGS) -broken 1,test $$status -eq 1)

equiv-top-broken: $(EQUIV_BUILD)/pvb.v
	$(call equiv_run,pvb_broken,$(EQUIV_TOP_ARGS) -broken 1,test $$status -eq 1)
