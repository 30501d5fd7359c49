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

.PHONY: eco-src eco-synth eco-layout

# content stamps of the ECO, kept apart from those of the main flow
# The new hash and the new copy go to names of the shell's own, because the
# two makes of the change's own checks can reach the same stamp at once.
.SECONDEXPANSION:
$(ECO_STAMPS)/%.sha256: FORCE $$(eco_$$*_inputs)
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(eco_$*_inputs) /dev/null; printf '%s\n' "$(eco_$*_settings)"; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

# patched copy of the checkout
# The tracked files are copied by their relative paths and every patch in
# eco/ is applied in name order. The copy is replaced only when its content
# changes, so the stamps behind it see no new date alone.
ECO_PATCHED := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES) /dev/null)
ECO_RTL := rtl/kowhai_pkg.sv $(filter-out rtl/kowhai_pkg.sv,$(sort $(RTL) $(filter rtl/%.sv,$(ECO_PATCHED))))
ECO_SOURCES := $(addprefix $(ECO_SRC)/,$(ECO_RTL) $(SDC))

$(ECO_BUILD)/src.sha256: FORCE
	@copy=$(ECO_SRC).new.$$$$; hash=$(abspath $@).new.$$$$; \
	  rm -rf $$copy && mkdir -p $$copy && \
	  git ls-files -z | xargs -0 cp --parents -t $$copy && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 --batch -d $$copy < $$patch || exit 1; done && \
	  (cd $$copy && find . -type f | LC_ALL=C sort | xargs sha256sum | sha256sum) > $$hash && \
	  if [ -d $(ECO_SRC) ] && cmp -s $$hash $@; then rm -rf $$copy $$hash; \
	  else rm -rf $(ECO_SRC) && mv $$copy $(ECO_SRC) && mv -f $$hash $@; fi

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

# metal-only patch: the changed endpoints rebuilt from free spare cells
# Every patched endpoint must be proved equal to the new netlist, so an
# undecided proof stops the rule rather than giving a larger patch.
ECO_SPARE_PATCH ?= $(ECO_RESULTS)/eco/spare_patch.txt
ECO_SPARE_LIBS := $(STDCELL_SLOW_LIB) $(IO_SLOW_LIB)
ECO_SPARE_LEF := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
ECO_SPARE_FLAGS := --threads 4 --time-limit 60
eco_spare_patch_inputs := $(ECO_NETLIST) $(FINAL)/$(TOP).v $(FINAL)/$(TOP).def scripts/eco_spares.py scripts/logic_match.py \
  $(ECO_SPARE_LIBS) $(ECO_SPARE_LEF)
eco_spare_patch_settings := $(ECO_SPARE_FLAGS)

$(ECO_SPARE_PATCH) $(ECO_RESULTS)/eco/spare_patch.rpt &: $(ECO_STAMPS)/spare_patch.sha256
	@rm -rf $(@D)/spare_proofs && mkdir -p $(@D)
	python3 scripts/eco_spares.py --routed $(FINAL)/$(TOP).v --placement $(FINAL)/$(TOP).def --new $(ECO_NETLIST) \
	  $(addprefix --lib ,$(ECO_SPARE_LIBS)) --lef $(ECO_SPARE_LEF) $(ECO_SPARE_FLAGS) --work $(@D)/spare_proofs \
	  --patch $(ECO_SPARE_PATCH) --report $(@D)/spare_patch.rpt > $(@D)/spare_patch.log 2>&1 \
	  || { tail -20 $(@D)/spare_patch.log; exit 1; }
	@cat $(@D)/spare_patch.rpt

.PHONY: eco-spare-patch
eco-spare-patch: $(ECO_SPARE_PATCH)

# metal-only change on the routed database of the main flow
# The edit list joins spare cells to the logic. Only the nets whose pins
# change are routed again, on Metal1 to Metal4, and every other wire, Metal5
# and the layers above it stay as they are.
ECO_PNR := $(ECO_RESULTS)/pnr
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_FINAL := $(ECO_RESULTS)/final
ECO_BASE := $(PNR_DIR)/12_finish.odb
ECO_SPARE_PATCH ?= $(ECO_RESULTS)/eco/spare_patch.txt
ECO_ENV := RESULTS_DIR=$(abspath $(ECO_RESULTS)) ECO_BASE=$(abspath $(ECO_BASE)) ECO_PATCH=$(abspath $(ECO_SPARE_PATCH))

define eco_stage
@mkdir -p $(ECO_PNR) $(ECO_LOGS)
$(ECO_ENV) $(call run_pnr,flow/$(1).tcl) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }
endef

eco_13_eco_spares_inputs := $(ECO_BASE) $(ECO_SPARE_PATCH) flow/eco_spares.tcl $(FLOW_COMMON)
$(ECO_PNR)/13_eco_spares.odb: $(ECO_STAMPS)/13_eco_spares.sha256
	$(call eco_stage,eco_spares)

$(ECO_PNR)/13_eco_spares.def $(ECO_PNR)/13_eco_spares.nets: $(ECO_PNR)/13_eco_spares.odb
	@true

# The changed nets are routed in a session of their own, and their wires are
# then put into the DEF of the edited layout.
eco_14_eco_route_inputs := $(ECO_PNR)/13_eco_spares.def $(ECO_PNR)/13_eco_spares.nets flow/eco_route.tcl flow/eco_common.tcl \
  scripts/eco_splice.py $(FLOW_COMMON)
$(ECO_PNR)/14_eco_route.def: $(ECO_STAMPS)/14_eco_route.sha256
	$(call eco_stage,eco_route)
	python3 scripts/eco_splice.py --layout $(ECO_PNR)/13_eco_spares.def --routes $(ECO_PNR)/14_eco_route.routes.def \
	  --nets $(ECO_PNR)/13_eco_spares.nets --out $@

eco_15_eco_finish_inputs := $(ECO_PNR)/14_eco_route.def $(ECO_PNR)/13_eco_spares.nets flow/eco_finish.tcl flow/eco_common.tcl \
  $(FLOW_COMMON)
$(ECO_PNR)/15_eco_finish.odb: $(ECO_STAMPS)/15_eco_finish.sha256
	$(call eco_stage,eco_finish)

$(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).pg.v: $(ECO_PNR)/15_eco_finish.odb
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

# Fill is drawn again on the routing layers of the change (Metal1 to Metal4)
# and taken from the release layout on every other layer.
ECO_FILL_LAYERS := 8,10,30,50
eco_final_gds_inputs := $(ECO_FINAL)/$(TOP).sealed.gds $(FINAL)/$(TOP).gds flow/fill.py
eco_final_gds_settings := $(ECO_FILL_LAYERS)
$(ECO_FINAL)/$(TOP).gds: $(ECO_STAMPS)/final_gds.sha256
	$(KLAYOUT) -zz -r flow/fill.py -rd input=$(abspath $(ECO_FINAL)/$(TOP).sealed.gds) -rd output=$(abspath $@) \
	  -rd layers=$(ECO_FILL_LAYERS) -rd keep=$(abspath $(FINAL)/$(TOP).gds) \
	  > $(ECO_LOGS)/fill.log 2>&1 || { tail -20 $(ECO_LOGS)/fill.log; exit 1; }

# figures against the release layout
eco_summary_inputs := $(ECO_FINAL)/$(TOP).def $(FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).gds $(FINAL)/$(TOP).gds \
  $(ECO_PNR)/13_eco_spares.nets $(ECO_SPARE_PATCH) scripts/eco_summary.py
$(ECO_REPORTS)/eco_summary.rpt: $(ECO_STAMPS)/summary.sha256
	python3 scripts/eco_summary.py --base-def $(FINAL)/$(TOP).def --eco-def $(ECO_FINAL)/$(TOP).def \
	  --base-gds $(FINAL)/$(TOP).gds --eco-gds $(ECO_FINAL)/$(TOP).gds --nets $(ECO_PNR)/13_eco_spares.nets \
	  --patch $(ECO_SPARE_PATCH) --threads 4 --out $@

eco-layout: $(ECO_FINAL)/$(TOP).gds $(ECO_REPORTS)/eco_summary.rpt

# picture of the changed nets and their cells around the change
ECO_PICTURES := $(ECO_RESULTS)/pictures
ECO_PICTURE_AREA := 1270 850 1530 1420
$(ECO_PICTURES)/eco_change.png: $(ECO_FINAL)/$(TOP).def $(ECO_PNR)/13_eco_spares.nets scripts/eco_picture_def.py flow/picture.tcl
	@mkdir -p $(@D)
	python3 scripts/eco_picture_def.py --eco-def $(ECO_FINAL)/$(TOP).def --nets $(ECO_PNR)/13_eco_spares.nets \
	  --out $(@D)/eco_change.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(@D)/eco_change.def PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_PIXELS=600 \
	  PICTURE_FILE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_LOGS)/picture_change.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/picture_change.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_PICTURES)/eco_change.png

# equivalence of the routed ECO netlist with the patched RTL
ECO_REFERENCE := $(ECO_BUILD)/equiv/reference/$(TOP).v
eco_reference_inputs := $(ECO_SOURCES) tools/tools.mk
eco_reference_settings := $(ECO_RTL)

$(ECO_REFERENCE): $(ECO_STAMPS)/reference.sha256
	@mkdir -p $(@D)
	$(call reference,$(TOP),$@,$(addprefix $(ECO_SRC)/,$(ECO_RTL))) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

# the netlist without the pad ring's physical cells, as the main flow writes it for the check
ECO_EQUIV_NETLIST := $(ECO_BUILD)/equiv/$(TOP).v
$(ECO_EQUIV_NETLIST): $(ECO_PNR)/15_eco_finish.odb scripts/export_stage.tcl
	@mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) STAGE=15_eco_finish OUT_DEF=$(abspath $(@D))/$(TOP).def OUT_NETLIST=$(abspath $@) \
	  $(call run_pnr,scripts/export_stage.tcl) > $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }

.PHONY: eco-equivalence
eco-equivalence: $(ECO_REFERENCE) $(ECO_EQUIV_NETLIST)
	$(call check_equivalence,$(ECO_BUILD)/equiv/final,$(ECO_REFERENCE),$(ECO_EQUIV_NETLIST))

endif
