#!/bin/bash
# Mutants of STATUS.CLIPPED against the bench's runs: tests/clipped_mutants/run.sh
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -m "${OUT:-$root/build/clipped_mutants}")
cd "$root"
mkdir -p "$out"

# RTL copies, the clean one first. Each line of the list is a name and the runs that should catch it.
rm -rf "$out"/*/rtl
python3 - "$here/mutants.txt" "$out" > "$out/list" <<'PY' || exit 2
import json
import shutil
import sys

table, out = sys.argv[1:3]
plusargs = json.load(open("design.json"))["bench"]["plusargs"]
every_run = [p.replace("+", "").replace(" ", ",") for p in plusargs]

mutants = []
for block in open(table).read().split("\n\n"):
    fields = dict(line.split(": ", 1) for line in block.splitlines() if line and not line.startswith("#"))
    if fields:
        mutants.append(fields)

shutil.copytree("rtl", f"{out}/clean/rtl")
print("clean", " ".join(every_run))
for mutant in mutants:
    name = mutant["name"]
    shutil.copytree("rtl", f"{out}/{name}/rtl")
    path = f"{out}/{name}/rtl/{mutant['file']}"
    old = mutant["from"].replace("\\n", "\n")
    new = mutant["to"].replace("\\n", "\n")
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{path}: '{old}' found {text.count(old)} times, not once")
    open(path, "w").write(text.replace(old, new))
    print(name, mutant["runs"])
PY
names=()
runs=()
while read -r name list; do
    names+=("$name")
    runs+=("$list")
done < "$out/list"

# Builds, three at a time on two threads each
for index in "${!names[@]}"; do
    name=${names[$index]}
    tests/shot_stream/build_bench.sh "$out/$name/obj" "$out/$name/rtl" model/rhc_model.sv tb/rhc_tb.sv 2 &
    while [ "$(jobs -r | wc -l)" -ge 3 ]; do sleep 1; done
done
wait

# A run catches a mutant when it fails or hangs
period_ns=8.0
status=0
for index in "${!names[@]}"; do
    name=${names[$index]}
    if [ ! -x "$out/$name/obj/bench" ]; then
        echo "clipped_mutants: $name: build failed (see $out/$name/obj/build.log)"
        status=1
        continue
    fi
    caught=""
    passed=""
    for run in ${runs[$index]}; do
        plusargs=$(echo "+$run" | sed 's/,/ +/g')
        log=$out/$name/$run.log
        timeout 60 "$out/$name/obj/bench" $plusargs +period_ns=$period_ns > "$log" 2>&1
        result=$?
        # Verilator's own closing lines begin with "- "
        last=$(grep -v '^- ' "$log" | tail -n 1)
        if [ $result -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
            passed="$passed $run"
        else
            caught="$caught $run"
        fi
    done
    if [ "$name" = clean ]; then
        if [ -n "$caught" ]; then
            echo "clipped_mutants: clean copy FAILS:$caught"
            status=1
        else
            echo "clipped_mutants: clean copy passes every run"
        fi
    elif [ -n "$caught" ]; then
        echo "clipped_mutants: $name caught by$caught"
    else
        echo "clipped_mutants: $name SURVIVES$passed"
        status=1
    fi
done

[ $status -eq 0 ] && echo "clipped_mutants: PASS" || echo "clipped_mutants: FAIL"
exit $status
