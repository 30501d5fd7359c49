PNR_DIR := $(BUILD)/pnr
PNR_LOGS := $(BUILD)/logs
PICTURES := $(BUILD)/pictures
FLOW_COMMON := flow/settings.tcl
FLOW_ENV := RESULTS_DIR=$(abspath $(BUILD)) NETLIST=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC))

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
SRAM_SIZES := 1024x64 512x64 1024x32 1024x16
LAYOUT_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_PLATFORM)/lef/sg13g2_io.lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach size,$(SRAM_SIZES),$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
LAYOUT_GDS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_PLATFORM)/gds/sg13g2_io.gds \
  $(KIT_PLATFORM)/gds/bondpad_70x70.gds \
  $(foreach size,$(SRAM_SIZES),$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)
KLAYOUT := klayout
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2
OPENROAD := openroad

.PHONY: floorplan place spares cts global_route route route_repair finish gds density pictures eco

# one stage: its script reads the database of the stage before, or the one
# given as the second argument
define pnr_stage
@mkdir -p $(PNR_DIR) $(PNR_LOGS)
$(FLOW_ENV) $(if $(2),INPUT_STAGE=$(2)) $(call run_pnr,flow/$(1).tcl) > $(PNR_LOGS)/$(1).log 2>&1 || { tail -30 $(PNR_LOGS)/$(1).log; exit 1; }
endef

# floorplan, pads, macros, scan swap and power grid
1_floorplan_inputs := $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/1_floorplan.sha256
	$(call pnr_stage,floorplan)

2_pads_inputs := $(PNR_DIR)/1_floorplan.odb flow/pads.tcl $(FLOW_COMMON)
$(PNR_DIR)/2_pads.odb: $(STAMPS)/2_pads.sha256
	$(call pnr_stage,pads)

3_macros_inputs := $(PNR_DIR)/2_pads.odb flow/macros.tcl $(FLOW_COMMON)
$(PNR_DIR)/3_macros.odb: $(STAMPS)/3_macros.sha256
	$(call pnr_stage,macros)

4_scan_swap_inputs := $(PNR_DIR)/3_macros.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(PNR_DIR)/4_scan_swap.odb: $(STAMPS)/4_scan_swap.sha256
	$(call pnr_stage,scan_swap)

5_pdn_inputs := $(PNR_DIR)/4_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
$(PNR_DIR)/5_pdn.odb: $(STAMPS)/5_pdn.sha256
	$(call pnr_stage,pdn)

floorplan: $(PNR_DIR)/5_pdn.odb

# placement and scan stitch
6_place_global_inputs := $(PNR_DIR)/5_pdn.odb flow/place_global.tcl $(FLOW_COMMON) $(SDC)
$(PNR_DIR)/6_place_global.odb: $(STAMPS)/6_place_global.sha256
	$(call pnr_stage,place_global)

7_scan_stitch_inputs := $(PNR_DIR)/6_place_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
$(PNR_DIR)/7_scan_stitch.odb: $(STAMPS)/7_scan_stitch.sha256
	$(call pnr_stage,scan_stitch)

$(BUILD)/scan_chains.tsv: $(PNR_DIR)/7_scan_stitch.odb
	@true

8_place_inputs := $(PNR_DIR)/7_scan_stitch.odb flow/place.tcl $(FLOW_COMMON) $(SDC)
$(PNR_DIR)/8_place.odb: $(STAMPS)/8_place.sha256
	$(call pnr_stage,place)

$(PNR_DIR)/8_place.def: $(PNR_DIR)/8_place.odb
	@true

place: $(PNR_DIR)/8_place.odb

# spare cells for metal-only changes
8_spares_inputs := $(PNR_DIR)/8_place.odb flow/spares.tcl $(FLOW_COMMON)
$(PNR_DIR)/8_spares.odb: $(STAMPS)/8_spares.sha256
	$(call pnr_stage,spares)

spares: $(PNR_DIR)/8_spares.odb

# clock tree and routing
9_cts_inputs := $(PNR_DIR)/8_spares.odb flow/cts.tcl $(FLOW_COMMON) $(SDC)
$(PNR_DIR)/9_cts.odb: $(STAMPS)/9_cts.sha256
	$(call pnr_stage,cts,8_spares)

cts: $(PNR_DIR)/9_cts.odb

10_global_route_inputs := $(PNR_DIR)/9_cts.odb flow/global_route.tcl $(FLOW_COMMON) $(SDC)
$(PNR_DIR)/10_global_route.odb: $(STAMPS)/10_global_route.sha256
	$(call pnr_stage,global_route)

global_route: $(PNR_DIR)/10_global_route.odb

11_route_inputs := $(PNR_DIR)/10_global_route.odb flow/route.tcl $(FLOW_COMMON) $(SDC)
$(PNR_DIR)/11_route.odb: $(STAMPS)/11_route.sha256
	$(call pnr_stage,route)

route: $(PNR_DIR)/11_route.odb

11_route_repair_inputs := $(PNR_DIR)/11_route.odb flow/route_repair.tcl $(FLOW_COMMON) $(SDC)
$(PNR_DIR)/11_route_repair.odb: $(STAMPS)/11_route_repair.sha256
	$(call pnr_stage,route_repair)

route_repair: $(PNR_DIR)/11_route_repair.odb

12_finish_inputs := $(PNR_DIR)/11_route_repair.odb flow/finish.tcl $(FLOW_COMMON)
$(PNR_DIR)/12_finish.odb: $(STAMPS)/12_finish.sha256
	$(call pnr_stage,finish)

$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v: $(PNR_DIR)/12_finish.odb
	@true

finish: $(PNR_DIR)/12_finish.odb

# GDS: cell layouts, seal ring, then fill
merged_gds_inputs := $(FINAL)/$(TOP).def flow/merge_gds.py
$(FINAL)/$(TOP).merged.gds: $(STAMPS)/merged_gds.sha256
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FINAL)/$(TOP).def -rd out_file=$@ \
	  -rd tech_file=$(KIT_PLATFORM)/sg13g2.lyt -rd map_file=$(KIT_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd gds_files="$(LAYOUT_GDS)" > $(PNR_LOGS)/merge_gds.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/merge_gds.log; exit 1; }

sealed_gds_inputs := $(FINAL)/$(TOP).merged.gds
$(FINAL)/$(TOP).sealed.gds: $(STAMPS)/sealed_gds.sha256
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(FINAL)/$(TOP).def); \
	$(KLAYOUT_KIT) -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
	  -rd input=$(abspath $(FINAL)/$(TOP).merged.gds) -rd output=$(abspath $@) > $(PNR_LOGS)/seal_ring.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/seal_ring.log; exit 1; }

# The kit's fill script had not finished its Activ and GatPoly step after 12
# minutes on this die at 31 GB, and its metal fill left Metal2 under the
# density limit, so the fill is our own and works in tiles.
final_gds_inputs := $(FINAL)/$(TOP).sealed.gds flow/fill.py
$(FINAL)/$(TOP).gds: $(STAMPS)/final_gds.sha256
	$(KLAYOUT) -zz -r flow/fill.py -rd input=$(abspath $(FINAL)/$(TOP).sealed.gds) -rd output=$(abspath $@) \
	  > $(PNR_LOGS)/fill.log 2>&1 || { tail -20 $(PNR_LOGS)/fill.log; exit 1; }

gds: $(FINAL)/$(TOP).gds

# the kit's density rules alone on the filled GDS
DENSITY_DIR := $(BUILD)/density
density: $(FINAL)/$(TOP).gds
	@mkdir -p $(DENSITY_DIR)
	python3 $(KIT_DRC) --path=$(abspath $<) --topcell=$(TOP) --density_only --density_thr=4 \
	  --run_dir=$(abspath $(DENSITY_DIR)) > $(DENSITY_DIR)/density.log 2>&1; status=$$?; \
	  grep -E 'Density %' $(DENSITY_DIR)/density.log; exit $$status

# pictures of the placed and the routed chip
$(PICTURES)/placed.png: $(PNR_DIR)/8_place.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PNR_LOGS)/picture_placed.log 2>&1

$(PICTURES)/routed.png: $(FINAL)/$(TOP).def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PNR_LOGS)/picture_routed.log 2>&1

pictures: $(PICTURES)/placed.png $(PICTURES)/routed.png

# scripted change on the routed database
13_eco_inputs := $(PNR_DIR)/12_finish.odb flow/eco.tcl $(FLOW_COMMON) $(SDC)
$(PNR_DIR)/13_eco.odb: $(STAMPS)/13_eco.sha256
	$(call pnr_stage,eco)

eco: $(PNR_DIR)/13_eco.odb
