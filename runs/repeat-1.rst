repeat-1: where two runs of the flow parted, the fix, and a second flow of release 1.2
======================================================================================

Release 1.1's record (route-9) found that two runs of the tree stage from one placement at one thread
count mirrored one cell more or less. This record finds where runs part, stage by stage and step by step,
gives the fixes of commit 90b3da1 (release 1.2), and compares two whole flows of that commit.

Each stage can write a DEF after each of its steps (``STEP_DUMP`` set to a folder; ``dump_step`` in
``flow/common.tcl``). Two runs were compared by the content of those DEFs and of each stage's database and
results, never by file dates; a stage's ``.odb`` files compared equal byte for byte wherever the DEFs did.

Stage pairs
-----------

Each pair ran the same stage script twice, side by side, from one input, in scratch folders outside the
repository, on the other machine's load of the time.

=============================  ==================================  =======  ==============================================
Stages                         Input                               Threads  Result
=============================  ==================================  =======  ==============================================
synthesis to stitch            two clones of e72344c               2        equal: netlist and every database to 3_2_stitch
placement repair               the same, from 3_2_stitch           2        two cells mirrored the other way (N and FN)
tree                           release-2's 3_3_repair.odb          7        equal after the builder, the fanout split, the
                                                                            long-leaf split, the SRAM clock pins, the
                                                                            early-leaf buffers, both setup repairs and hold
                                                                            repair; one cell mirrored the other way after
                                                                            ``optimize_mirroring`` (FS and S)
place, stitch, repair, tree    one 2_3_pdn.odb, with the fixes     8        equal at every step; placement and stitch also
                                                                            equal to the two-thread run above
global route                   the fixed tree stage's 4_1_cts.odb  8        equal at every step
detailed route                 release-2's 5_1_grt.odb             8        equal, and equal to release-2's 5_2_route.odb
ECO, two rounds                release-2's 5_2_route.odb and SPEF  8        equal at every step, both rounds' databases and
                                                                            SPEF, and 6_1_eco.odb equal to release-2's
final (fill, extraction)       release-2's 6_1_eco.odb             8        equal database, DEF, netlist and SPEF (the SPEF
                                                                            with its date left out), equal to release-2's
=============================  ==================================  =======  ==============================================

So ``optimize_mirroring`` was the only step whose result differed between runs at one thread count, in
both stages that call it.

Cell mirroring
--------------

``optimize_mirroring`` was run alone on the DEF that the tree stage wrote after hold repair and detailed
placement (one of the two runs above), in fresh sessions:

======================================================  ========  ==============================
Session                                                 Runs      Result
======================================================  ========  ==============================
``openroad -threads 1``                                 6         one result, 16,660 mirrored
``openroad -threads 7``                                 4         another, 16,661 mirrored
``openroad -threads 7``, ``set_thread_count 1`` first   1         the seven-thread result
======================================================  ========  ==============================

The two results differ in one register, ``u_weights.gen_entry[33].u_entry.q[3]`` at (784.8, 604.8) um,
mirrored FS in one and S in the other. Of the two tree-stage runs on seven threads, one matched the
one-thread result and the other the seven-thread result. The step's result therefore follows the state
that the session's earlier work leaves, not only the thread count at the call, and a stage that has run
multithreaded repair before it cannot make it repeat by setting one thread.

Fix (90b3da1): ``mirror_cells`` in ``flow/common.tcl`` writes the database, runs ``flow/mirror.tcl``
(read the database, ``optimize_mirroring``, list each cell whose orientation or place changed) with
``openroad -threads 1`` in a session of its own, and applies that list in the stage's session. Three such
sessions on release-2's placement gave one list. A session takes about 3 s (2.25 s measured on the placed
database), so the cost in time is nil.

Time stamps
-----------

Release-2's files carried the time of writing in three places: the GDS (BGNLIB and every BGNSTR record
of the stream that KLayout merged), the SPEF (``*DATE``) and ``6_final.sdc`` (a comment line of
``write_sdc``). Release 1.2 streams the GDS again with ``gds2_write_timestamps`` off
(``flow/gds_stamp.py``; all dates zero), writes each SPEF with an empty ``*DATE`` (``write_spef_stable``
in ``flow/spef.tcl``) and ``6_final.sdc`` with ``write_sdc -no_timestamp``. The DEF, netlist, LEF,
Liberty and the views' SDC and pin table held none.

Thread counts
-------------

Every OpenROAD step that writes a result runs on ``flow_threads`` = 8 (``flow/settings.tcl``), which
``flow/Makefile`` passes to every stage, the extraction, the ECO's extraction session, the views and
ORFS's synthesis and stream, whatever ``NUM_CORES`` is. ``NUM_CORES`` sets only the side-by-side jobs of
the views' checks and of ``signoff run -j``. Global placement gave the same database on two and eight
threads, and synthesis the same netlist; ``optimize_mirroring`` gave another result in a session on
seven threads than on one, and the other stages were compared only at one count, so the count is fixed
for all of them. Eight is the count that release 1.0 and 1.1 ran at.

Two flows of release 1.2
------------------------

Two clean clones of 90b3da1, each with the lock's reference copy beside it, ran at the same time from
2026-12-26 14:54:31 UTC in empty environments (``env -i`` with PATH, PYTHON_EXE and a fresh HOME, and
``STEP_DUMP`` set to a folder of each run's own): release-3 ran ``make signoff NUM_CORES=8``
(runs/release-3.rst) and repeat-1 ran ``make checksums NUM_CORES=8``, which builds the flow through the
hand-off views and writes the sums. Both shared the machine's 15 cores with each other (eight threads
each) and, for the first half hour, with the stage pairs above and a CI run. repeat-1 ended at 16:42:12
(1 hour 48 minutes); release-3's flow wrote its last view at 16:41:35.

``flow/compare_builds.sh`` on the two ``build/flow`` folders and their step folders printed BUILDS EQUAL:
28 stage files, the DEFs after 28 steps (floorplan, scan, pdn, place, stitch and repair on saving; the
tree stage's 10 steps; global route's 5; detailed route's 2; the ECO's 5) and 10 views, every one with
equal SHA-256. ``make checksums`` wrote the same ``stages.sha256`` and ``views.sha256`` in both runs
(``sha256sum`` in ``build/flow/results/ihp-sg13g2/rhc/base`` and in ``build/flow/views``)::

    bb584be49e4f958d570f739c0fd869a0ed84153095d825270b3b51a96e10d1ee  1_2_yosys.v
    1dde429ec1f49b445369352787325a7837da955041ab38724c5186726724073f  1_synth.odb
    094a19d0719a28702fdb5fcccd9801739f8a3f4289ab78cadebc09b5cb0ff94e  2_1_floorplan.odb
    8157f3fedffd986c4d51919919d3074690dbf421c945bfadeb08b1d6e19b6911  2_2_scan.odb
    fee5661911ec5451154c8168a6c64f861cd6e73a00c04bdff1d8a23d29e3ba7c  2_3_pdn.odb
    b3b1ef4c582967ecd35ef121c690ddddc2ae57206d83a453cbdb0fc8f4853924  3_1_place.odb
    3a9ab9945bf8f956d7b7dce519e77e8e886a233164b2d0d2954a7b0c86760768  3_2_stitch.odb
    216ffcbb1dd5ca308af42726d702aac0793129a67b5673bf2c0bdc5b97ce5903  3_3_repair.odb
    a324a6866288fb4551785e2d665987672ab1e9ab4b072e7aaf6624316f02effc  4_1_cts.odb
    310ac5d03b982816a1a51987cc2f810495a8f4a83484c7698eb170c9048b05d1  5_1_grt.odb
    38497df65860fd456830a652fa841f4294f6bcd055e1829a0d6f0ef626240f80  5_2_route.odb
    6b5c0abd76b3eae28168a6fd44756bba9a1977bd684e3bf790fe6571c56eb259  5_2_route_slow.spef
    a759f3dd33a567d79b3ecfa6a07da63e61b017167f941d44c40f7897d7c2a175  5_2_route_fast.spef
    4e44b03e26d566ef449dcfa163d26efc70e13b63e3ed7973b625f7c221092f16  6_1_eco_round1.odb
    33e37a6bfcbe7029167e0f15d92c624da2f3a6ca3732601c8befe2c34b297c7d  6_1_eco_round1_slow.spef
    e981883e1af9dcce5de4ea6f88772e04d8e72a60d7f72bf44550f3709e602692  6_1_eco_round1_fast.spef
    383cc6c8ae4d8079e1cd23dd13dfc6780c97accc091c75fe1cbf6ecb23b6b06c  6_1_eco_round2.odb
    69333667622d1c96f899e62e5a8600f96ee289dea1518a0eb85e5e9ea751598a  6_1_eco_round2_slow.spef
    3e8db28182460083faf92f06c63d18282baec8bc9035f0f385fec0a81c59b551  6_1_eco_round2_fast.spef
    a610248d13b984ffc5a4c6d62617d1d2d6cd7f01b78549657ea38fedc0ff3997  6_1_eco.odb
    2bc425cdfd4f58ff38dc504b2b4ee16ac1f4a62f390df7dd53a4295895d47ba6  6_final.odb
    dee8d9778bff2115bc498106b20feb8a13a3f746a87f56929c857a8394c9d312  6_final.def
    0293ab704df55a5b3c6572378064d9406c5a06ce60b431d411f6cd2105b47237  6_final.v
    b88f38cbb1ce3008c67bdc84522e49af8412be5c0a96640599a02ee5ead5c799  6_final.sdc
    19535437b2919ed005a6c311bbf224ed915f87b6940dcc3163e7d727f0a3dfdb  6_final.spef
    ced306b4f5859d118b85fe51d03dd96dfabddc07119f462afd3063d623db0ced  6_final_slow.spef
    10f6f43be4a39118322c5efe51cbcd8265eb35d86b7b7adb7443881e5303a070  6_final_fast.spef
    196e671abf4acfc34bee48cedf66d6e36520514d98a7f6b34ba1e053e3a9191e  6_final.gds
    196e671abf4acfc34bee48cedf66d6e36520514d98a7f6b34ba1e053e3a9191e  rhc.gds
    46e02c1a3a6ae0486a66985a9e6c3852a85ad6c88f78140cfe6c88b4ef73a526  rhc.lef
    3966e372110ed83fd35cefcb335fcd03818c817bca1c4e16b61df7623456db48  rhc_slow.lib
    18f9a069ac42c53128cfd72840fc24627cc2f6879ff25b4a488dfb16437fa498  rhc_fast.lib
    0293ab704df55a5b3c6572378064d9406c5a06ce60b431d411f6cd2105b47237  rhc.v
    ced306b4f5859d118b85fe51d03dd96dfabddc07119f462afd3063d623db0ced  rhc_slow.spef
    10f6f43be4a39118322c5efe51cbcd8265eb35d86b7b7adb7443881e5303a070  rhc_fast.spef
    d982a55b0ebf21490198bdeab5f848f0678092576ec763e7cac630e1552145db  rhc_func.sdc
    a1febd817ac6423bfda957264ecc93d389739e55ab9d622d3a554a246674b915  rhc_shift.sdc
    8e962c7125e29153771951c02be4f804144f2c9c5b112896c5b845270b9d5563  rhc_pins.csv

The views' sums are committed as ``runs/release-1.2.sha256``. The comparison was made on this machine
only, with OpenROAD 26Q2, ORFS, Yosys 0.69, KLayout 0.30.8 and IHP SG13G2 0.3.0.
