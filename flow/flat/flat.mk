FLAT_BUILD ?= build/flat
FLAT_TOP_NETLIST ?= build/pvb/final.v
FLAT_BANK_NETLIST ?= build/pvb_bank/final.v
FLAT_TOP_SIGNOFF ?= build/signoff/pvb
FLAT_BANK_PARASITICS ?= build/signoff/pvb_bank/parasitics
FLAT_BANK_REPORT ?= build/signoff/pvb_bank/report.json
FLAT_BANK_SDC := constraints/pvb_bank.sdc
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_THREADS := 4
FLAT_SCRIPTS := flow/flat/load.tcl flow/flat/flat_timing.tcl flow/flat/clock_report.tcl
TCLSH ?= tclsh

# the tool flags with the session's thread budget in place of their own
FLAT_PNR_FLAGS = $(shell echo '$(PNR_FLAGS)' | sed 's/-threads *[0-9]*//') -threads $(FLAT_THREADS)

# The top's parasitics, its constraints as resolved for each mode and corner, and its report all come
# from one finished sign-off run, whose report is written last. FLAT_INSPECT=1 times the sessions
# before that report exists, for inspection only: the tables are written and both targets still fail.
FLAT_INSPECT ?=
FLAT_TOP_REPORT = $(FLAT_TOP_SIGNOFF)/report.json

.PHONY: flat-timing clock-report clock-agreement clock-record flat-sessions

# One session for each mode and corner writes both the timing and the clock figures. It runs again when
# the content of one of its inputs changed. A parasitics file is hashed without its date line, which
# changes with every extraction of the same layout. The levels' netlists and parasitics are taken as they stand,
# so that flat timing never starts a rebuild of either level.
.PHONY: flat-content-check
flat-content-check:

define flat_session
$(FLAT_BUILD)/$(1)/$(2)/inputs: flat-content-check
	@test -f $(FLAT_TOP_REPORT) || test "$(FLAT_INSPECT)" = 1 \
	  || (echo "flat timing: missing input $(FLAT_TOP_REPORT): the top's sign-off run has not finished"; false)
	@mkdir -p $$(@D)
	@{ sha256sum $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST); \
	  for spef in $(FLAT_TOP_SIGNOFF)/parasitics/$(2).spef $(FLAT_BANK_PARASITICS)/$(2).spef; do \
	    test -f $$$$spef || { echo "flat timing: missing input $$$$spef" >&2; exit 1; }; \
	    echo "$$$$(grep -v '^\*DATE ' $$$$spef | sha256sum | cut -d' ' -f1)  $$$$spef"; \
	  done; \
	  sha256sum $(FLAT_TOP_SIGNOFF)/timing/$(1)/$(2)/effective.sdc constraints/pvb_$(1).sdc constraints/pvb_common.sdc $(FLAT_BANK_SDC) \
	    $(FLAT_SCRIPTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLAT_BUILD)/$(1)/$(2)/timing.tsv $(FLAT_BUILD)/$(1)/$(2)/clock.tsv $(FLAT_BUILD)/$(1)/$(2)/clock_pins.tsv &: $(FLAT_BUILD)/$(1)/$(2)/inputs
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_BUILD) FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_MODE_SDC=constraints/pvb_$(1).sdc FLAT_TOP_CONSTRAINTS=$(FLAT_TOP_SIGNOFF)/timing/$(1)/$(2)/effective.sdc \
	  FLAT_BANK_SDC=$(FLAT_BANK_SDC) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_TOP_PARASITICS=$(FLAT_TOP_SIGNOFF)/parasitics FLAT_BANK_PARASITICS=$(FLAT_BANK_PARASITICS) \
	  $$(PNR) $$(FLAT_PNR_FLAGS) flow/flat/flat_timing.tcl > $(FLAT_BUILD)/$(1)/$(2)/session.log 2>&1 \
	  || (tail -30 $(FLAT_BUILD)/$(1)/$(2)/session.log; false)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# Each session takes the whole thread budget, so they run one at a time even under make -j.
flat-sessions: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)/$(corner)/timing.tsv))
.NOTPARALLEL: flat-sessions

# the tables, compared with each level's own sign-off run and judged against the targets
flat-timing: flat-sessions
	FLAT_OUT=$(FLAT_BUILD) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_INSPECT=$(FLAT_INSPECT) \
	  FLAT_TOP_REPORT=$(FLAT_TOP_REPORT) FLAT_BANK_REPORT=$(FLAT_BANK_REPORT) $(TCLSH) flow/flat/timing_table.tcl

clock-report: flat-sessions
	FLAT_OUT=$(FLAT_BUILD) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_INSPECT=$(FLAT_INSPECT) \
	  FLAT_TOP_REPORT=$(FLAT_TOP_REPORT) $(TCLSH) flow/flat/clock_table.tcl

# the clock arrivals at the launch and capture pins of flat timing's worst paths, against the clock
# report's arrivals at the same pins
clock-agreement: flat-sessions
	FLAT_OUT=$(FLAT_BUILD) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" $(TCLSH) flow/flat/clock_agreement.tcl

# The clock report and its agreement with flat timing, as one document for hand-off. Both parts are
# written before either verdict fails the target, so that a failing record can still be read.
FLAT_CLOCK_RECORD ?= runs/clock_report.rst
clock-record: flat-sessions
	@rm -f $(FLAT_BUILD)/clock_report.rst $(FLAT_BUILD)/clock_agreement.rst
	@status=0; \
	FLAT_OUT=$(FLAT_BUILD) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_INSPECT=$(FLAT_INSPECT) \
	  FLAT_TOP_REPORT=$(FLAT_TOP_REPORT) $(TCLSH) flow/flat/clock_table.tcl > $(FLAT_BUILD)/clock_report.log 2>&1 || status=1; \
	FLAT_OUT=$(FLAT_BUILD) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" \
	  $(TCLSH) flow/flat/clock_agreement.tcl > $(FLAT_BUILD)/clock_agreement.log 2>&1 || status=1; \
	tail -n 3 $(FLAT_BUILD)/clock_report.log $(FLAT_BUILD)/clock_agreement.log; \
	test -s $(FLAT_BUILD)/clock_report.rst && test -s $(FLAT_BUILD)/clock_agreement.rst || exit 1; \
	{ echo ".. Generated by make clock-record (flow/flat/clock_table.tcl and flow/flat/clock_agreement.tcl) from the flat timing sessions in $(FLAT_BUILD)."; \
	  tail -n +2 $(FLAT_BUILD)/clock_report.rst; echo; tail -n +2 $(FLAT_BUILD)/clock_agreement.rst; } > $(FLAT_CLOCK_RECORD); \
	echo "clock record written to $(FLAT_CLOCK_RECORD)"; \
	exit $$status

# Slack of each partition port group in flat timing, worst over the instances, beside the budget that
# the partition's own sign-off run used and the budget that would have given it the flat slack. The
# sessions read the same inputs as flat timing, and the partition's constraints as its run resolved them.
BOUNDARY_BANK_SIGNOFF ?= $(patsubst %/,%,$(dir $(FLAT_BANK_PARASITICS)))
BOUNDARY_CORNERS := SS TT FF

.PHONY: boundary-table

define boundary_session
$(FLAT_BUILD)/$(1)/$(2)/boundary.tsv: $(FLAT_BUILD)/$(1)/$(2)/inputs flow/flat/boundary_timing.tcl $(BOUNDARY_BANK_SIGNOFF)/timing/$(1)/$(2)/effective.sdc
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_BUILD) FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_MODE_SDC=constraints/pvb_$(1).sdc FLAT_TOP_CONSTRAINTS=$(FLAT_TOP_SIGNOFF)/timing/$(1)/$(2)/effective.sdc \
	  FLAT_BANK_SDC=$(FLAT_BANK_SDC) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_TOP_PARASITICS=$(FLAT_TOP_SIGNOFF)/parasitics FLAT_BANK_PARASITICS=$(FLAT_BANK_PARASITICS) \
	  FLAT_BANK_CONSTRAINTS=$(BOUNDARY_BANK_SIGNOFF)/timing/$(1)/$(2)/effective.sdc \
	  $$(PNR) $$(FLAT_PNR_FLAGS) flow/flat/boundary_timing.tcl > $(FLAT_BUILD)/$(1)/$(2)/boundary.log 2>&1 \
	  || (tail -30 $(FLAT_BUILD)/$(1)/$(2)/boundary.log; false)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(eval $(call boundary_session,$(mode),$(corner)))))

# The table is written whole before its verdict: a group whose need lies outside its budget, in any mode
# and corner, negative flat slack, or the partition alone short of a budget fails the target.
boundary-table: flat-sessions $(foreach mode,$(FLAT_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(FLAT_BUILD)/$(mode)/$(corner)/boundary.tsv))
	@status=0; FLAT_OUT=$(FLAT_BUILD) FLAT_MODES="$(FLAT_MODES)" BOUNDARY_CORNERS="$(BOUNDARY_CORNERS)" \
	  BOUNDARY_BANK_SIGNOFF=$(BOUNDARY_BANK_SIGNOFF) \
	  python3 flow/flat/boundary_table.py > $(FLAT_BUILD)/boundary_table.rst || status=1; \
	cat $(FLAT_BUILD)/boundary_table.rst; exit $$status
.NOTPARALLEL: boundary-table

# The same verdict on a table written before: release 1.0's, on layouts whose top had outgrown eleven
# of the budgets that its partition was closed against, must fail.
BOUNDARY_RELEASE_TABLE := runs/boundary_table_1.0.rst
.PHONY: boundary-table-release-check
boundary-table-release-check:
	@if python3 flow/flat/boundary_table.py --judge $(BOUNDARY_RELEASE_TABLE); then \
	  echo "boundary table: release 1.0's table passed the verdict"; exit 1; fi
	@echo "boundary table: release 1.0's table fails the verdict, as it must"

# The budgets of the partition's constraints, derived from release 1.0's boundary table by the rule of
# the partition budgets document (Derivation); scan_en is held and keeps its pair.
.PHONY: derive-budgets
derive-budgets:
	python3 flow/flat/derive_budgets.py $(BOUNDARY_RELEASE_TABLE) func scan_en
