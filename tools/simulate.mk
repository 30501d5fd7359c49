# An included file must not take the default goal of the top Makefile, so the
# goal is saved here and put back at the end.
simulate_saved_goal := $(.DEFAULT_GOAL)

.PHONY: test-clock four-state

PDK_ROOT ?= /opt/pdk
SIM_BUILD ?= build/sim
SIM ?= poppy
SIM_OPTIONS := --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads 4 --build-threads 4
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_STDCELL_MODELS := $(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v

# test clock controller against its pulse rules
test-clock:
	@mkdir -p $(SIM_BUILD)/test_clock
	$(SIM) sim $(SIM_OPTIONS) --seed 1 --top test_clock_controller_tb \
	  tests/test_clock/test_clock_controller_tb.sv rtl/test_clock_controller.sv rtl/kowhai_clock_gate.sv \
	  $(SIM_STDCELL_MODELS) > $(SIM_BUILD)/test_clock/sim.log 2>&1 \
	  || { tail -n 30 $(SIM_BUILD)/test_clock/sim.log; exit 1; }
	@grep -q '^TEST PASS' $(SIM_BUILD)/test_clock/sim.log \
	  || { tail -n 30 $(SIM_BUILD)/test_clock/sim.log; echo 'test-clock: no pass line'; exit 1; }
	@tail -n 2 $(SIM_BUILD)/test_clock/sim.log

# chip from reset in four states
SIM_IO_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_MODELS := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
SIM_CHIP_RTL := rtl/kowhai_pkg.sv $(filter-out rtl/kowhai_pkg.sv,$(sort $(wildcard rtl/*.sv)))

four-state:
	@mkdir -p $(SIM_BUILD)/four_state
	@test -f rtl/kowhai_core.sv || { echo 'four-state: rtl/kowhai_core.sv is missing'; exit 1; }
	$(SIM) sim $(SIM_OPTIONS) --seed 1 --top kowhai_chip_four_state_tb \
	  tests/four_state/kowhai_chip_four_state_tb.sv $(SIM_CHIP_RTL) \
	  $(SIM_STDCELL_MODELS) $(SIM_IO_MODELS) $(SIM_SRAM_MODELS) > $(SIM_BUILD)/four_state/sim.log 2>&1 \
	  || { tail -n 30 $(SIM_BUILD)/four_state/sim.log; exit 1; }
	@grep -q '^FOUR STATE PASS' $(SIM_BUILD)/four_state/sim.log \
	  || { tail -n 30 $(SIM_BUILD)/four_state/sim.log; echo 'four-state: no pass line'; exit 1; }
	@tail -n 1 $(SIM_BUILD)/four_state/sim.log

.PHONY: timing-checks rmii-timing-self-test

# receive and transmit strobes against their reference, in every run of the bench
TIMING_BUILD ?= $(SIM_BUILD)/timing
TIMING_RTL ?= $(SIM_CHIP_RTL)
TIMING_RUNS ?= $(shell python3 -c 'import json; print(*(word.split("=", 1)[1] for word in json.load(open("design.json"))["bench"]["plusargs"]))')
LINK_CHECKER := $(wildcard tb/kowhai_link_service_check.sv)
TIMING_BENCH := tb/kowhai_tb_pkg.sv $(LINK_CHECKER) tb/rmii_phy.sv tb/spi_master.sv tb/mdio_phy.sv tb/kowhai_tb.sv tb/kowhai_timing_tb.sv

timing-checks:
	@mkdir -p $(TIMING_BUILD)
	@test -n "$(TIMING_RUNS)" || { echo 'timing-checks: no runs read from design.json'; exit 1; }
	@failed=0; for run in $(TIMING_RUNS); do \
	  log=$(TIMING_BUILD)/$$run.log; \
	  $(SIM) sim $(SIM_OPTIONS) --seed 1 --cache $(TIMING_BUILD)/cache --top kowhai_timing_tb -Itb $(TIMING_BENCH) \
	    $(TIMING_RTL) $(SIM_STDCELL_MODELS) $(SIM_IO_MODELS) $(SIM_SRAM_MODELS) +test=$$run +period_ns=10 > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && result=pass || { result=fail; failed=1; }; \
	  grep -m 4 -i 'error' $$log; \
	  echo "timing-checks $$run $$result"; \
	done; exit $$failed

# frame readers against the end of their transmit gap, in every run of the
# bench but release_wait, which holds them past it on purpose
.PHONY: release-checks
RELEASE_BUILD ?= $(SIM_BUILD)/release
RELEASE_RTL ?= $(SIM_CHIP_RTL)
RELEASE_RUNS ?= $(filter-out release_wait,$(shell python3 -c 'import json; print(*(word.split("=", 1)[1] for word in json.load(open("design.json"))["bench"]["plusargs"]))'))
RELEASE_BENCH := tb/kowhai_tb_pkg.sv $(LINK_CHECKER) tb/rmii_phy.sv tb/spi_master.sv tb/mdio_phy.sv tb/kowhai_tb.sv tb/kowhai_release_tb.sv

release-checks:
	@mkdir -p $(RELEASE_BUILD)
	@test -n "$(RELEASE_RUNS)" || { echo 'release-checks: no runs read from design.json'; exit 1; }
	@failed=0; for run in $(RELEASE_RUNS); do \
	  log=$(RELEASE_BUILD)/$$run.log; \
	  $(SIM) sim $(SIM_OPTIONS) --seed 1 --cache $(RELEASE_BUILD)/cache --top kowhai_release_tb -Itb $(RELEASE_BENCH) \
	    $(RELEASE_RTL) $(SIM_STDCELL_MODELS) $(SIM_IO_MODELS) $(SIM_SRAM_MODELS) +test=$$run +period_ns=10 > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && test $$(grep -c '^RELEASE port' $$log) -eq 8 && result=pass || { result=fail; failed=1; }; \
	  grep -m 4 -i 'error' $$log; \
	  grep '^RELEASE port' $$log; \
	  echo "release-checks $$run $$result"; \
	done; exit $$failed

# wait bounds and the frame start holdoff at the link controller, and the
# margins of a writer's link entry, a unicast reader's supply, a stored
# frame's first word, a cut-through reader's words and a port's frame end
# before the next standard SFD, in every run of the bench and in the runs that
# load the link memory most: the two first needs, the fragment storm, loaded
# cut-through frames, the last reserved cell, short last cells, frame ends
# before a standard gap, count releases under load, first cells in a fragment
# storm, a multicast cut-through frame among aligned writers and fragments of
# 0 to 24 bytes before standard frames. Sign-off counts the checkers' binds as
# reaching inside the design, and takes twelve runs at most, so these runs are
# made here
.PHONY: link-checks
LINK_BUILD ?= $(SIM_BUILD)/link
LINK_RTL ?= $(SIM_CHIP_RTL)
LINK_LOAD_RUNS := link_entry_storm reader_supply_storm fragment_storm cutthrough_loaded reservation_edge last_cell_load \
  ending_gap count_release_load first_cell_storm cutthrough_phase ending_sweep
LINK_BOUNDS := $(wildcard tb/kowhai_link_need_bounds.sv)
LINK_RUNS ?= $(shell python3 -c 'import json; print(*(word.split("=", 1)[1] for word in json.load(open("design.json"))["bench"]["plusargs"]))') \
  $(LINK_LOAD_RUNS)

link-checks:
	@mkdir -p $(LINK_BUILD)
	@test -n "$(LINK_CHECKER)" || { echo 'link-checks: tb/kowhai_link_service_check.sv is missing'; exit 1; }
	@test -n "$(LINK_BOUNDS)" || { echo 'link-checks: tb/kowhai_link_need_bounds.sv is missing'; exit 1; }
	@test -n "$(LINK_RUNS)" || { echo 'link-checks: no runs read from design.json'; exit 1; }
	@failed=0; for run in $(LINK_RUNS); do \
	  log=$(LINK_BUILD)/$$run.log; \
	  $(SIM) sim $(SIM_OPTIONS) --seed 1 --cache $(LINK_BUILD)/cache --top kowhai_tb -Itb $(FRAGMENT_BENCH) $(LINK_BOUNDS) \
	    $(LINK_RTL) $(SIM_STDCELL_MODELS) $(SIM_IO_MODELS) $(SIM_SRAM_MODELS) +test=$$run +period_ns=10 > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && test $$(grep -cE '^LINK WAIT (first|end|single|next|count|entry|read) ' $$log) -eq 7 \
	    && test $$(grep -cE '^LINK NEED (entry|supply|first|cutthrough|ending) ' $$log) -eq 5 \
	    && ! grep -q '^LINK NEED .* not measured' $$log \
	    && result=pass || { result=fail; failed=1; }; \
	  grep -m 4 'BENCH ERROR' $$log; \
	  grep '^LINK' $$log | sed "s/^/$$run: /"; \
	  echo "link-checks $$run $$result"; \
	done; exit $$failed

# A fragment that ends on the edge of its first cell grant, alone (it is one
# of the sign-off runs too). It failed on the RTL of releases 1.0 and 1.1.
.PHONY: fragment-race
FRAGMENT_BENCH := tb/kowhai_tb_pkg.sv $(LINK_CHECKER) tb/rmii_phy.sv tb/spi_master.sv tb/mdio_phy.sv tb/kowhai_tb.sv

fragment-race:
	@mkdir -p $(SIM_BUILD)/fragment_race
	$(SIM) sim $(SIM_OPTIONS) --seed 1 --top kowhai_tb -Itb $(FRAGMENT_BENCH) $(SIM_CHIP_RTL) $(SIM_STDCELL_MODELS) \
	  $(SIM_IO_MODELS) $(SIM_SRAM_MODELS) +test=fragment_race > $(SIM_BUILD)/fragment_race/sim.log 2>&1; \
	grep 'BENCH ERROR' $(SIM_BUILD)/fragment_race/sim.log | head -n 5; \
	grep -q '^BENCH PASS' $(SIM_BUILD)/fragment_race/sim.log

# Empty fragments four dibits apart on five ports while a long frame arrives.
# It fails on the RTL of release 1.2, a listed miss, and passes with the
# release 1.3 change. It was a sign-off run in releases 1.3 and 1.4.
.PHONY: fragment-storm

fragment-storm:
	@mkdir -p $(SIM_BUILD)/fragment_storm
	$(SIM) sim $(SIM_OPTIONS) --seed 1 --top kowhai_tb -Itb $(FRAGMENT_BENCH) $(SIM_CHIP_RTL) $(SIM_STDCELL_MODELS) \
	  $(SIM_IO_MODELS) $(SIM_SRAM_MODELS) +test=fragment_storm > $(SIM_BUILD)/fragment_storm/sim.log 2>&1; \
	grep 'BENCH ERROR' $(SIM_BUILD)/fragment_storm/sim.log | head -n 5; \
	grep -q '^BENCH PASS' $(SIM_BUILD)/fragment_storm/sim.log

# Empty fragments at every gap from 0 to 48 dibits on one, three and seven
# ports while a 1,000-byte frame arrives from a ring port and from a local
# port, 294 cases outside the sign-off runs. Six runs of 49 cases, two at a
# time with their own build caches, and a tally that fails on a failed case,
# a missing case line or a run without its pass line.
.PHONY: storm-sweep
STORM_BUILD ?= $(SIM_BUILD)/storm_sweep
STORM_RTL ?= $(SIM_CHIP_RTL)
STORM_LANES := ring,1,local,7,ring,3 local,1,ring,7,local,3

storm-sweep:
	@rm -rf $(STORM_BUILD) && mkdir -p $(STORM_BUILD)
	@for lane in $(STORM_LANES); do \
	  ( set -- $$(echo $$lane | tr ',' ' '); \
	    cache=$(STORM_BUILD)/cache_$$1_$$2; \
	    while [ $$# -gt 0 ]; do \
	      log=$(STORM_BUILD)/$$1_$$2.log; \
	      $(SIM) sim $(SIM_OPTIONS) --seed 1 --cache $$cache --top kowhai_tb -Itb $(FRAGMENT_BENCH) \
	        $(STORM_RTL) $(SIM_STDCELL_MODELS) $(SIM_IO_MODELS) $(SIM_SRAM_MODELS) +test=storm_sweep +storm_source=$$1 \
	        +storm_ports=$$2 +period_ns=10 > $$log 2>&1; \
	      echo "storm-sweep $$1 source, $$2 storm ports: exit $$?"; \
	      shift 2; \
	    done ) & \
	done; wait
	python3 tests/storm/tally.py $(STORM_BUILD)

# the same bench on damaged copies of the receiver, transmitter and divider
rmii-timing-self-test:
	python3 tests/rmii_timing/self_test.py --work $(SIM_BUILD)/rmii_timing_self_test

.DEFAULT_GOAL := $(simulate_saved_goal)
