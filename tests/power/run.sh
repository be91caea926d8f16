#!/bin/bash
# Macro accesses and pipeline occupancy on the bench's workload: tests/power/run.sh [check|selftest] [RTL_FOLDER]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mode=table
case ${1:-} in
    check|selftest)
        mode=$1
        shift
        ;;
esac
rtl=$(realpath "${1:-$root/rtl}")
out=$(realpath -m "${OUT:-$root/build/power}")
release=${RELEASE:-6a679d6}
jobs=${JOBS:-4}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Bench build as signoff makes it, with the monitors bound in
build() {
    local folder=$1
    local obj=$2
    # A release's own file list lies beside its RTL, since each release has its own set of modules
    local json=$root/design.json
    if [ -f "$folder/../design.json" ]; then
        json=$folder/../design.json
    fi
    local list="import json; print(' '.join(f.split('/')[-1] for f in json.load(open('$json'))['files']))"
    local files
    files=$(python3 -c "$list" | tr ' ' '\n' | sed "s|^|$folder/|" | tr '\n' ' ')
    rm -rf "$obj"
    mkdir -p "$obj"
    verilator --cc --main --exe --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench --top-module rhc_tb -Mdir "$obj" -o bench \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$root/tests/shot_stream/cells.sv" $files "$root/model/rhc_model.sv" "$root/tb/rhc_tb.sv" \
        "$here/monitors.sv" > "$obj/build.log" 2>&1 || return 1

    # The bench's main initial block becomes one C++ file of over 20 MB, which is compiled without
    # optimization as signoff does, to avoid half an hour at -O1.
    (
        cd "$obj" || exit 1
        for file in $(find . -maxdepth 1 -name 'Vbench*.cpp' -size +4M); do
            class=$(basename "$file" .cpp)
            sed -i -e "/^VM_CLASSES_FAST += /,/^\$/{/^  $class \\\\\$/d}" \
                -e "s/^VM_CLASSES_SLOW += \\\\\$/&\n  $class \\\\/" Vbench_classes.mk
        done
        make -s -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> build.log 2>&1
    ) && [ -x "$obj/bench" ]
}

# The workload run of design.json, seed 1, at release 1.6's clk period
period_ns=8.0
run() {
    local folder=$1
    local name
    name=$(printf %s "$folder" | tr -c 'A-Za-z0-9._-' '_' | sed 's/^_*//')
    local work=$out/$name
    build "$folder" "$work/obj" || { echo "power: build of $folder failed, see $work/obj/build.log"; return 2; }
    (cd "$root" && timeout 300 "$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=$period_ns) > "$work/run.log" 2>&1
    if ! grep -q '^BENCH PASS' "$work/run.log"; then
        echo "power: the workload did not pass on $folder, see $work/run.log"
        return 2
    fi
    log=$work/run.log
}

# Table of the counts in one run's log
table() {
    python3 - "$1" <<'PY'
import re
import sys

log = open(sys.argv[1]).read()

def fields(line):
    words = line.split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2) if words[i + 1].isdigit()}

def place(path):
    return re.sub(r"^rhc_tb\.dut\.|\.u_power_\w+$", "", path)

print("Macro                        A reads  B reads  B writes   Both  A_ADDR  A_DOUT  B_ADDR   B_DIN  B_DOUT  A_MEN  B_MEN"
      "  A repeats")
for path, rest in sorted(re.findall(r"^POWER macro (\S+) (.*)$", log, re.M)):
    f = fields(rest)
    print(f"{place(path):<28} {f['a_reads']:8} {f['b_reads']:8} {f['b_writes']:9} {f['both']:6} {f['a_addr']:7} "
          f"{f['a_dout']:7} {f['b_addr']:7} {f['b_din']:7} {f['b_dout']:7} {f['a_men']:6} {f['b_men']:6} {f['a_repeats']:10}")
print("(toggles are bit changes between clk edges; a repeat reads an address that one of the port's last four reads fetched)")

print()
print("Grid port B                  Clear  Update  Scrub writes  Reads in window  Reads outside  Outside")
for path, rest in sorted(re.findall(r"^POWER bank (\S+) (.*)$", log, re.M)):
    f = fields(rest)
    print(f"{place(path):<28} {f['clear_writes']:5} {f['update_writes']:7} {f['scrub_writes']:13} {f['window_reads']:16} "
          f"{f['outside_reads']:14} {f['outside']:8}")

print()
names = [("cycles", "clk cycles"), ("stalled", "stalled (advance low)"), ("clear", "clear active"),
         ("record", "record_valid"), ("cmd", "cmd_valid"), ("fetch", "lane 0 fetch_valid"),
         ("cell", "lane 0 cell_valid"), ("term", "lane 0 term_valid"), ("product", "lane 0 product_valid"),
         ("out", "out_valid"), ("shot_out", "shot_out_valid"), ("idle", "idle (no shot, no clear)"),
         ("delivered", "shots delivered"), ("idle_b_reads", "grid port B reads in idle cycles")]
for rest in re.findall(r"^POWER pipeline (.*)$", log, re.M):
    f = fields(rest)
    print("Pipeline                          Cycles")
    for key, label in names:
        print(f"{label:<32} {f[key]:7}")
PY
}

# Port B accesses of the grid banks outside the clear, the scrub window and due writes
check() {
    local folder=$1
    run "$folder" || return 2
    grep '^POWER outside' "$log"
    local outside
    outside=$(grep '^POWER bank' "$log" | awk '{for (i = 1; i < NF; i++) if ($i == "outside") sum += $(i + 1)} END {print sum + 0}')
    local banks
    banks=$(grep -c '^POWER bank' "$log")
    if [ "$banks" -ne 4 ]; then
        echo "power check: $banks grid banks reported, not 4"
        return 2
    fi
    if [ "$outside" -ne 0 ]; then
        echo "power check: FAIL on $folder, $outside grid port B accesses outside the clear, the scrub window and due writes"
        return 1
    fi
    echo "power check: PASS on $folder, every grid port B access in the clear, the scrub window or a due write"
}

for tool in verilator make python3; do
    command -v $tool > /dev/null || { echo "power: $tool not found"; exit 2; }
done
mkdir -p "$out"

case $mode in
    table)
        run "$rtl" || exit 2
        echo "power: workload on $rtl ($log)"
        table "$log"
        ;;
    check)
        check "$rtl"
        exit $?
        ;;
    selftest)
        # Release 1.4 scrubs in every free cycle, so the check must fail there and pass on rtl/.
        rm -rf "$out/release/rtl"
        mkdir -p "$out/release"
        git -C "$root" archive "$release" rtl design.json | tar -x -C "$out/release" || { echo "power: cannot extract $release"; exit 2; }
        check "$out/release/rtl"
        bad=$?
        check "$root/rtl"
        good=$?
        if [ $bad -eq 1 ] && [ $good -eq 0 ]; then
            echo "power selftest: PASS, the check fails on release $release and passes on rtl/"
            exit 0
        fi
        echo "power selftest: FAIL (release $release: status $bad, rtl/: status $good)"
        exit 1
        ;;
esac
