#!/bin/bash
# Modules changed since release 1.5 against their release 1.5 versions: tests/rtl_equivalence/run.sh [check|selftest]
# Each is proved in the functional mode: test_enable held at 0, and every gated register bank read as an enable
# register (gated_reg_model.sv), so that a bank behind a clock gate and an enable flip-flop compare. equiv_simple,
# then equiv_induct, must leave no unproven signal. The stripe start's wait for the scrub is the one change of
# function since release 1.5, so decode and the scrub window are proved with the wait taken out, and the top level
# is compared as text without the wire that carries it.
set -uo pipefail
cd "$(dirname "$0")/../.."

reference=fe48e4a
out=build/rtl_equivalence
mkdir -p $out

for tool in yosys git python3; do
    command -v $tool > /dev/null || { echo "rtl_equivalence: $tool not found"; exit 2; }
done
git cat-file -e $reference^{commit} 2> /dev/null || { echo "rtl_equivalence: commit $reference not in this clone"; exit 2; }

# Cells that the RTL instantiates by name
printf '(* blackbox *)\nmodule sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);\nendmodule\n' > $out/cells.v
printf '(* blackbox *)\nmodule sg13g2_mux4_1 (output X, input A0, input A1, input A2, input A3, input S0, input S1);\nendmodule\n' >> $out/cells.v
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
[ -f "$sram" ] || { echo "rtl_equivalence: SRAM model not found under \$PDK_ROOT"; exit 2; }
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 2

# One module, its release 1.5 file against a given file; the other files are the current ones
prove() {
    local module=$1 gold=$2 gate=$3 name=$4
    local others
    others=$(for file in $files; do [ "$file" != "$gate" ] && [ "$file" != "$5" ] && [ "$file" != rtl/rhc_gated_reg.sv ] \
        && echo $file; done | tr "\n" " ")
    others="$others tests/rtl_equivalence/gated_reg_model.sv"
    local functional=""
    if grep -q "input  *logic  *test_enable" $gate; then
        functional="delete -port $module/test_enable
setundef -undriven -zero"
    fi
    cat > $out/$name.ys <<SCRIPT
read_verilog -lib -DFUNCTIONAL $sram
read_verilog -lib $out/cells.v
read_slang $gold $others --top $module
hierarchy -top $module
$functional
proc
flatten
opt_clean
async2sync
rename $module gold
design -stash gold
read_verilog -lib -DFUNCTIONAL $sram
read_verilog -lib $out/cells.v
read_slang $gate $others --top $module
hierarchy -top $module
$functional
proc
flatten
opt_clean
async2sync
rename $module gate
design -copy-from gold -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
    timeout 1200 yosys -q -l $out/$name.log $out/$name.ys > /dev/null 2>&1
    local status=$?
    local summary
    summary=$(grep -E "Of those cells" $out/$name.log | tail -1 | sed 's/^ *//')
    if [ $status -eq 0 ] && [ -n "$summary" ]; then
        echo "rtl_equivalence: $module equal to release 1.5 ($summary)"
        return 0
    fi
    echo "rtl_equivalence: $module NOT proved equal (status $status; ${summary:-no equiv_status line}; see $out/$name.log)"
    return 1
}

# Changed modules: files of design.json that differ from the reference, each holding one module
changed() {
    for file in $files; do
        if git cat-file -e $reference:$file 2> /dev/null && ! git diff --quiet $reference -- $file; then
            echo $file
        fi
    done
}

# The top level without the lines that carry step_allowed, and without the comma that its last connection needs
top_without_wait() {
    local file=$1 reference_file=$2
    python3 - "$file" "$reference_file" <<'SCRIPT'
import re, sys
current, reference = (open(name).read() for name in sys.argv[1:3])
current = "".join(line for line in current.splitlines(True) if "step_allowed" not in line)
current = re.sub(r"\.scrub_enable   \(scrub_enable\),\n", ".scrub_enable   (scrub_enable)\n", current)
sys.exit(0 if current == reference else 1)
SCRIPT
}

# A copy of decode or the scrub window with step_allowed a constant 1 instead of a port, as before the wait
without_wait() {
    python3 - "$1" "$2" <<'SCRIPT'
import sys
text = open(sys.argv[1]).read()
edits = {
    "rhc_decode": [("    input  logic              step_allowed,\n", "")],
    "rhc_scrub_window": [(",\n    output logic step_allowed\n);", "\n);"),
                         ("assign step_allowed = scrub_credit <= 3'd1;", "assign step_allowed = 1'b1;")],
}
module = "rhc_decode" if "module rhc_decode" in text else "rhc_scrub_window"
for old, new in edits[module]:
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
if module == "rhc_decode":
    text = text.replace("\n);\n", "\n);\n\n    logic step_allowed;\n\n    assign step_allowed = 1'b1;\n", 1)
else:
    text = text.replace("\n);\n", "\n);\n\n    logic step_allowed;\n", 1)
open(sys.argv[2], "w").write(text)
SCRIPT
}

check() {
    local failed=0 count=0
    for file in $(changed); do
        local module
        module=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $file | head -1)
        git show $reference:$file > $out/$module.reference.sv
        case $module in
            rhc)
                if top_without_wait $file $out/$module.reference.sv; then
                    echo "rtl_equivalence: rhc equal to release 1.5 as text, less the lines that carry step_allowed"
                else
                    echo "rtl_equivalence: rhc differs from release 1.5 in more than the lines that carry step_allowed"
                    failed=1
                fi
                ;;
            rhc_decode | rhc_scrub_window)
                if without_wait $file $out/$module.without_wait.sv; then
                    prove $module $out/$module.reference.sv $out/$module.without_wait.sv $module $file || failed=1
                else
                    echo "rtl_equivalence: could not take the wait out of $file"
                    failed=1
                fi
                ;;
            *)
                prove $module $out/$module.reference.sv $file $module $file || failed=1
                ;;
        esac
        count=$((count + 1))
    done
    if [ $count -eq 0 ]; then
        echo "rtl_equivalence: no module differs from release 1.5"
    fi
    return $failed
}

# A copy of the decode with the scroll one column early must fail
selftest() {
    check || return 1
    local file=rtl/rhc_decode.sv
    git show $reference:$file > $out/rhc_decode.reference.sv
    sed "s/base_signed + 14'sd46/base_signed + 14'sd45/" $file > $out/rhc_decode.mutant.sv
    if cmp -s $file $out/rhc_decode.mutant.sv; then
        echo "rtl_equivalence: selftest FAIL, the mutation did not apply"
        return 1
    fi
    without_wait $out/rhc_decode.mutant.sv $out/rhc_decode.mutant_without_wait.sv || return 1
    if prove rhc_decode $out/rhc_decode.reference.sv $out/rhc_decode.mutant_without_wait.sv mutant $file; then
        echo "rtl_equivalence: selftest FAIL, the mutant was proved equal"
        return 1
    fi
    git show $reference:rtl/rhc.sv > $out/rhc.reference.sv
    sed "0,/\.stripe_pending (stripe_pending),/s//.stripe_pending (1'b0),/" rtl/rhc.sv > $out/rhc.mutant.sv
    if cmp -s rtl/rhc.sv $out/rhc.mutant.sv || top_without_wait $out/rhc.mutant.sv $out/rhc.reference.sv; then
        echo "rtl_equivalence: selftest FAIL, the top level with a stripe_pending input tied low passed"
        return 1
    fi
    echo "rtl_equivalence: selftest passed, the decode mutant and the top-level mutant were told apart"
}

case ${1:-check} in
    check) check ;;
    selftest) selftest ;;
    *) echo "usage: $0 [check|selftest]"; exit 2 ;;
esac
