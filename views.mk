VIEW_STAGE := 12_finish
VIEW_DB := $(BUILD)/pnr/$(VIEW_STAGE).odb
VIEW_GDS := $(FINAL)/$(TOP).gds
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture
VIEW_WORK := $(BUILD)/views_work
TIMER := sta -no_init -no_splash -exit -threads 4
VIEW_PYTHON := python3

.PHONY: views views-self-test

# layout inputs
# The database and the GDS are hashed into the stamps, so a new date alone
# redoes nothing. The flow builds them only when the layout is this tree's
# own. A frozen layout named by FINAL is read as it stands, so that no rule
# of the flow ever writes into its folder.
view_layout_hash = $(shell sha256sum $(VIEW_DB) $(VIEW_GDS) | cut -d' ' -f1)
ifeq ($(abspath $(FINAL)),$(abspath $(BUILD)/final))
view_layout := $(VIEW_DB) $(VIEW_GDS)
endif

write_view = RESULTS_DIR=$(abspath $(BUILD)) STAGE=$(VIEW_STAGE) OUT=$(VIEWS) WORK=$(VIEW_WORK) \
  $(1) $(call run_pnr,scripts/write_views.tcl) > $(VIEW_WORK)/$(2).log 2>&1 \
  || { tail -20 $(VIEW_WORK)/$(2).log; exit 1; }

# GDS with seal ring and fill
views_gds_inputs :=
views_gds_settings = $(view_layout_hash)
$(STAMPS)/views_gds.sha256: | $(view_layout)

$(VIEWS)/$(TOP).gds: $(STAMPS)/views_gds.sha256
	@mkdir -p $(@D)
	cp $(VIEW_GDS) $@

# abstract, netlists and parasitics of every corner
views_abstract_inputs := scripts/write_views.tcl $(FLOW_SETTINGS)
views_abstract_settings = $(view_layout_hash) $(VIEW_STAGE) $(VIEW_CORNERS)
$(STAMPS)/views_abstract.sha256: | $(view_layout)

$(VIEWS)/$(TOP).lef: $(STAMPS)/views_abstract.sha256
	@mkdir -p $(@D) $(VIEW_WORK)
	$(call write_view,STEP=abstract CORNERS="$(VIEW_CORNERS)",abstract)

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).physical.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef): $(VIEWS)/$(TOP).lef
	@true

# timing models, one session per corner
views_model_inputs := scripts/write_views.tcl $(FLOW_SETTINGS) $(FUNC_SDC) constraints/$(TOP)_common.sdc
views_model_settings = $(view_layout_hash) $(VIEW_STAGE)

VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
$(VIEW_MODELS): $(VIEWS)/$(TOP)_%.lib: $(STAMPS)/views_model.sha256 $(VIEWS)/$(TOP).lef
	$(call write_view,STEP=model CORNER=$*,model_$*)

# constraints of each mode as timed on the built tree
views_sdc_inputs := scripts/write_views.tcl $(FLOW_SETTINGS) $(SDC)
views_sdc_settings = $(view_layout_hash) $(VIEW_STAGE)

VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
$(VIEW_SDC): $(VIEWS)/$(TOP)_%.sdc: $(STAMPS)/views_sdc.sha256
	@mkdir -p $(@D) $(VIEW_WORK)
	$(call write_view,STEP=sdc MODE=$*,sdc_$*)

VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .physical.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# read-back
# Each view is read once by the tool that takes it in: the router reads the
# netlists and the abstract, the timer the models and the constraints with
# the netlist, the router's timer the parasitics on the physical netlist, and
# KLayout the GDS.
READ_BACK_SCRIPTS := scripts/read_back.tcl scripts/read_back_gds.py

# each check writes NAME.log into the folder of its second argument
read_back_env = RESULTS_DIR=$(abspath $(BUILD)) VIEWS=$(1) WORK=$(2)
read_back_layout = $(read_back_env) CHECK=layout DIE_UM=$$(cat $(VIEW_WORK)/die_um) $(call run_pnr,scripts/read_back.tcl)
read_back_model = $(read_back_env) CHECK=model CORNER=$(3) $(TIMER) scripts/read_back.tcl
read_back_spef = $(read_back_env) CHECK=spef CORNER=$(3) $(call run_pnr,scripts/read_back.tcl)
read_back_sdc = $(read_back_env) CHECK=timing MODE=$(3) CORNER=$(firstword $(VIEW_CORNERS)) $(TIMER) scripts/read_back.tcl
read_back_gds = $(VIEW_PYTHON) scripts/read_back_gds.py $(1)/$(TOP).gds $(TOP) $$(cat $(VIEW_WORK)/die_um)

# A check passes only on exit 0 with its own PASS line, and any other end
# counts as a failure.
define read_back_check
{ $(1) > $(2)/$(3).log 2>&1; status=$$?; \
  verdict=$$(grep -E '^read_back .* (PASS|FAIL)$$' $(2)/$(3).log | tail -n 1); \
  if test $$status -eq 0 && test "$${verdict##* }" = PASS; then echo "$(3) pass"; \
  else echo "$(3) FAIL (exit $$status)"; grep '^miss ' $(2)/$(3).log | head -5; failed=1; fi; }
endef

define read_back_views
rm -rf $(2) && mkdir -p $(2); failed=0; \
$(call read_back_check,$(call read_back_layout,$(1),$(2)),$(2),layout); \
$(foreach corner,$(VIEW_CORNERS),$(call read_back_check,$(call read_back_model,$(1),$(2),$(corner)),$(2),model_$(corner)); \
  $(call read_back_check,$(call read_back_spef,$(1),$(2),$(corner)),$(2),spef_$(corner)); \
)$(foreach mode,$(VIEW_MODES),$(call read_back_check,$(call read_back_sdc,$(1),$(2),$(mode)),$(2),sdc_$(mode)); \
)$(call read_back_check,$(call read_back_gds,$(1),$(2)),$(2),gds)
endef

read_back_inputs := $(READ_BACK_SCRIPTS) $(VIEW_FILES)

# The corners are listed from slow to fast, so each model must give a shorter
# clock-to-output than the one before. A model written with several corners
# loaded would repeat the slow one.
$(VIEWS)/read_back.txt: $(STAMPS)/read_back.sha256
	@( $(call read_back_views,$(VIEWS),$(VIEW_WORK)/read_back); \
	  for corner in $(VIEW_CORNERS); do grep -h '^model clock_to_output' $(VIEW_WORK)/read_back/model_$$corner.log; done \
	    | awk '{ print } NR > 1 && $$4 >= last { bad = 1 } { last = $$4 } END { exit bad || NR != $(words $(VIEW_CORNERS)) }' \
	    || { echo 'models FAIL: clock-to-output does not fall from corner to corner'; failed=1; }; \
	  exit $$failed ) > $@.new; status=$$?; \
	cat $@.new; test $$status -eq 0 && mv -f $@.new $@

views: $(VIEWS)/read_back.txt

# The read-back must refuse damaged views: an abstract, parasitics, a timing
# model and a GDS, each cut in half and read beside links to the other views.
SELF_TEST := $(VIEW_WORK)/self_test
SLOW_SPEF := $(TOP)_$(firstword $(VIEW_CORNERS)).spef
FAST_MODEL := $(TOP)_$(lastword $(VIEW_CORNERS)).lib

define damaged_view
rm -rf $(SELF_TEST)/$(1) && mkdir -p $(SELF_TEST)/$(1)/views; \
for view in $(VIEW_FILES); do ln -s $(abspath $$view) $(SELF_TEST)/$(1)/views/; done; \
rm $(SELF_TEST)/$(1)/views/$(1); \
head -c $$(( $$(stat -L -c %s $(VIEWS)/$(1)) / 2 )) $(VIEWS)/$(1) > $(SELF_TEST)/$(1)/views/$(1); \
failed=0; $(call read_back_check,$(2),$(SELF_TEST)/$(1),$(3)); \
if test $$failed -eq 1; then echo "refused as expected: $(1) cut in half"; \
else echo "not refused: $(1) cut in half"; refused=0; fi
endef

views-self-test: $(VIEWS)/read_back.txt
	@refused=1; \
	$(call damaged_view,$(TOP).lef,$(call read_back_layout,$(SELF_TEST)/$(TOP).lef/views,$(SELF_TEST)/$(TOP).lef),layout); \
	$(call damaged_view,$(SLOW_SPEF),$(call read_back_spef,$(SELF_TEST)/$(SLOW_SPEF)/views,$(SELF_TEST)/$(SLOW_SPEF),$(firstword $(VIEW_CORNERS))),spef); \
	$(call damaged_view,$(FAST_MODEL),$(call read_back_model,$(SELF_TEST)/$(FAST_MODEL)/views,$(SELF_TEST)/$(FAST_MODEL),$(lastword $(VIEW_CORNERS))),model); \
	$(call damaged_view,$(TOP).gds,$(call read_back_gds,$(SELF_TEST)/$(TOP).gds/views,$(SELF_TEST)/$(TOP).gds),gds); \
	test $$refused -eq 1

# pad order and scan chains for the integration notes
# LAYOUT_NAME names the layout in the generated files, for example the run
# that built it.
LAYOUT_NAME ?= the layout in $(FINAL)
SCAN_CHAINS ?= $(BUILD)/scan_chains.tsv
BOND_PAD_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

.PHONY: pad-order chain-table group-map

pad-order: | $(if $(view_layout),$(FINAL)/$(TOP).def)
	python3 scripts/pad_order.py --def $(FINAL)/$(TOP).def --bond-lef $(BOND_PAD_LEF) \
	  --layout-name "$(LAYOUT_NAME)" --out doc/pad_order.rst

chain-table: | $(if $(view_layout),$(FINAL)/$(TOP).v $(SCAN_CHAINS))
	python3 scripts/chain_table.py --chains $(SCAN_CHAINS) --netlist $(FINAL)/$(TOP).v \
	  --layout-name "$(LAYOUT_NAME)" --out doc/chains.rst

# scan flops coloured by shift group, over the macros
group-map: | $(if $(view_layout),$(FINAL)/$(TOP).def $(SCAN_CHAINS))
	python3 scripts/group_map.py --def $(FINAL)/$(TOP).def --chains $(SCAN_CHAINS) --lef $(LAYOUT_LEFS) \
	  --out doc/images/groups.png

# timing and drop excerpts of a sign-off run, one file a mode
# RUN_NAME names the run in the excerpts, for example run 06.
SIGNOFF_OUT ?= build/signoff/$(TOP)
OWN_OUT ?= $(BUILD)/own_checks
REPORTS := runs/reports

.PHONY: report-excerpts

report-excerpts:
	@test -n "$(RUN_NAME)" || { echo 'report-excerpts: RUN_NAME names the run, for example RUN_NAME="run 06"'; exit 1; }
	python3 scripts/report_excerpts.py --signoff $(SIGNOFF_OUT) --own $(OWN_OUT) --run-name "$(RUN_NAME)" --out $(REPORTS)

# pad order against the committed table
# The pad ring is frozen with the outline, so the pads of every layout must
# stand in the order and places of doc/pad_order.rst, which make pad-order
# wrote from the release 1.2 layout. The tables are compared from the pad
# count on, below the layout's name.
PAD_REFERENCE := doc/pad_order.rst
pad_table = sed -n '/^The ring holds/,$$p' $(1)

define pad_order_check
@mkdir -p $(dir $(2))
python3 scripts/pad_order.py --def $(1) --bond-lef $(BOND_PAD_LEF) --layout-name "$(3)" --out $(dir $(2))pad_order.rst
@$(call pad_table,$(dir $(2))pad_order.rst) > $(dir $(2))pad_table.txt
@$(call pad_table,$(PAD_REFERENCE)) > $(dir $(2))pad_table_reference.txt
@test -s $(dir $(2))pad_table.txt || { echo 'pad_order FAIL: no pad table'; exit 1; }
@test -s $(dir $(2))pad_table_reference.txt || { echo 'pad_order FAIL: no pad table in $(PAD_REFERENCE)'; exit 1; }
@if diff $(dir $(2))pad_table_reference.txt $(dir $(2))pad_table.txt > $(dir $(2))pad_order.diff; then \
  echo "pad_order pass: $$(sed -n 's/^The ring holds \([0-9]*\) pads.*/\1/p' $(dir $(2))pad_table.txt) pads on the sides, in the order and places of $(PAD_REFERENCE)" > $(2); \
else echo 'pad_order FAIL: the pads differ from $(PAD_REFERENCE)'; head -20 $(dir $(2))pad_order.diff; rm -f $(2); exit 1; fi
endef

$(VIEWS)/pad_order.txt: scripts/pad_order.py $(PAD_REFERENCE) $(STAMPS)/views_gds.sha256 | $(if $(view_layout),$(FINAL)/$(TOP).def)
	$(call pad_order_check,$(FINAL)/$(TOP).def,$@,$(LAYOUT_NAME))

views: $(VIEWS)/pad_order.txt
	@cat $(VIEWS)/read_back.txt $(VIEWS)/pad_order.txt
