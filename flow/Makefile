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

# Every step that writes a result runs on flow_threads threads (settings.tcl), whatever NUM_CORES says: optimize_mirroring
# gave another result in a session on seven threads than on one. NUM_CORES sets only how many independent jobs and
# checks run side by side.
FLOW_THREADS := $(shell sed -n 's/^set flow_threads \([0-9][0-9]*\)$$/\1/p' $(SETTINGS))
ifeq ($(FLOW_THREADS),)
$(error settings.tcl sets no flow_threads)
endif
export FLOW_THREADS
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(FLOW_THREADS)
OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)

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

.PHONY: all synth gds views pictures check check-final check-bad-case check-tail-bad-case check-spare-bad-case check-utilization-bad-case $(STAGES) $(addprefix from-,synth $(STAGES))
all: gds

synth: $(RESULTS)/1_synth.odb
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(ROOT)/,$(RTL_FILES))
$(RESULTS)/1_synth.odb: config.mk synth.tcl abc.script $(VERILOG_FILES)
	rm -f $(RESULTS)/1_1_yosys_canonicalize.rtlil $(RESULTS)/1_2_yosys.v
	$(ORFS) synth

# Each stage reads the previous database and writes its own
define stage
$(1): $(RESULTS)/$($(1)_odb)
$(RESULTS)/$($(1)_odb): $(2) $(1).tcl common.tcl spef.tcl mirror.tcl $(SETTINGS) $(ROOT)/constraints/rhc_func.sdc
	@mkdir -p $(LOGS) $(REPORTS)
	STEP_STAGE=$(1) $(OPENROAD) $(CURDIR)/$(1).tcl 2>&1 | tee $(LOGS)/$(basename $($(1)_odb)).log; \
	    test $$$${PIPESTATUS[0]} -eq 0
endef
SHELL := /bin/bash
$(eval $(call stage,floorplan,$(RESULTS)/1_synth.odb))
$(eval $(call stage,scan,$(RESULTS)/$(floorplan_odb)))
$(eval $(call stage,pdn,$(RESULTS)/$(scan_odb)))
$(eval $(call stage,place,$(RESULTS)/$(pdn_odb)))
$(eval $(call stage,stitch,$(RESULTS)/$(place_odb) scan_tails.tcl))
$(eval $(call stage,repair,$(RESULTS)/$(stitch_odb) spares.tcl stall_tree.tcl read_registers.tcl))
$(eval $(call stage,cts,$(RESULTS)/$(repair_odb)))
$(eval $(call stage,grt,$(RESULTS)/$(cts_odb) chains.tcl))
$(eval $(call stage,route,$(RESULTS)/$(grt_odb)))
$(eval $(call stage,eco,$(RESULTS)/$(route_odb) $(RESULTS)/5_2_route_slow.spef scan_tails.tcl))

$(eval $(call stage,final,$(RESULTS)/$(FINAL_INPUT)))
PLACED_ODB ?= $(RESULTS)/$(repair_odb)

# Parasitics of the routed design at each corner, for the ECO
$(RESULTS)/5_2_route_slow.spef $(RESULTS)/5_2_route_fast.spef &: $(RESULTS)/$(route_odb) extract.tcl spef.tcl $(SETTINGS)
	@mkdir -p $(LOGS)
	ODB=$< $(OPENROAD) $(CURDIR)/extract.tcl 2>&1 | tee $(LOGS)/5_2_route_extract.log; test $${PIPESTATUS[0]} -eq 0

# The stream merges the routed DEF with the cells' and macros' GDS
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/$(final_odb) gds_stamp.py
	@mkdir -p $(LOGS)
	rm -f $(RESULTS)/6_1_merged.gds
	$(ORFS) do-gds
	klayout -zz -r $(CURDIR)/gds_stamp.py -rd source=$(RESULTS)/6_1_merged.gds -rd target=$@

# The stream of a layout that a metal-only ECO changed, in a build folder of its own (BUILD)
.PHONY: stream
stream:
	@mkdir -p $(LOGS)
	rm -f $(RESULTS)/6_1_merged.gds
	$(ORFS) do-gds
	klayout -zz -r $(CURDIR)/gds_stamp.py -rd source=$(RESULTS)/6_1_merged.gds -rd target=$(RESULTS)/6_final.gds

# Hand-off views: GDS, abstract LEF, Liberty at the slow and fast corners, the scan-inserted netlist, SPEF for each
# corner, stand-alone constraints of both modes and the pin placement. Each timing view is written in a session of
# its own.
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/objects/views
VIEW_REPORTS := $(REPORTS)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_FILES := rhc.gds rhc.lef rhc.v rhc_pins.csv $(foreach mode,$(VIEW_MODES),rhc_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),rhc_$(corner).lib rhc_$(corner).spef)
export VIEWS VIEW_WORK
STA = sta -threads $(NUM_CORES) -exit
SDC_CHECK = $(STA) $(ROOT)/tests/view_sdc_check.tcl
LIBERTY_CHECK = $(STA) $(ROOT)/tests/view_liberty_check.tcl

.PHONY: check-views check-views-bad check-lef reject-broken-sdc reject-project-sdc reject-stock-lef reject-both-corners
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS)/rhc.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rhc_%.spef: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final_$*.spef $@

$(VIEWS)/rhc.lef $(VIEWS)/rhc.v $(VIEWS)/rhc_pins.csv &: $(RESULTS)/6_final.odb views.tcl $(SETTINGS)
	@mkdir -p $(VIEWS) $(VIEW_WORK) $(LOGS)
	$(OPENROAD) $(CURDIR)/views.tcl 2>&1 | tee $(LOGS)/views.log; test $${PIPESTATUS[0]} -eq 0

$(addprefix $(VIEWS)/rhc_,$(addsuffix .sdc,$(VIEW_MODES))): $(VIEWS)/rhc_%.sdc: $(ROOT)/constraints/rhc_%.sdc \
        $(RESULTS)/6_final.odb views_sdc.tcl
	@mkdir -p $(VIEWS) $(VIEW_WORK) $(LOGS)
	VIEW_MODE=$* SOURCE_SDC=$< $(OPENROAD) $(CURDIR)/views_sdc.tcl 2>&1 | tee $(LOGS)/views_sdc_$*.log; \
	    test $${PIPESTATUS[0]} -eq 0

# The model's constraints are the functional ones without the driving cell and the port delays, which
# write_timing_model would count into its arcs (the reference-pin delays moved every clock-to-output by 26 ps), and
# without the maximum delays, which a model cannot carry
$(VIEW_WORK)/rhc_model.sdc: $(VIEWS)/rhc_func.sdc
	grep -v -e '^set_driving_cell' -e '^set_input_delay' -e '^set_output_delay' -e '^set_max_delay' $< > $@

$(addprefix $(VIEWS)/rhc_,$(addsuffix .lib,$(VIEW_CORNERS))): $(VIEWS)/rhc_%.lib: $(RESULTS)/6_final.odb \
        $(VIEW_WORK)/rhc_model.sdc views_liberty.tcl
	VIEW_CORNER=$* MODEL_SDC=$(VIEW_WORK)/rhc_model.sdc $(OPENROAD) $(CURDIR)/views_liberty.tcl 2>&1 | \
	    tee $(LOGS)/views_liberty_$*.log; test $${PIPESTATUS[0]} -eq 0

# Checks of the views
# Each SDC is read alone in OpenSTA with the netlist and SPEF, the abstract's keep-out is read, and each Liberty
# model is timed against the block at its corner.
LIBERTY_TOLERANCE := 0.010
check-views: $(addprefix check-sdc-,$(VIEW_MODES)) check-lef $(addprefix check-liberty-,$(VIEW_CORNERS))

check-sdc-%: $(VIEWS)/rhc_%.sdc $(VIEWS)/rhc.v $(VIEWS)/rhc_slow.spef
	@mkdir -p $(VIEW_REPORTS)
	CORNER=slow SDC=$< SAME_AS=$(VIEW_WORK)/rhc_$*_read.sdc $(SDC_CHECK) 2>&1 | \
	    tee $(VIEW_REPORTS)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0

check-lef: $(VIEWS)/rhc.lef
	@mkdir -p $(VIEW_REPORTS)
	tclsh $(ROOT)/tests/view_lef_check.tcl $< 2>&1 | tee $(VIEW_REPORTS)/lef.log; test $${PIPESTATUS[0]} -eq 0

.PRECIOUS: $(VIEW_REPORTS)/block_%.txt
$(VIEW_REPORTS)/block_%.txt: $(VIEWS)/rhc.v $(VIEWS)/rhc_%.spef $(VIEWS)/rhc_func.sdc $(VIEWS)/rhc_%.lib \
        $(ROOT)/tests/view_liberty_check.tcl
	@mkdir -p $(VIEW_REPORTS)
	ROLE=block CORNER=$* SDC=$(VIEWS)/rhc_func.sdc MODEL=$(VIEWS)/rhc_$*.lib FIGURES=$@.part \
	    $(LIBERTY_CHECK) 2>&1 | tee $(VIEW_REPORTS)/liberty_block_$*.log; \
	    test $${PIPESTATUS[0]} -eq 0 && mv $@.part $@

check-liberty-%: $(VIEW_REPORTS)/block_%.txt
	ROLE=model CORNER=$* SDC=$(VIEWS)/rhc_func.sdc MODEL=$(VIEWS)/rhc_$*.lib FIGURES=$< \
	    TOLERANCE=$(LIBERTY_TOLERANCE) $(LIBERTY_CHECK) 2>&1 | \
	    tee $(VIEW_REPORTS)/liberty_$*.log; test $${PIPESTATUS[0]} -eq 0

# Each check must reject a bad input, for the reason that the input was made bad
CASES := $(ROOT)/tests/cases/views
check-views-bad: $(addprefix reject-,broken-sdc project-sdc stock-lef both-corners)

reject-broken-sdc: $(VIEWS)/rhc.v $(VIEWS)/rhc_slow.spef
	@mkdir -p $(VIEW_REPORTS)
	! CORNER=slow SDC=$(CASES)/broken_func.sdc $(SDC_CHECK) > $(VIEW_REPORTS)/$@.log 2>&1
	grep -m 1 "port 'shot_in_vaild' not found" $(VIEW_REPORTS)/$@.log
	grep "inputs: shot_in_valid has no input delay" $(VIEW_REPORTS)/$@.log
	grep -E "There are [0-9]+ unconstrained endpoints" $(VIEW_REPORTS)/$@.log

# The project's own SDC, which sources a file of the installed signoff command
reject-project-sdc: $(VIEWS)/rhc.v $(VIEWS)/rhc_slow.spef
	@mkdir -p $(VIEW_REPORTS)
	! CORNER=slow SDC=$(ROOT)/constraints/rhc_func.sdc $(SDC_CHECK) > $(VIEW_REPORTS)/$@.log 2>&1
	grep "the SDC sources" $(VIEW_REPORTS)/$@.log

# The abstract as write_abstract_lef gives it
reject-stock-lef: $(VIEWS)/rhc.lef
	@mkdir -p $(VIEW_REPORTS)
	! tclsh $(ROOT)/tests/view_lef_check.tcl $(VIEW_WORK)/rhc_stock.lef > $(VIEW_REPORTS)/$@.log 2>&1
	grep "obstruction: Metal1 shape .* in the keep-out" $(VIEW_REPORTS)/$@.log
	grep "no outline" $(VIEW_REPORTS)/$@.log

reject-both-corners: $(VIEW_WORK)/rhc_model.sdc $(VIEW_REPORTS)/block_fast.txt
	MODEL=$(VIEW_WORK)/rhc_fast_both_corners.lib MODEL_SDC=$(VIEW_WORK)/rhc_model.sdc \
	    $(OPENROAD) $(CASES)/both_corners.tcl > $(VIEW_REPORTS)/both_corners.log 2>&1
	! ROLE=model CORNER=fast SDC=$(VIEWS)/rhc_func.sdc MODEL=$(VIEW_WORK)/rhc_fast_both_corners.lib \
	    FIGURES=$(VIEW_REPORTS)/block_fast.txt TOLERANCE=$(LIBERTY_TOLERANCE) $(LIBERTY_CHECK) \
	    > $(VIEW_REPORTS)/$@.log 2>&1
	grep -m 3 "^FAIL shot_out_data.* late " $(VIEW_REPORTS)/$@.log
	grep "LIBERTY CHECK FAIL" $(VIEW_REPORTS)/$@.log

# Clock latency and skew at each corner, and metal density, of the routed layout for the integration notes
INTEGRATION := $(REPORTS)/integration
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
.PHONY: integration cts-clocks check-integration-bad reject-idle-clock reject-missing-spef reject-missing-layer power-sources
integration: $(INTEGRATION)/clocks.csv $(INTEGRATION)/density.csv

$(INTEGRATION)/clocks_%.csv: $(RESULTS)/6_final.odb clock_report.tcl
	@mkdir -p $(INTEGRATION) $(LOGS)
	ODB=$< CORNER=$* OUT=$@ $(OPENROAD) $(CURDIR)/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$*.log; \
	    test $${PIPESTATUS[0]} -eq 0

$(INTEGRATION)/clocks.csv: $(INTEGRATION)/clocks_slow.csv $(INTEGRATION)/clocks_fast.csv
	head -1 $< > $@
	tail -q -n +2 $^ >> $@

$(INTEGRATION)/density.csv: $(RESULTS)/6_final.gds density.py
	@mkdir -p $(INTEGRATION)
	$${PYTHON_EXE:-python3} density.py $< $@

# The same figures after the clock tree stage, on placement estimates
cts-clocks: $(REPORTS)/4_1_cts_clocks.csv
$(REPORTS)/4_1_cts_clocks_%.csv: $(RESULTS)/$(cts_odb) clock_report.tcl
	@mkdir -p $(REPORTS) $(LOGS)
	ODB=$< CORNER=$* SPEF=placement OUT=$@ $(OPENROAD) $(CURDIR)/clock_report.tcl 2>&1 | \
	    tee $(LOGS)/4_1_cts_clocks_$*.log; test $${PIPESTATUS[0]} -eq 0

$(REPORTS)/4_1_cts_clocks.csv: $(REPORTS)/4_1_cts_clocks_slow.csv $(REPORTS)/4_1_cts_clocks_fast.csv
	head -1 $< > $@
	tail -q -n +2 $^ >> $@

# Each script must reject a bad input
check-integration-bad: reject-idle-clock reject-missing-spef reject-missing-layer

reject-idle-clock: $(RESULTS)/6_final.odb
	@mkdir -p $(INTEGRATION)
	! ODB=$< CORNER=slow SDC=$(ROOT)/tests/cases/clock_report/idle_clock.sdc OUT=$(INTEGRATION)/$@.csv \
	    $(OPENROAD) $(CURDIR)/clock_report.tcl > $(INTEGRATION)/$@.log 2>&1
	grep "^FAIL clock idle reaches no register" $(INTEGRATION)/$@.log
	test ! -e $(INTEGRATION)/$@.csv

reject-missing-spef: $(RESULTS)/6_final.odb
	@mkdir -p $(INTEGRATION)
	! ODB=$< CORNER=slow SPEF=$(INTEGRATION)/none.spef OUT=$(INTEGRATION)/$@.csv \
	    $(OPENROAD) $(CURDIR)/clock_report.tcl > $(INTEGRATION)/$@.log 2>&1
	grep "^FAIL cannot read .*none.spef" $(INTEGRATION)/$@.log
	test ! -e $(INTEGRATION)/$@.csv

reject-missing-layer:
	@mkdir -p $(INTEGRATION)
	! $${PYTHON_EXE:-python3} density.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds \
	    $(INTEGRATION)/$@.csv > $(INTEGRATION)/$@.log 2>&1
	grep "^FAIL .*: no Metal5 shapes" $(INTEGRATION)/$@.log
	test ! -e $(INTEGRATION)/$@.csv

# Feed points for the [power] table of signoff/rhc.toml
power-sources: $(RESULTS)/6_final.odb power_sources.tcl
	ODB=$< SOURCES=$(REPORTS)/power_sources.toml $(OPENROAD) $(CURDIR)/power_sources.tcl

# Layout pictures of the placed and the routed design, and of the spare groups on the routed one
pictures: $(REPORTS)/3_3_repair.png $(REPORTS)/6_final.png $(REPORTS)/6_final_spares.png
$(BUILD)/objects/%.def: $(RESULTS)/%.odb write_def.tcl
	@mkdir -p $(dir $@)
	ODB=$< DEF=$@ $(OPENROAD) $(CURDIR)/write_def.tcl
$(REPORTS)/%.png: $(BUILD)/objects/%.def picture.py
	klayout -zz -r $(CURDIR)/picture.py -rd source=$< -rd png=$@
$(REPORTS)/%_spares.png: $(BUILD)/objects/%.def picture.py
	klayout -zz -r $(CURDIR)/picture.py -rd source=$< -rd png=$@ -rd spares=1

# Floorplan and scan targets of the placed design
CHECK = ODB=$(PLACED_ODB) $(OPENROAD) $(CURDIR)/check_floorplan.tcl
check: $(PLACED_ODB)
	$(CHECK)

# The same targets on the routed, filled layout
check-final: $(RESULTS)/$(final_odb)
	FINAL=1 ODB=$< $(OPENROAD) $(CURDIR)/check_floorplan.tcl

# The check must reject settings with a turned macro
check-bad-case: $(PLACED_ODB)
	@if SETTINGS=$(ROOT)/tests/cases/check_floorplan/turned_macro.tcl $(CHECK) > $(REPORTS)/check_bad_case.log 2>&1; then \
	    echo "floorplan check passed a turned macro"; exit 1; \
	else \
	    grep "^FAIL settings turn macro G2" $(REPORTS)/check_bad_case.log || exit 1; \
	    echo "floorplan check rejects a turned macro"; \
	fi

# The check must reject a chain that ends on a synchronizer's first stage
BAD_TAIL := $(BUILD)/objects/first_stage_tail.odb
check-tail-bad-case: $(PLACED_ODB)
	@mkdir -p $(dir $(BAD_TAIL)) $(REPORTS)
	ODB=$< OUT=$(BAD_TAIL) $(OPENROAD) $(ROOT)/tests/cases/check_floorplan/first_stage_tail.tcl \
	    > $(REPORTS)/check_tail_bad_case.log 2>&1
	@if ODB=$(BAD_TAIL) $(OPENROAD) $(CURDIR)/check_floorplan.tcl >> $(REPORTS)/check_tail_bad_case.log 2>&1; then \
	    echo "floorplan check passed a chain that ends on a first stage"; exit 1; \
	else \
	    grep "^FAIL no chain ends on a synchronizer's first stage" $(REPORTS)/check_tail_bad_case.log || exit 1; \
	    echo "floorplan check rejects a chain that ends on a first stage"; \
	fi

# The check must reject a layout with one spare group removed
BAD_SPARES := $(BUILD)/objects/spare_group_removed.odb
check-spare-bad-case: $(PLACED_ODB)
	@mkdir -p $(dir $(BAD_SPARES)) $(REPORTS)
	ODB=$< OUT=$(BAD_SPARES) $(OPENROAD) $(ROOT)/tests/cases/check_floorplan/spare_group_removed.tcl \
	    > $(REPORTS)/check_spare_bad_case.log 2>&1
	@if ODB=$(BAD_SPARES) $(OPENROAD) $(CURDIR)/check_floorplan.tcl >> $(REPORTS)/check_spare_bad_case.log 2>&1; then \
	    echo "floorplan check passed a layout without one spare group"; exit 1; \
	else \
	    grep "^FAIL every functional cell within .* of a whole spare group" $(REPORTS)/check_spare_bad_case.log || exit 1; \
	    echo "floorplan check rejects a layout without one spare group"; \
	fi

# The check must reject a placed layout over its utilization limit
BAD_UTILIZATION := $(BUILD)/objects/over_utilized.odb
check-utilization-bad-case: $(PLACED_ODB)
	@mkdir -p $(dir $(BAD_UTILIZATION)) $(REPORTS)
	ODB=$< OUT=$(BAD_UTILIZATION) $(OPENROAD) $(ROOT)/tests/cases/check_floorplan/over_utilized.tcl \
	    > $(REPORTS)/check_utilization_bad_case.log 2>&1
	@if ODB=$(BAD_UTILIZATION) $(OPENROAD) $(CURDIR)/check_floorplan.tcl >> $(REPORTS)/check_utilization_bad_case.log 2>&1; then \
	    echo "floorplan check passed a placed layout over its utilization limit"; exit 1; \
	else \
	    grep "^FAIL utilization" $(REPORTS)/check_utilization_bad_case.log || exit 1; \
	    echo "floorplan check rejects a placed layout over its utilization limit"; \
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
