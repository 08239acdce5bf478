MBIST entry and status crossing
===============================

Two faults of the signed-off RTL (release 1.1, 8243958) were found by
reading the MBIST entry and the status path to the ring node against the
interface description. Both are design review rows, L40 and L41. This record
gives the causes, the fixes, the tests that show them, and the new layout
run from synthesis that the changed RTL needed.

Complete blocks dropped at MBIST entry
--------------------------------------

A taken MBIST start set ``mbist_pending`` in the sequencer, which held back
every block that had not started. The drain then looked only at the two
blocks in flight and at the framer being idle, not at the complete blocks
that the framer still held, and ``accept`` stayed high while it waited. So
the alignment's ``discard`` and the start-up's ``restart`` cleared complete
blocks. With three blocks taken before any output and TEST written after the
96th sample time, only block 0 came out::

    BENCH FAIL mbist_align: 32 of the 96 outputs of the 3 complete blocks taken came out before MBIST ended

The start now ends normal acceptance in the next cycle and aligns the ports
at once. The framer reports ``settled`` when the accepted counts are equal,
every held item has become a sample time and no complete block is left to
frame, and until then the engine keeps starting complete blocks as in normal
traffic. Only then does the pipeline drain and MBIST start, so only the
partial block is dropped (commit 000b7d8).

Done shown without the fail bit
-------------------------------

The ring node built STATUS from the synchronized ``mbist_done`` as soon as it
rose, but loaded the fail map one ring cycle later. The first read with done
therefore showed 0x01 after a failing run. The three status bits also crossed
on separate synchronizers, so running and done, which change on one core
edge, could read neither for a ring cycle. The node now shows a new status
only once the synchronizer output has been equal on two ring cycles, and
takes the fail map at that edge::

    MBIST at phase 0, polls from ring cycle 1: STATUS 01 199 ring cycles after the TEST write,
        first read with done has the wrong fail bit (fail map 1000)

is what the new ``mbist_status`` run printed on the old RTL, at all four
phases and with both planted macros.

Tests
-----

=============================================  ==================  ==============
Test                                           RTL of ebe101c      RTL of 000b7d8
=============================================  ==================  ==============
``mbist_align``, three blocks from start-up    32 of 96 outputs    pass
``mbist_align``, full rate after 3 blocks      96 of 192 outputs   pass
``mbist_align``, read lagging after 10 blocks  320 of 416 outputs  pass
``mbist_status`` (TB0, DL), 12 runs each       fails at 4 phases   pass
The other eleven bench runs                    pass                pass
=============================================  ==================  ==============

The later ``mbist_align`` cases failed on the old RTL each on its own (in a
scratch copy of the bench that skips the earlier ones). On the new RTL the
first reads with done fall 200 to 202 ring cycles after the TEST write (201
to 203 at one phase), so the phase sweep moves the crossing across three
ring cycles. The mutant draw is the same as before (27 of 30, 16 of 20,
survivors 0, 6, 11, 95, 100, 102, 110), and mutant 110 leaves every output of
all twelve runs on the same cycle as the RTL does.

Layout run
----------

``make signoff`` ran from a fresh clone of 000b7d8 with an empty build folder
(``NUM_THREADS=8``), beside the lock folder. The RTL change is small
(synthesis maps 50,449 cells against 50,521 for release 1.1), but every
stage from placement on works on a different netlist, and the run compares
with release 1.1's as follows:

================================  ======================  ======================
Stage                             Release 1.1 (8243958)   New RTL (000b7d8)
================================  ======================  ======================
synthesis to detailed placement   666 s                   837 s
clock tree, ``func`` setup        not kept                +0.008 ns
global route, cells               65,040                  65,165
global route repair, setup        -0.272 ns (TNS -1.20)   -0.439 ns (TNS -3.30)
global route overflow             0                       0
detailed route                    0 after iteration 13,   0 after 33 iterations,
                                  3,153 s                 12,246 s
================================  ======================  ======================

The router's trajectory, violations after each iteration::

    iterations  0 to 10: 38,539 20,247 18,899 4,394 2,598 2,010 1,310 1,082 907 629 315
    iterations 11 to 21: 234 220 167 127 112 112 223 49 39 39 12
    iterations 22 to 32: 12 12 12 12 12 9 9 3 3 3 0

From iteration 15 on, the last violations sat in one spot of the spine near
(1,100, 610) um, shorts on Metal2 between nets of butterfly 0 (``_14914_``,
``_29784_``, ``_15270_`` and their neighbours), the corner where the L32 tail
gathers, and each iteration ran on one or two threads. The route reached
zero in its 33rd iteration, after 12,246 s against 3,153 s for release 1.1.

The antenna stage found 74 nets over the antenna ratio on the routed wires
(release 1.1: 64), inserted 99 diodes and routed again. That route fell from
4,459 violations to 41 in three iterations, then slowly to zero, and the
stage ended with no violation and no antenna net after 5,677 s (release 1.1:
764 s). The ECO's ``func`` round found 10 setup endpoints and reported that
it could not repair them all (RSZ-0062), and its legalization then stopped
with an error after four passes (design review L42). Record *Layout of the
MBIST entry repair* continues from this run's routed database.

What was not run
----------------

The STATUS polls ran on the RTL and the synthesized netlist of 000b7d8 here;
the ECO run of the next record ran them on its final netlist.
