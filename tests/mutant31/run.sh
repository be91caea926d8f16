#!/bin/bash
# Equivalence of rhc_lane with mutant 31 (fetch_read stuck at 1), and the same proof on fetch_read stuck at 0,
# which must fail
#   tests/mutant31/run.sh [pdr] [mutant31] [stuck_at_zero]    (WORK=DIR for the proof folders, default build/mutant31)
# By default the proof is smtbmc z3 by induction (30 minutes) and the bad case a bounded check that must end in a
# counterexample at the ports; with pdr both run on abc pdr with the strengthening (90 minutes for the proof),
# and the bad case must end in a counterexample at any of the miter's assertions.
set -euo pipefail

cases=""
engine=z3
for word in "$@"; do
    case $word in
        mutant31|stuck_at_zero) cases="$cases $word" ;;
        pdr) engine=pdr ;;
        *) echo "usage: $0 [pdr] [mutant31] [stuck_at_zero]" >&2; exit 2 ;;
    esac
done
cases=${cases:-mutant31 stuck_at_zero}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK:-$root/build/mutant31}
mkdir -p "$work"
command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 2; }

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
    cp "$here/mutant31.sby" "$here/miter.sv" "$here/bank.sv" "$root/rtl/rhc_lane.sv" "$dir/"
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

# The mutant's register output is held at one value, which leaves the read word's enable at advance
lane_mutant() {
    local dir=$1 value=$2
    mutate "$root/rtl/rhc_lane.sv" "$dir/rhc_lane_mutant.sv" \
        ".enable      (advance & fetch_read)," \
        ".enable      (advance & 1'b$value),"
    sed -i 's/^module rhc_lane (/module rhc_lane_mutant (/' "$dir/rhc_lane_mutant.sv"
}

status=0

# Mutant 31: must be proved equivalent
if [[ " $cases " == *" mutant31 "* ]]; then
    dir=$work/mutant31
    prepare "$dir"
    lane_mutant "$dir" 1
    task=$([ $engine = pdr ] && echo pdr || echo prove)
    log=mutant31_$task/logfile.txt
    if (cd "$dir" && sby -f mutant31.sby $task > sby.log 2>&1) && grep -q 'DONE (PASS' "$dir/$log"; then
        echo "PASS: mutant 31 is equivalent: $(grep -m1 'DONE' "$dir/$log")"
    else
        echo "FAIL: mutant 31 was not proved: $(grep -m1 'DONE' "$dir/$log" || tail -1 "$dir/sby.log")"
        status=1
    fi
fi

# Bad case: with fetch_read stuck at 0 the read word is never captured, so the products differ. It runs as a
# bounded check without the strengthening, which must end at the lane's sum or its bank commands.
if [[ " $cases " == *" stuck_at_zero "* ]]; then
    dir=$work/stuck_at_zero
    prepare "$dir"
    lane_mutant "$dir" 0
    task=$([ $engine = pdr ] && echo pdr || echo bmc)
    log=mutant31_$task/logfile.txt
    first=$(grep -n 'assert (acc\[0\] == acc\[1\]);' "$here/miter.sv" | cut -d: -f1)
    last=$(grep -n 'assert (u_original.port_b_wdata == u_mutant.port_b_wdata);' "$here/miter.sv" | cut -d: -f1)
    if (cd "$dir" && sby -f mutant31.sby $task > sby.log 2>&1); then
        echo "FAIL: the stuck-at-0 mutant passed the bounded check, so the miter sees nothing"
        status=1
    else
        failed=$(grep -m1 -o 'failed assertion .* at miter.sv:[0-9]*' "$dir/$log" | sed 's/.*miter.sv://' || true)
        # On pdr the proof's own strengthening assertions are read too, and the first to fail may be one of them
        if [ $engine = pdr ]; then
            first=1
            last=$(wc -l < "$here/miter.sv")
        fi
        if grep -q 'DONE (FAIL' "$dir/$log" && [ -n "$failed" ] && [ "$failed" -ge "$first" ] && [ "$failed" -le "$last" ]; then
            echo "PASS: the stuck-at-0 mutant fails ($task): $(grep -m1 'failed assertion' "$dir/$log" | sed 's/.*summary: *//')"
        else
            echo "FAIL: the stuck-at-0 check did not end in a counterexample ($task): $(grep -m1 'DONE' "$dir/$log" || tail -1 "$dir/sby.log")"
            status=1
        fi
    fi
fi

exit $status
