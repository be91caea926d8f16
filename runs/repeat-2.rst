repeat-2: a second flow of release 1.3
======================================

Two clean clones of c5d07d4, each with the lock's reference copy beside it, ran at the same time from
2026-12-26 20:44:33 UTC in empty environments (``env -i`` with PATH, PYTHON_EXE and a fresh HOME, and
``STEP_DUMP`` set to a folder of each run's own): release-4 ran ``make signoff NUM_CORES=8``
(runs/release-4.rst) and repeat-2 ran ``make checksums NUM_CORES=8``, which builds the flow through the
hand-off views and writes the sums. The two shared the machine's 15 cores (eight threads each). repeat-2
ended at 22:16:05 (1 hour 32 minutes), when release-4 had written its views as well.

``flow/compare_builds.sh`` on the two ``build/flow`` folders and their step folders printed BUILDS EQUAL:
25 stage files (the ECO stage ran one round, so there are no second-round files), the DEFs after 27
steps (floorplan, scan, pdn, place and stitch on saving; placement repair after the spare cells and on
saving; the tree stage's 10 steps; global route's 5; detailed route's 2; the ECO's 3) and 10 views, every
one with equal SHA-256. ``make checksums`` wrote the same ``stages.sha256`` and ``views.sha256`` in both
runs (``sha256sum`` in ``build/flow/results/ihp-sg13g2/rhc/base`` and in ``build/flow/views``)::

    bb584be49e4f958d570f739c0fd869a0ed84153095d825270b3b51a96e10d1ee  1_2_yosys.v
    1dde429ec1f49b445369352787325a7837da955041ab38724c5186726724073f  1_synth.odb
    fdc9bd170b161ada0c84f310d9a7f12f447f89e49cfa971302ded59402807098  2_1_floorplan.odb
    08f8358db8a600185e30b97137fcc40faf6712d69d1ae05a1686614c0b7343cb  2_2_scan.odb
    50920092e41e4d00c1a0d1487ff49a3ea639ce962b0f377e37997f08dfd94c3e  2_3_pdn.odb
    f4304a3f23828e0ccb55207bef444117f42a89369103425e9d59197672e0e388  3_1_place.odb
    4d603fe4f877ffdc7eec28150dc4bd45f464b0ec53ac6f05aaf8a2ce88a3440b  3_2_stitch.odb
    65623d2a84c8a6dc860968326142c87bdfbfd661d29106ed348f64bb9773e010  3_3_repair.odb
    418a50d3e9030839a1912f3cf33730e6710a3fee5f4497f8ff1e8f66e45fda60  4_1_cts.odb
    8668e8981dc0b7dd4f536da453ec1317a72b75c940316a922b9327e7e8b9d9ed  5_1_grt.odb
    27134516702f5702a74bb01d38d2d0cb1824b486a35242d47774641ed36f0b4c  5_2_route.odb
    53eee046cd972c4d813ef439e16171fbc77e7d9c9d90b1361501d0841a7a1160  5_2_route_slow.spef
    ebc052d9777918332ba1b7d2cbd9284a712590311f3f4d0157158238f1103ac5  5_2_route_fast.spef
    3e8b22fce297a877559c9b28aaee45e4a5d4384ca60bb02899b982b8055587cb  6_1_eco_round1.odb
    10529ae30e5651c158357e0c76e97d8fc7214d0274ddf56e8ba6ef6d92bc39f6  6_1_eco_round1_slow.spef
    254fdd112dda9f91ce1cbb30c8df4a0d5b3c1a3e5d447d9f70c6846c85ec5bac  6_1_eco_round1_fast.spef
    dc67a3817b650db143b95e2c81e1022c3baa4cc69398b0a0897755f1af455e0e  6_1_eco.odb
    396a80a079c0c14de5b176757f9fcf4ec1c1ea91581dc711f26f96f7b4e0acab  6_final.odb
    bd34078abc3593d3ebf7de4f4207d9009698cbbe2a00b881b2ad3dbe115b9241  6_final.def
    6b3adc6b02d15e3c0c9e837e7631a20224230ab607ca9379ff1c5362fbbba6de  6_final.v
    36f07fc2778c666e5103ed23e0e68c1e6deffcb9b0cad94e274443a07f8f41a8  6_final.sdc
    c1c7f2ebf5b7cddb8eb83b8fab8c42c90946773efe3797d422ae3b8eb6c2f0ef  6_final.spef
    151a6dab0674df08c4b3ad889df7046ce300eee7ed1d3474a46f714d789370bb  6_final_slow.spef
    1cedd5a585c8dc30a4840a824a88c80fc6810e7a80390deca5ab361402241fdf  6_final_fast.spef
    25c0129fe2363829ca9bbcff08b5e5448ec83cc0a353947b5830a254c504d889  6_final.gds
    25c0129fe2363829ca9bbcff08b5e5448ec83cc0a353947b5830a254c504d889  rhc.gds
    d205d0c6e2f5fd1b397ca127349e6afc6f1d8a5de3d509d909ca8a9b2f293488  rhc.lef
    2e83ae6c2b6a0afcbc4ef9e83c101a9908384c9a8c82a13abbf74b0cbe7bd754  rhc_slow.lib
    3263d8481d23e621d802e05985ed3679a7405ebbc899e361ea4a4fe64b297555  rhc_fast.lib
    6b3adc6b02d15e3c0c9e837e7631a20224230ab607ca9379ff1c5362fbbba6de  rhc.v
    151a6dab0674df08c4b3ad889df7046ce300eee7ed1d3474a46f714d789370bb  rhc_slow.spef
    1cedd5a585c8dc30a4840a824a88c80fc6810e7a80390deca5ab361402241fdf  rhc_fast.spef
    77427fa8e0a3ce891e4c3bfae1aa37d497b17b627e7d895248301675f73883ad  rhc_func.sdc
    a6baf0ad94b7832e6b80d7108ec778abfa2d6d7e1e40296d9b05df946c6c13c5  rhc_shift.sdc
    a2fb5263f912327e24bd5a714218f05354a6a6ae0440e03e967e2800982a47ff  rhc_pins.csv

The last ten lines are ``runs/release-1.3.sha256``, which ``make check-release`` checks a rebuild against
by default. An earlier clean build of fa18340, stopped after global route when the flow's fanout count was
found to include a tie net (c5d07d4), had written the same tree-stage database (4_1_cts.odb) as both runs
here; c5d07d4 changed only that report.

The sums were compared between two builds on this one machine, with the tools of release 1.2 (OpenROAD
26Q2, ORFS, Yosys 0.69, KLayout 0.30.8, IHP SG13G2 0.3.0). A rebuild on another machine has not been
compared.
