# rhc physical design: ORFS synthesis, then our own OpenROAD stages
#   make -C flow place            run up to a stage
#   make -C flow from-pdn         run again from a stage onwards (UNTIL=stage stops earlier)
#   make -C flow eco              timing ECO on the routed design; final and gds take it unless ECO=0

ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build/flow
NUM_CORES ?= 8
SETTINGS ?= $(CURDIR)/settings.tcl
RESULTS := $(BUILD)/results/ihp-sg13g2/rhc/base
LOGS := $(BUILD)/logs/ihp-sg13g2/rhc/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/rhc/base

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp
export NUM_CORES RESULTS LOGS REPORTS SETTINGS

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

STAGES := floorplan scan pdn place stitch repair cts grt route eco final
floorplan_odb := 2_1_floorplan.odb
scan_odb := 2_2_scan.odb
pdn_odb := 2_3_pdn.odb
place_odb := 3_1_place.odb
stitch_odb := 3_2_stitch.odb
repair_odb := 3_3_repair.odb
cts_odb := 4_1_cts.odb
grt_odb := 5_1_grt.odb
route_odb := 5_2_route.odb
eco_odb := 6_1_eco.odb
final_odb := 6_final.odb
ECO ?= 1
export FINAL_INPUT := $(if $(filter 1,$(ECO)),$(eco_odb),$(route_odb))

.PHONY: all synth gds views pictures check check-final check-bad-case $(STAGES) $(addprefix from-,synth $(STAGES))
all: gds

synth: $(RESULTS)/1_synth.odb
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(ROOT)/,$(RTL_FILES))
$(RESULTS)/1_synth.odb: config.mk $(VERILOG_FILES)
	$(ORFS) synth

# Each stage reads the previous database and writes its own
define stage
$(1): $(RESULTS)/$($(1)_odb)
$(RESULTS)/$($(1)_odb): $(2) $(1).tcl common.tcl $(SETTINGS) $(ROOT)/constraints/rhc_func.sdc
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) $(CURDIR)/$(1).tcl 2>&1 | tee $(LOGS)/$(basename $($(1)_odb)).log; test $$$${PIPESTATUS[0]} -eq 0
endef
SHELL := /bin/bash
$(eval $(call stage,floorplan,$(RESULTS)/1_synth.odb))
$(eval $(call stage,scan,$(RESULTS)/$(floorplan_odb)))
$(eval $(call stage,pdn,$(RESULTS)/$(scan_odb)))
$(eval $(call stage,place,$(RESULTS)/$(pdn_odb)))
$(eval $(call stage,stitch,$(RESULTS)/$(place_odb)))
$(eval $(call stage,repair,$(RESULTS)/$(stitch_odb)))
$(eval $(call stage,cts,$(RESULTS)/$(repair_odb)))
$(eval $(call stage,grt,$(RESULTS)/$(cts_odb) chains.tcl))
$(eval $(call stage,route,$(RESULTS)/$(grt_odb)))
$(eval $(call stage,eco,$(RESULTS)/$(route_odb) $(RESULTS)/5_2_route_slow.spef chains.tcl))
$(eval $(call stage,final,$(RESULTS)/$(FINAL_INPUT)))

# Parasitics of the routed design at each corner, for the ECO
$(RESULTS)/5_2_route_slow.spef $(RESULTS)/5_2_route_fast.spef &: $(RESULTS)/$(route_odb) extract.tcl $(SETTINGS)
	@mkdir -p $(LOGS)
	ODB=$< $(OPENROAD) $(CURDIR)/extract.tcl 2>&1 | tee $(LOGS)/5_2_route_extract.log; test $${PIPESTATUS[0]} -eq 0

# The stream merges the routed DEF with the cells' and macros' GDS
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/$(final_odb)
	@mkdir -p $(LOGS)
	rm -f $(RESULTS)/6_1_merged.gds
	$(ORFS) do-gds

# Hand-off views: GDS, abstract LEF, Liberty at the slow and fast corners (each in a session of its own), the
# scan-inserted netlist, SPEF for each corner, the constraints of both modes and the pin placement
VIEWS := $(BUILD)/views
VIEW_FILES := rhc.gds rhc.lef rhc_slow.lib rhc_fast.lib rhc.v rhc_slow.spef rhc_fast.spef rhc_func.sdc rhc_shift.sdc rhc_pins.csv
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
$(VIEWS)/rhc.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/rhc_%.spef: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final_$*.spef $@
$(VIEWS)/rhc_%.sdc: $(ROOT)/constraints/rhc_%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/rhc_model.sdc: $(ROOT)/constraints/rhc_func.sdc
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@
$(VIEWS)/rhc_slow.lib $(VIEWS)/rhc_fast.lib: $(VIEWS)/rhc_%.lib: $(RESULTS)/6_final.odb $(VIEWS)/rhc_model.sdc views.tcl
	VIEWS=$(VIEWS) VIEW_CORNER=$* $(OPENROAD) $(CURDIR)/views.tcl 2>&1 | tee $(LOGS)/views_$*.log; test $${PIPESTATUS[0]} -eq 0
$(VIEWS)/rhc.lef $(VIEWS)/rhc.v $(VIEWS)/rhc_pins.csv &: $(RESULTS)/6_final.odb views.tcl
	@mkdir -p $(VIEWS)
	VIEWS=$(VIEWS) $(OPENROAD) $(CURDIR)/views.tcl 2>&1 | tee $(LOGS)/views.log; test $${PIPESTATUS[0]} -eq 0

# Layout pictures of the placed and the routed design
pictures: $(REPORTS)/3_3_repair.png $(REPORTS)/6_final.png
$(REPORTS)/%.png: $(RESULTS)/%.odb picture.py write_def.tcl
	ODB=$< DEF=$(BUILD)/objects/$*.def $(OPENROAD) $(CURDIR)/write_def.tcl
	klayout -zz -r $(CURDIR)/picture.py -rd source=$(BUILD)/objects/$*.def -rd png=$@

# Floorplan and scan targets of the placed design
CHECK = ODB=$(RESULTS)/$(repair_odb) $(OPENROAD) $(CURDIR)/check_floorplan.tcl
check: $(RESULTS)/$(repair_odb)
	$(CHECK)

# The same targets on the routed, filled layout
check-final: $(RESULTS)/$(final_odb)
	ODB=$< $(OPENROAD) $(CURDIR)/check_floorplan.tcl

# The check must reject settings with a turned macro
check-bad-case: $(RESULTS)/$(repair_odb)
	@if SETTINGS=$(ROOT)/tests/cases/check_floorplan/turned_macro.tcl $(CHECK) > $(REPORTS)/check_bad_case.log 2>&1; then \
	    echo "floorplan check passed a turned macro"; exit 1; \
	else \
	    grep "^FAIL settings turn macro G2" $(REPORTS)/check_bad_case.log || exit 1; \
	    echo "floorplan check rejects a turned macro"; \
	fi

# Restart from a named stage: drop its database and every later one
UNTIL ?= gds
from-synth:
	rm -f $(RESULTS)/1_*
	$(MAKE) $(UNTIL)
$(addprefix from-,$(STAGES)): from-%:
	@drop=0; for s in $(STAGES); do \
	    if [ $$s = $* ]; then drop=1; fi; \
	    if [ $$drop = 1 ]; then rm -vf $(RESULTS)/*_$$s.odb; fi; \
	done; rm -vf $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	$(MAKE) $(UNTIL)
