Latency after an input gap
==========================

The interface description gave one figure for a block that finds the engine
idle, about 600 cycles from its last sample to its first corrected sample.
A probe of the RTL of 17f1fd0 showed that this holds only for the first block
after start-up. A block after an input gap takes longer, because the
sequencer moves to the next block period only when a new block starts, so
the update of the block before it has waited through the gap and runs first.
The first block after start-up has no such update, since the block before
it is marked invalid.

The probe was a small bench of its own around the block (not in the
repository), built with Verilator like the testbench. It took both resets and
start-up as the testbench does, left the settings at their reset values,
offered two blocks at full rate with ``cs_ready`` high, waited for all 64
corrected samples, left both ports idle and offered one more block. Latency
counts clk edges from the edge that takes a block's last sample (both ports
took it on the same edge) to the edge that delivers its first corrected
sample. It also ran 40 blocks at full rate.

============================================  ===============  ==============
Case                                          2 butterflies    1 butterfly
============================================  ===============  ==============
First block after start-up                    603              890
Block after a gap of 6,000, 15,000, 26,000    873              1,268
Largest at full rate (40 blocks)              3,405            6,461
Block period at full rate                     1,198            1,976
============================================  ===============  ==============

The gap length does not matter past a few hundred cycles (with two
butterflies 1,052 at no gap, 886 at 200 and 873 from 300 on). The bound of
three block periods plus about 600 cycles holds for both builds (4,440 at
1,280 cycles a block, 6,530 at 1,976). The testbench's ``workload`` run in
the same copy gave ``FIGURE block_cycles 1198``, as the probe did.

The interface description (Sample streams) now gives both figures for each
build and keeps the bound. Nothing in the RTL or the bench changed. The probe
used one data pattern, the RTL only, and no ``cs_ready`` stalls.
