ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RESULTS := build/$(TOP)_eco
ECO_STAMPS := $(ECO_RESULTS)/stamps
ECO_NETLIST := $(ECO_RESULTS)/synth/$(TOP).v
ECO_SDC := $(ECO_SRC)/$(FUNC_SDC)

# The views of the change are written by a make of their own with BUILD set
# to its layout folder, where these rules would take the stamps of the main
# flow, so they are left out there.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_RESULTS)))

.PHONY: eco-src eco-synth eco-layout eco-picture

# content stamps of the ECO, kept apart from those of the main flow
.SECONDEXPANSION:
$(ECO_STAMPS)/%.sha256: FORCE $$(eco_$$*_inputs)
	@mkdir -p $(@D)
	@{ sha256sum $(eco_$*_inputs) /dev/null; printf '%s\n' "$(eco_$*_settings)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# patched copy of the checkout
# The tracked files are copied by their relative paths and every patch in
# eco/ is applied in name order. The copy is replaced only when its content
# changes, so the stamps behind it see no new date alone.
ECO_PATCHED := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES) /dev/null)
ECO_RTL := rtl/kowhai_pkg.sv $(filter-out rtl/kowhai_pkg.sv,$(sort $(RTL) $(filter rtl/%.sv,$(ECO_PATCHED))))
ECO_SOURCES := $(addprefix $(ECO_SRC)/,$(ECO_RTL) $(SDC))

$(ECO_BUILD)/src.sha256: FORCE
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@git ls-files -z | xargs -0 cp --parents -t $(ECO_SRC).new
	@for patch in $(ECO_PATCHES); do patch -s -p1 --batch -d $(ECO_SRC).new < $$patch || exit 1; done
	@cd $(ECO_SRC).new && find . -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $(abspath $@).new
	@if [ -d $(ECO_SRC) ] && cmp -s $@.new $@; then rm -rf $(ECO_SRC).new $@.new; \
	  else rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && mv -f $@.new $@; fi

$(ECO_SOURCES): $(ECO_BUILD)/src.sha256
	@test -f $@

eco-src: $(ECO_BUILD)/src.sha256

# synthesis of the patched RTL, with the script and constraints of the main flow
eco_synth_inputs := $(ECO_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk
eco_synth_settings := $(TOP) $(ECO_RTL)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha256
	@mkdir -p $(@D)
	$(call synthesize,$(TOP),$(@D),$(ECO_SDC),$(addprefix $(ECO_SRC)/,$(ECO_RTL))) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -A3 '^cells ' $(@D)/synth.log || true

eco-synth: $(ECO_NETLIST)

# layout steps on the routed database of the main flow
ECO_PNR := $(ECO_RESULTS)/pnr
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_FINAL := $(ECO_RESULTS)/final
ECO_BASE := $(PNR_DIR)/12_finish.odb
ECO_PATCH := $(ECO_RESULTS)/eco/patch.txt
ECO_ENV := RESULTS_DIR=$(abspath $(ECO_RESULTS)) NETLIST=$(abspath $(ECO_NETLIST)) SDC_FILE=$(abspath $(ECO_SDC)) \
  ECO_BASE=$(abspath $(ECO_BASE)) ECO_PATCH=$(abspath $(ECO_PATCH))

define eco_stage
@mkdir -p $(ECO_PNR) $(ECO_LOGS)
$(ECO_ENV) $(call run_pnr,flow/$(1).tcl) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }
endef

# functional patch: the new synthesis against the routed netlist of the main flow
# Endpoints whose cones reach the changed unit's registers, or those named by
# ECO_TOUCH, are proved equal, the rest are judged by their signatures, and
# every endpoint that differs gets its cone copied from the new netlist. A
# change names its own unit and touched registers on the make command line.
ECO_UNIT ?= u_core.u_cell_buffer.u_link_controller.
ECO_TOUCH ?=
ECO_PATCH_LIBS := $(STDCELL_SLOW_LIB) $(IO_SLOW_LIB)
# An undecided proof counts as a difference and copies the endpoint's cone.
# The cones of the link memory's address paths are hard to prove: against the
# unchanged 1.4 netlist, 108 were left undecided at 3 s and 64 at 60 s.
ECO_PROOF_SECONDS ?= 60
ECO_PATCH_FLAGS := --unit $(ECO_UNIT) $(addprefix --touch ,$(ECO_TOUCH)) --threads 4 --time-limit $(ECO_PROOF_SECONDS) \
  --largest-proof 20000
eco_patch_inputs := $(ECO_NETLIST) $(SYNTH_NETLIST) $(FINAL)/$(TOP).v $(FINAL)/$(TOP).def scripts/eco_patch.py $(ECO_PATCH_LIBS)
eco_patch_settings := $(ECO_PATCH_FLAGS)

# A new netlist equal to the one from which the routed design was built, and
# to whose RTL sign-off proved it equal, changes no endpoint, so it gets an
# empty patch without proofs.
$(ECO_PATCH): $(ECO_STAMPS)/patch.sha256
	@rm -rf $(@D)/proofs && mkdir -p $(@D)
	@if cmp -s $(ECO_NETLIST) $(SYNTH_NETLIST); then \
	  : > $@; \
	  echo 'endpoints unlike the new netlist: none, since it equals the synthesis netlist of the routed design' > $(@D)/patch.rpt; \
	  cat $(@D)/patch.rpt; \
	else \
	  python3 scripts/eco_patch.py --routed $(FINAL)/$(TOP).v --new $(ECO_NETLIST) $(addprefix --lib ,$(ECO_PATCH_LIBS)) \
	    --placement $(FINAL)/$(TOP).def $(ECO_PATCH_FLAGS) --work $(@D)/proofs --patch $@ --report $(@D)/patch.rpt \
	    > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }; \
	fi

eco_13_eco_netlist_inputs := $(ECO_BASE) $(ECO_PATCH) flow/eco_netlist.tcl flow/eco_common.tcl $(FLOW_COMMON)
$(ECO_PNR)/13_eco_netlist.odb: $(ECO_STAMPS)/13_eco_netlist.sha256
	$(call eco_stage,eco_netlist)

eco_14_eco_place_inputs := $(ECO_PNR)/13_eco_netlist.odb flow/eco_place.tcl flow/eco_common.tcl $(FLOW_COMMON)
$(ECO_PNR)/14_eco_place.odb: $(ECO_STAMPS)/14_eco_place.sha256
	$(call eco_stage,eco_place)

eco_15_eco_clock_scan_inputs := $(ECO_PNR)/14_eco_place.odb $(BUILD)/scan_chains.tsv flow/eco_clock_scan.tcl flow/eco_common.tcl $(FLOW_COMMON)
$(ECO_PNR)/15_eco_clock_scan.odb: $(ECO_STAMPS)/15_eco_clock_scan.sha256
	$(call eco_stage,eco_clock_scan)

$(ECO_RESULTS)/scan_chains.tsv: $(ECO_PNR)/15_eco_clock_scan.odb
	@true

eco_16_eco_route_inputs := $(ECO_PNR)/15_eco_clock_scan.odb flow/eco_route.tcl flow/eco_common.tcl $(FLOW_COMMON) $(SDC)
$(ECO_PNR)/16_eco_route.odb: $(ECO_STAMPS)/16_eco_route.sha256
	$(call eco_stage,eco_route)

eco_17_eco_repair_inputs := $(ECO_PNR)/16_eco_route.odb flow/eco_repair.tcl flow/eco_common.tcl $(FLOW_COMMON) $(SDC)
$(ECO_PNR)/17_eco_repair.odb: $(ECO_STAMPS)/17_eco_repair.sha256
	$(call eco_stage,eco_repair)

eco_18_eco_finish_inputs := $(ECO_PNR)/17_eco_repair.odb flow/eco_finish.tcl $(FLOW_COMMON)
$(ECO_PNR)/18_eco_finish.odb: $(ECO_STAMPS)/18_eco_finish.sha256
	$(call eco_stage,eco_finish)

$(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).pg.v: $(ECO_PNR)/18_eco_finish.odb
	@true

# GDS as in the main flow: cell layouts, seal ring, then fill
eco_merged_gds_inputs := $(ECO_FINAL)/$(TOP).def flow/merge_gds.py
$(ECO_FINAL)/$(TOP).merged.gds: $(ECO_STAMPS)/merged_gds.sha256
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_FINAL)/$(TOP).def -rd out_file=$@ \
	  -rd tech_file=$(KIT_PLATFORM)/sg13g2.lyt -rd map_file=$(KIT_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd gds_files="$(LAYOUT_GDS)" > $(ECO_LOGS)/merge_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/merge_gds.log; exit 1; }

eco_sealed_gds_inputs := $(ECO_FINAL)/$(TOP).merged.gds
$(ECO_FINAL)/$(TOP).sealed.gds: $(ECO_STAMPS)/sealed_gds.sha256
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(ECO_FINAL)/$(TOP).def); \
	$(KLAYOUT_KIT) -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
	  -rd input=$(abspath $(ECO_FINAL)/$(TOP).merged.gds) -rd output=$(abspath $@) > $(ECO_LOGS)/seal_ring.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/seal_ring.log; exit 1; }

eco_final_gds_inputs := $(ECO_FINAL)/$(TOP).sealed.gds flow/fill.py
$(ECO_FINAL)/$(TOP).gds: $(ECO_STAMPS)/final_gds.sha256
	$(KLAYOUT) -zz -r flow/fill.py -rd input=$(abspath $(ECO_FINAL)/$(TOP).sealed.gds) -rd output=$(abspath $@) \
	  > $(ECO_LOGS)/fill.log 2>&1 || { tail -20 $(ECO_LOGS)/fill.log; exit 1; }

# figures against the start layout, and a picture of the new cells
eco_before_inputs := $(ECO_BASE) flow/eco_before.tcl flow/eco_common.tcl $(FLOW_COMMON) $(SDC)
$(ECO_REPORTS)/eco_before_scenes.rpt: $(ECO_STAMPS)/before.sha256
	$(call eco_stage,eco_before)

$(ECO_REPORTS)/eco_repair_scenes.rpt: $(ECO_PNR)/17_eco_repair.odb
	@true

$(ECO_REPORTS)/eco_summary.rpt: $(ECO_FINAL)/$(TOP).def $(FINAL)/$(TOP).def $(ECO_REPORTS)/eco_before_scenes.rpt \
  $(ECO_REPORTS)/eco_repair_scenes.rpt scripts/eco_summary.py
	python3 scripts/eco_summary.py --base-def $(FINAL)/$(TOP).def --eco-def $(ECO_FINAL)/$(TOP).def \
	  --before $(ECO_REPORTS)/eco_before_scenes.rpt --after $(ECO_REPORTS)/eco_repair_scenes.rpt --unit $(ECO_UNIT) --out $@

ECO_PICTURES := $(ECO_RESULTS)/pictures
$(ECO_PICTURES)/eco_cells.png: $(ECO_FINAL)/$(TOP).def $(FINAL)/$(TOP).def scripts/eco_picture_def.py flow/picture.tcl
	@mkdir -p $(@D)
	python3 scripts/eco_picture_def.py --base-def $(FINAL)/$(TOP).def --eco-def $(ECO_FINAL)/$(TOP).def --out $(@D)/eco_cells.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(@D)/eco_cells.def PICTURE_FILE=$@ $(OPENROAD) -no_init -no_splash -exit \
	  flow/picture.tcl > $(ECO_LOGS)/picture_eco_cells.log 2>&1 || { tail -20 $(ECO_LOGS)/picture_eco_cells.log; exit 1; }

eco-picture: $(ECO_PICTURES)/eco_cells.png

eco-layout: $(ECO_FINAL)/$(TOP).gds $(ECO_RESULTS)/scan_chains.tsv $(ECO_REPORTS)/eco_summary.rpt

# equivalence of the routed ECO netlist with the patched RTL
ECO_REFERENCE := $(ECO_BUILD)/equiv/reference/$(TOP).v
eco_reference_inputs := $(ECO_SOURCES) tools/tools.mk
eco_reference_settings := $(ECO_RTL)

$(ECO_REFERENCE): $(ECO_STAMPS)/reference.sha256
	@mkdir -p $(@D)
	$(call reference,$(TOP),$@,$(addprefix $(ECO_SRC)/,$(ECO_RTL))) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

# the netlist without the pad ring's physical cells, as the main flow writes it for the check
ECO_EQUIV_NETLIST := $(ECO_BUILD)/equiv/$(TOP).v
$(ECO_EQUIV_NETLIST): $(ECO_PNR)/18_eco_finish.odb scripts/export_stage.tcl
	@mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) STAGE=18_eco_finish OUT_DEF=$(abspath $(@D))/$(TOP).def OUT_NETLIST=$(abspath $@) \
	  $(call run_pnr,scripts/export_stage.tcl) > $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }

.PHONY: eco-equivalence
eco-equivalence: $(ECO_REFERENCE) $(ECO_EQUIV_NETLIST)
	$(call check_equivalence,$(ECO_BUILD)/equiv/final,$(ECO_REFERENCE),$(ECO_EQUIV_NETLIST))

endif
