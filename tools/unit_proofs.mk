unit_proofs_saved_goal := $(.DEFAULT_GOAL)

.PHONY: unit-proofs unit-proof-results unit-proofs-self-test

ifndef synthesize
include tools/tools.mk
endif

UNIT_PROOFS := build/unit_proofs
UNIT_PROOF_LIST := tests/unit_proofs/units.txt
UNIT_PROOF_SCRIPT := tools/unit_proof.py
UNIT_PROOF_UNITS := $(shell awk '!/^\#/ && NF { print $$1 }' $(UNIT_PROOF_LIST))
UNIT_PROOF_RESULTS := $(foreach unit,$(UNIT_PROOF_UNITS),$(UNIT_PROOFS)/$(unit)/result.txt)

# release 1.4 RTL, and the release 1.5 RTL whose changed units are held to it
BASE_COMMIT := 6f5c914
BASE_RTL := $(UNIT_PROOFS)/rtl14/rtl
CHANGED_COMMIT := 1637e8b
CHANGED_RTL := $(UNIT_PROOFS)/rtl15/rtl

$(BASE_RTL)/commit.txt $(CHANGED_RTL)/commit.txt:
	@rm -rf $(@D) && mkdir -p $(@D)/..
	git archive $(if $(findstring rtl14,$@),$(BASE_COMMIT),$(CHANGED_COMMIT)) rtl | tar -x -C $(@D)/..
	@echo $(if $(findstring rtl14,$@),$(BASE_COMMIT),$(CHANGED_COMMIT)) > $@

# one proof a unit
# A unit that cannot be synthesized or compared still gets a result line, so
# that the summary names it. The extra ten minutes on the timeout only catch a
# checker that overruns its own budget.
UNIT_PROOF_LIBS := $(STDCELL_SLOW_LIB) $(IO_SLOW_LIB) $(SRAM_SLOW_LIBS)
UNIT_PROOF_BOX_SCRIPT := tools/synth_boxes.tcl

$(UNIT_PROOFS)/%/result.txt: $(CHANGED_RTL)/commit.txt $(BASE_RTL)/commit.txt $(UNIT_PROOF_LIST) $(UNIT_PROOF_SCRIPT) \
    tools/unit_proofs.mk tools/tools.mk $(SYNTH_SCRIPT) $(UNIT_PROOF_BOX_SCRIPT)
	@rm -rf $(@D) && mkdir -p $(@D)/in $(@D)/rtl15 $(@D)/rtl14
	@echo "unit proof of $*"
	@result() { echo "$* $$1 $$2" > $@; }; \
	field() { python3 $(UNIT_PROOF_SCRIPT) field --units $(UNIT_PROOF_LIST) --unit $* $$1; }; \
	module=$$(field module) && clocks=$$(field clocks) && seconds=$$(field seconds) && boxes=$$(field boxes) || exit 1; \
	python3 $(UNIT_PROOF_SCRIPT) sources --units $(UNIT_PROOF_LIST) --unit $* --out $(@D) --new-rtl "$(CHANGED_RTL)/kowhai_pkg.sv $$(ls $(CHANGED_RTL)/*.sv | grep -v '/kowhai_pkg.sv$$')" \
	  --old-rtl "$(BASE_RTL)/kowhai_pkg.sv $$(ls $(BASE_RTL)/*.sv | grep -v '/kowhai_pkg.sv$$')" \
	  || { result sources 0; exit 0; }; \
	new_rtl=$$(cat $(@D)/rtl15.f); old_rtl=$$(cat $(@D)/rtl14.f); \
	for clock in $$clocks; do echo "create_clock -name $$(echo $$clock | tr -d "[]") -period 10 [get_ports {$$clock}]"; done > $(@D)/unit.sdc; \
	script=$(SYNTH_SCRIPT); test -z "$$boxes" || script=$(UNIT_PROOF_BOX_SCRIPT); \
	$(SYNTH) $$script $$module $(@D)/in $(@D)/unit.sdc $$new_rtl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; result synthesis 0; exit 0; }; \
	test -z "$$boxes" || old_rtl="--boxes-by-parameters $$old_rtl"; \
	$(call reference,$$module,$(@D)/in/reference.v,$$old_rtl) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; result reference 0; exit 0; }; \
	python3 $(UNIT_PROOF_SCRIPT) job --units $(UNIT_PROOF_LIST) --unit $* --out $(@D) \
	  --reference $(@D)/in/reference.v --netlist $(@D)/in/$$module.v $(addprefix --lib ,$(UNIT_PROOF_LIBS)) \
	  || { result job 0; exit 0; }; \
	start=$$(date +%s.%N); \
	( cd $$(realpath $(@D)) && timeout $$((seconds + 600)) $(EQUIV) --config job.yaml > run.log 2>&1 ); status=$$?; \
	result $$status $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	tail -n 1 $(@D)/eqcheck.log 2>/dev/null | cut -c 1-200

# two units at a time, with four threads each
unit-proof-results: $(UNIT_PROOF_RESULTS)

unit-proofs:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 unit-proof-results
	python3 $(UNIT_PROOF_SCRIPT) summary --units $(UNIT_PROOF_LIST) --dir $(UNIT_PROOFS) --out $(UNIT_PROOFS)/summary.txt

# The copy of the CRC checker's netlist has its clock gate held open, as if
# its enable were lost, so the remainder moves on every clock. The proof must
# end not equal (exit 1).
UNIT_PROOF_SELF_TEST := $(UNIT_PROOFS)/self_test

unit-proofs-self-test: $(UNIT_PROOFS)/crc32_checker/result.txt
	@rm -rf $(UNIT_PROOF_SELF_TEST) && mkdir -p $(UNIT_PROOF_SELF_TEST)
	@cp -r $(UNIT_PROOFS)/crc32_checker/in $(UNIT_PROOFS)/crc32_checker/job.yaml $(UNIT_PROOF_SELF_TEST)
	@sed -i "/sg13g2_slgcp_1/,/;/ s/\.GATE([^)]*)/.GATE(1'b1)/" $(UNIT_PROOF_SELF_TEST)/in/crc32_checker.v
	@grep -q "GATE(1'b1)" $(UNIT_PROOF_SELF_TEST)/in/crc32_checker.v || { echo "unit-proofs-self-test: the netlist copy was not damaged"; exit 1; }
	@cd $$(realpath $(UNIT_PROOF_SELF_TEST)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h Verdict run.log | cut -c 1-200; \
	test $$status -eq 1 || { echo "unit-proofs-self-test: the damaged netlist ended with exit $$status, not 1"; exit 1; }

.DEFAULT_GOAL := $(unit_proofs_saved_goal)
