# An included file must not take the default goal of the top Makefile, so the
# goal is saved here and put back at the end.
own_checks_saved_goal := $(.DEFAULT_GOAL)

.PHONY: clock-tree-check clock-tree-self-test scan-shift-sim scan-shift-run scan-shift-self-test shift-ir shift-ir-self-test \
  scan-capture-sim scan-capture-self-test capture-ir capture-ir-self-test four-state-netlist four-state-netlist-self-test \
  scan-ir-run shift-power-groups shift-power-groups-self-test capture-pulse-self-test floorplan-self-test

ifndef run_pnr
include tools/tools.mk
endif

TOP ?= kowhai_chip
BUILD ?= build/$(TOP)
FINAL ?= $(BUILD)/final
PDK_ROOT ?= /opt/pdk
OWN_BUILD ?= $(BUILD)/own_checks
OWN_DEF ?= $(FINAL)/$(TOP).def
OWN_NETLIST ?= $(FINAL)/$(TOP).v
OWN_CHAINS ?= $(BUILD)/scan_chains.tsv
OWN_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
OWN_TIMEOUT := timeout 1800
OWN_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
OWN_MODES := func shift capture

# clock tree, one session per mode and corner
clock-tree-check:
	@mkdir -p $(OWN_BUILD)/clock_tree
	@failed=0; for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  log=$(OWN_BUILD)/clock_tree/$${mode}_$${corner}.log; \
	  MODE=$$mode CORNER=$$corner DEF=$(OWN_DEF) SPEF=$(OWN_SPEF_DIR)/$$corner.spef \
	    $(OWN_TIMEOUT) $(call run_pnr,scripts/clock_tree_check.tcl) > $$log 2>&1 || failed=1; \
	  grep -E '^(clock_insertion|clock_skew|clock_slew|hold_buffer_|miss )' $$log || true; \
	  tail -n 1 $$log; \
	done; done; exit $$failed

# The damaged copy slows one clock leaf and adds unconnected hold buffers, and
# the extra constraint limits the clock slew, so the check must report all
# four kinds of miss and exit 1.
clock-tree-self-test:
	@mkdir -p $(OWN_BUILD)/clock_tree
	python3 tests/clock_tree/bad_layout.py $(OWN_DEF) $(OWN_BUILD)/clock_tree/damaged.def
	@log=$(OWN_BUILD)/clock_tree/self_test.log; \
	MODE=func CORNER=slow_1p08V_125C DEF=$(OWN_BUILD)/clock_tree/damaged.def SPEF=$(OWN_SPEF_DIR)/slow_1p08V_125C.spef \
	  SDC="constraints/$(TOP)_func.sdc tests/cases/clock_tree_slew_limit.sdc" \
	  $(OWN_TIMEOUT) $(call run_pnr,scripts/clock_tree_check.tcl) > $$log 2>&1; status=$$?; \
	grep '^miss ' $$log; \
	test $$status -eq 1 && grep -q '^miss .* insertion ' $$log && grep -q '^miss .* skew ' $$log \
	  && grep -q '^miss .* slew limit' $$log && grep -q '^miss hold buffers take' $$log \
	  || { echo 'clock-tree-self-test: the damaged layout was not refused as expected'; exit 1; }; \
	echo 'clock-tree-self-test: the damaged layout was refused'

# scan shift through every chain
SCAN_SIM ?= poppy
SCAN_SIM_OPTIONS := --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads 4 --build-threads 4 --seed 1
SCAN_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_CELL_LIB := $(SCAN_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_DIR := $(SCAN_LIBS)/sg13g2_sram/verilog
SCAN_MODELS := tests/scan_shift/clock_gate_models.v $(SCAN_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
  $(SCAN_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,1024x64 512x64 1024x32 1024x16,$(SCAN_SRAM_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# shift cycles in the value dump of the shift run
SHIFT_POWER_CYCLES := 64

scan-shift-sim:
	python3 scripts/scan_shift_sim --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --work $(OWN_BUILD)/scan_shift \
	  --dump-cycles $(SHIFT_POWER_CYCLES)

# the shift run again, then a capture train after a fresh load
CAPTURE_PULSES := 8

scan-capture-sim:
	python3 scripts/scan_shift_sim --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --work $(OWN_BUILD)/scan_shift \
	  --dump-cycles $(SHIFT_POWER_CYCLES) --captures $(CAPTURE_PULSES)

# The activity of the second half, where every flop holds random data, is
# written for the shift drop, and that of the capture train for the capture
# drop. Standard cells are modelled from Liberty, since the kit's own models
# race behind a clock tree without delays.
SCAN_ACTIVITY ?= shift
SCAN_CAPTURES ?= 0

scan-shift-run:
	@test -n "$(SCAN_WORK)" -a -n "$(SCAN_NETLIST)" -a -n "$(SCAN_FRAMES)" || { echo 'scan-shift-run: SCAN_WORK, SCAN_NETLIST and SCAN_FRAMES are set by scripts/scan_shift_sim'; exit 1; }
	gatesyn models --lib $(SCAN_CELL_LIB) -o $(SCAN_WORK)/cells.v
	$(OWN_TIMEOUT) $(SCAN_SIM) sim $(SCAN_SIM_OPTIONS) --top scan_shift_tb -I $(SCAN_WORK) \
	  tests/scan_shift/scan_shift_tb.sv $(SCAN_MODELS) $(SCAN_WORK)/cells.v $(SCAN_NETLIST) \
	  +frames=$(SCAN_FRAMES) +patterns=$(SCAN_WORK)/patterns.txt +captures=$(SCAN_CAPTURES) $(SCAN_DUMP) \
	  --activity $(SCAN_WORK)/$(SCAN_ACTIVITY).saif --activity-scope scan_shift_tb.dut \
	  --activity-from $$(cat $(SCAN_WORK)/$(SCAN_ACTIVITY)_from_ps)

scan-shift-self-test:
	python3 tests/scan_shift/self_test.py --netlist $(OWN_NETLIST) --work $(OWN_BUILD)/scan_shift_self_test

scan-capture-self-test:
	python3 tests/scan_shift/capture_self_test.py --netlist $(OWN_NETLIST) --work $(OWN_BUILD)/scan_capture_self_test \
	  --captures $(CAPTURE_PULSES)

# shift and capture drop from the activity of the scan simulations
# Capture is also split by pulse, and the pulse with the largest drop is
# held to the same limit as the mean of the train.
OWN_SLOW_SPEF = $(OWN_SPEF_DIR)/slow_1p08V_125C.spef
capture_pulses = python3 scripts/scan_power split capture --vcd $(OWN_BUILD)/scan_shift/capture.vcd \
  --template $(OWN_BUILD)/scan_shift/capture.saif --out $(OWN_BUILD)/capture_pulses --pulses $(CAPTURE_PULSES) \
  && python3 scripts/scan_power report capture --out $(OWN_BUILD)/capture_pulses --pulses $(CAPTURE_PULSES) \
  --def $(OWN_DEF) --spef $(OWN_SLOW_SPEF)

shift-ir capture-ir: %-ir:
	@mkdir -p $(OWN_BUILD)/$*_ir
	@log=$(OWN_BUILD)/$*_ir/$*_ir.log; \
	MODE=$* DEF=$(OWN_DEF) SPEF=$(OWN_SLOW_SPEF) SAIF=$(OWN_BUILD)/scan_shift/$*.saif \
	  WORK_DIR=$(OWN_BUILD)/$*_ir $(OWN_TIMEOUT) $(call run_pnr,scripts/shift_ir.tcl) > $$log 2>&1; status=$$?; \
	sed -n '/^net /,$$p' $$log | grep -v '^\[\|^wrote ' ; \
	$(if $(filter capture,$*),$(capture_pulses) || status=1;) exit $$status

# one run of the drop script, with MODE, SAIF, WORK_DIR, DEF and SPEF set by scripts/scan_power
scan-ir-run:
	@test -n "$(MODE)" -a -n "$(SAIF)" -a -n "$(WORK_DIR)" -a -n "$(DEF)" -a -n "$(SPEF)" \
	  || { echo 'scan-ir-run: MODE, SAIF, WORK_DIR, DEF and SPEF are set by scripts/scan_power'; exit 1; }
	$(OWN_TIMEOUT) $(call run_pnr,scripts/shift_ir.tcl)

# shift power by the slot of the 40 ns cycle that follows each group's pulse
shift-power-groups:
	@python3 scripts/scan_power split shift --vcd $(OWN_BUILD)/scan_shift/shift.vcd \
	  --template $(OWN_BUILD)/scan_shift/shift.saif --out $(OWN_BUILD)/shift_power_groups --cycles $(SHIFT_POWER_CYCLES)
	@python3 scripts/scan_power report shift --out $(OWN_BUILD)/shift_power_groups --chains $(OWN_CHAINS) \
	  --def $(OWN_DEF) --spef $(OWN_SLOW_SPEF)

shift-power-groups-self-test capture-pulse-self-test: %-self-test:
	python3 tests/scan_power/self_test.py --mode $(if $(filter shift-power-groups,$*),shift,capture) \
	  --scan-work $(OWN_BUILD)/scan_shift --work $(OWN_BUILD)/$(subst -,_,$*)_self_test \
	  --cycles $(SHIFT_POWER_CYCLES) --pulses $(CAPTURE_PULSES) --def $(OWN_DEF) --spef $(OWN_SLOW_SPEF)

# Three damaged inputs: a supply pad cut from the grid, thirty times the
# toggles, and activity that names no pin of the design. Each must fail.
shift-ir-self-test:
	@mkdir -p $(OWN_BUILD)/shift_ir_self_test
	DEF=$(OWN_DEF) PAD=u_pad_vss_e.u_cell OUT_DEF=$(OWN_BUILD)/shift_ir_self_test/damaged.def \
	  $(OWN_TIMEOUT) $(call run_pnr,tests/shift_ir/damage_layout.tcl) > $(OWN_BUILD)/shift_ir_self_test/damage.log 2>&1
	python3 tests/shift_ir/bad_activity.py $(OWN_BUILD)/scan_shift/shift.saif \
	  $(OWN_BUILD)/shift_ir_self_test/busy.saif $(OWN_BUILD)/shift_ir_self_test/blind.saif
	@cd $(OWN_BUILD)/shift_ir_self_test && failed=0; \
	for case in 'damaged.def shift.saif u_pad_vss_e.u_cell does not reach' \
	    'good busy.saif the shift drop fed from every pad' \
	    'good blind.saif has no instance'; do \
	  set -- $$case; def=$$1; saif=$$2; shift 2; \
	  test $$def = good && def=$(abspath $(OWN_DEF)); \
	  test $$saif = shift.saif && saif=$(abspath $(OWN_BUILD)/scan_shift/shift.saif); \
	  DEF=$$def SPEF=$(abspath $(OWN_SPEF_DIR))/slow_1p08V_125C.spef SAIF=$$saif WORK_DIR=$$PWD/run \
	    $(OWN_TIMEOUT) $(call run_pnr,$(abspath scripts/shift_ir.tcl)) > case.log 2>&1; status=$$?; \
	  if test $$status -ne 0 && grep -q "$$*" case.log; then echo "refused as expected: $$*"; \
	  else echo "not refused: $$*"; failed=1; fi; \
	done; exit $$failed

# Two damaged copies of the capture activity, thirty times the toggles and
# activity that names no pin of the design. Each must fail.
capture-ir-self-test:
	@mkdir -p $(OWN_BUILD)/capture_ir_self_test
	python3 tests/shift_ir/bad_activity.py $(OWN_BUILD)/scan_shift/capture.saif \
	  $(OWN_BUILD)/capture_ir_self_test/busy.saif $(OWN_BUILD)/capture_ir_self_test/blind.saif
	@cd $(OWN_BUILD)/capture_ir_self_test && failed=0; \
	for case in 'busy.saif the capture drop fed from every pad' 'blind.saif has no instance'; do \
	  set -- $$case; saif=$$1; shift; \
	  MODE=capture DEF=$(abspath $(OWN_DEF)) SPEF=$(abspath $(OWN_SPEF_DIR))/slow_1p08V_125C.spef SAIF=$$PWD/$$saif \
	    WORK_DIR=$$PWD/run $(OWN_TIMEOUT) $(call run_pnr,$(abspath scripts/shift_ir.tcl)) > case.log 2>&1; status=$$?; \
	  if test $$status -ne 0 && grep -q "$$*" case.log; then echo "refused as expected: $$*"; \
	  else echo "not refused: $$*"; failed=1; fi; \
	done; exit $$failed

# fences at legal and global placement
# The legal placement must pass with no allowance. A copy of it with one cell
# of port 2 moved 2 um past its fence must be refused, and the same move in
# the global placement, inside the allowance there, must not.
FLOORPLAN_SELF_TEST := $(OWN_BUILD)/floorplan_self_test

floorplan-self-test:
	@mkdir -p $(FLOORPLAN_SELF_TEST)
	python3 tests/floorplan/move_fenced_cell.py $(OWN_DEF) $(FLOORPLAN_SELF_TEST)/legal_moved.def
	python3 tests/floorplan/move_fenced_cell.py $(BUILD)/placed/$(TOP).def $(FLOORPLAN_SELF_TEST)/global_moved.def
	@set -f; failed=0; for case in 'legal $(OWN_DEF) 0 port 2: .* 0 outside it' \
	    'legal_moved $(FLOORPLAN_SELF_TEST)/legal_moved.def 1 FAIL: port 2: .* 1 outside it' \
	    'global_moved $(FLOORPLAN_SELF_TEST)/global_moved.def 0 port 2: .* 0 outside it'; do \
	  set -- $$case; name=$$1; def=$$2; expected=$$3; shift 3; log=$(FLOORPLAN_SELF_TEST)/$$name.log; \
	  RESULTS_DIR=$(abspath $(BUILD)) ENTRY_DEF=$(BUILD)/placed/entry.def PLACED_DEF=$$def \
	    $(OWN_TIMEOUT) $(call run_pnr,scripts/check_floorplan.tcl) > $$log 2>&1; status=$$?; \
	  placement=$$(grep '^placement ' $$log); \
	  if test $$status -eq $$expected && grep -q "$$*" $$log && grep -q "^placement $${name%_moved}:" $$log; then \
	    echo "$$name: exit $$status as expected, $$placement"; \
	  else echo "$$name: exit $$status, $$expected expected, or no line '$$*' ($${placement:-no placement line})"; failed=1; fi; \
	done; exit $$failed

# chip from reset in four states, on the routed netlist
# The kit's cell file is read as a library, so the clock gate models of the
# scan simulation stand in place of its own gates.
FOUR_STATE_WORK ?= $(OWN_BUILD)/four_state_netlist
FOUR_STATE_CELLS := $(SCAN_LIBS)/sg13g2_stdcell/verilog

four-state-netlist:
	@mkdir -p $(FOUR_STATE_WORK)
	@test -f $(OWN_NETLIST) || { echo 'four-state-netlist: no netlist at $(OWN_NETLIST)'; exit 1; }
	$(OWN_TIMEOUT) $(SCAN_SIM) sim $(SCAN_SIM_OPTIONS) -DNETLIST --top kowhai_chip_four_state_tb \
	  tests/four_state/kowhai_chip_four_state_tb.sv $(SCAN_MODELS) $(FOUR_STATE_CELLS)/sg13g2_udp.v \
	  -v $(FOUR_STATE_CELLS)/sg13g2_stdcell.v $(OWN_NETLIST) > $(FOUR_STATE_WORK)/sim.log 2>&1 \
	  || { grep -v 'inout port pad' $(FOUR_STATE_WORK)/sim.log | tail -n 30; exit 1; }
	@grep -q '^FOUR STATE PASS' $(FOUR_STATE_WORK)/sim.log \
	  || { tail -n 30 $(FOUR_STATE_WORK)/sim.log; echo 'four-state-netlist: no pass line'; exit 1; }
	@grep '^FOUR STATE PASS' $(FOUR_STATE_WORK)/sim.log

four-state-netlist-self-test:
	python3 tests/four_state/netlist_self_test.py --netlist $(OWN_NETLIST) --work $(OWN_BUILD)/four_state_netlist_self_test

.DEFAULT_GOAL := $(own_checks_saved_goal)
