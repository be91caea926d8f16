#!/bin/bash
# Modules changed since release 1.5 against their release 1.5 versions: tests/rtl_equivalence/run.sh [check|selftest]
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
    others=$(for file in $files; do [ "$file" != "$gate" ] && [ "$file" != "$5" ] && echo $file; done | tr "\n" " ")
    cat > $out/$name.ys <<SCRIPT
read_verilog -lib -DFUNCTIONAL $sram
read_verilog -lib $out/cells.v
read_slang $gold $others --top $module
hierarchy -top $module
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
proc
flatten
opt_clean
async2sync
rename $module gate
design -copy-from gold -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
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

check() {
    local failed=0 count=0
    for file in $(changed); do
        local module
        module=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $file | head -1)
        git show $reference:$file > $out/$module.reference.sv
        prove $module $out/$module.reference.sv $file $module $file || failed=1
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
    if prove rhc_decode $out/rhc_decode.reference.sv $out/rhc_decode.mutant.sv mutant $file; then
        echo "rtl_equivalence: selftest FAIL, the mutant was proved equal"
        return 1
    fi
    echo "rtl_equivalence: selftest passed, the mutant was told apart"
}

case ${1:-check} in
    check) check ;;
    selftest) selftest ;;
    *) echo "usage: $0 [check|selftest]"; exit 2 ;;
esac
