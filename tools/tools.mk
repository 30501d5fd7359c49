KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_SLOW_LIB := $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_SLOW_LIBS := $(foreach size,1024x64 512x64 1024x32 1024x16,$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

# place and route
PNR := laypnr
PNR_FLAGS := -no_init -no_splash -exit -threads 4
run_pnr = $(PNR) $(PNR_FLAGS) $(1)

# simulation
SIM := poppy

# equivalence
# the checker refuses inputs reached through a link and inputs in its own
# folder, so each job runs in the resolved build folder with its inputs one
# level below. Both inputs are copies that equiv_inputs.py prepares
EQUIV := eqcheck
EQUIV_JOB := tools/equiv.yaml
EQUIV_INPUTS := tools/equiv_inputs.py
EQUIV_HELD_PADS := rst_n,test_mode,scan_en
EQUIV_SCAN_ENABLE := u_core.u_test_clock.scan_enable
EQUIV_WALL_S := 900
comma := ,
EQUIV_LIBS = $(subst $() ,$(comma) ,$(foreach lib,$(STDCELL_SLOW_LIB) $(IO_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))
reference = $(SYNTH) ref --top $(1) --lib $(STDCELL_SLOW_LIB) --lib $(IO_SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIBS)) \
  --threads 4 -o $(2) $(3)
define check_equivalence
rm -rf $(1) && mkdir -p $(1)/in
python3 $(EQUIV_INPUTS) --reference $(2) --netlist $(3) --out $(1)/in \
  --pads $(EQUIV_HELD_PADS) --scan-enable $(EQUIV_SCAN_ENABLE)
cp $(2).boxes $(1)/in/reference.v.boxes
sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@WALL@|$(EQUIV_WALL_S)|' $(EQUIV_JOB) > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV) --config job.yaml
endef
