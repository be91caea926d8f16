#!/bin/bash
# Compares two builds of the flow file by file: each stage's database and results, the hand-off views and, where
# both runs wrote them (STEP_DUMP), the DEF after each step of each stage. Prints the SHA-256 of every file in both
# builds, names each file that differs or is missing, and fails if any does.
#   flow/compare_builds.sh BUILD_A BUILD_B [STEPS_A STEPS_B]     (BUILD is a build/flow folder)
#   flow/compare_builds.sh selftest BUILD                        (a build against a copy with one view changed)
set -u
results=results/ihp-sg13g2/rhc/base
stages="1_2_yosys.v 1_synth.odb 2_1_floorplan.odb 2_2_scan.odb 2_3_pdn.odb 3_1_place.odb 3_2_stitch.odb
    3_3_repair.odb 4_1_cts.odb 5_1_grt.odb 5_2_route.odb 5_2_route_slow.spef 5_2_route_fast.spef
    6_1_eco_round1.odb 6_1_eco_round1_slow.spef 6_1_eco_round1_fast.spef 6_1_eco_round2.odb
    6_1_eco_round2_slow.spef 6_1_eco_round2_fast.spef 6_1_eco.odb 6_final.odb 6_final.def 6_final.v 6_final.sdc
    6_final.spef 6_final_slow.spef 6_final_fast.spef 6_final.gds metal_eco.rpt"
views="rhc.gds rhc.lef rhc_slow.lib rhc_fast.lib rhc.v rhc_slow.spef rhc_fast.spef rhc_func.sdc rhc_shift.sdc
    rhc_pins.csv"

if [ "${1:-}" = selftest ]; then
    build=$2
    copy=$(mktemp -d)
    mkdir -p $copy/views
    cp -r $build/views/. $copy/views/
    mkdir -p $copy/$results
    printf 'x' >> $copy/views/rhc_pins.csv
    if "$0" $build $copy > $copy/compare.log 2>&1; then
        echo "COMPARE SELFTEST FAIL: a changed view passed"; rm -rf $copy; exit 1
    fi
    grep -q "^DIFF views/rhc_pins.csv" $copy/compare.log || { echo "COMPARE SELFTEST FAIL: the changed view is not named"; rm -rf $copy; exit 1; }
    rm -rf $copy
    echo "COMPARE SELFTEST PASS: a build against a copy with one view changed fails on that view"
    exit 0
fi

a=$1
b=$2
failed=0
compare() {
    local name=$1 fa=$2 fb=$3 optional=${4:-0}
    if [ ! -e "$fa" ] && [ ! -e "$fb" ] && [ $optional = 1 ]; then
        return
    fi
    if [ ! -e "$fa" ] || [ ! -e "$fb" ]; then
        echo "MISSING $name"
        failed=1
        return
    fi
    local sa sb
    sa=$(sha256sum < "$fa" | cut -d' ' -f1)
    sb=$(sha256sum < "$fb" | cut -d' ' -f1)
    if [ "$sa" = "$sb" ]; then
        echo "SAME $name $sa"
    else
        echo "DIFF $name $sa $sb"
        failed=1
    fi
}
for f in $stages; do
    # The second ECO round runs only when the first leaves work. A layout from a metal-only ECO has no stage
    # databases of its own between synthesis and the final one, and a flow layout has no ECO report.
    optional=0
    case $f in 1_* | 6_final*) ;; *) optional=1 ;; esac
    compare results/$f $a/$results/$f $b/$results/$f $optional
done
for f in $views; do
    compare views/$f $a/views/$f $b/views/$f
done
if [ $# -ge 4 ]; then
    for fa in "$3"/*.def; do
        compare steps/$(basename $fa) $fa "$4/$(basename $fa)"
    done
    for fb in "$4"/*.def; do
        [ -e "$3/$(basename $fb)" ] || { echo "MISSING steps/$(basename $fb)"; failed=1; }
    done
fi
if [ $failed = 0 ]; then
    echo "BUILDS EQUAL"
else
    echo "BUILDS DIFFER"
fi
exit $failed
