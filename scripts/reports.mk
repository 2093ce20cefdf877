# =============================================================================
# reports.mk
# Timing reports and the pin table of both routed levels
# =============================================================================

# Read after the Makefile, whose level_check_env, THREADS, PART_BUILD and
# TOP_BUILD it uses.

PIN_TABLE       := constraints/sph_top_pin_table.csv
PIN_ORDER_DEF   ?= $(TOP_BUILD)/final.def
REPORT_JOBS     ?= $(THREADS)

GRADE_REPORTS   := port-budgets worst-paths path-classes

.PHONY: pin-table check-pin-order report-scan-hold $(addprefix report-,$(GRADE_REPORTS)) \
        $(foreach report,$(GRADE_REPORTS),$(addprefix report-$(report)-,$(GRADES)))

# -----------------------------------------------------------------------------
# Pin table and pin order
# -----------------------------------------------------------------------------

# The header names the run that routed the DEF, which make cannot know.
pin-table:
	$(if $(PIN_TABLE_RUN),,$(error name the routed top's run, for example PIN_TABLE_RUN=signoff-05630ca))
	python3 scripts/pin_table.py $(TOP_BUILD)/final.def --run $(PIN_TABLE_RUN) --output $(PIN_TABLE)

# The placed top has the routed top's pins, so CI can pass
# PIN_ORDER_DEF=$(TOP_BUILD)/3_2_place.def.
check-pin-order:
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_pin_order.py $(PIN_ORDER_DEF) --table $(PIN_TABLE) --pins $(TOP_PINS) \
	    | tee $(CHECK_DIR)/pin_order.txt

# -----------------------------------------------------------------------------
# Timing reports
# -----------------------------------------------------------------------------

# The routed levels are read as they stand and never rebuilt from here;
# a missing input fails the report. REPORT-GRADE runs a report at one
# grade, and REPORT at both.
define grade_report
report-$(1): $(addprefix report-$(1)-,$(GRADES))

$(addprefix report-$(1)-,$(GRADES)): report-$(1)-%:
	mkdir -p $(REPORT_DIR)
	$$(level_check_env) SPEED_GRADE=$$* REPORT_JOBS=$$(REPORT_JOBS) scripts/report_timing.sh $(subst -,_,$(1)) \
	    | tee $(REPORT_DIR)/$(subst -,_,$(1))_$$*.txt
endef
$(foreach report,$(GRADE_REPORTS),$(eval $(call grade_report,$(report))))

# Hold does not depend on the period, so the scan hold report runs once,
# with the constraints of the specification's grade.
report-scan-hold:
	mkdir -p $(REPORT_DIR)
	$(level_check_env) SPEED_GRADE=800 REPORT_JOBS=$(REPORT_JOBS) scripts/report_timing.sh scan_hold \
	    | tee $(REPORT_DIR)/scan_hold.txt
