repeat-3: release 1.4 built again, from its start up
=====================================================

A second flow of 6a679d6, release 1.4's commit, in its own clean clone and an empty environment
(``env -i`` with PATH, PYTHON_EXE and a fresh HOME), on 8 threads, while release-5 ran. Unlike
release-5, it built its start itself.

1. ``make start NUM_CORES=8`` (from a clone of ae53f4d, whose ``start`` target is the same), 01:07:38 to
   02:43:49 UTC: a clone of the repository at c5d07d4 in ``build/release-1.3``, release 1.3's flow from
   synthesis to the views there, and ``sha256sum -c runs/release-1.3.sha256`` on them: all ten views OK.
   So release 1.3 rebuilds from a clean checkout of main exactly as it was signed off.
2. The clone moved to 6a679d6 and ran ``make checksums NUM_CORES=8``, 02:50:55 to 03:07:29: the start's
   sums again (ten OK), the ECO stage (``eco/clipped/edits.tcl`` on the start's ``6_final.odb``), the
   stream and the views. ``make -C flow synth`` then added the synthesis that release-5's ``make signoff``
   also runs.

``flow/compare_builds.sh`` on release-5's and repeat-3's ``build/flow``::

    SAME results/1_2_yosys.v, 1_synth.odb, 6_final.odb, 6_final.def, 6_final.v, 6_final.sdc, 6_final.spef,
         6_final_slow.spef, 6_final_fast.spef, 6_final.gds, metal_eco.rpt
    SAME views/rhc.gds, rhc.lef, rhc_slow.lib, rhc_fast.lib, rhc.v, rhc_slow.spef, rhc_fast.spef,
         rhc_func.sdc, rhc_shift.sdc, rhc_pins.csv
    BUILDS EQUAL

The two runs started from different builds of release 1.3 (release-5 from release-4's, repeat-3 from
its own), which were equal in every view, and their ECO stages gave the same files. The first
comparison named ``1_2_yosys.v`` and ``1_synth.odb`` as missing, because ``make checksums`` does not
synthesise; after ``make -C flow synth`` they were equal too. ``runs/release-1.4.sha256`` holds the
views' sums, and ``make check-release`` checks against it by default. Both runs were on this machine; no
other machine has built release 1.4.
