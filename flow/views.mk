VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_RUN = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: views views_clean

views: $(VIEWS_DIR)/malbork_csf.gds $(VIEWS_DIR)/malbork_csf.lef $(VIEWS_DIR)/malbork_csf.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/malbork_csf_$(corner).lib $(VIEWS_DIR)/malbork_csf_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/malbork_csf_$(mode)_$(corner).sdc))

$(VIEWS_DIR)/malbork_csf.gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/malbork_csf.lef: $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEW=lef $(VIEW_RUN) $(FLOW_SCRIPTS)/views.tcl \
		> $(VIEWS_DIR)/logs/lef.log 2>&1 || (tail -40 $(VIEWS_DIR)/logs/lef.log; exit 1)

$(VIEWS_DIR)/malbork_csf.v: $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEW=netlist $(VIEW_RUN) $(FLOW_SCRIPTS)/views.tcl \
		> $(VIEWS_DIR)/logs/netlist.log 2>&1 || (tail -40 $(VIEWS_DIR)/logs/netlist.log; exit 1)

# one extraction writes the file of every corner
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/malbork_csf_$(corner).spef) &: $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEW=spef $(VIEW_RUN) $(FLOW_SCRIPTS)/views.tcl \
		> $(VIEWS_DIR)/logs/spef.log 2>&1 || (tail -40 $(VIEWS_DIR)/logs/spef.log; exit 1)

$(VIEWS_DIR)/malbork_csf_%.lib: $(VIEWS_DIR)/malbork_csf_%.spef $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_ROOT)/flow/constraints/func.sdc
	mkdir -p $(VIEWS_DIR)/logs
	VIEW=lib VIEW_CORNER=$* $(VIEW_RUN) $(FLOW_SCRIPTS)/views.tcl \
		> $(VIEWS_DIR)/logs/lib_$*.log 2>&1 || (tail -40 $(VIEWS_DIR)/logs/lib_$*.log; exit 1)

# One session for each mode and corner (malbork_csf_MODE_CORNER.sdc), because the port delays
# carry the clock latency of their corner. The one extraction writes every corner's SPEF.
$(VIEWS_DIR)/malbork_csf_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/malbork_csf_$(corner).spef) \
		$(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/sdc_view.tcl $(foreach mode,$(VIEW_MODES),$(FLOW_ROOT)/flow/constraints/$(mode).sdc)
	mkdir -p $(VIEWS_DIR)/logs
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) $(VIEW_RUN) $(FLOW_SCRIPTS)/sdc_view.tcl \
		> $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 || (tail -40 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1)

views_clean:
	rm -rf $(VIEWS_DIR)
