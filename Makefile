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

.PHONY: ci bench mutants place check-floorplan early views signoff clean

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

# Full sign-off: the flow to GDS and the hand-off views, the project's own checks, then signoff, which writes its
# figures to runs/signoff.csv for the run's record
signoff:
	$(FLOW) gds views
	$(FLOW) check-views check-views-bad
	$(FLOW) integration check-integration-bad
	$(FLOW) check
	$(FLOW) check-final
	tb/xcheck.sh selftest
	scan/shift_check.sh selftest
	$${PYTHON_EXE:-python3} tests/topmetal2_check.py selftest
	signoff run $(CONFIG) -j $(NUM_CORES) --record --out $(OUT)/full

clean:
	rm -rf build/flow build/signoff
