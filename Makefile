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

.PHONY: ci bench mutants place check-floorplan early start views checksums check-release signoff clean

# Continuous integration
ci:
	tests/run_ci.sh

# RTL checks
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(OUT)/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out $(OUT)/mutants

# Physical design of the RTL through placement repair, with the flow's own stages
place:
	$(FLOW) repair

check-floorplan: place
	$(FLOW) check

early: place
	signoff run $(CONFIG) --early $(PLACED) --out $(OUT)/early

# Release 1.5's routed database, against which the footprint of release 1.7 is checked: commit fe48e4a is cloned
# into START and its own flow builds it to the views, which must match release 1.5's sums. Its layout needs nothing
# from release 1.4. START may name a folder where that was done.
START_COMMIT := fe48e4a
START ?= $(CURDIR)/build/release-1.5
START_RESULTS := $(START)/build/flow/results/ihp-sg13g2/rhc/base
start:
	test -d $(START)/.git || git clone -q --no-checkout $(CURDIR) $(START)
	git -C $(START) -c advice.detachedHead=false checkout -q $(START_COMMIT)
	$(MAKE) -C $(START) views NUM_CORES=$(NUM_CORES)
	cd $(START)/build/flow/views && sha256sum -c $(CURDIR)/runs/release-1.5.sha256

# Hand-off views of the routed block
views:
	$(FLOW) views

# SHA-256 of every stage's database and of the hand-off views, so that two builds can be compared file by file, and
# a rebuild of a release checked against its own sums
FLOW_RESULTS := build/flow/results/ihp-sg13g2/rhc/base
STAGE_FILES := 1_2_yosys.v 1_synth.odb 2_1_floorplan.odb 2_2_scan.odb 2_3_pdn.odb 3_1_place.odb 3_2_stitch.odb \
    3_3_repair.odb 4_1_cts.odb 5_1_grt.odb 5_2_route.odb 5_2_route_slow.spef 5_2_route_fast.spef \
    $(foreach r,1 2 3 4,6_1_eco_round$(r).odb 6_1_eco_round$(r)_slow.spef 6_1_eco_round$(r)_fast.spef) 6_1_eco.odb \
    6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final_slow.spef 6_final_fast.spef 6_final.gds
VIEW_FILES := rhc.gds rhc.lef rhc_slow.lib rhc_fast.lib rhc.v rhc_slow.spef rhc_fast.spef rhc_func.sdc rhc_shift.sdc \
    rhc_pins.csv
checksums: views
	cd $(FLOW_RESULTS) && for f in $(STAGE_FILES); do if [ -e $$f ]; then sha256sum $$f; fi; done \
	    > $(CURDIR)/build/flow/stages.sha256
	cd build/flow/views && sha256sum $(VIEW_FILES) > $(CURDIR)/build/flow/views.sha256
	cat build/flow/stages.sha256 build/flow/views.sha256

SUMS ?= runs/release-1.7.sha256
check-release: views
	cd build/flow/views && sha256sum -c $(abspath $(SUMS))

# Full sign-off: release 1.5's layout for the footprint check, built beside the flow from synthesis to GDS and the
# hand-off views, then the project's own checks and signoff, which writes its figures to runs/signoff.csv for the
# run's record
signoff:
	@mkdir -p build
	$(MAKE) start > build/start.log 2>&1 & start=$$!; \
	    $(FLOW) gds views; flow=$$?; \
	    wait $$start; status=$$?; tail -n 12 build/start.log; \
	    echo "flow: $$flow, start: $$status"; [ $$flow -eq 0 ] && [ $$status -eq 0 ]
	$(MAKE) checksums
	flow/compare_builds.sh selftest build/flow
	$(FLOW) check-views check-views-bad
	$(FLOW) integration check-integration-bad pictures
	$(FLOW) check
	$(FLOW) check-final
	$(FLOW) check-bad-case check-tail-bad-case check-spare-bad-case check-utilization-bad-case
	tb/xcheck.sh selftest
	tests/power/run.sh selftest
	tests/rtl_equivalence/run.sh selftest
	tests/review_cases/run.sh
	tests/stripe_starts/run.sh selftest
	tests/clipped_mutants/run.sh
	tests/shot_stream/run.sh
	tests/shot_stream/run.sh selftest
	scan/shift_check.sh selftest
	$${PYTHON_EXE:-python3} tests/topmetal2_check.py selftest
	signoff run $(CONFIG) -j $(NUM_CORES) -D start=$(START_RESULTS) --record --out $(OUT)/full

clean:
	rm -rf build/flow build/signoff
