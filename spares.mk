spares_saved_goal := $(.DEFAULT_GOAL)

.PHONY: spare-check spare-check-self-test

TOP ?= kowhai_chip
BUILD ?= build/$(TOP)
FINAL ?= $(BUILD)/final
PDK_ROOT ?= /opt/pdk
SPARE_BUILD := $(BUILD)/spare_check
SPARE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SPARE_CHECK := python3 scripts/spare_check.py --settings flow/settings.tcl \
  --lib $(SPARE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lef $(SPARE_KIT)/lef/sg13g2_stdcell.lef

# the spares of a layout changed in metal only, with the patch that made it
SPARE_ECO ?=
SPARE_PATCH ?= build/$(TOP)_eco/eco/spare_patch.txt

spare-check:
	$(SPARE_CHECK) --def $(FINAL)/$(TOP).def --netlist $(FINAL)/$(TOP).v \
	  $(if $(SPARE_ECO),--eco-def $(SPARE_ECO)/$(TOP).def --eco-netlist $(SPARE_ECO)/$(TOP).v --patch $(SPARE_PATCH))

# The damaged base lacks one group and has a nand2 input moved off its tie.
# With SPARE_ECO set, the damaged change applies the patch and also uses a
# spare that the patch does not name, while its patch names one that is left
# tied. The change with the patch applied as written must give no miss of its
# own beyond the reach from the rows, which it shares with the base.
SPARE_TEST := $(SPARE_BUILD)/self_test

spare-check-self-test:
	@mkdir -p $(SPARE_TEST)
	python3 tests/spares/bad_layout.py --def $(FINAL)/$(TOP).def --netlist $(FINAL)/$(TOP).v \
	  --out-def $(SPARE_TEST)/base.def --out-netlist $(SPARE_TEST)/base.v --drop-group spare_8_0 \
	  --edit 'spare_0_0_3 A u_core.u_regs.irq'
	@$(SPARE_CHECK) --def $(SPARE_TEST)/base.def --netlist $(SPARE_TEST)/base.v > $(SPARE_TEST)/base.log; status=$$?; \
	grep '^miss ' $(SPARE_TEST)/base.log; \
	test $$status -eq 1 && grep -q '^miss base: 63 spare groups' $(SPARE_TEST)/base.log \
	  && grep -q '^miss base: spare_0_0_3/A is on u_core.u_regs.irq' $(SPARE_TEST)/base.log \
	  || { echo 'spare-check-self-test: the damaged base was not refused as expected'; exit 1; }
ifneq ($(SPARE_ECO),)
	@test -f $(SPARE_PATCH) || { echo 'spare-check-self-test: no patch $(SPARE_PATCH)'; exit 1; }
	python3 tests/spares/bad_layout.py --def $(FINAL)/$(TOP).def --netlist $(FINAL)/$(TOP).v \
	  --out-def $(SPARE_TEST)/eco.def --out-netlist $(SPARE_TEST)/eco.v --patch $(SPARE_PATCH) \
	  --edit 'spare_0_0_5 B u_core.u_regs.irq'
	python3 tests/spares/bad_layout.py --def $(FINAL)/$(TOP).def --netlist $(FINAL)/$(TOP).v \
	  --out-def $(SPARE_TEST)/applied.def --out-netlist $(SPARE_TEST)/applied.v --patch $(SPARE_PATCH)
	{ cat $(SPARE_PATCH); echo 'connect spare_0_1_9 A u_core.u_regs.irq'; } > $(SPARE_TEST)/named.txt
	@$(SPARE_CHECK) --def $(FINAL)/$(TOP).def --netlist $(FINAL)/$(TOP).v --eco-def $(SPARE_TEST)/eco.def \
	  --eco-netlist $(SPARE_TEST)/eco.v --patch $(SPARE_TEST)/named.txt > $(SPARE_TEST)/eco.log; status=$$?; \
	grep '^miss eco' $(SPARE_TEST)/eco.log; \
	test $$status -eq 1 && grep -q '^miss eco: spare_0_0_5 is in use but the patch does not name it' $(SPARE_TEST)/eco.log \
	  && grep -q '^miss eco: spare_0_1_9 is named by the patch but not in use' $(SPARE_TEST)/eco.log \
	  || { echo 'spare-check-self-test: the damaged change was not refused as expected'; exit 1; }
	@$(SPARE_CHECK) --def $(FINAL)/$(TOP).def --netlist $(FINAL)/$(TOP).v --eco-def $(SPARE_TEST)/applied.def \
	  --eco-netlist $(SPARE_TEST)/applied.v --patch $(SPARE_PATCH) > $(SPARE_TEST)/applied.log; \
	sed -n '/^eco: spares in use/,$$p' $(SPARE_TEST)/applied.log; \
	! grep '^miss eco' $(SPARE_TEST)/applied.log | grep -v ' row point ' && grep -q '^eco: spares in use 4$$' $(SPARE_TEST)/applied.log \
	  || { echo 'spare-check-self-test: the change as patched was refused'; exit 1; }
	@echo 'spare-check-self-test: the damaged base and change were refused, the patched change was not'
else
	@echo 'spare-check-self-test: the damaged base was refused'
endif

.DEFAULT_GOAL := $(spares_saved_goal)
