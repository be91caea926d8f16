#!/bin/bash
# Cells of each unit, from a hierarchical synthesis with the flow's settings
#   flow/unit_size.sh            (BUILD=DIR to place the run elsewhere than build/units)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/units}
results=$build/results/ihp-sg13g2/rhc/units
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

# Synthesis as the flow runs it, with every module kept
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$build" FLOW_VARIANT=units \
    SYNTH_HIERARCHICAL=1 "$results/1_2_yosys.v"

# Netlist to JSON, kit cells and macros as black boxes
yosys -q -p "read_liberty -lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
    read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib; \
    read_verilog $results/1_2_yosys.v; hierarchy -check -top rhc; write_json $results/units.json"

python3 "$root/flow/unit_size.py" "$results/units.json"
