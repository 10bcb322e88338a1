# the checks of every landing; `make ci` runs each and sums them up
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_STEPS := ci-bench bench-lanes8 ci-function-bank ci-function-top ci-flow-bank ci-flow-top ci-scan-bank ci-scan-top equiv-bank ci-equiv-top ci-early-bank ci-early-top \
  ci-floorplan-bank ci-floorplan-top ci-slvt

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	  tail -n 3 build/ci/$$step.log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the testbench in the simulator, every run
ci-bench:
	tb/run.sh ci

# design rules, testbench, mutants and coverage (from RTL freeze on) at each level
ci-function-bank:
	$(SIGNOFF) run signoff/pvb_bank.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_bank_function

ci-function-top:
	$(SIGNOFF) run signoff/pvb.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function

# the flow at full size, as far as each level goes
ci-flow-bank:
	$(MAKE) bank

ci-flow-top:
	$(MAKE) top top-route

# constraints and taps on each level's placed layout
ci-early-bank:
	$(SIGNOFF) run signoff/pvb_bank.toml -j $(SIGNOFF_JOBS) --early build/pvb_bank/placed.def --out build/signoff/ci_bank_early

ci-early-top:
	$(SIGNOFF) run signoff/pvb.toml -j $(SIGNOFF_JOBS) --early build/pvb/5_3_placed.def --out build/signoff/ci_top_early

# floorplan and scan targets of each placed level
ci-floorplan-bank:
	CHECK_STAGE=floorplan LEVEL=pvb_bank CHECK_DEF=build/pvb_bank/floorplan.def $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl
	CHECK_STAGE=placed LEVEL=pvb_bank CHECK_DEF=build/pvb_bank/placed.def $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

ci-floorplan-top:
	CHECK_STAGE=placed LEVEL=pvb BANK_LEF=build/pvb_bank/views/pvb_bank.lef CHECK_DEF=build/pvb/5_3_placed.def \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

# the testbench on a build at LANES 8, outside sign-off
.PHONY: bench-lanes8
bench-lanes8:
	rm -rf build/lanes8 && mkdir -p build/lanes8/rtl && cp rtl/*.sv build/lanes8/rtl/
	sed -i 's/localparam int LANES = 16;/localparam int LANES = 8;/' build/lanes8/rtl/pvb_pkg.sv
	grep -q 'localparam int LANES = 8;' build/lanes8/rtl/pvb_pkg.sv
	RTL_FILES="build/lanes8/rtl/pvb_pkg.sv $$(ls build/lanes8/rtl/*.sv | grep -v pvb_pkg.sv | tr '\n' ' ')" tb/run.sh lanes8

# equivalence of the top's routed netlist
.PHONY: ci-equiv-top
ci-equiv-top:
	$(MAKE) equiv-top EQUIV_TOP_DB=build/pvb/7_2_route.odb

# scan shift through every chain of each level
.PHONY: ci-scan-bank ci-scan-top
ci-scan-bank:
	tb/scan/run.sh bank

ci-scan-top:
	PNR=$(PNR) TOP_DB=build/pvb/7_2_route.odb tb/scan/run.sh top

# SLVT share of each level's last layout
.PHONY: ci-slvt
ci-slvt:
	python3 flow/check_slvt.py build/pvb_bank/final.def build/pvb/7_2_route.def
