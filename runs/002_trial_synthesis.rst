Trial synthesis with one and two butterflies
============================================

Both counts come from ``flow/synth.tcl`` (Yosys, flat, Booth multipliers,
ABC against the slow Liberty at 7.52 ns) on the full RTL, with
``BUTTERFLIES`` set to 2 (the default) and to 1 by ``read_slang -G``. The 13
SRAM macros are left out of the counts. Flops are counted before scan
replacement.

.. list-table::
   :header-rows: 1

   * - Commit
     - Butterflies
     - Standard cells
     - Flops
     - Cell area (um2)
     - Cycles a block
   * - dcf0430
     - 2
     - 44,514
     - 7,522
     - 758,690
     - 1,313
   * - dcf0430
     - 1
     - 38,885
     - not read
     - 687,358
     - about 1,970 (schedule model)
   * - 92d3ad3
     - 2
     - 43,260
     - 7,923
     - 749,283
     - 1,198
   * - 92d3ad3
     - 1
     - 38,738
     - 7,710
     - 695,571
     - about 1,970 (schedule model)

The first synthesis confirmed the plan's excess over 31,000 cells as
placed, so the three-multiplication complex product went in. The engine had
it from the start. The bin processor took it at 6ebcbf5, with radix-4 Booth
multipliers, which cut one complex multiplier from 7,419 to 4,316 cells and
the unit from about 26,000 to 20,000. Later timing work added prefix adders
and a third result slot to the bin processor, and carry-save products to the
butterflies (the engine fell from 22,848 to 18,834 cells), so the two-butterfly
count ends slightly below the first one.

One butterfly saves about 4,500 cells but needs about 1,970 cycles a block
against the limit of 1,280, so two is the value used. The count stays well
above the plan's 31,000. About 7,900 of the cells are flops, which take half
of the cell area, and placement adds about 8,600 tie cells, because the kit
has no flop without reset and every data flop's reset pin is tied high.
