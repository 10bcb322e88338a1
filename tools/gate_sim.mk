GATE_BUILD := build/gate4

.PHONY: gate-four-state gate-four-state-broken

# the routed netlists from X in four states: control outputs known after reset, then traffic
gate-four-state: $(TOP_BUILD)/final.v $(BANK_BUILD)/final.v
	GATE_BUILD=$(GATE_BUILD) TOP_NETLIST=$(TOP_BUILD)/final.v BANK_NETLIST=$(BANK_BUILD)/final.v SIM=$(SIM) \
	  tools/netlist_poppy.sh

# the same on a copy with the driver of irq left open, which must fail on irq
gate-four-state-broken: $(TOP_BUILD)/final.v $(BANK_BUILD)/final.v
	@mkdir -p $(GATE_BUILD)
	@GATE_BUILD=$(GATE_BUILD) TOP_NETLIST=$(TOP_BUILD)/final.v BANK_NETLIST=$(BANK_BUILD)/final.v SIM=$(SIM) \
	  tools/netlist_poppy.sh --broken > $(GATE_BUILD)/broken.txt 2>&1; status=$$?; cat $(GATE_BUILD)/broken.txt; \
	  test $$status -eq 1 && grep -q -E '^    GATE [0-9]+ edges with an unknown control output; unknown after the resets:.* irq ' $(GATE_BUILD)/broken.txt
