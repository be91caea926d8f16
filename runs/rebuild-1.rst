rebuild-1: release 1.4 rebuilt from its own commit
==================================================

Release 1.5's footprint is checked against release 1.4's routed database, which ``make start`` builds
from 6a679d6. To show that release 1.4 still rebuilds as its section of the release history says, a
clean clone was checked out at 6a679d6 and run in an empty environment (``env -i`` with PATH, PYTHON_EXE
and a fresh HOME), from 2026-12-27 07:40:57 to 09:40:06 UTC (2 hours), status 0::

    git checkout 6a679d6
    git show main:runs/release-1.4.sha256 > /tmp/release-1.4.sha256
    make start NUM_CORES=8
    make check-release NUM_CORES=8 SUMS=/tmp/release-1.4.sha256

``make start`` cloned c5d07d4 into ``build/release-1.3``, built release 1.3 there with its own flow and
checked its ten views against ``runs/release-1.3.sha256``; the ECO stage and ``make check-release``
checked them again (30 lines OK in all). The ECO of release 1.4 then ran on that database, and its ten
views matched ``runs/release-1.4.sha256``::

    rhc.gds: OK
    rhc.lef: OK
    rhc_slow.lib: OK
    rhc_fast.lib: OK
    rhc.v: OK
    rhc_slow.spef: OK
    rhc_fast.spef: OK
    rhc_func.sdc: OK
    rhc_shift.sdc: OK
    rhc_pins.csv: OK

The run shared the machine with route-10 and route-11 for most of its time. An earlier attempt at 07:29
stopped when the disk filled; the disk was cleared and the run started again from a new clone.

Not run: releases 1.2, 1.1 and 1.0 were not rebuilt this time.
