# rhc: resist-heating dose corrector, IHP SG13G2

SHELL := /bin/bash
NUM_CORES ?= 8
# the machine image's kit and flow, for the scripts that make runs outside flow/
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/rhc.toml
FLOW := $(MAKE) -C flow NUM_CORES=$(NUM_CORES)
PLACED := build/flow/results/ihp-sg13g2/rhc/base/3_3_repair.odb
OUT := build/signoff

.PHONY: ci bench mutants place check-floorplan early views checksums check-release signoff spare-rehearsal clean

# Continuous integration
ci:
	tests/run_ci.sh

# RTL checks
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(OUT)/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out $(OUT)/mutants

# Physical design through placement repair
place:
	$(FLOW) repair

check-floorplan: place
	$(FLOW) check

early: place
	signoff run $(CONFIG) --early $(PLACED) --out $(OUT)/early

# Hand-off views of the routed block
views:
	$(FLOW) views

# SHA-256 of every stage's database and of the hand-off views, so that two builds can be compared file by file, and
# a rebuild of a release checked against its own sums
FLOW_RESULTS := build/flow/results/ihp-sg13g2/rhc/base
STAGE_FILES := 1_2_yosys.v 1_synth.odb 2_1_floorplan.odb 2_2_scan.odb 2_3_pdn.odb 3_1_place.odb 3_2_stitch.odb \
    3_3_repair.odb 4_1_cts.odb 5_1_grt.odb 5_2_route.odb 5_2_route_slow.spef 5_2_route_fast.spef \
    $(foreach r,1 2 3,6_1_eco_round$(r).odb 6_1_eco_round$(r)_slow.spef 6_1_eco_round$(r)_fast.spef) 6_1_eco.odb \
    6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final_slow.spef 6_final_fast.spef 6_final.gds
VIEW_FILES := rhc.gds rhc.lef rhc_slow.lib rhc_fast.lib rhc.v rhc_slow.spef rhc_fast.spef rhc_func.sdc rhc_shift.sdc \
    rhc_pins.csv
checksums: views
	cd $(FLOW_RESULTS) && for f in $(STAGE_FILES); do if [ -e $$f ]; then sha256sum $$f; fi; done \
	    > $(CURDIR)/build/flow/stages.sha256
	cd build/flow/views && sha256sum $(VIEW_FILES) > $(CURDIR)/build/flow/views.sha256
	cat build/flow/stages.sha256 build/flow/views.sha256

SUMS ?= runs/release-1.3.sha256
check-release: views
	cd build/flow/views && sha256sum -c $(abspath $(SUMS))

# Full sign-off: the flow to GDS and the hand-off views, the project's own checks, then signoff, which writes its
# figures to runs/signoff.csv for the run's record
signoff:
	$(FLOW) gds views
	$(MAKE) checksums
	flow/compare_builds.sh selftest build/flow
	$(FLOW) check-views check-views-bad
	$(FLOW) integration check-integration-bad
	$(FLOW) check
	$(FLOW) check-final
	$(FLOW) check-spare-bad-case
	tb/xcheck.sh selftest
	scan/shift_check.sh selftest
	$${PYTHON_EXE:-python3} tests/topmetal2_check.py selftest
	signoff run $(CONFIG) -j $(NUM_CORES) --record --out $(OUT)/full

# Rehearsal of a metal-only ECO on a scratch copy of the routed layout, not released: an inverter pair from the spare
# cells is wired in and routed by flow/metal_eco.tcl, streamed, and signed off against the unchanged layout
REHEARSAL := $(CURDIR)/build/spare_rehearsal
FLOW_THREADS := $(shell sed -n 's/^set flow_threads \([0-9][0-9]*\)$$/\1/p' flow/settings.tcl)
REHEARSAL_RESULTS := $(REHEARSAL)/results/ihp-sg13g2/rhc/base
spare-rehearsal: views
	rm -rf $(REHEARSAL)
	mkdir -p $(REHEARSAL_RESULTS)
	RESULTS=$(CURDIR)/$(FLOW_RESULTS) ODB=6_final.odb EDITS=$(CURDIR)/eco/spare_rehearsal/edits.tcl \
	    OUT=$(REHEARSAL_RESULTS) SETTINGS=$(CURDIR)/flow/settings.tcl \
	    openroad -no_init -exit -threads $(FLOW_THREADS) flow/metal_eco.tcl 2>&1 | tee $(REHEARSAL)/metal_eco.log; \
	    test $${PIPESTATUS[0]} -eq 0
	$(FLOW) stream BUILD=$(REHEARSAL)
	signoff run signoff/rhc_spare_rehearsal.toml --only frozen,routing,antenna,drc -j $(NUM_CORES) \
	    -D layout=$(REHEARSAL_RESULTS) --out $(OUT)/spare_rehearsal

clean:
	rm -rf build/flow build/signoff build/spare_rehearsal
