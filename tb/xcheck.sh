#!/bin/bash
# Four-state power-up check of the RTL in Icarus: tb/xcheck.sh [good|bad|selftest]
set -u
cd "$(dirname "$0")/.."

target=${1:-good}
out=build/xcheck
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

# Icarus does not take every construct of the RTL, so Yosys elaborates it to plain Verilog first.
# The flip-flops keep their resets and no initial values, so they still power up unknown.
prepare() {
    local files
    files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    {
        printf '(* blackbox *)\nmodule sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);\nendmodule\n'
        printf '(* blackbox *)\nmodule sg13g2_mux4_1 (output X, input A0, input A1, input A2, input A3, input S0, input S1);\nendmodule\n'
    } > $out/cell_ports.v
    yosys -q -l $out/yosys.log -p "read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v; read_verilog -lib $out/cell_ports.v; read_slang $files --top rhc; hierarchy -top rhc; proc; opt_clean; write_verilog -noattr $out/rhc_rtl.v" || return 1
}

# One simulation; the second argument skips the resets
simulate() {
    local name=$1
    local defines=$2
    iverilog -g2012 -DFUNCTIONAL $defines -o $out/$name.vvp -s rhc_xcheck_tb \
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $out/rhc_rtl.v tb/rhc_xcheck_tb.sv > $out/$name.compile.log 2>&1 || {
        echo "xcheck $name: Icarus compile failed, see $out/$name.compile.log"
        return 2
    }
    timeout 60 vvp -n $out/$name.vvp > $out/$name.log 2>&1
    grep "^XCHECK" $out/$name.log | tail -4
    grep -q "^XCHECK PASS" $out/$name.log && ! grep -q "^XCHECK FAIL" $out/$name.log
}

for tool in yosys iverilog vvp python3; do
    command -v $tool > /dev/null || { echo "xcheck: $tool not found"; exit 2; }
done
[ -f $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v ] || { echo "xcheck: SRAM model not found under \$PDK_ROOT"; exit 2; }
prepare || { echo "xcheck: Yosys elaboration failed, see $out/yosys.log"; exit 2; }

case $target in
    good)
        simulate good "" && { echo "xcheck good: PASS"; exit 0; }
        echo "xcheck good: FAIL"
        exit 1
        ;;
    bad)
        # Without the resets the outputs stay unknown, so this run must fail.
        if simulate bad "-DXCHECK_SKIP_RESET"; then
            echo "xcheck bad: the check passed without resets, so it cannot see unknown outputs"
            exit 0
        fi
        echo "xcheck bad: FAIL, as expected without resets"
        exit 1
        ;;
    selftest)
        simulate good ""
        good=$?
        simulate bad "-DXCHECK_SKIP_RESET"
        bad=$?
        if [ $good -eq 0 ] && [ $bad -eq 1 ]; then
            echo "xcheck selftest: PASS (good run passes, run without resets fails)"
            exit 0
        fi
        echo "xcheck selftest: FAIL (good run status $good, run without resets status $bad)"
        exit 1
        ;;
    *)
        echo "usage: tb/xcheck.sh [good|bad|selftest]"
        exit 2
        ;;
esac
