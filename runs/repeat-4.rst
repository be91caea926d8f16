repeat-4: a second flow of release 1.5
======================================

A clean clone of fe48e4a ran ``make checksums NUM_CORES=8`` in an empty environment (``env -i`` with
PATH, PYTHON_EXE, a fresh HOME and ``STEP_DUMP`` set to a folder of its own), from 2026-12-27 11:37:21 to
13:05:08 UTC, status 0, while release-6's sign-off and the release run shared the machine. Its flow files
are release-6's (c06281c and fe48e4a differ only in ``tests/power/run.sh``).

``flow/compare_builds.sh`` on release-6's and repeat-4's ``build/flow`` folders and step folders found
every file equal: 25 stage files (the netlist, every stage's database, each ECO round's and the final
SPEF, DEF, netlist, SDC and GDS), 28 DEFs written after the stages' steps, and the 10 hand-off views::

    SAME steps/route_02_saved.def e70fad0a5c06b4673b17488abbe2baa8fc90d011feb95890fd00f61812f434fa
    SAME steps/stitch_01_saved.def 48bc06f6e2cade4dee2473e67b1d3ca84b7642c69f01b36d63ba73617a6c5537
    BUILDS EQUAL

The views match ``runs/release-1.5.sha256`` (``sha256sum -c``, ten lines OK), which holds release-6's
``build/flow/views.sha256``. ``make check-release`` checks against it by default.

An earlier second flow, started beside release-6 at 09:51, ran in a folder that was moved while it ran
and wrote part of its results elsewhere; it was discarded, and repeat-4 was started from a new clone.

Not checked: the sums were compared on this machine only.
