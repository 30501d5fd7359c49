# power of the routed layout by class and unit
# At full rate the classes other than the flops are held to sign-off's report
# (power_mw less sequential_power_mw), unless POWER_EXPECTED_MW gives a total.
# Capture's core is held to the capture drop check's figure while the clock
# pins take the mode's waveforms, as they do there, unless POWER_CAPTURE_LOG
# is empty. The shift total is compared only with a given figure.
POWER_WORKLOAD ?= func
POWER_DEF ?= $(FINAL)/$(TOP).def
POWER_SPEF ?= build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef
POWER_SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
OWN_BUILD ?= $(BUILD)/own_checks
POWER_ACTIVITY_func ?= build/signoff/$(TOP)/activity/activity.tcl
POWER_ACTIVITY_shift ?= $(OWN_BUILD)/scan_shift/shift.saif
POWER_ACTIVITY_capture ?= $(OWN_BUILD)/scan_shift/capture.saif
POWER_ACTIVITY ?= $(POWER_ACTIVITY_$(POWER_WORKLOAD))
POWER_CAPTURE_LOG ?= $(OWN_BUILD)/capture_ir/capture_ir.log
POWER_EXPECTED_MW ?=

# Clock pins take the toggles of the activity (activity), or as in the scan
# drop checks what the timer carries down from the mode's clocks (sdc).
POWER_CLOCKS_func := activity
POWER_CLOCKS_shift := sdc
POWER_CLOCKS_capture := sdc
POWER_CLOCKS ?= $(POWER_CLOCKS_$(POWER_WORKLOAD))
POWER_WORK ?= $(BUILD)/power_breakdown/$(POWER_WORKLOAD)$(if $(filter-out $(POWER_CLOCKS_$(POWER_WORKLOAD)),$(POWER_CLOCKS)),_$(POWER_CLOCKS))
POWER_THREADS := 4
POWER_TIMEOUT := timeout 1800

power_expected = $(if $(POWER_EXPECTED_MW),--expected-mw $(POWER_EXPECTED_MW),\
  $(if $(filter func,$(POWER_WORKLOAD)),--expected-from $(POWER_SIGNOFF_REPORT))\
  $(if $(and $(POWER_CAPTURE_LOG),$(filter capture.sdc,$(POWER_WORKLOAD).$(POWER_CLOCKS))),--expected-core-from $(POWER_CAPTURE_LOG)))

.PHONY: power-breakdown
power-breakdown:
	@test -n "$(filter $(POWER_WORKLOAD),func shift capture)" \
	  || { echo 'power-breakdown: POWER_WORKLOAD is $(POWER_WORKLOAD), func, shift or capture expected'; exit 1; }
	@test -n "$(filter $(POWER_CLOCKS),sdc activity)" \
	  || { echo 'power-breakdown: POWER_CLOCKS is $(POWER_CLOCKS), sdc or activity expected'; exit 1; }
	@mkdir -p $(POWER_WORK)
	@WORKLOAD=$(POWER_WORKLOAD) CLOCKS=$(POWER_CLOCKS) DEF=$(POWER_DEF) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_ACTIVITY) \
	  WORK_DIR=$(POWER_WORK) THREADS=$(POWER_THREADS) $(POWER_TIMEOUT) $(call run_pnr,scripts/power_breakdown.tcl) \
	  > $(POWER_WORK)/power.log 2>&1 || { tail -n 20 $(POWER_WORK)/power.log; exit 1; }
	@python3 scripts/power_breakdown.py --work $(POWER_WORK) $(power_expected)
