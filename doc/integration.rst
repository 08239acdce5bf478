Integration notes
=================

The block is one flat hard macro, ``xtc``, placed eight times on the chip, once
for each pair of read channels. This note gives what the chip integration
needs to place it, feed it and connect it. Port behaviour is in the interface
description, the floorplan and clocking in the specification.

Outline and sides
-----------------

The outline is a rectangle sized for 53% utilization at 1.3:1, counting the
13 SRAM macros and the standard cells after scan replacement. It is frozen
with the RTL: the die is 2,083.20 x 1,602.72 um and the core 2,075.52 x
1,595.16 um, with the core's lower left corner at (3.84, 3.78) um.

===========  ==============================================================
Edge         Ports
===========  ==============================================================
north        ``rd_valid``, ``rd_sample0``, ``rd_sample1``, ``rd_ready``,
             ``pt_in[127:0]``, ``clk``, ``rst_n``
south        ``cs_valid``, ``cs_sample0``, ``cs_sample1``, ``cs_ready``,
             ``pt_out[127:0]``
west         ``wr_valid``, ``wr_bits``, ``wr_ready``
east         ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
             ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
===========  ==============================================================

Signal pins sit on Metal2 (north and south) and Metal3 (east and west), except
the pass-through bus.

Pass-through bus
----------------

``pt_in[i]`` on the north edge and ``pt_out[i]`` on the south edge stand at
the same x, on Metal4, in bit order with bit 0 at the west end, centred on the
spine between the two macro columns. Each bit therefore runs straight down
through the block, and the detector block above the south edge can take the
bus in the same order without crossing bits. The pitch is four routing tracks
(1.92 um) where the spine allows it. The x of bit 0 is printed by the
floorplan stage (``pass-through pins: bit 0 at x = ...``) and is fixed with the
outline.

The bus has exactly one register stage in the block, with no reset and no
enable, so ``pt_out`` equals ``pt_in`` one ``clk`` cycle later in every state,
reset included. Each flight has a budget of 4.1 ns outside the block.

Power
-----

The block draws no TopMetal2 wiring. Its grid is Metal1 followpins and
TopMetal1 straps over the full height, with Metal5 straps across every SRAM
macro joining the macros' Metal4 supply pins to TopMetal1. Each of ``VDD`` and
``VSS`` has six TopMetal1 pins on the north edge and six on the south edge,
where the chip's TopMetal2 lands. The static drop limit is 2% per rail at
1.25 times the full-adaptation power, shared between the block and the chip
grid.

The GDS does carry TopMetal2 fill (datatype 22, 40.6% density), because the
kit's minimum global TopMetal2 density of 25% (TM2.c) holds for the block on
its own and fails at 0% without it. The fill keeps 5 um from the die edge and
from the rows of supply pins where the chip's TopMetal2 lands. The chip may
remove it where it runs its own TopMetal2 across the block, and must then
meet TM2.c at the chip level.

Clocks and resets
-----------------

``clk`` (7.52 ns) and ``ring_clk`` (100 ns) are asynchronous to each other.
Both must run while their reset is asserted, because the resets are
synchronized for assertion as well as release. ``rst_n`` must be held low for
at least 16 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles. After a core reset the writer and read-sample sources must restart at
the same sample time, since the block pairs the two streams by count.

Test
----

``test_mode`` = 1 puts the ring node on ``clk`` through the test clock mux and
holds both reset synchronizers released. Scan shift runs at 25 MHz over eight
chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` with ``scan_en``. Memory BIST
is started and read back over the register ring.

Hand-off views
--------------

The Makefile builds the hand-off views from the final database: the filled
GDS, a LEF abstract, Liberty timing models for the slow, typical and fast
corners (each written in a session of its own), the netlist, SPEF and the SDC
of each mode.
