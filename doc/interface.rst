XTC interface
=============

This describes what is seen at the ports and registers of ``xtc``: the
signals, the handshakes, the register ring, resets, and the outcome wherever
two requests can meet on one resource. The numerics behind the corrected
samples are in the specification, section Numerics.

Ports
-----

All core-side ports are synchronous to clk, and every input is registered at
the boundary with no logic in front (cs_ready aside). Every output comes
straight from a register.

================  ====  =====  ========  ==============================================================
Port              Dir   Width  Clock     Description
================  ====  =====  ========  ==============================================================
clk               in    1                core clock, 7.52 ns
rst_n             in    1      async     core reset, active low, at least 16 clk cycles. While
                                         ring_rst_n is low, it must not rise until 3 ring_clk
                                         cycles after ring_rst_n fell
ring_clk          in    1                ring clock, 100 ns, asynchronous to clk
ring_rst_n        in    1      async     ring reset, active low, at least 4 ring_clk cycles
wr_valid          in    1      clk       writer word offered
wr_bits           in    4      clk       bit i is writer i (1 = +, 0 = -)
wr_ready          out   1      clk       registered ready
rd_valid          in    1      clk       read samples offered
rd_sample0        in    8      clk       channel 0, signed
rd_sample1        in    8      clk       channel 1, signed
rd_ready          out   1      clk       registered ready
cs_valid          out   1      clk       corrected samples valid
cs_sample0        out   10     clk       channel 0, signed
cs_sample1        out   10     clk       channel 1, signed
cs_ready          in    1      clk       detector ready, drives the output load enable directly
pt_in             in    128    clk       pass-through bus in (north)
pt_out            out   128    clk       pt_in one cycle later, no reset (south)
ring_in_valid     in    1      ring_clk  ring byte valid
ring_in_data      in    8      ring_clk  ring byte
ring_out_valid    out   1      ring_clk  registered
ring_out_data     out   8      ring_clk  registered
test_mode         in    1      static    1 in scan
scan_en           in    1      clk       scan shift enable
scan_in           in    8      clk       scan chain inputs
scan_out          out   8      clk       scan chain outputs (low in RTL)
================  ====  =====  ========  ==============================================================

pt_in[i] and pt_out[i] are placed at the same x position, in bit order, so
each bit runs straight from the north edge to the south edge.

Sample streams
--------------

A transfer happens on every rising clk edge where valid and ready are both
high. wr_ready and rd_ready are registered, and each inbound port keeps a
two-entry skid buffer, so a source may see ready fall one cycle after it
offered a word and the word is still taken. The framer pairs the two streams
by count: the k-th writer word and the k-th read sample belong to the same
sample time. A sample time is complete when both are present, and the two
ports may otherwise run ahead of each other by the skid-buffer depth and the
spare history space.

Corrected samples leave in the order of the read samples, 32 per block, both
channels together, sample m of block n being the correction of read sample m
of block n. The first corrected sample of block n appears after the whole
block has been taken, because the replica needs the block's writer bits.
With cs_ready held high, a new sample appears at most every second cycle,
and at least one idle cycle follows the last sample of a block. The testbench
must not assume a fixed rate. A new output is loaded when cs_ready is high or
cs_valid is low. A stall of any
length neither loses nor repeats a sample, and the block simply waits.

With the inputs offered on every cycle and cs_ready high, one block of 32
sample times passes every 1,280 cycles or less (1,198 measured by the
testbench's workload run), and the ports take about three blocks ahead of the
outputs. A block that finds the engine idle gives its first corrected sample
about 600 cycles after its last sample is taken when it is the first block
after start-up. After an input gap it takes about 870 cycles, because the
update of the block before it runs first (about 890 and 1,270 cycles with one
butterfly). With cs_ready high and no settings change or MBIST start, at most
three earlier blocks are ahead of a block (one running, one framed and one
complete), so its first corrected sample comes at most three block periods
plus about 600 cycles after its last sample. That is about 4,440 cycles at
1,280 cycles a block, and about 6,530 cycles with one butterfly, whose blocks
take 1,976 cycles. With no new block the core does not run ahead. The update
of the last block waits until the next block arrives, so the outputs do not
depend on gaps in the input.

Register ring
-------------

The ring node runs on ring_clk. A packet is three bytes on consecutive cycles
with ring_in_valid high: byte 0 = {type[1:0], hop[5:0]}, byte 1 = address,
byte 2 = data. A cycle with ring_in_valid low resets the byte count, and the
next valid byte starts a new packet. The byte after a data byte starts a new
packet, so packets may follow without a gap.

======  ========  ==============================================================
Type    Name      Action
======  ========  ==============================================================
01      write     hop 0: write, respond. hop > 0: forward with hop - 1
10      read      hop 0: respond with the value. hop > 0: forward with hop - 1
11      response  forward unchanged
00      other     forward unchanged
======  ========  ==============================================================

Every byte leaves on ring_out two ring_clk cycles after it entered, so the
node keeps byte order and gaps and never holds a byte back. A hop-0 command
becomes its response in place: the header leaves as 0xC0, the address passes
through and the data byte is replaced by the response value. A read's data
byte is ignored. A write's response is what a read returns straight after
the write, so a STEP write answers the clamped value, a TEST write answers 0,
and a write to a read-only or unused address answers that address's current
read value. A packet cut short by a gap is not executed. The bytes of it that
arrived still leave (a hop-0 header already as 0xC0), and the testbench must
not count them as a response.

Examples (hex bytes):

============================  ========================  ==================================
Packet in                     Out of this node          Note
============================  ========================  ==================================
41 00 1A                      40 00 1A                  forwarded, hop 1 becomes 0
40 00 1A                      C0 00 1A                  STEP = 26
40 00 03                      C0 00 16                  clamped to STEP_MIN = 22
40 00 FF                      C0 00 1F                  bits 7:5 ignored, STEP = 31
40 01 01                      C0 01 01                  freeze on
40 05 01                      C0 05 00                  MBIST start, TEST reads 0
80 06 xx                      C0 06 value of STATUS     data byte of a read is ignored
40 06 55                      C0 06 value of STATUS     read-only, write ignored
40 10 55                      C0 10 00                  unknown address, write ignored
C0 00 1A                      C0 00 1A                  response from upstream
============================  ========================  ==================================

Registers
~~~~~~~~~

=======  ===========  ======  ===================================================  ==========
Address  Name         Access  Fields                                               Reset
=======  ===========  ======  ===================================================  ==========
0x00     STEP         rw      [4:0] step, clamped to [22, 31], [7:5] ignored       0x18
0x01     CONTROL      rw      [0] freeze                                           0x00
0x02     PAIRMAP0     rw      [2:0] pair 0, [5:3] pair 1 ({victim, aggressor})     0x08
0x03     PAIRMAP1     rw      [2:0] pair 2, [5:3] pair 3                           0x2A
0x04     PAIRMAP2     rw      [2:0] pair 4, [5:3] pair 5                           0x3E
0x05     TEST         w       [0] mbist_start, a command, reads 0                  0x00
0x06     STATUS       r       [0] mbist_done, [1] any mbist fail,                  0x00
                              [2] mbist_running, [3] core active
0x07     MBIST_FAIL0  r       [7:0] TB0..TB7                                       0x00
0x08     MBIST_FAIL1  r       [0] WB0, [1] WB1, [2] SA, [3] SE, [4] DL             0x00
other                 r       reads 0, writes ignored, response still sent
=======  ===========  ======  ===================================================  ==========

Unused bits read as zero and ignore writes. STATUS follows the core through
two-flop synchronizers, and the ring node shows a new value only once it has
seen it on two ring cycles in a row. STATUS and the fail map therefore always
show a combination that the core has shown, and bits that change together in
the core change in the same read.

===================  ==============================================================
Bit                  Meaning
===================  ==============================================================
core active          The core accepts inputs normally (a set is held, no start-up,
                     no MBIST start taken). It reads 0 from the core's clk edge
                     after an MBIST start is taken until start-up ends.
mbist_running        From the moment the core takes the MBIST start, through the
                     alignment, the drain and the run, until start-up begins.
mbist_done           A level, set when a run ends and held until the core takes
                     the next MBIST start.
any mbist fail       OR of the fail map below.
===================  ==============================================================

The fail registers hold the ring's copy of the wrappers' sticky flags. The core
shows the map only while mbist_done is set and 0 otherwise, and the ring takes
it with every new STATUS value. So the first read that shows mbist_done also
shows the fail bit of that run.

Settings transfer
~~~~~~~~~~~~~~~~~

The ring sends the full set (step, freeze, pair map, mbist_start) to the core
by a four-phase request and acknowledge through two-flop synchronizers. The
ring loads its transfer register only while request and acknowledge are both
low, and raises the request one ring cycle later. A transfer is loaded after
the ring's own reset release, after every write to 0x00..0x05, and whenever
the core's synchronized request is high and no transfer is in flight. A write
during a transfer loads a new full transfer after the current one completes,
carrying the register values at that time, so the core always ends up with
the last written set.

The core captures a written set at most 3 ring_clk cycles plus 3 clk cycles
after the ring_clk edge that takes the write's data byte, or at most 10
ring_clk cycles plus 3 clk cycles (about 1.02 us with the ring clock at
10 MHz) when a transfer is in flight, since that transfer must complete its
handshake first.

mbist_start is 1 only in the transfer loaded after a TEST write with bit 0
set. The ring clears its pending start when it loads that transfer, so the
next transfer carries 0, and the core samples the bit once.

The core compares every set it receives with the applied one. An equal set
changes nothing and does not drain. A different set is applied with the
pipeline drained (see the specification, section One-block-late update). A set
with mbist_start set starts MBIST only when the core already holds a full set,
and its other fields are then ignored. Sets that are not yet applied when the
start is taken are not applied. Start-up after MBIST fetches the ring's
current set, so the last write still takes effect.

MBIST
-----

MBIST is started by writing 0x01 to TEST. Normal acceptance ends two clk
cycles after the core takes the start: wr_ready and rd_ready are low from then
on, except that the lagging port accepts until the accepted writer and read
counts are equal. Every block that is complete at equal counts, including one
that the alignment completes, then delivers its 32 corrected samples on each
channel, and only the samples after the last complete block (the partial
block) are dropped. If both sources stop while the counts differ, MBIST waits,
with mbist_running high, until the lagging port delivers. The run
takes 2,572 clk cycles (19.3 us) and ends with start-up, after which the core
accepts traffic again with zero weights and blocks numbered from 0. The
samples of the discarded partial block give no output, and the next sample
time accepted after MBIST starts block 0.

Where requests meet
-------------------

================================  ===============================================================
Resource or event                 Outcome
================================  ===============================================================
Transform bank, butterfly and     Butterflies always win. Aux requests take free bank cycles,
aux client in one cycle           at most one read and two writes a cycle, in fixed priority
                                  (framer, bin processor, subtractor). No port-visible result
                                  depends on the order, and a request waits until granted.
Two aux writes to one bank        Never granted in one cycle, one waits.
Weight read and weight update     Sequenced by the bin processor, never concurrent. Replica
                                  reads of block n finish before the update of block n-1.
Delay line, framer and            The framer's write wins, and the subtractor's read waits a
subtractor                        cycle. The framer runs 32 samples ahead, so no read sees a
                                  stale word.
MBIST and traffic                 Acceptance stops and the streams are aligned first. Every
                                  complete block is delivered, the partial block is discarded,
                                  and MBIST starts with the pipeline drained.
Ring write and transfer in        The write updates the register at once and causes a new full
flight                            transfer after the current one. The last write wins.
Set equal to the applied one      Nothing happens, no drain. If a different set is waiting for
                                  its drain, the equal set replaces it and the drain still runs.
Different set and blocks in       Drain: blocks started use the old set, the next block the new
flight                            one. Several sets before the drain ends: the last one applies.
MBIST start and other sets        The start wins. Other sets up to the end of MBIST are not
                                  applied, and start-up then fetches the ring's current set.
MBIST start and a set waiting     The set is not applied before the run, and start-up fetches
for its drain                     the ring's set afterwards. If the drain has already started
                                  the back half of the last started block, the next complete
                                  block sees that update one block early.
Output stall                      Nothing lost or repeated.
Two resets                        Each domain recovers on its own, see below.
================================  ===============================================================

Resets and start-up
-------------------

Each reset is synchronized to its own clock for assertion and release, so the
clocks must run during reset. rst_n must stay low for at least 16 clk cycles
and ring_rst_n for at least 4 ring_clk cycles. While ring_rst_n is low, rst_n
must not rise until 3 ring_clk cycles after ring_rst_n fell, so that the ring
has dropped its request (the specification, section Clocks, resets and modes,
gives the reason). The pass-through has no reset, so pt_out equals pt_in one
cycle later on every cycle, in reset too.

rst_n acts at the second clk edge after it falls. Transfers at those two edges
are lost with the blocks in flight. While the core is in reset or in start-up,
wr_ready, rd_ready and cs_valid are low. Start-up (after core reset release
and after MBIST) zeroes the weights, clears the history, numbers blocks from
0, requests a set from the ring and accepts traffic once a set is held. It
takes about 150 cycles plus the transfer, which is at most about 1 us with the
ring clock at 10 MHz.

While the ring is in reset, ring_out_valid is low and ring input is ignored.
Ring input is taken from the third ring_clk edge after ring_rst_n rises.
ring_clk may stop while ring_rst_n is high. The core runs on with the set it
holds, and a start-up waits for the clock to fetch a set.

=================  ==============================================  ===========================================
Reset              Core side                                       Ring side
=================  ==============================================  ===========================================
rst_n alone        Blocks in flight lost, weights zeroed, the set  Registers are kept. STATUS and the fail
                   fetched again. A transfer in flight is          map read 0 until start-up ends, because
                   captured again after release or replaced by     the core shows no MBIST result after its
                   the one that the core's request causes, so the  reset. A pending or sent MBIST start is
                   core ends with the ring's set. An MBIST start   not carried out.
                   in flight arrives without a held set and is
                   ignored. Formatter and front end must restart
                   both streams at the same sample time.
ring_rst_n alone   Traffic continues with the held set. After      Bytes in flight on ring_out are lost and a
                   release the reset-value set (step 24, freeze    packet in progress is dropped. Registers
                   0, reset map) arrives as an ordinary set:       return to reset values, a pending MBIST
                   drain, apply, changed pairs cleared, or         start is lost and the fail map clears. The
                   nothing if it equals the applied set. If the    set is sent after release, and the fail
                   core had already captured the interrupted       map is captured again if the core still
                   transfer, it applies that set first.            shows mbist_done.
both               Full start-up with the reset values.            Reset values.
=================  ==============================================  ===========================================

A reset of one side during a transfer is safe at any length, because the
acknowledge follows the synchronized request and a new request is seen exactly
once.
