Sign-off from a clean checkout
==============================

The signed-off run (record *ECO in sign-off's views*) started from the
eleventh pass's databases up to the antenna stage and ran the ECO and
everything after it with later scripts. So it did not show that the
committed scripts rebuild the block. This record runs ``make signoff`` from
a fresh clone, with an empty build folder, twice.

Runs
----

Both runs cloned the repository beside the lock folder of the
specification's limits, so sign-off's ``lock`` check ran, and both used
``NUM_THREADS=8``. They overlapped for about two hours on the 15 cores.

=========  ========  =======================================================
Run        Commit    What the commit adds to the flow
=========  ========  =======================================================
first      de9b175   the scripts of the signed-off run (a9514ea)
second     8243958   shift-mode Liberty models, the model-arcs check over
                     both modes, and ``make fill-timing`` inside
                     ``make signoff``
=========  ========  =======================================================

Stage times of the second run, in seconds (``build/flow/stage_times.txt``):

==================================  =====
Stage                               Time
==================================  =====
synthesis to detailed placement       666
clock tree and mode hold repair       213
global route and reroute              289
detailed route                       3153
antenna stage                         764
ECO, three rounds with extraction    1058
finishing and GDS                     140
hand-off views                        129
==================================  =====

The flow took 107 minutes and the first run's 102. Sign-off, the own checks,
their faults and the fill timing added about 45 minutes.

Results
-------

The detailed router followed the signed-off run's trajectory violation for
violation (36,895 after the first iteration, 0 after iteration 13). The
stage reports of placement, clock tree, global route, every ECO round and
the finishing stage equal the signed-off run's line for line, and the final
DEF of both clean runs is byte for byte the signed-off run's. The GDS
differs only in its header's date. The ``func`` models, abstract, pin table
and port clock table equal those of the signed-off run byte for byte, and the
shift models of the second run equal those built for a98dc13 on the signed-off
database.

Sign-off's last lines::

    first:   SIGNOFF PASS xtc: 32 passed; not applicable: frozen, levels
    second:  SIGNOFF PASS xtc: 32 passed; not applicable: frozen, levels

The lock check passed in both (2 of 2), and so did the record check against
``runs/signoff.csv`` (16 of 16). The second run's ``rebuilt`` check compared 7
views (the abstract and six models) where the first compared 4. In both runs
every own check passed (7 of 7) and failed on its planted fault, the abstract
and the model arcs passed, and ``make signoff`` named no failed part and
no make error.

================================  =================  =================
Figure                            Signed-off run     Clean runs
================================  =================  =================
setup, slow, func                 +0.0205 ns         +0.0205 ns
hold (sign-off's figure)          +0.0296 ns         +0.0296 ns
cells as placed                   65,127             65,127
wire length                       5,051,149 um       5,051,149 um
power at the workload             81.65 mW           81.65 mW
IR drop                           1.202%             1.202%
router violations, DRC            0, 0               0, 0
================================  =================  =================

Release run
-----------

``signoff run signoff/xtc.toml -j 14 --release`` then ran on the second
run's build (release 1.1)::

    SIGNOFF PASS xtc: 32 passed; not applicable: frozen, levels

Its DRC ran 590 of the deck's rules, since the kit's extra rules are left
out of a release of over 10,000 cells, where ``make signoff`` ran all 862
with density. Both found no fault.

What was not run
----------------

The ECO's error branch after four legalizations never ran in these runs, as
in the signed-off run. The fill timing has no pass or fail of its own; its
figures are in record *Metal fill in timing*.
