# the checks of every landing; `make ci` runs them in two lanes side by side and sums them up
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_STEPS := boundary-table-release-check ci-bench bench-lanes8 ci-function-bank ci-function-top ci-flow-bank ci-flow-top ci-scan-bank ci-scan-top equiv-bank ci-equiv-top ci-early-bank ci-early-top \
  ci-floorplan-bank ci-floorplan-top ci-slvt

# The two lanes take seven threads together, except while the partition's stage scripts run at their
# own 8. The layout lane holds every step that calls make on the layouts, because two makes at once
# would rewrite the same input hashes.
CI_LANES := 2
CI_LAYOUT_THREADS := 4
CI_FUNCTION_THREADS ?= 3
CI_RUNS := $(addprefix ci-run-,$(CI_STEPS))

.PHONY: ci ci-runs $(CI_STEPS) $(CI_RUNS)

ci:
	+@mkdir -p build/ci
	+@rm -f build/ci/*.verdict build/ci/*.time
	+@date +%s > build/ci/start
	@$(MAKE) --no-print-directory -j $(CI_LANES) ci-runs || true
	@passed=0; failed=0; begin=$$(cat build/ci/start); \
	for step in $(CI_STEPS); do \
	  verdict=FAIL; start=$$begin; end=$$begin; cpu=0; peak=0; \
	  if [ -f build/ci/$$step.verdict ]; then read verdict start end < build/ci/$$step.verdict; fi; \
	  if [ -f build/ci/$$step.time ]; then \
	    cpu=$$(tail -n 1 build/ci/$$step.time | awk '{printf "%d", $$2 + $$3}'); \
	    peak=$$(tail -n 1 build/ci/$$step.time | awk '{printf "%.1f", $$4 / 1048576}'); \
	  fi; \
	  if [ "$$verdict" = pass ]; then passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$step ($$((end - start)) s from $$((start - begin)) s, cpu $$cpu s, peak $$peak GB)"; \
	  tail -n 3 build/ci/$$step.log 2> /dev/null | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - begin )) s"; \
	test $$failed -eq 0

ci-runs: $(CI_RUNS)

# one step with its log, its time and its verdict; a failed step stops neither lane
$(CI_RUNS): ci-run-%:
	@start=$$(date +%s); \
	if /usr/bin/time -f '%e %U %S %M' -o build/ci/$*.time $(MAKE) --no-print-directory $* > build/ci/$*.log 2>&1; then \
	  verdict=pass; else verdict=FAIL; fi; \
	echo "$$verdict $$start $$(date +%s)" > build/ci/$*.verdict; \
	echo "$$verdict $* ($$(( $$(date +%s) - start )) s)"

# layout lane: the partition, the top, then the checks that read them
ci-run-ci-flow-top: ci-run-ci-flow-bank
ci-run-ci-scan-top: ci-run-ci-flow-top
ci-run-equiv-bank: ci-run-ci-scan-top
ci-run-ci-equiv-top: ci-run-equiv-bank
ci-run-ci-floorplan-top: ci-run-ci-equiv-top
ci-run-ci-slvt: ci-run-ci-floorplan-top
ci-run-ci-early-bank: ci-run-ci-slvt
ci-run-ci-floorplan-bank: ci-run-ci-early-bank

# function lane: the verdict of the boundary table on release 1.0's table, the testbench, sign-off's
# function checks, then two checks of the layouts
ci-run-ci-bench: ci-run-boundary-table-release-check
ci-run-bench-lanes8: ci-run-ci-bench
ci-run-ci-function-top: ci-run-bench-lanes8
ci-run-ci-function-bank: ci-run-ci-function-top
ci-run-ci-early-top: ci-run-ci-function-bank ci-run-ci-flow-top
ci-run-ci-scan-bank: ci-run-ci-early-top ci-run-ci-flow-bank

# the testbench in the simulator, every run; 4 threads for the build, then 1
ci-bench:
	tb/run.sh ci

# design rules, testbench, mutants and coverage (from RTL freeze on) at each level; 3 threads
ci-function-bank:
	$(SIGNOFF) run signoff/pvb_bank.toml -j $(CI_FUNCTION_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_bank_function

ci-function-top:
	$(SIGNOFF) run signoff/pvb.toml -j $(CI_FUNCTION_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function

# the flow at full size, as far as each level goes; the partition's stage scripts set 8 threads, the top's 4
ci-flow-bank:
	$(MAKE) bank

ci-flow-top:
	$(MAKE) top top-route

# constraints and taps on each level's placed layout; 4 threads for the partition, 3 for the top
ci-early-bank:
	$(SIGNOFF) run signoff/pvb_bank.toml -j $(CI_LAYOUT_THREADS) --early build/pvb_bank/placed.def --out build/signoff/ci_bank_early

ci-early-top:
	$(SIGNOFF) run signoff/pvb.toml -j $(CI_FUNCTION_THREADS) --early build/pvb/5_3_placed.def --out build/signoff/ci_top_early

# floorplan and scan targets of each placed level; 1 thread
ci-floorplan-bank:
	CHECK_STAGE=floorplan LEVEL=pvb_bank CHECK_DEF=build/pvb_bank/floorplan.def $(OPENROAD) -threads 1 -exit -no_splash flow/check_floorplan.tcl
	CHECK_STAGE=placed LEVEL=pvb_bank CHECK_DEF=build/pvb_bank/placed.def $(OPENROAD) -threads 1 -exit -no_splash flow/check_floorplan.tcl

ci-floorplan-top:
	CHECK_STAGE=placed LEVEL=pvb BANK_LEF=build/pvb_bank/views/pvb_bank.lef CHECK_DEF=build/pvb/5_3_placed.def \
	  $(OPENROAD) -threads 1 -exit -no_splash flow/check_floorplan.tcl

# the testbench on a build at LANES 8, outside sign-off; as ci-bench
.PHONY: bench-lanes8
bench-lanes8:
	rm -rf build/lanes8 && mkdir -p build/lanes8/rtl && cp rtl/*.sv build/lanes8/rtl/
	sed -i 's/localparam int LANES = 16;/localparam int LANES = 8;/' build/lanes8/rtl/pvb_pkg.sv
	grep -q 'localparam int LANES = 8;' build/lanes8/rtl/pvb_pkg.sv
	RTL_FILES="build/lanes8/rtl/pvb_pkg.sv $$(ls build/lanes8/rtl/*.sv | grep -v pvb_pkg.sv | tr '\n' ' ')" tb/run.sh lanes8

# equivalence of the top's routed netlist; 4 threads, as equiv-bank
.PHONY: ci-equiv-top
ci-equiv-top:
	$(MAKE) equiv-top EQUIV_TOP_DB=build/pvb/7_2_route.odb EQUIV_THREADS=$(CI_LAYOUT_THREADS)

# scan shift through every chain of each level; 3 threads (partition) or 4 (top) for the build, then 1
.PHONY: ci-scan-bank ci-scan-top
ci-scan-bank:
	SCAN_JOBS=$(CI_FUNCTION_THREADS) tb/scan/run.sh bank

ci-scan-top:
	SCAN_JOBS=$(CI_LAYOUT_THREADS) PNR=$(PNR) TOP_DB=build/pvb/7_2_route.odb tb/scan/run.sh top

# SLVT share of each level's last layout; 1 thread
.PHONY: ci-slvt
ci-slvt:
	python3 flow/check_slvt.py build/pvb_bank/final.def build/pvb/7_2_route.def
