views_inputs := $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds scripts/write_views.tcl $(FLOW_SETTINGS) $(SDC)

VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

$(VIEWS)/$(TOP).lef: $(STAMPS)/views.sha256
	@mkdir -p $(@D)
	cp $(FINAL)/$(TOP).gds $(SDC) $(@D)/
	for corner in $(VIEW_CORNERS); do \
	  RESULTS_DIR=$(abspath $(BUILD)) CORNER=$$corner DEF=$(FINAL)/$(TOP).def OUT=$(@D) $(call run_pnr,scripts/write_views.tcl) > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done

views: $(VIEWS)/$(TOP).lef
