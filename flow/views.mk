VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEW_CORNERS := SS TT FF
VIEW_RUN = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: views views_clean check_views

views: $(VIEWS_DIR)/malbork_csf.gds $(VIEWS_DIR)/malbork_csf.lef $(VIEWS_DIR)/malbork_csf.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/malbork_csf_$(corner).lib $(VIEWS_DIR)/malbork_csf_$(corner).spef) \
	$(VIEWS_DIR)/malbork_csf_func.sdc $(VIEWS_DIR)/malbork_csf_shift.sdc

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

$(VIEWS_DIR)/malbork_csf_%.sdc: $(FLOW_ROOT)/flow/constraints/%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

CHECK_VIEWS_DIR ?= $(FLOW_ROOT)/build/check_views
CHECK_VIEWS_RUN = $(FLOW_ENV) /usr/bin/time -f "wall %e s, peak memory %M kB" openroad -no_init -no_splash -exit -threads 1
CHECK_VIEWS_FLAT := $(foreach corner,$(VIEW_CORNERS),$(CHECK_VIEWS_DIR)/flat_$(corner).txt)

# flat timing of the final database, one corner a session and the three side by side
$(CHECK_VIEWS_FLAT) &: $(FLOW_DIR)/final.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/malbork_csf_$(corner).spef) \
		$(VIEWS_DIR)/malbork_csf_func.sdc $(FLOW_ROOT)/scripts/check_views_flat.tcl $(FLOW_SCRIPTS)/libraries.tcl
	mkdir -p $(CHECK_VIEWS_DIR)/logs
	set --; \
	for corner in $(VIEW_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_FIGURES=$(CHECK_VIEWS_DIR)/flat_$$corner.txt VIEWS_DIR=$(VIEWS_DIR) \
			$(CHECK_VIEWS_RUN) $(FLOW_ROOT)/scripts/check_views_flat.tcl \
			> $(CHECK_VIEWS_DIR)/logs/flat_$$corner.log 2>&1 & \
		set -- "$$@" $$!; \
	done; \
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		wait $$1 || { status=1; tail -20 $(CHECK_VIEWS_DIR)/logs/flat_$$corner.log; }; \
		tail -2 $(CHECK_VIEWS_DIR)/logs/flat_$$corner.log; \
		shift; \
	done; \
	exit $$status

# each corner's Liberty and each mode's constraints in a session of their own
check_views: views $(CHECK_VIEWS_FLAT)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		for mode in func shift; do \
			log=$(CHECK_VIEWS_DIR)/logs/views_$${corner}_$$mode.log; \
			CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DIR=$(CHECK_VIEWS_DIR) \
				CHECK_FIGURES=$(CHECK_VIEWS_DIR)/flat_$$corner.txt VIEWS_DIR=$(VIEWS_DIR) \
				$(CHECK_VIEWS_RUN) $(FLOW_ROOT)/scripts/check_views.tcl > $$log 2>&1 || status=1; \
			grep -E '^(PASS|FAIL|check_views)' $$log; \
			grep -q '^check_views' $$log || tail -20 $$log; \
		done; \
	done; \
	exit $$status

views_clean:
	rm -rf $(VIEWS_DIR)
