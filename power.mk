# power of the routed layout by class and unit
# At full rate the classes other than the flops are held to sign-off's report
# (power_mw less sequential_power_mw), unless POWER_EXPECTED_MW gives a total.
# The shift total is compared only with a given figure.
POWER_WORKLOAD ?= func
POWER_DEF ?= $(FINAL)/$(TOP).def
POWER_SPEF ?= build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef
POWER_SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
OWN_BUILD ?= $(BUILD)/own_checks
POWER_ACTIVITY_func ?= build/signoff/$(TOP)/activity/activity.tcl
POWER_ACTIVITY_shift ?= $(OWN_BUILD)/scan_shift/shift.saif
POWER_ACTIVITY ?= $(POWER_ACTIVITY_$(POWER_WORKLOAD))
POWER_EXPECTED_MW ?=
POWER_WORK ?= $(BUILD)/power_breakdown/$(POWER_WORKLOAD)
POWER_THREADS := 4
POWER_TIMEOUT := timeout 1800

power_expected = $(if $(POWER_EXPECTED_MW),--expected-mw $(POWER_EXPECTED_MW),\
  $(if $(filter func,$(POWER_WORKLOAD)),--expected-from $(POWER_SIGNOFF_REPORT)))

.PHONY: power-breakdown
power-breakdown:
	@test -n "$(filter $(POWER_WORKLOAD),func shift)" \
	  || { echo 'power-breakdown: POWER_WORKLOAD is $(POWER_WORKLOAD), func or shift expected'; exit 1; }
	@mkdir -p $(POWER_WORK)
	@WORKLOAD=$(POWER_WORKLOAD) DEF=$(POWER_DEF) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_ACTIVITY) \
	  WORK_DIR=$(POWER_WORK) THREADS=$(POWER_THREADS) $(POWER_TIMEOUT) $(call run_pnr,scripts/power_breakdown.tcl) \
	  > $(POWER_WORK)/power.log 2>&1 || { tail -n 20 $(POWER_WORK)/power.log; exit 1; }
	@python3 scripts/power_breakdown.py --work $(POWER_WORK) $(power_expected)
