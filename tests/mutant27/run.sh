#!/bin/bash
# Equivalence of rhc_decode with mutant 27 (bit 6 of the recycle stamp stuck at 0 in the live sweep's age),
# seen through the lanes' zero rule, and the same proof on a mutant of the same bit that changes the corrected dose
#   tests/mutant27/run.sh [pdr] [z3] [mutant27] [stuck_at_one]    (WORK=DIR for the proof folders, default build/mutant27)
# pdr is abc pdr with its traces replayed on z3, z3 is smtbmc z3. Engines run one after another, each within
# the sby file's timeout.
set -euo pipefail

engines=""
cases=""
for word in "$@"; do
    case $word in
        pdr|z3) engines="$engines $word" ;;
        mutant27|stuck_at_one) cases="$cases $word" ;;
        *) echo "usage: $0 [pdr] [z3] [mutant27] [stuck_at_one]" >&2; exit 2 ;;
    esac
done
engines=${engines:-pdr z3}
cases=${cases:-mutant27 stuck_at_one}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK:-$root/build/mutant27}
mkdir -p "$work"

# Replace one exact text in a copy, and fail unless it occurs exactly once
mutate() {
    python3 - "$@" <<'PY'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{source}: '{old}' found {text.count(old)} times, not once")
open(target, "w").write(text.replace(old, new))
PY
}

# Proof model of the clock gate: a gated register loads on clk when its enable or test enable is high,
# which is what sg13g2_slgcp_1 gives a synchronous design.
prepare() {
    local dir=$1
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$here/mutant27.sby" "$here/miter.sv" "$root/rtl/rhc_decode.sv" "$dir/"
    python3 - "$root/rtl/rhc_gated_reg.sv" "$dir/rhc_gated_reg.sv" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
gate = re.compile(r"\n\s*rhc_clock_gate u_gate \(.*?\);\n", re.S)
if len(gate.findall(text)) != 1 or text.count("posedge gated_clk") != 2 or text.count("bits <= d[HIGH:LOW];") != 2:
    sys.exit("rhc_gated_reg.sv no longer has the expected clock gate and registers")
text = gate.sub("\n", text)
text = text.replace("posedge gated_clk", "posedge clk")
text = text.replace("bits <= d[HIGH:LOW];", "if (enable | test_enable) bits <= d[HIGH:LOW];")
open(sys.argv[2], "w").write(text)
PY
}

status=0

for engine in $engines; do
log=mutant27_$engine/logfile.txt

# Mutant 27: must be proved equivalent
if [[ " $cases " == *" mutant27 "* ]]; then
dir=$work/$engine/mutant27
prepare "$dir"
mutate "$root/rtl/rhc_decode.sv" "$dir/rhc_decode_mutant.sv" \
    "assign sweep_age    = shot_clock - stamp[sweep_column];" \
    "assign sweep_age    = shot_clock - (stamp[sweep_column] & 12'hFBF);"
sed -i 's/^module rhc_decode (/module rhc_decode_mutant (/' "$dir/rhc_decode_mutant.sv"
if (cd "$dir" && sby -f mutant27.sby "$engine" > sby.log 2>&1); then
    echo "PASS $engine: mutant 27 is equivalent: $(grep -m1 'DONE' "$dir/$log")"
else
    echo "FAIL $engine: mutant 27 was not proved: $(grep -m1 'DONE' "$dir/$log" || tail -1 "$dir/sby.log")"
    status=1
fi
fi

# Bad case: the same bit stuck at 1 retires a column that was recycled less than 64 units ago, so a word
# written before the recycle reads as fresh. The proof must end in a counterexample on the zero rule.
if [[ " $cases " == *" stuck_at_one "* ]]; then
dir=$work/$engine/stuck_at_one
prepare "$dir"
mutate "$root/rtl/rhc_decode.sv" "$dir/rhc_decode_mutant.sv" \
    "assign sweep_age    = shot_clock - stamp[sweep_column];" \
    "assign sweep_age    = shot_clock - (stamp[sweep_column] | 12'h040);"
sed -i 's/^module rhc_decode (/module rhc_decode_mutant (/' "$dir/rhc_decode_mutant.sv"
if (cd "$dir" && sby -f mutant27.sby "$engine" > sby.log 2>&1); then
    echo "FAIL $engine: the stuck-at-1 mutant was proved equivalent, so the proof sees nothing"
    status=1
elif grep -q "failed assertion.*miter.sv:$(grep -n 'assert (zero\[0\] == zero\[1\]);' "$here/miter.sv" | cut -d: -f1)\." "$dir/$log"; then
    echo "PASS $engine: the stuck-at-1 mutant fails the zero rule: $(grep -m1 'failed assertion' "$dir/$log" | sed 's/.*summary: *//')"
else
    echo "FAIL $engine: the stuck-at-1 proof did not end in a counterexample on the zero rule: $(grep -m1 'DONE' "$dir/$log" || tail -1 "$dir/sby.log")"
    status=1
fi
fi
done

exit $status
