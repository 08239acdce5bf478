Model runs that set the rounding and the loop scales
====================================================

The first version of the reference model rounded half up everywhere, shifted
the replica output by 6 and the gradient by 8, and clamped the step at 12.
Its long runs showed two faults before any RTL had been simulated.

The weights drifted. With random data at step 16 the energy in the weights'
tail (taps 32 to 63, which the constraint should hold at zero) grew as the
square of the block count, 2.96 LSB\ :sup:`2` per pair after 10\ :sup:`4` blocks
and 291 LSB\ :sup:`2` after 10\ :sup:`5`. Half-up rounding leaves a small
bias in every constrained gradient, and nothing pulls the tail back. An
adaptation run that first settled at 11.3 LSB\ :sup:`2` of output power rose
again to 117 LSB\ :sup:`2` by block 2,900.

The replica could not reach real crosstalk. A bin's replica is clipped to
13 bits before the IFFT, and the IFFT and the output shift of 6 then divide by
64 twice, so a DC replica topped out at about 2 LSB.

We changed three things in the specification, the model and the RTL
together: every rounding goes to nearest with ties to even, the output shift
is 2 (a DC crosstalk gain up to 32 LSB per writer fits), and the gradient
shift is 2, which lifts the gradient 64 times above the rounding noise of the
constraint loop. The loop gain at the worst writer pattern is then
6 x 2\ :sup:`19 - step`, so the step clamps at 22 (gain 0.75) and resets to 24.

.. list-table::
   :header-rows: 1

   * - Run (``python3 model/test_model.py`` option)
     - Before
     - After
   * - ``--adapt 3000``, output power per sample, blocks 900 to 2,999
     - rose from 11 to 117 LSB\ :sup:`2`
     - 4.1 to 4.3 LSB\ :sup:`2` (noise floor 4.0)
   * - ``--tail 100000``, tail energy per pair at 10\ :sup:`4` blocks
     - 2.96 LSB\ :sup:`2`
     - 8.3e-6 LSB\ :sup:`2`
   * - ``--tail 100000``, growth law
     - n\ :sup:`2.00`
     - n\ :sup:`0.97`, 0.22 LSB\ :sup:`2` per pair extrapolated to one hour

The tail still grows, now as a random walk. It stays an open item (case R1 of
the design review) with these figures in the specification.
