PYTHON_EXE ?= python3
KLAYOUT ?= klayout

FLOW_SDC := $(FLOW_ROOT)/flow/constraints/flow.sdc $(FLOW_ROOT)/flow/constraints/func.sdc
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_VT_TAGS := $(patsubst %VT,%,$(FLOW_VT))

.PHONY: cts grt drt eco final

cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
drt: $(FLOW_DIR)/drt.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.gds

STAMP_cts := $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/cts_reports.tcl $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SDC)
STAMP_cts_setup := $(FLOW_SCRIPTS)/cts_setup.tcl $(FLOW_SCRIPTS)/cts_reports.tcl $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SDC)
STAMP_cts_hold := $(FLOW_SCRIPTS)/cts_hold.tcl $(FLOW_SCRIPTS)/cts_reports.tcl $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SDC)
STAMP_grt := $(FLOW_SCRIPTS)/grt.tcl $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SDC)
STAMP_drt := $(FLOW_SCRIPTS)/drt.tcl $(FLOW_SCRIPTS)/libraries.tcl
STAMP_eco := $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/cts_reports.tcl $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SDC)
STAMP_final := $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SDC)

# the tree, setup repair at the slow corner alone, then hold repair at both corners
$(FLOW_DIR)/cts_tree.odb: $(FLOW_DIR)/stitch.odb $(STAMP_DIR)/cts.sum
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/cts.tcl \
		> $(FLOW_DIR)/logs/cts.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/cts.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/cts.log

$(FLOW_DIR)/cts_setup.odb: $(FLOW_DIR)/cts_tree.odb $(STAMP_DIR)/cts_setup.sum
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/cts_setup.tcl \
		> $(FLOW_DIR)/logs/cts_setup.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/cts_setup.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/cts_setup.log

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts_setup.odb $(STAMP_DIR)/cts_hold.sum
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/cts_hold.tcl \
		> $(FLOW_DIR)/logs/cts_hold.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/cts_hold.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/cts_hold.log

# global routing runs in a GUI session on an offscreen display, which fills the congestion
# heat map
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/cts.odb $(STAMP_DIR)/grt.sum
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -gui $(FLOW_SCRIPTS)/grt.tcl \
		> $(FLOW_DIR)/logs/grt.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/grt.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/grt.log

$(FLOW_DIR)/drt.odb: $(FLOW_DIR)/grt.odb $(STAMP_DIR)/drt.sum
	$(DRT_RUN) $(FLOW_SCRIPTS)/drt.tcl \
		> $(FLOW_DIR)/logs/drt.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/drt.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/drt.log

# Timing ECO on the routed database: threshold swaps within each cell's footprint, with no
# rerouting. The stage fails if a net loses its wires or hold gets worse.
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/drt.odb $(STAMP_DIR)/eco.sum
	EXTRACT_DB=drt.odb EXTRACT_SPEF=eco_routed.spef $(OPENROAD_RUN) $(FLOW_SCRIPTS)/extract.tcl \
		> $(FLOW_DIR)/logs/eco_extract.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/eco_extract.log; exit 1)
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco.tcl \
		> $(FLOW_DIR)/logs/eco.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/eco.log; exit 1)
	grep '^eco:' $(FLOW_DIR)/logs/eco.log
	tail -1 $(FLOW_DIR)/logs/eco.log

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb $(STAMP_DIR)/final.sum
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/final.tcl \
		> $(FLOW_DIR)/logs/final.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/final.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/final.log

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

# The technology file's LEF paths are written relative to the DEF's folder, where KLayout
# looks for them. The SRAM has no layout in the platform and streams as an empty cell.
# The GDS depends on final.odb, because final.def has no recipe of its own and make would
# not see it change.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output $(FLOW_DIR)/final.lyt \
		--lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
		$(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
		$(FLOW_PLATFORM)/lef/fakeram_256x64.lef \
		--reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fakeram_256x64' /usr/bin/time -f "wall %e s, peak memory %M kB" \
		$(KLAYOUT) -zz -rd design_name=malbork_csf -rd in_def=$(FLOW_DIR)/final.def \
		-rd in_files="$(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(FLOW_DIR)/final.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 \
		|| (tail -40 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1)
	tail -1 $(FLOW_DIR)/logs/gds.log
