XTC crosstalk canceller specification
=====================================

The XTC block cancels write-to-read crosstalk for two read channels of the
tape channel chip. Four writers are the aggressors and the two read channels
are the victims. Each of six aggressor-victim pairs is modelled as a 32-tap FIR
path, adapted in the frequency domain by overlap-save block LMS with 64-point
transforms and 32 new samples per block. The replica is subtracted from the
read samples and the corrected 10-bit samples go south to the detector. The
block is one flat level (top module ``xtc``) in IHP SG13G2 at 133 MHz
(7.52 ns), and the chip carries eight of them.

Ports, registers, handshakes and reset behaviour seen from outside are given
in the interface description. This document fixes the numerics, the storage
layout, the schedule, start-up and the physical plan. The Python model
(``model/xtc_model.py``) is bit-exact to the section Numerics and is the
reference for every expected output of the testbench.

Units
-----

==================  ==========================  ============================================================
Unit                Module                      Job
==================  ==========================  ============================================================
Framer              ``xtc_framer``              Port registers for writers and read samples, writer history,
                                                A1/A2 input frames, delay-line writes.
Transform engine    ``xtc_fft_engine``          Eight transform banks, two butterflies, twiddle ROM, read
                                                crossbar and the third read port.
Bin processor       ``xtc_bin_processor``       Separation, replica sum, gradients, weight update. Owns WB0,
                                                WB1, SA and SE.
Subtractor          ``xtc_subtractor``          Delay line, subtraction, output register, error frame.
Sequencer           ``xtc_sequencer``           Period of five groups, dependencies, start-up, drain, MBIST.
Register ring       ``xtc_ring``                Ring node (ring clock) and the crossing to the core.
Memory BIST         ``xtc_mbist``               March C- on all 13 macros through their BIST ports.
Pass-through        ``xtc_passthrough``         128 flops, one cycle, no reset.
==================  ==========================  ============================================================

Numerics
--------

Every value in the datapath is an integer, and ``>>>`` is the arithmetic
shift. ``rnd(v, s)`` rounds v / 2^s to the nearest integer with ties to even.
It is computed as r = (v + 2^(s-1)) >>> s, and when the s bits dropped from
v + 2^(s-1) are all zero (a tie) the LSB of r is cleared. For example
rnd(3, 1) = 2, rnd(5, 1) = 2, rnd(-6, 2) = -2 and rnd(7, 2) = 2. ``clipK``
clamps to [-2^K, 2^K - 1], and ``sat16``, ``sat32`` and ``sat10`` clamp to the
signed range of that width. Complex values are (re, im) pairs, and a rule
written for a complex value applies to each part.

Every rounding in the block is of this kind, in the butterflies, the
separation, the replica, the subtractor and the gradient. An earlier version
rounded half up, and its bias moved the weights steadily, far enough to
saturate them within about 10^6 blocks. Ties are frequent here, because many
butterfly inputs are zero (the error frame's first half, the zero tail), so
the tie rule must be implemented exactly.

Writers and frames
~~~~~~~~~~~~~~~~~~

A writer bit 1 becomes +16384 and a bit 0 becomes -16384. The frame of writer
*i* for block *n* is its last 64 samples, oldest first, so points 0..31 are the
previous block and points 32..63 the new one. After start-up the history holds
zero bits, so it reads as -16384. A1 is packed as point t = (x0[t], x1[t]) and
A2 as (x2[t], x3[t]). The writer constant is 2^14 so that a packed point has a
magnitude of at most 2^14 times the square root of two, below 32,767.

Twiddles and butterfly
~~~~~~~~~~~~~~~~~~~~~~

For k = 0..31 the ROM holds c_k = min(32767, floor(32768 cos(2 pi k/64) + 0.5))
and s_k = min(32767, floor(32768 sin(2 pi k/64) + 0.5)). No entry is near a
rounding tie, so any double-precision evaluation gives the same table. The
forward twiddle is w(k) = (c_k, -s_k) and the inverse one (c_k, s_k). Note that
w(0) is (32767, 0), not 32768.

A butterfly forms p = b w exactly and returns
``o0 = sat16(rnd(32768 a + p, 16))`` and ``o1 = sat16(rnd(32768 a - p, 16))``.
Each stage therefore computes (a + wb)/2 and (a - wb)/2 with one rounding, and
a 64-point transform scales by 1/64. The FFT equals the DFT divided by 64, and
the IFFT equals the inverse DFT sum divided by 64. With b = 0 and a odd the
result is a tie, so a = 3 gives 2 and a = 5 gives 2.

Halving bounds a point's magnitude, not its parts. Every transform input must
therefore have a magnitude of at most 32,767, which the writer constant, the
error scaling (parts at most 16,352) and the clip13 before every packing
guarantee. ``sat16`` can then only act on a rounding overshoot of one LSB.

Transform algorithms and orders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both algorithms work in place on positions 0..63.

NB (natural in, bit-reversed out)
  For stage s = 0..5 the point distance is d = 32 >> s. Every position i with
  i/d even is a butterfly top with bottom i + d and twiddle exponent
  e = bitrev_s(i / 2d) d (bit reversal over s bits, 0 in stage 0). Position
  bitrev6(k) holds bin k at the end.

BN (bit-reversed in, natural out)
  For stage s = 0..5 the point distance is d = 1 << s, and the exponent is
  e = (i mod 2d)(32/d). Position bitrev6(t) holds time point t at the start,
  and position k holds bin k at the end.

Zero tail
  In the first stage of an F transform every odd input position (time points
  32..63) is read as zero.

==========  =====  =========  ==================================  =====================================
Transform   Kind   Algorithm  Input                               Output
==========  =====  =========  ==================================  =====================================
A1, A2      FFT    NB         writer frames, natural              bins, bit-reversed
R           IFFT   NB         packed replica, natural bins        time points, bit-reversed
E           FFT    NB         packed error frame, natural         bins, bit-reversed
C1, C2, C3  IFFT   NB         packed gradients, natural bins      time points, bit-reversed
F1, F2, F3  FFT    BN         C output in place, zero tail        bins, natural
==========  =====  =========  ==================================  =====================================

Against a floating-point DFT the model's transforms are within 1.82 LSB per
part on random inputs at full magnitude. The testbench may use 3 LSB as the
bound.

Separation and packing
~~~~~~~~~~~~~~~~~~~~~~

A packed spectrum P of two real sequences u + jv is separated for k = 0..32,
with Q = P((64 - k) mod 64), as::

  U(k) = ( rnd(Pr + Qr, 1), rnd(Pi - Qi, 1) )
  V(k) = ( rnd(Pi + Qi, 1), rnd(Qr - Pr, 1) )

Two Hermitian spectra U and V, given for k = 0..32, are packed for k = 0..32
from U(k), V(k) and for k = 33..63 from conj(U(64 - k)), conj(V(64 - k)), as
P(k) = (Ur - Vi, Ui + Vr). Separation of a packing is exact when U and V are
real at bins 0 and 32, which every spectrum in the block satisfies.

Replica, subtraction and error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A1 gives X0, X1 and A2 gives X2, X3 after separation. With W16 = W >>> 16
(the upper half of the 32-bit weight), victim c gets
``Y_c(k) = clip13(rnd(sum over pairs p of victim c of W16_p(k) X_a(p)(k), 11))``,
with exact products and sum. A victim without a pair has Y = 0. R transforms
pack(Y0, Y1).

The R output at time t = 32 + m is (q0, q1). For m = 0..31 the corrected sample
of channel c is ``cs_c[m] = sat10(d_c[m] - rnd(q_c, 2))``, where d_c[m] is read
sample m of the same block. The E input has points 0..31 zero and point 32 + m
equal to (32 cs_0[m], 32 cs_1[m]). E gives E0 and E1 after separation.

Taken together, a weight W_p(k) stands for the frequency response
H(k) = W_p(k) / 2^21 of a 64-point path in read LSB per writer bit (DFT
without scaling), so one W16 count is 1/32 LSB of gain.

Replica range
~~~~~~~~~~~~~

The clip13 of the replica bins sets the range. At bin 0 a constant writer
gives X(0) = 2^14, and a clipped Y(0) = 8191 becomes 8191 / 64 = 128 at the R
output and 32 LSB after the output shift. A victim's replica under constant
writers is therefore limited to 32 LSB in total, which is a crosstalk DC gain
of 32 LSB for a single constant writer. The same holds at bin 32 for a
period-2 pattern.

A broadband replica spreads over all bins. With random bits the mean
``|X(k)|^2`` is 2^22, and a path of tap energy P (LSB^2 per writer bit) gives
a replica of sqrt(P) LSB rms and ``|Y(k)|`` of about 32 sqrt(P) on average.
The clip is reached on average at about 256 LSB rms. In the bins where one
block's ``|X(k)|`` is twice its rms (about 2% of them) it is reached at
128 LSB rms, the full scale of the read samples. A broadband replica is
therefore limited by the 8-bit read samples and the 10-bit output range, and
the clip only touches a few bins of near full-scale crosstalk. Crosstalk
beyond these limits cannot be cancelled, and the weights then grow until the
clip holds the replica.

Gradient, constraint and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``G_p(k) = clip13(rnd(conj(X_a(p)(k)) E_v(p)(k), 2))`` uses X and E of the same
block. C1, C2 and C3 transform pack(G0, G1), pack(G2, G3) and pack(G4, G5). F1
to F3 transform the C outputs in place with the zero tail, and separation
gives the constrained gradients G'. Unless freeze is set, the update is
``W_p(k) = sat32(W_p(k) + G'_p(k) 2^(31 - step))`` per part, exact.

The gradient shift of 2 puts the gradient 64 times higher above the rounding
noise of the constraint loop than the earlier shift of 8 did. With that shift
the gradient of a converged canceller was about as large as the rounding
noise, which then drove the weights. Note that the clip acts early under a
full-scale periodic pattern (see Step bound).

Pairs
~~~~~

Pair p has an aggressor a(p) in 0..3 and a victim v(p) in 0..1. The reset map
is p0 (a0, v0), p1 (a1, v0), p2 (a2, v0), p3 (a1, v1), p4 (a2, v1),
p5 (a3, v1). Any map is legal, including several pairs with the same aggressor
and victim.

One-block-late update
~~~~~~~~~~~~~~~~~~~~~

The replica of block n uses the weights after the updates of every block up to
n - 2. The update of block n - 1 lands after the replica of block n has read
the weights and before the replica of block n + 1. Three exceptions are exact:

* After start-up (core reset release or MBIST exit) the weights are zero, the
  history is zero bits, blocks are numbered from 0 and blocks -1 and -2 do not
  exist. Blocks 0 and 1 see zero weights.
* When a set of settings that differs from the applied one reaches the core,
  the update of the last started block completes with the old settings, then
  the new set applies, the pairs whose map entry changed get W = 0, and the
  next block starts. The first block after such a set therefore sees the
  updates of every earlier block.
* When an MBIST start is taken while a different set waits for its drain, the
  set is not applied before the run, and start-up fetches the ring's set
  afterwards. If the drain has already started the back half of the last
  started block, the next complete block sees that update one block early.
  Otherwise the blocks up to the run keep the one-block-late update.

A set equal to the applied one is not a change. It does not drain and the
timing of the updates stays as it was, which matters because every ring write
to 0x00..0x05 sends the full set. Every set that differs drains, even when it
only changes freeze.

The back half of block n - 1 (gradient, C, F, update) runs only together with
the front half of block n, or during a drain for a settings change or MBIST.
With no new block the sequencer waits at the period end, so the pending update
waits too and the outputs never depend on input timing. The testbench can
place a set exactly by sending it while the input is stalled between blocks.

Step bound
~~~~~~~~~~

We derive the loop gain for the worst writer pattern, all writers constant,
where everything happens at bin 0 and the numbers are exact. Let e be the
error in LSB on every sample of a block.

#. Replica gain. X(0) = 2^14 for a constant writer, so one W16 count adds
   2^14 / 2^11 = 8 to Y(0). R divides by 64 and the output shift by 4, so one
   W16 count is 1/32 LSB of replica.
#. Error frame. The points 32 e fill half of the frame, and the E
   transform gives E(0) = 32 x 32 e / 64 = 16 e.
#. Gradient. G(0) = rnd(2^14 x 16 e, 2) = 2^16 e.
#. Constraint. C divides by 64 (G / 64 on every point), the zero tail keeps 32
   of the 64 points, and F divides by 64 again, so G'(0) = 32 G / 4096 =
   G / 128 = 2^9 e. Separation leaves it unchanged, since both packed spectra
   are real at bin 0.
#. Update. The weight gains G' 2^(31 - step) = 2^(40 - step) e, which is
   2^(24 - step) e W16 counts and 2^(19 - step) e LSB of replica per pair.

The next replica therefore moves by g e, with::

  g = 2^(19 - step) x (pairs on the victim)

For any bin this generalizes to g(k) = 2^(-9 - step) times the sum over the
victim's pairs of ``|X_a(p)(k)|^2``, because the error window and the zero tail
each halve the gradient on average. Bin 0 of a constant pattern and bin 32 of
a period-2 pattern have ``|X|^2`` = 2^28, the largest possible. A period-4
pattern gives 2^27 at bin 16, and random bits give 2^22 on average, 64 times
less than the worst case.

With the one-block-late update the weight error obeys
e(n+1) = e(n) - g e(n-1). For g above 1/4 both roots have the magnitude
sqrt(g), so the loop is stable only for g < 1, half the textbook bound, and
the error changes by the factor sqrt(g) per block.

=====  ===================  ===================  ===================  ================
Step   constant, six pairs  constant, 3 pairs    period 4, six pairs  random, 3 pairs
=====  ===================  ===================  ===================  ================
20     3.0                  1.5                  1.5                  0.023
21     1.5                  0.75                 0.75                 0.012
22     0.75                 0.375                0.375                0.0059
24     0.19                 0.094                0.094                0.0015
=====  ===================  ===================  ===================  ================

**STEP_MIN = 22.** It is the smallest step with g < 1 for six pairs on one
victim and every writer constant, and the weight error then shrinks by 0.87
per block. The step register clamps writes to [22, 31], and the reset step is
24.

The default model run (``python3 model/test_model.py``, check
``test_loop_gain``) measures g through the model's own stages with six pairs
on victim 0 and every writer constant. It passes the smallest error bin,
E0(0) = 1 (1/16 LSB of error), through gradient, constraint and update 64
times and reads the replica that the weights produce at the R output. It then
runs the recurrence with that g for 400 blocks.

=====  ==========  =====================================
Step   measured g  weight error per block (recurrence)
=====  ==========  =====================================
22     0.750       x 0.866, decays
21     1.500       x 1.225, grows
20     3.000       x 1.739, grows
=====  ==========  =====================================

In the integer loop this linear range does not exist at the worst pattern.
One LSB of error gives G(0) = 2^16, eight times the clip of 8191, so every
non-zero error clips the gradient. Each block then moves the replica by at
most 2^(16 - step) LSB per pair (0.094 LSB for six pairs at step 22), and a
loop that would grow in the linear range settles into a small, bounded limit
cycle. The same limit also slows the response to a large DC crosstalk under a
constant pattern. At step 24 with three pairs, 32 LSB take about 2,700 blocks.

The long model run (``python3 model/test_model.py --long``, 5,000 blocks,
read samples uniform in [-4, 4], all four writers on one pattern) checks that
the loop stays bounded. It gives the gain of the output at the excited bin
over the input and the largest W16 during the run:

=========  ====  =============  ============  ==============  ==============
Pair map   Step  Gain constant  W16 constant  Gain period 4   W16 period 4
=========  ====  =============  ============  ==============  ==============
reset map  22    1.06           8             1.04            8
reset map  21    1.12           9             1.08            9
six on v0  22    1.05           4             1.05            5
six on v0  21    1.13           6             1.09            6
six on v1  22    1.07           4             1.04            4
six on v1  21    1.14           6             1.09            6
=========  ====  =============  ============  ==============  ==============

At step 22 the test requires a gain below 1.2 and every W16 below 256. Step 21
is run for comparison only. Its gain rises a little, and nothing runs away.

Adaptation example
~~~~~~~~~~~~~~~~~~

The model's adaptation run uses random writer bits, a synthetic 32-tap path
per pair of the reset map (exponential decay, sum of absolute taps 12 LSB) and
2 LSB rms read noise, at step 22 (``python3 model/test_model.py --adapt
3000``). The mean output power per sample is:

=============  ==========================
Blocks         Output power (LSB^2)
=============  ==========================
0..299         34.0
300..599       8.9
600..899       4.8
900..1,199     4.2
1,200..1,499   4.3
1,500..1,799   4.2
1,800..2,099   4.2
2,100..2,399   4.2
2,400..2,699   4.1
2,700..2,999   4.2
=============  ==========================

The floor is the read noise (4 LSB^2) plus the rounding of the read samples
and a small misadjustment, and it stays flat to the end of the run.

Storage
-------

Transform banks
~~~~~~~~~~~~~~~

TB0 to TB7 are 64x64 macros, and pair p is banks 2p and 2p + 1. The 64 points
of a transform are 32 words. Word w holds points 2w (bits 31:0) and 2w + 1
(bits 63:32), and a point is {im[15:0], re[15:0]}. Word w lives in bank
2p + (w4 ^ w3 ^ w2 ^ w1 ^ w0) at address {region[1:0], w[4:1]}.

A butterfly cycle reads two words that differ in exactly one bit (distances
16, 8, 4, 2 and 1), so they always lie in different banks of the pair and the
writes of the same words do too. The rule "bank = w0" puts both words in one
bank at distances 16, 8, 4 and 2. The schedule model asserts the first and
shows the second failing in the first cycle of A1.

Other macros
~~~~~~~~~~~~

=========  ==================================  =======================================================
Macro      Kit cell                            Contents
=========  ==================================  =======================================================
WB0, WB1   RM_IHPSG13_1P_256x64_c2_bm_bist     W of even bins (17) and odd bins (16) for six pairs,
                                               {im[31:0], re[31:0]}, layout inside is the bin
                                               processor's.
SA, SE     RM_IHPSG13_1P_256x64_c2_bm_bist     Aggressor spectra X0..X3 and error spectra E0, E1 of
                                               bins 0..32, split by bin parity so that each lane
                                               reads one store, and the update gains while an
                                               update runs. The layout inside is the bin
                                               processor's.
DL         RM_IHPSG13_1P_256x32_c2_bm_bist     {16'b0, rd_sample1, rd_sample0} at sample count mod 256.
=========  ==================================  =======================================================

No macro has a reset. Every word is written after start-up before it is read:
the weights by the clear, SA and SE by the block that reads them, DL by the
framer 32 samples ahead of the subtractor.

Schedule
--------

One block period is five groups of two transforms, interleaved stage by
stage. Transform X of a group uses pairs 0 (data) and 1 (scratch), transform Y
uses pairs 2 and 3, and six stages end in the data pair. par(n) is n mod 2.

=====  ==================  ==================  ====================================================
Group  X (pairs 0/1)       Y (pairs 2/3)       Aux traffic meanwhile
=====  ==================  ==================  ====================================================
G1     A1(n), region 0     A2(n), region 0     update3(n-2) reads F3(n-2); gradient(n-1) reads
                                               E(n-1) (2,3), writes C1 (0,1), C2 (2,1), C3 (0,2+par)
G2     C1(n-1), region 1   C2(n-1), region 1   replica(n) reads A1 (0,0), A2 (2,0), writes R (2,2)
G3     C3(n-1), 2+par      R(n), region 2      framer writes A(n+1) frames once replica(n) is done
G4     F1(n-1), region 1   F2(n-1), region 1   subtract(n) reads R (2,2), writes E input (2,3)
G5     F3(n-1), 2+par      E(n), region 3      update12(n-1) reads F1 (0,1), F2 (2,1)
=====  ==================  ==================  ====================================================

With two butterflies a stage reads two words a cycle and takes 16 cycles, so a
group is 192 cycles plus the pipeline latency. With one butterfly the same two
words feed it over two cycles. The butterfly pipeline (read, capture,
crossbar, two multiply stages, add and round, write) is about 10 cycles, which
hides behind the other transform's 16-cycle stage.

Butterflies have priority on the banks. The bin processor, framer and
subtractor use the free bank cycles through the engine's arbitration, at most
one aux read (the third read port, from the bank capture registers, pipelined
to channel B) and two aux writes to different free banks a cycle. Per block
the aux traffic is:

===========  =====  ======
Phase        Reads  Writes
===========  =====  ======
replica      64     32
gradient     32     96
update12     64     0
update3      32     0
subtract     32     32
framer       0      64
===========  =====  ======

The sequencer enforces these dependencies:

* G1 needs the A(n) frames.
* gradient(n-1) needs E(n-1) and update12(n-2), and G2 needs gradient(n-1).
* replica(n) needs G1 and update3(n-2), and G3 needs replica(n).
* subtract(n) and G4 need G3, and G5 needs subtract(n).
* update12(n-1) needs G4, and update3(n-1) needs G5.
* The framer's A(n+1) write needs replica(n).

The sequencer waits and never drops work.

Cycle budget
~~~~~~~~~~~~

The requirement is one block every 1,280 cycles. The schedule model
(``model/schedule.py``) walks the plan cycle by cycle with a butterfly latency
of 10 cycles, aux read latency of 6 and 6 cycles of client work before writes,
one request per client at a time, and asserts that no cycle asks a bank twice.

===========  ================  ==========================================
Butterflies  Cycles per block  Comment
===========  ================  ==========================================
2            1,065             5 x 202 plus 55 waiting for the gradient
1            1,970             misses 1,280
===========  ================  ==========================================

The model counts only bank traffic, so its 1,065 cycles is a floor. In the
RTL the bin processor's commands take longer than their bank traffic (about
247 cycles for the gradient, 99 for update3, 235 for the replica and 179 for
update12), and because each waits for the one before, G2 and G3 wait for
them. The testbench's workload run measures 1,198 cycles a block at commit
92d3ad3 (``FIGURE block_cycles``), a margin of 82 cycles (6.4%).

Engine figures
~~~~~~~~~~~~~~

None of these figures is visible at the ports, and the testbench should not
depend on them. In the RTL a butterfly read request leads to the write request
of its results 8 cycles later with two butterflies (9 with one). Each aux
client enters a two-entry queue with a registered ready, so its grant is the
request and that ready. The queue heads get free banks in fixed priority
(framer, bin processor, subtractor), and read data return at least 6 cycles
after the grant, in request order. A group's first butterfly read waits until
every write granted before the group started has reached its bank.

Start-up, drain and MBIST
-------------------------

Start-up runs after every core reset release and every MBIST exit. The
sequencer holds wr_ready and rd_ready low, clears the weights of all six pairs
(both WB banks at once, about 110 cycles), marks both blocks in flight
invalid, restarts the framer (history zero bits, sample count 0) and raises
its request for a full set. The first set that arrives while the core holds
none is applied at once, and traffic is accepted from then on.

A set that arrives while the core holds a set is compared with the applied
one. An equal set is dropped, unless a different set is already waiting. A
different set holds back the front half of the next block, the back half of
the last started block runs with the old settings, then the set is applied
and the changed pairs are cleared. When several sets arrive before the drain
ends, the last one is applied.

MBIST is started by a set that carries the MBIST start bit. The core acts on
it only when it already holds a full set, and then ignores the set's other
fields. A set with the bit that reaches the core during start-up is applied
as an ordinary set and starts nothing. The ring clears its pending start when
it loads the transfer, so a set sent again (for example on the core's start-up
request) never starts MBIST.

Entry first ends normal acceptance. From the cycle after the start is taken,
the framer accepts only on the lagging port until the accepted writer and read
counts are equal, so wr_ready and rd_ready are low from the second cycle on
unless the alignment needs an item. The framer settles once the counts are
equal, every held item has been taken as a sample time and every complete
block has been framed. Until then the engine keeps starting complete blocks
as usual, so every block that is complete at equal counts, including one that
the alignment completes, delivers its outputs. Then the pipeline drains as for
a settings change, the partial block and the skid buffers are discarded, and
MBIST starts. If both sources stop while the counts differ, MBIST waits until
the lagging port delivers. Once the start is taken, no set is applied until
MBIST ends. Start-up fetches the ring's
current set afterwards, so the last write still takes effect.

The controller runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down
r1 w0, up r0) over 256 addresses on all 13 macros in parallel through their
BIST ports. The 64-word banks get a second broadcast whose enable stays low
for addresses 64 and up. A_BIST_EN changes only in cycles without an access,
so every macro idles for a cycle on both sides of each change. The fail map is
the wrappers' sticky compare flags, which the start clears. Done follows the
last compare by 5 cycles, and the whole run takes 2,572 clock cycles
(19.3 us). MBIST ends with start-up.

After a core reset alone, the framer restarts its sample count at zero. The
formatter and the front end must restart both streams at the same sample time,
because the block cannot know their offset.

Clocks, resets and modes
------------------------

==========  ==========  =============================  ==========================
Clock       Port        Period                         Domain
==========  ==========  =============================  ==========================
clk         clk         7.52 ns (40 ns in shift)       everything but the ring
ring_clk    ring_clk    100 ns, asynchronous to clk    ring node
==========  ==========  =============================  ==========================

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on every clock. Each
reset port goes through ``xtc_reset_sync`` (two flops, assertion and release
both synchronous), so both clocks must run during reset. The minimum low time
is 16 clk cycles for rst_n and 4 ring_clk cycles for ring_rst_n. Sixteen
cycles cover the two synchronizer flops, the two-cycle SRAM pin pipeline of an
access in flight and the output register, with margin. Four ring cycles cover
the synchronizer and the node's two byte registers.

While ring_rst_n is low, rst_n must not rise until 3 ring_clk cycles after
ring_rst_n fell, so that the ring has dropped its request. The ring's reset
acts at the second ring_clk edge after ring_rst_n falls, up to 200 ns later.
Until then the node's transfer request and transfer register keep their state,
which is random at power-up, and a core that left reset earlier would capture
that transfer as its first set. The third cycle is margin.

The settings transfer is a four-phase handshake. The ring loads its transfer
register only while both request and acknowledge are low and raises the
request one ring cycle later. The core captures the data once per request and
acknowledges. The register keeps its contents until the next load, so the core
always samples settled data. A reset of either side abandons the handshake
cleanly at any length, because the acknowledge follows the synchronized
request and a new request is seen exactly once. What each side sees after a
reset of one domain is given in the interface description, section Resets and
start-up.

=======  =====================  =================================  ==================================
Mode     Clocks                 Case analysis                      Timed paths
=======  =====================  =================================  ==================================
func     clk 7.52, ring 100     test_mode 0, scan_en 0, BIST 0     functional
mbist    clk 7.52, ring 100     test_mode 0, scan_en 0, BIST 1     BIST ports of every macro
shift    clk 40 ns              test_mode 1 only                   shift and capture, with hold
=======  =====================  =================================  ==================================

In shift only test_mode is set by case analysis, and scan_en is left free.
Capture paths are therefore timed at 40 ns with hold too, including the paths
between core and ring registers, which share clk in test mode through
``xtc_clock_mux``. In func and mbist the crossings between clk and ring_clk
are asynchronous and get a datapath-only maximum delay of one core period
(7.52 ns), with no hold check.

Floorplan
---------

Outline
~~~~~~~

The macros total 826,124 um^2 (8 x 784.48 x 64.36, 4 x 784.48 x 118.78 and
1 x 416.64 x 118.78). With a standard-cell area S after scan replacement, the
core area at 53% utilization is A = (826,124 + S) / 0.53, the width is
sqrt(1.3 A) and the height sqrt(A / 1.3). The architecture estimate S = 0.65 mm^2
gives A = 2.785 mm^2, about 1,903 x 1,464 um. The first synthesis fixes S and
the outline is frozen with the RTL.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 92d3ad3. The first full pass to a filled GDS and
its sign-off run asked for no RTL change, because each of their misses lies
in the flow. A later RTL change needs a reason from a report, a review finding
or a failing test. The synthesized standard cells of that RTL, with every flop
counted as its scan twin, gave S = 928,606 um^2 (43,260 cells), and the outline
that 53% at 1.3:1 yields is fixed with it. The netlist of d292dca, whose flops
carry their RTL register names and whose state machines keep their encoding,
has S = 927,942 um^2 (43,388 cells) and fills the frozen core to 52.98%.

=====================  ==============================================
Item                   Frozen value
=====================  ==============================================
Die                    2,083.20 x 1,602.72 um, 3,338,786 um^2
Core                   2,075.52 x 1,595.16 um (1.301:1), 3,310,786 um^2
Margin, core to die    3.84 um (8 sites) east and west, 3.78 um (one row) north and south
Utilization            52.98% on the placed design before the clock tree (d292dca)
=====================  ==============================================

Synthesis now maps for delay instead of area (review finding L25), which
adds 3.1% of cell area, most of it ABC's buffers, and the placed netlist
fills the frozen core to 53.81% (trial of the seventh pass, ``place.odb``),
inside the floorplan's 53% +/- 1.

Size
~~~~

The requirements estimate about 31,000 cells as placed. The frozen RTL
synthesizes to 43,375 cells: 33,633 gates, 7,909 flops, and 1,823 buffers
that the flow removes and rebuilds on placed loads. The layout adds ties,
repair buffers, the clock tree, spares and lock-up latches, and synthesis
mapped for delay (review finding L25) adds about 7,000 gates, most of them
ABC's buffers. The planned size is therefore corrected to the count at the
global route of the present flow (``flow/cell_breakdown.tcl`` on the seventh
trial's detailed placement and global route, scripts of 5863516), which
neither pads the design nor cuts its function. The sixth pass (86b5926),
mapped for area, is given beside it. Neither has been routed in detail; the
second pass routed with 66,650 cells, 8,842 of them ties.

=====================  ==========  ============  ============  ==========================================
Kind                   Placed      Global route  Sixth pass    Notes
=====================  ==========  ============  ============  ==========================================
Gates                  40,548      40,548        33,595        synthesized; by unit below
Flops                  7,955       7,955         7,955         every one a scan flop
Tie cells              2,065       2,065         2,077         shared within 30 um, at most eight loads
Repair buffers         9,261       11,341        11,094        port, slew, fanout, timing and band buffers
Clock tree             0           2,954         2,971         entry buffers, trunk, band drivers, trees
Spare cells            568         568           592           71 groups of six, two ties each (74 on the sixth)
Lock-up latches        10          10            18            on the scan chains (their ties count above)
Antenna diodes         0           250           395           from the global route's repair
Total                  60,407      65,691        58,697
=====================  ==========  ============  ============  ==========================================

Synthesis keeps registers that hold equal values apart, so that each pairs
with its RTL register (review finding L30), which adds 51 flops. The tenth
pass (37c513b) has 65,412 cells at its global route: 40,711 gates, 8,006
flops, 2,093 ties, 10,474 repair buffers, 2,926 clock tree cells, 632 spare
cells, 38 lock-up latches and 532 diodes. The eleventh pass (017ff1e from
placement on the tenth pass's grid database) has 65,040: 40,711 gates, 8,006
flops, 2,091 ties, 10,203 repair buffers, 2,946 clock tree cells, 592 spare
cells, 38 lock-up latches and 453 diodes. Signed off after its antenna stage
and ECO (scripts of a9514ea) it has 65,127 cells: the same gates, flops, ties,
repair buffers, clock tree cells, spares and latches (the ECO only resizes),
and 540 diodes.

Gates by unit at the global route, where a gate without a unit in its name
counts with the unit of most of its neighbours: bin processor 20,989,
engine crossbar, control and bank ports 12,291, butterflies 2,202 and 2,216,
subtractor 972, framer 776, sequencer 573, ring 291, MBIST 129, pass-through
85, and 24 that no neighbour decides.

The outline was frozen with one tie cell for every tied pin, as the
floorplan then split them (8,890 ties). Sharing them removes 6,974 ties
(50,615 um^2), so the same netlist fills the frozen core to 51.45% instead of
52.98%. The utilization target is held on the placed netlist before the ties
are shared, which is the netlist the outline was derived from.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

The 784 um macros stand in two columns, the west one flush with the core edge
and the east one within one routing track of it, so that every macro's origin
lies on the 0.48 um track pitch and all thirteen see their pins in the same
place against the tracks. The kit's SRAM pins stand on an irregular pitch (an
11.24 um bit period, 0.51 to 5.61 um between neighbours), so no offset puts
more than about 15% of them on a Metal2 track, and the router reaches the rest
from a Metal3 track along the pin edge. The 118.78 um macros are not a whole
number of 0.42 um tracks high, so where they are mirrored (SA, SE and the
delay line) they stand 0.08 um above their row, which puts their pin edge on
a Metal3 track. The first synthesis (commit 92d3ad3) gives a core of 2,075.52
x 1,595.16 um, so the spine between the columns is about 506 um wide. The macro
rows take 3 x 118.78 + 4 x 64.36 = 614 um of the height, leaving 981 um for
the bands.

==================  ============  ======  =====================================================
Band                Macros        Height  Logic
==================  ============  ======  =====================================================
north band          none          40      read-sample input registers, clk entry
row 1, R0           WB0, WB1      119
channel B                         448     bin processor, weight update at the WB pin edges, ring node (east)
row 2, MX           SA, SE        119
row 3, R0           TB0, TB1      64
channel C1                        207     bank registers of TB0..TB3, butterfly 0, framer, wr_* pins (west)
row 4, MX           TB2, TB3      64
row 5, R0           TB4, TB5      64
channel C2                        207     bank registers of TB4..TB7, butterfly 1
row 6, MX           TB6, TB7      64
south band          none          80      subtractor, output registers, DL pin registers
row 7, MX           DL (west)     119     (beside DL: subtractor)
==================  ============  ======  =====================================================

Band heights are nominal; each row is snapped down to the standard-cell row
grid, which moves a band by up to 3.78 um. The south band was 60 um until
the third pass, which left five rows between the delay line and TB6. The
delay line's 61 pin registers did not fit there beside the subtractor, and
some were placed above TB6 in channel C2. Channel B was 370 um and C1 and C2
236 um each until the fourth pass. The bin processor then filled channel B to
78% at global routing while the channels C1 and C2 were under half full, and
the router's violations gathered in channel B, so the fifth pass gives it
448 um (the bin processor alone fills 64% of the band during global
placement, cell padding included). Rows 2 and 3, and rows 4 and 5,
stand back to back. The butterflies, crossbar and sequencer sit in the spine
between C1 and C2. The ring node and test ports sit at the east end of channel
B. The pass-through registers sit in the spine near mid-height so that each
flight is about 700 um.

The macro abstracts block Metal1 to Metal3 over the whole macro, and on Metal4
they leave no column free over a macro's full height, so every net between two
bands runs vertically in the spine. A net whose pins lie above and below a
macro row away from the spine must detour through it, and the global router
does not find that detour by itself: it takes the row with overflow, and the
detailed router then shorts Metal4 to the macro's supply pins (521 shorts on
the second pass). Four rules keep the floor routable:

* The units stay in the bands that the table above gives them. During global
  placement each band's two column parts form a fence for its units (channel B:
  bin processor and ring node; C1: framer, TB0 to TB3 ports, butterfly 0; C2:
  TB4 to TB7 ports, butterfly 1; south band: subtractor; north band: the read
  sample skid buffer). The placer takes a fence of two boxes by its bounding
  box, so in effect each fence spans its band's full width, spine included.
  The subtractor's fence is therefore the west part of the south band alone,
  beside its delay line. With both parts it spread into the spine under the
  pass-through pins, where the repairs then found no room.
  The spine units (the engine's crossbar, control and twiddles, the
  sequencer, MBIST and the pass-through bus) have a fence of their own, the
  spine from the south edge up to channel B, so that they stay out of
  channel B. Synthesis names only
  registers and wrapper cells, so every other cell joins the unit of most of
  its neighbours on nets of up to 12 pins. The fences end with global
  placement, so that the buffers of later repairs can go anywhere.
* Each group of a net's pins in one band of a macro column gets a buffer in
  the spine beside that band, and a driver in a column hands its loads outside
  its band to one more such buffer. The buffers stand at the driver's x where
  the driver is in the spine, else spread over the half of the spine beside
  the driver's column, so that the routes between bands do not all run in the
  gcells at the spine's edges. The flow runs this after every repair that can
  move or add cells, up to the global route's own repair.
* Every register on a macro pin is placed beside its pin before global
  placement, several rows deep in pin order, so that it holds its unit's logic
  in the channel that the pin faces. There are two exceptions. The capture
  registers of the transform banks' read data stand in a block of six rows at
  the spine end of their macro, because the crossbar in the spine reads them.
  The weight banks' write data registers are left to the placer, so that the
  weight update's 32-bit add, which ends in them, is not stretched along the
  macro's pin edge. From such a register to the macro's data input most
  of a cycle is free.
* The north band and the band above the delay line hold only their port and
  pin registers, so the height goes to channel B and channels C1 and C2.

The ring node's registers, its reset synchronizer and the ring clock mux are
moved after global placement into a block at the east end of channel B, beside
the ring pins, so that the ring clock tree stays short.

Clock tree
~~~~~~~~~~

Each clock port drives a buffer just inside its pin. From the clk entry buffer
a trunk runs down the spine to one driver for each band, placed in the spine
beside the band, which takes every clk sink of that band (registers, clock
gates, lock-up latches and the ring clock mux). The tree builder then builds
one tree below each band driver and below each clock gate and the ring clock
mux, with leaf clusters of at most 8 sinks (the kit's fanout limit holds on
clock nets too), so no clock wire crosses a macro row. The bands differ in
size, so the flow measures each band's mean register arrival and puts delay
buffers in front of the drivers of the early bands until they are within one
buffer delay of the latest. Each SRAM's clock pins get a buffer of their own at
the pin edge, fed from the trunk net of its own band whose arrival best fits
the 0.9 ns advance (section SRAM timing). In test mode the ring node's
registers take clk through the mux, whose clk input is moved to the trunk net
that lines them up with the core registers.

Scan chains pass between the core clock tree and the ring node's tree wherever
the placement order takes them. At each such step the flow puts a lock-up
latch (sg13g2_dllrq_1, open while the launching clock is low) between the two
flops, which holds the data for half a shift cycle whatever the skew between
the trees. A synchronizer's second stage always follows its first on the
chain, so that no lock-up latch loads a first stage (review finding L29).

SRAM timing
~~~~~~~~~~~

Figures from the kit's Liberty files
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``, 64x64 at
slow_1p08V_125C and fast_1p32V_m55C; 256x64 and 256x32 agree within 0.03 ns):

============================================  =================  ============
Arc                                           Slow               Fast
============================================  =================  ============
A_CLK to A_DOUT (0.11 ns clock slew, 10 fF)   5.22 ns            about 2.0 ns
A_DIN hold (sharp slews)                      1.05 ns            0.48 ns max
A_ADDR hold                                   0.85 to 1.02 ns    0.64 ns max
A_MEN setup, largest table entry              0.97 ns            0.51 ns
============================================  =================  ============

The scan flops in front of the pins have a clock-to-output of about 0.32 ns
(slow) and 0.15 ns (fast). The macro clock pins are therefore fed from the
trunk about 0.9 ns (slow) and 0.45 ns (fast) ahead of the registers around
them. With advance a, the budgets are:

* Read: 7.52 + a - 5.22 - 0.22 - 0.15 (capture setup) = 1.93 + a, so 2.8 ns at
  a = 0.9, for the wire from A_DOUT to the capture register, which has no
  logic in between.
* Pin setup: 7.52 - a - 0.97 - 0.22 - 0.45 (launch and wire) = 3.9 ns.
* Pin hold, slow: 0.32 - (1.06 - 0.9) - 0.05 = +0.11 ns. Fast:
  0.15 - (0.41 - 0.45) - 0.05 = +0.14 ns. Where the advance falls short, delay
  cells at the pin edges repair hold (about 900 pins at most).

Ports
~~~~~

Every input is registered at the boundary and every output leaves from a
register, except cs_ready, which drives the output register's load enable.
Budgets are from the mean clock arrival, with 0.22 ns uncertainty:

===============  ===========  ====================================
Interface        Port delay   Internal budget
===============  ===========  ====================================
wr_* (west)      3.0 ns       4.3 ns
rd_* (north)     3.4 ns       3.9 ns
pt_in, pt_out    4.1 ns       3.2 ns
cs_* (south)     3.8 ns       3.5 ns, also for cs_ready to enable
ring_* (east)    40 ns        59.8 ns
test ports       3.0 ns       4.3 ns in func, 40 ns period in shift
===============  ===========  ====================================

Open items
----------

Weight tail drift
~~~~~~~~~~~~~~~~~

The constraint (C, zero tail, F) makes the gradient's taps 32..63 zero only in
exact arithmetic. Rounding in the butterflies and in separation leaves a small
random term in G' at every update, and nothing pulls the weights' tail (taps
32..63 in the time domain) back, because the gradient never sees it. The same
holds for bins that a periodic writer pattern does not excite. With unbiased
rounding the term has no mean, so the tail performs a random walk and its
energy grows linearly with the number of blocks.

The tail run (``python3 model/test_model.py --tail 100000``, step 24, random
writer bits and read samples uniform over the full 8-bit range, four lanes)
gives the energy of the weights' taps per pair, in read LSB^2 per writer bit:

=========  ===========  ===========
Blocks     Tail energy  Head energy
=========  ===========  ===========
1,000      8.64e-07     0.05
3,162      2.55e-06     0.14
10,000     8.33e-06     0.30
31,623     2.41e-05     0.40
100,000    7.48e-05     0.39
=========  ===========  ===========

The tail grows about linearly (a fitted exponent of 0.97), from 8.3e-6 LSB^2
at 10^4 blocks (0.1 s) to 7.5e-5 LSB^2 at 10^5 blocks (1 s). One hour at one
block every 1,280 cycles is 3.7 x 10^8 blocks, where the fit gives 0.22 LSB^2
per pair and exactly linear growth from 10^5 blocks gives 0.28 LSB^2. The head
(taps 0..31) settles by about 3 x 10^4 blocks at 0.4 LSB^2, which is the
gradient noise of the full-scale random read samples, and does not grow.

A tail tap adds its energy as noise to its victim's output. After one hour a
victim with three pairs would therefore carry about 0.7 to 0.8 LSB^2 on top of
its noise floor of about 4 LSB^2, and the excess keeps growing linearly. The
canceller is fine for runs of minutes and degrades slowly over hours of
continuous adaptation. A core reset or an MBIST run clears every weight and
the drift with it, and a pair-map change clears the changed pairs. We have not
measured how the rate depends on the error level, because this run uses
full-scale random read samples. The risk stays open until a fix is chosen,
for example a periodic pass of W itself through the constraint.
