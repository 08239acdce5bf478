Metal fill in timing
====================

Sign-off extracts the routed database before fill, and its setup margin on
the signed-off run is +0.021 ns in ``func`` and ``mbist``. The fill's load
had only been estimated, on the second pass's ten worst paths, at 0.03 to
0.17 ns. This record measures it on the signed-off layout.

Method
------

``make fill-timing`` (flow/fill_shapes.py, flow/fill_extract.tcl,
flow/fill_timing.tcl and flow/fill_timing_table.py, committed in 5ec6c10)
reads the fill boxes of Metal1 to TopMetal1 from the filled GDS and draws
them into the finished database as wires of ``VSS``. The extraction then
sees each piece as grounded metal, which is the most that floating fill can
add. The extraction uses the same rules file as the finishing stage, and its
result is timed in every mode with sign-off's cell library (the flow
platform's 0.1.3), the SPEF scaled by 1.12 at the slow corner and 0.88 at the
fast one, and the 5% OCV of the mode files. The finishing stage's own
extraction without fill is timed the same way.

The run used the databases of ``build_s13``, the signed-off run (scripts of
a9514ea from the ECO on). It drew 385,736 fill boxes::

    Metal1        16912 fill boxes
    Metal2       120055 fill boxes
    Metal3        64123 fill boxes
    Metal4        84376 fill boxes
    Metal5        85507 fill boxes
    TopMetal1     14763 fill boxes

The capacitance summed over all 64,844 nets rose by 4.2%, from 933.2 to
972.3 pF.

Result
------

The report (``build/flow/fill_timing.rpt``)::

    mode   check          no fill      fill   change  largest loss endpoints
    func   setup, slow      0.021     0.009   -0.011         0.235       723
    func   hold, fast       0.023     0.029    0.006         0.020     17625
    func   hold, slow       0.111     0.150    0.040         0.058     11755
    mbist  setup, slow      0.021     0.009   -0.011         0.235       723
    mbist  hold, fast       0.023     0.029    0.006         0.020     16698
    mbist  hold, slow       0.186     0.183   -0.002         0.058     10828
    shift  setup, slow     16.060    15.778   -0.281             -         0
    shift  hold, fast       0.023     0.029    0.006         0.020     18518
    shift  hold, slow       0.111     0.150    0.040         0.058     11788

"Largest loss" is the largest drop of one endpoint's slack among the
endpoints within 1 ns of their limit in both extractions, and "endpoints"
is their number. Without fill our session reads sign-off's setup figure to
the picosecond (+0.0205 ns). Its fast hold figure (+0.023 ns) is 7 ps below
sign-off's, so only the change is taken from it.

With the fill counted as grounded, the worst setup slack in ``func`` and
``mbist`` is +0.009 ns, on the same endpoint as without fill
(``u_engine.u_control.pipe_op[1]_4__reg/D``). The next ones are butterfly
sums at +0.077 ns and more. The largest single loss, 0.235 ns, is at
``u_subtractor.u_sample_queue.g_head_register.head_q_7__reg/D``, which keeps
+0.483 ns. Hold improves at the worst endpoint of each corner and stays
positive everywhere. So setup and hold are met with the fill in, by +0.009
ns of setup and +0.029 ns of fast hold, with the fill taken at its worst.

What this does not cover
------------------------

The fill is grounded here, and in silicon it floats, so the load is
overstated. The Liberty models and sign-off's figures still exclude the
fill, and the models' port arcs were not timed with it. ``make signoff`` from
a clean checkout of 8243958, which runs ``make fill-timing`` at its end,
rebuilt the same database and printed the same table (record *Sign-off from
a clean checkout*).
