Setup after placement: from -2.87 ns to met
==========================================

Every run is ``make detail_place`` (global placement at density 0.60, then
port buffers, ``repair_design``, legalization and ``repair_timing -setup``)
with the ``func`` constraints, slow corner, 5% derates, 0.22 ns of
uncertainty, ideal clocks and placement parasitics. The target for this
stage was a WNS no worse than -0.38 ns, 5% of the period.

First placement (6ebcbf5)
-------------------------

The first run missed by 2.87 ns with 1,486 failing endpoints. Sorted by
endpoint, three groups stood out::

    -2.87  52  u_binproc.g_lane[*].u_lane.acc_re_*_reg/D
    -2.80  62  u_binproc.u_wb0.mem_din_*_reg/D
    -2.25   4  u_engine.g_two_units.u_butterfly0.k3_low_*_reg/D
    -1.05      u_engine.u_control.y_q_5__reg -> u_subtractor.zero_count_4__reg

The lane accumulator was a 36-bit ripple add behind a 4:1 entry select, the
weight update a ripple add behind the step shift, and the butterfly's first
stage a twiddle register driving seven levels of buffers into ripple partial
products. The fourth path was the bank client grant, which went from a
client's request register through the engine's arbiter and back into the
client in one cycle, across the floor.

Fixes
-----

* Bin processor (0182bf5): Kogge-Stone adders for the accumulators, the
  multiplier's final add and the weight update, and the accumulator entry
  selected a cycle early.
* Engine (cf0d3c0): a two-entry queue with a registered ready on each client
  port, so the grant is local to the engine.
* Butterfly (92d3ad3): Booth-coded partial products reduced to carry-save
  pairs in the first stage, finished by prefix adders in the second.

At cf0d3c0 the worst path was again a lane accumulator, at -0.46 ns, but 4 ns
of it was a chain of about 38 single-fanout buffers that ``repair_timing``
had inserted. A repair without buffering (``-skip_buffering``) did worse,
-0.93 ns, so the flow keeps buffering and the fix had to come from the RTL.

Result
------

.. list-table::
   :header-rows: 1

   * - Commit
     - func WNS (ns)
     - func TNS (ns)
     - mbist WNS (ns)
     - shift WNS (ns)
     - Cells
     - Utilization after repair
   * - 6ebcbf5
     - -2.873
     - -1,590
     - not run
     - not run
     - 55,480
     - 53.84%
   * - cf0d3c0
     - -0.464
     - -20.3
     - -0.464
     - +18.12
     - 60,752
     - 54.28%
   * - 92d3ad3
     - +0.051
     - 0
     - +0.051
     - +18.60
     - 56,454
     - 54.12%

Hold at the fast corner reads -0.297 ns with ideal clocks. It is not repaired
here, because the SRAM clock advance and the tree change it; that belongs to
the clock-tree stage. Utilization is 53.00% at global placement (the scanned
netlist alone), and repair adds about a point.
