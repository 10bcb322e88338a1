# The whole sign-off: every level rebuilt from the checkout to GDS, the sign-off command at each
# level, partition first, then the project's own checks of the targets that the command does not
# measure. Every step runs; the sum is printed and any failure fails the target.
SIGNOFF_STEPS := signoff-bank signoff-top flat-timing clock-report idle-power ir-levels slvt-final \
  floorplan-final scan-final gate-four-state

.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	@mkdir -p build/signoff-steps
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/signoff-steps/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	  tail -n 3 build/signoff-steps/$$step.log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the sign-off command at each level; SIGNOFF OPEN and PASS exit 0, FAIL 1
signoff-bank:
	$(MAKE) bank
	$(SIGNOFF) run signoff/pvb_bank.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(MAKE) top-gds top-routed-picture
	$(SIGNOFF) run signoff/pvb.toml -j $(SIGNOFF_JOBS)

# static IR drop of the two levels added, per rail
ir-levels:
	python3 flow/check_ir_levels.py build/signoff/pvb_bank build/signoff/pvb

# SLVT share, floorplan and scan of each level's final layout
slvt-final:
	python3 flow/check_slvt.py build/pvb_bank/final.def build/pvb/final.def

floorplan-final:
	CHECK_STAGE=placed LEVEL=pvb_bank CHECK_DEF=build/pvb_bank/final.def $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl
	CHECK_STAGE=placed LEVEL=pvb BANK_LEF=build/pvb_bank/views/pvb_bank.lef CHECK_DEF=build/pvb/final.def \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

scan-final:
	tb/scan/run.sh bank
	TOP_NETLIST=build/pvb/final.v tb/scan/run.sh top
