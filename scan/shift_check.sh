#!/usr/bin/env bash
# Scan shift of the routed netlist through all nine chains
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-check}
design=${2:-build/flow/results/ihp-sg13g2/rhc/base/6_final.v}
# A layout from a metal-only ECO takes its stitch log from the start's build and the chain joins from the ECO's report
stitch_log=${STITCH_LOG:-build/flow/logs/ihp-sg13g2/rhc/base/3_2_stitch.log}
eco_report=${ECO_REPORT:-}
eco_args=()
if [ -n "$eco_report" ]; then
    eco_args=(--eco-report "$eco_report")
fi
work=build/scan
python=${PYTHON_EXE:-python3}
threads=2
stdcells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

case $mode in
    check | bad | selftest) ;;
    *)
        echo "usage: $0 [check|bad|selftest] [netlist.v|database.odb]" >&2
        exit 2
        ;;
esac
for file in "$design" "$stitch_log" "$stdcells" "$sram" ${eco_report:+"$eco_report"}; do
    if [ ! -f "$file" ]; then
        echo "shift_check: missing $file" >&2
        exit 1
    fi
done
for tool in yosys verilator "$python"; do
    if ! command -v "$tool" >/dev/null; then
        echo "shift_check: $tool not found" >&2
        exit 1
    fi
done
mkdir -p "$work"

# Netlist from a database
netlist=$design
if [[ $design == *.odb ]]; then
    netlist=$work/$(basename "$design" .odb).v
    echo "read_db $design
write_verilog $netlist" >"$work/write_netlist.tcl"
    if ! openroad -no_init -exit "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
        echo "shift_check: cannot write a netlist from $design, see $work/write_netlist.log" >&2
        exit 1
    fi
fi

# Cell models from the liberty
# read_liberty gives no model for the clock gate, so scan/clock_gate.v stands in for it.
# The SRAM macros are empty boxes because they are in no chain.
if ! yosys -q -p "read_liberty -ignore_miss_func $stdcells; write_verilog -noattr $work/cells.v;
        design -reset; read_liberty -lib $sram; write_verilog -noattr -blackboxes $work/sram.v" \
        >"$work/cells.log" 2>&1; then
    echo "shift_check: yosys failed, see $work/cells.log" >&2
    exit 1
fi

# Trace, build and flush one netlist; the result is that of the flush
flush() {
    local name=$1
    local source=$2
    local log=$work/$name.log
    shift 2
    rm -f "$log" "$work/$name.lengths"

    echo "=== $name: $source"
    "$python" scan/trace_chains.py "$source" --stitch-log "$stitch_log" --lengths "$work/$name.lengths" "${eco_args[@]}" "$@" \
        | tee "$work/$name.trace"
    local traced=${PIPESTATUS[0]}
    if [ ! -s "$work/$name.lengths" ]; then
        echo "$name: no chain lengths"
        return 1
    fi

    rm -rf "$work/obj_$name"
    if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -j $threads --build-jobs $threads \
            --top-module shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
            --Mdir "$work/obj_$name" -o shift_sim \
            "$work/cells.v" "$work/sram.v" scan/clock_gate.v "$source" scan/shift_tb.sv \
            >"$work/verilator_$name.log" 2>&1; then
        echo "$name: verilator failed, see $work/verilator_$name.log"
        return 1
    fi
    timeout 300 "$work/obj_$name/shift_sim" +lengths="$work/$name.lengths" 2>&1 | tee "$log"
    local simulated=${PIPESTATUS[0]}

    if [ "$traced" -ne 0 ] || [ "$simulated" -ne 0 ] || ! grep -q '^SHIFT PASS' "$log"; then
        echo "$name: FAIL"
        return 1
    fi
    echo "$name: PASS"
}

# Two scan inputs exchanged between chains 2 and 5
broken() {
    "$python" scan/trace_chains.py "$netlist" --stitch-log "$stitch_log" --lengths "$work/source.lengths" "${eco_args[@]}" \
        --swap "$work/crossed.v" >"$work/crossed.trace" || return 1
    flush crossed "$work/crossed.v"
}

case $mode in
    check)
        flush "$(basename "$netlist" .v)" "$netlist"
        ;;
    bad)
        broken
        ;;
    selftest)
        flush good "$netlist"
        good=$?
        broken
        bad=$?

        # The crossed chains must fail in simulation, not merely crash
        if [ "$good" -eq 0 ] && [ "$bad" -ne 0 ] && grep -q 'SHIFT FAIL' "$work/crossed.log" \
                && grep -q '^chain 2: .* [1-9][0-9]* wrong' "$work/crossed.log" \
                && grep -q '^chain 5: .* [1-9][0-9]* wrong' "$work/crossed.log"; then
            echo "shift_check selftest: PASS (netlist passes, crossed chains fail)"
        else
            echo "shift_check selftest: FAIL (netlist $good, crossed $bad)"
            exit 1
        fi
        ;;
esac
