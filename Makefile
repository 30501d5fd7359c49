TOP := kowhai_chip
BUILD := build/$(TOP)
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/$(TOP).toml

RTL := rtl/kowhai_pkg.sv $(filter-out rtl/kowhai_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/$(TOP)_func.sdc
FLOW_SETTINGS := flow/settings.tcl

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
ENTRY_STAGE := 5_pdn
PLACED_STAGE := 7_scan_stitch
PLACED := $(BUILD)/placed
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views

.DEFAULT_GOAL := views
.PHONY: synth placed equivalence early floorplan-check ci ci-function ci-layout signoff views FORCE
FORCE:

include tools/tools.mk
include tools/simulate.mk
-include tools/own_checks.mk
-include flow/flow.mk
-include model/model.mk
-include units.mk
-include tools/unit_proofs.mk
-include power.mk
-include spares.mk

# content stamps
# a stage depends on the stamp of its inputs. The stamp is rewritten only when
# the hash of their content and settings changes, so a new date alone redoes
# nothing. The new hash goes to a file of the shell's own, because the two
# makes of make signoff can reach the same stamp at once.
.SECONDEXPANSION:
$(STAMPS)/%.sha256: FORCE $$($$*_inputs)
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $($*_inputs) /dev/null; printf '%s\n' "$($*_settings)"; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

# synthesis
synth_inputs := $(RTL) $(FUNC_SDC) constraints/$(TOP)_common.sdc $(SYNTH_SCRIPT) tools/tools.mk
synth_settings := $(TOP) $(FUNC_SDC)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	$(call synthesize,$(TOP),$(@D),$(FUNC_SDC),$(RTL)) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -A3 '^cells ' $(@D)/synth.log || true

synth: $(SYNTH_NETLIST)

# placed design for the checks
entry_inputs := $(BUILD)/pnr/$(ENTRY_STAGE).odb scripts/export_stage.tcl $(FLOW_SETTINGS)
placed_inputs := $(BUILD)/pnr/$(PLACED_STAGE).odb scripts/export_stage.tcl $(FLOW_SETTINGS)

$(PLACED)/entry.def: $(STAMPS)/entry.sha256
	@mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(BUILD)) STAGE=$(ENTRY_STAGE) OUT_DEF=$@ $(call run_pnr,scripts/export_stage.tcl) > $(@D)/entry.log 2>&1 || { tail -20 $(@D)/entry.log; exit 1; }

$(PLACED)/$(TOP).def: $(STAMPS)/placed.sha256
	@mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(BUILD)) STAGE=$(PLACED_STAGE) OUT_DEF=$@ OUT_NETLIST=$(PLACED)/$(TOP).v $(call run_pnr,scripts/export_stage.tcl) > $(@D)/placed.log 2>&1 || { tail -20 $(@D)/placed.log; exit 1; }

$(PLACED)/$(TOP).v: $(PLACED)/$(TOP).def

placed: $(PLACED)/entry.def $(PLACED)/$(TOP).def

# equivalence of the placed netlist with the RTL
REFERENCE := $(BUILD)/equiv/reference/$(TOP).v
reference_inputs := $(RTL) tools/tools.mk

$(REFERENCE): $(STAMPS)/reference.sha256
	@mkdir -p $(@D)
	$(call reference,$(TOP),$@,$(RTL)) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

equivalence_inputs := $(REFERENCE) $(PLACED)/$(TOP).v $(EQUIV_JOB) $(EQUIV_INPUTS) tools/tools.mk

$(BUILD)/equiv/placed.pass: $(STAMPS)/equivalence.sha256
	$(call check_equivalence,$(BUILD)/equiv/placed,$(REFERENCE),$(PLACED)/$(TOP).v)
	touch $@

equivalence: $(BUILD)/equiv/placed.pass

# constraints and floorplan of the placed design
SIGNOFF_CORES := 4

early: $(PLACED)/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/early --early $<

floorplan-check: $(PLACED)/entry.def $(PLACED)/$(TOP).def
	RESULTS_DIR=$(abspath $(BUILD)) ENTRY_DEF=$(PLACED)/entry.def PLACED_DEF=$(PLACED)/$(TOP).def $(call run_pnr,scripts/check_floorplan.tcl)

# the routed layout, legalized, holds its fenced cells with no allowance
.PHONY: floorplan-check-final
floorplan-check-final: $(PLACED)/entry.def $(FINAL)/$(TOP).def
	RESULTS_DIR=$(abspath $(BUILD)) ENTRY_DEF=$(PLACED)/entry.def PLACED_DEF=$(FINAL)/$(TOP).def $(call run_pnr,scripts/check_floorplan.tcl)

# continuous integration
# the function checks and the flow to the stitched placement run side by
# side. The flow writes to a results folder of its own (CI_BUILD), so that it
# never meets a layout run in build/$(TOP)
CI_BUILD := build/ci

ci:
	@mkdir -p $(CI_BUILD)
	$(MAKE) --no-print-directory -j2 --output-sync=target BUILD=$(CI_BUILD) ci-function ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/function --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory timing-checks SIM_BUILD=$(BUILD)/sim
	$(MAKE) --no-print-directory rmii-timing-self-test SIM_BUILD=$(BUILD)/sim
	$(MAKE) --no-print-directory antenna-strict-self-test

ci-layout:
	$(MAKE) --no-print-directory placed
	$(MAKE) --no-print-directory -k early floorplan-check equivalence

# antenna check of the final GDS with the stricter form of the kit's deck
# (scripts/antenna_strict.py), which sign-off does not run; and its refusal of
# a small layout that breaks the Metal1 ratio
ANTENNA_THREADS := 4

.PHONY: antenna-strict antenna-strict-self-test
antenna-strict: $(FINAL)/$(TOP).gds
	python3 scripts/antenna_strict.py --gds $(FINAL)/$(TOP).gds --top $(TOP) --work $(BUILD)/antenna_strict \
	  --threads $(ANTENNA_THREADS)

antenna-strict-self-test:
	@mkdir -p $(BUILD)/antenna_strict_self_test
	python3 tests/antenna/damaged_gds.py $(BUILD)/antenna_strict_self_test/damaged.gds antenna_damaged
	python3 scripts/antenna_strict.py --gds $(BUILD)/antenna_strict_self_test/damaged.gds --top antenna_damaged \
	  --work $(BUILD)/antenna_strict_self_test --threads 1 --expect-markers

# sign-off of the routed design and the project's own checks
OWN_CHECKS := floorplan-check floorplan-check-final floorplan-self-test spare-check spare-check-self-test test-clock four-state timing-checks link-checks storm-sweep clock-tree-check \
  scan-shift-sim shift-ir shift-power-groups scan-capture-sim capture-ir four-state-netlist antenna-strict

# SIGNOFF_FLAGS=--release holds the runs to the release bars
SIGNOFF_FLAGS :=

# The stricter antenna check takes most of the own checks' time, so it runs
# beside the others, which run in turn.
.PHONY: own-checks own-checks-in-turn
signoff: $(SYNTH_NETLIST) $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) -k -j2 antenna-strict own-checks-in-turn

own-checks:
	$(MAKE) -k -j2 antenna-strict own-checks-in-turn

# The checks after the scan simulations read its activity and dumps, and the
# capture simulation rewrites them, so this make runs its goals one at a time
# even when the make above it runs two jobs.
own-checks-in-turn:
	$(MAKE) -j1 -k $(filter-out antenna-strict,$(OWN_CHECKS))

# hand-off views
-include views.mk
