Solver
======

The solver turns the nine window totals into the nine coefficients of the next
set. It computes gain, then phase, then skew, looks up the fractional-delay
taps for half the skew and scales the Q taps. One divider, one square root and
one multiplier are shared by all steps. Every step is exact integer
arithmetic, so ``model/solver.py`` and ``rtl/iqc_solver.sv`` agree bit for bit.
A solve that updates skew raises ``done`` 137 cycles after ``start``, against
the 180 allowed.

Imbalance model and correction
------------------------------

We write the ideal signal as a proper complex baseband signal ``i + jq`` at a
carrier offset of ``w0`` radians a sample. Its tributaries have power ``P``
each and the normalised autocorrelation ``r(u)``, real and even. The receiver
samples I half a skew early and Q half a skew late, and gives Q a gain ``g``
and a phase error ``phi``:

.. code-block:: text

   I[n] = i(n - tau/2)
   Q[n] = g (cos(phi) q + sin(phi) i)(n + tau/2)

A positive ``tau`` means that Q is sampled later than I. The I filter delays
its tributary by ``1.5 - tau/2`` samples and the Q filter by ``1.5 + tau/2``,
which brings both to the instant ``n - 1.5``. The Q output then removes the
leaked I part and the gain:

.. code-block:: text

   Q_corrected = a Q_filtered + cX I_filtered
   a  = 1 / (g cos(phi))
   cX = -tan(phi)

``cX`` multiplies the I filter's unrounded output, so the leaked part is taken
at the instant that the skew correction aligns Q to. The I taps are the table
row for a delay of ``-tau/2`` and the Q taps are ``a`` times the row for
``+tau/2``.

Gain and phase
--------------

With ``T0 = sum I^2``, ``T1 = sum Q^2`` and ``X(m) = sum I[n] Q[n+m]`` over the
``N = 2048 L`` samples of a window, the expected totals are ``T0 = N P``,
``T1 = N g^2 P`` and ``X(0) = N g P sin(phi)`` for small skew. Hence
``g = sqrt(T1/T0)`` and ``sin(phi) = rho = X(0) / sqrt(T0 T1)``. Both
coefficients need only one square root:

.. code-block:: text

   D  = T0 T1 - X(0)^2          (T0 T1 (1 - rho^2))
   a  = T0 / sqrt(D)
   cX = -X(0) / sqrt(D)

``D`` is never negative for totals taken from one stream, because ``T0``,
``T1`` and ``X(0)`` sum over the same samples. It is exactly zero for a DC
input. The gain word is computed on its own path for the GAIN register and
does not enter the coefficients.

Skew estimator
--------------

For the model above, the expected lag totals are

.. code-block:: text

   X(m) = N g P r(m + tau) sin(phi + w0 (m + tau))

At zero phase error and zero carrier offset every ``X(m)`` is zero, so skew is
not observable at all. A carrier offset alone gives an odd cross-correlation
``g P r(u) sin(w0 u)``, and a phase error alone an even one, ``g P sin(phi) r(u)``.
A skew shifts both by ``tau``. To first order in ``tau`` and ``w0`` the lags
split into four terms:

.. code-block:: text

   X(m) = a0 r(m) + tau b0 (r(m) + m r'(m)) + b0 m r(m) + tau a0 r'(m)
   a0 = N g P sin(phi),   b0 = N g P cos(phi) w0

The first two terms are even in ``m`` and the last two odd. The carrier offset
appears in the odd part as ``b0 m r(m)``, which has a different shape from the
skew term ``tau a0 r'(m)``. A least-squares fit of the four shapes over lags
-3 to +3 therefore separates them, and the skew estimate

.. code-block:: text

   tau = (p a + q b) / (a^2 + b^2)

is the least-squares ratio of the fitted skew terms ``p`` (which estimates
``tau a0``) and ``q`` (``tau b0``) to the fitted ``a`` and ``b``. For a signal
of the assumed spectrum the carrier term no longer biases the skew, and a
carrier offset alone still shows the skew through the even part. What is
observable is the pair ``(a0, b0)``, and the estimate's noise falls with
``a^2 + b^2``. The lag-0 phase absorbs ``w0 tau`` at this order, which is the
phase error seen at the carrier.

The fit needs the shape ``r``. We take a flat spectrum over 0.8 of the sample
rate, ``r(u) = sinc(0.8 u)``, and keep the pseudo-inverse's rows as integer
weights scaled by 2^7. ``model/skew_table.py`` derives them and writes them
into ``rtl/iqc_skew_table_pkg.sv`` next to the taps. The even fits weigh lag 0
and the sums ``X(k) + X(-k)``, and the odd fits weigh the differences
``X(k) - X(-k)``:

=================  ======  ======  ======  ======
fit                lag 0   pair 1  pair 2  pair 3
=================  ======  ======  ======  ======
a (phase)            92      48     -30       7
q (skew, carrier)    28     -49      21      13
b (carrier)           0     -13     -78      99
p (skew, phase)       0     -61      -7      30
=================  ======  ======  ======  ======

A signal whose spectrum differs from the nominal one biases the skew (see the
error table below). From release 1.1 a second set, derived in the same way for a
flat spectrum over 0.6 of the sample rate, ``r(u) = sinc(0.6 u)``, is selected by
CTRL[2] (``narrow_fit``, sampled at the block end that closes the window):

=================  ======  ======  ======  ======
0.6 set            lag 0   pair 1  pair 2  pair 3
=================  ======  ======  ======  ======
a (phase)            72      51       1     -24
q (skew, carrier)    19     -21     -27      32
b (carrier)           0      30    -114     -42
p (skew, phase)       0     -46     -78       3
=================  ======  ======  ======  ======

Both sets fit 8-bit signed words, so the fit sums keep their widths. The solver
multiplies the lag sums by the selected set and nothing else changes.

Significance threshold
----------------------

Without phase error or carrier offset the fitted ``a`` and ``b`` are noise, and
so is the skew. For independent I and Q the variance of one lag total is
``T0 T1 / N``. With the nominal weights, ``a`` and ``b`` have a noise variance of
0.92 and 1.96 times that, 2.9 together. We update skew only when

.. code-block:: text

   a^2 + b^2 > 32 T0 T1 / N,   N = 2048 L

which a noise-only window exceeds with a probability of 7.5e-5 (the ``b``
term dominates and needs a 4-sigma excursion). With the 0.6 set the noise
variances of ``a`` and ``b`` are 0.70 and 1.91, and the same threshold gives a
probability of 5.5e-5. The threshold is a power of two in hardware, and the next
ones, 16 and 64, give 5e-3 and 1e-8, so the 0.6 set keeps the threshold of 32. The smallest phase error
that passes is ``sin(phi) > sqrt(32 / N)``, 7.2 degrees with one block and
0.63 degrees with 128. The smallest carrier offset that passes is the same
figure in radians a sample. The threshold uses the window's own ``L``. Slices
send only full windows, so with ``L`` above 1 the first window that the solver
sees already holds ``2048 L`` samples.

When the test fails, the last skew index stands, flag bit 5 is raised, and gain
and phase still update with the old skew row.

Skew table
----------

Each row holds the four cubic Lagrange taps for a delay of ``1.5 + d`` samples
with ``d = k/64`` and ``k`` from -16 to +16, so half the skew covers plus or
minus 0.25 sample and the skew plus or minus 0.5 sample. Every row is centred
1.5 samples back, so all rows have the same group delay. The taps are rounded
to Q2.10, and where rounding leaves the sum one step off 1.0, the tap with the
largest rounding error is moved. Row 0 is ``{-64, 576, 576, -64}``, the reset
set's taps. Row ``-k`` is row ``k`` reversed.

The I taps are row ``-k`` and the Q taps are ``a`` times row ``k``, where
``k = round(32 tau)`` is the half-skew index.

Fixed-point steps
-----------------

All words are integers. Divisions and square roots give the floor. ``>>`` is
an arithmetic shift. The totals are 32-bit signed.

========================  ==============================================  ==============
step                      value                                           width
========================  ==============================================  ==============
gain ratio                ``floor(T1 2^24 / T0)``, saturated at 2^28-1    28 quotient bits
GAIN word                 ``isqrt(ratio)``, Q2.12                         16 bits
power product             ``T0 T1``                                       62 bits
determinant               ``D = T0 T1 - X(0)^2``                          64 bits signed
root shift                ``h = max(0, (bitlen(D) - 31) >> 1)``           4 bits
root                      ``s = isqrt(D >> 2h)``                          16 bits
scale                     ``floor((T0 2^14 >> h) / s)``, Q2.14            16 quotient bits
tangent                   ``floor((abs(X(0)) 2^14 >> h) / s)``, Q2.14     16 quotient bits
PHASE word                tangent with the sign of ``X(0)``               17 bits signed
cross                     ``-sign(X(0)) ((tangent + 8) >> 4)``            12 bits
moment shift              ``m = max(0, bitlen(max(T0, T1)) - 15)``        5 bits
normalised lags           ``X(j) >> m``, clamped to 16 bits               16 bits signed
fit sums                  weights times lag sums, ``>> 7``                19 bits signed
numerator                 ``p a + q b``                                   38 bits signed
denominator               ``a^2 + b^2``                                   38 bits
noise reference           ``T0 T1 >> 2m``                                 62 bits
significance              ``(a^2 + b^2) L 2^6 > T0 T1 >> 2m``             compare
skew quotient             ``floor(abs(num) 2^6 / den)``                   7 quotient bits
SKEW word                 ``(quotient + 1) >> 1`` with the sign of num     6 bits signed
Q tap                     ``(scale tap + 2^13) >> 14``                    12 bits
========================  ==============================================  ==============

The root shift keeps ``D >> 2h`` under 2^32, so the root has 16 bits and at
least 15 of them are significant for any window with real power. The moment
shift brings the lag totals to the scale of the larger power over 2^15, where
the weights and the products of the fit stay within the widths above.

Guarded cases
-------------

A guarded solve keeps the last good set and words in force, pulses ``done``
with ``set_valid`` low and raises its flag. Only the first failing step is
reported, except that bit 5 can come with bit 4 when the held skew row
overflows the Q taps.

==============================================  ====  ==================================
condition                                       bit   outcome
==============================================  ====  ==================================
``T0 <= 0`` or ``T1 <= 0``                      0     last set kept
``D = 0`` (DC input, or ``rho^2 = 1``)          1     last set kept
``D < 0``                                       2     last set kept
skew quotient needs 8 bits or ``abs(k) > 16``   3     last set kept
scale or tangent needs 17 bits, cross or a Q    4     last set kept
tap outside -2048 to 2047
skew not significant                            5     new set with the last skew index
new ``start`` while busy                        6     running solve abandoned, restarted
==============================================  ====  ==================================

The only divisors are ``T0``, the root ``s`` and ``a^2 + b^2``. A zero ``T0`` is
caught as zero power, a zero root only occurs with ``D = 0``, and a zero
``a^2 + b^2`` never passes the significance test, so no division by zero can
occur. Bit 6 is reported with the ``done`` of the solve that restarted.

Schedule
--------

The multiplier runs its own program ahead of the divider and square root,
because its products for phase and skew depend only on the totals. The divider
program waits for them where it needs them, which in practice never costs a
cycle. Each iterative unit retires one bit (divider, square root) or one byte
of the multiplier operand a cycle.

==================  ======================================  ===================================
cycles after start  divider and square root                 multiplier
==================  ======================================  ===================================
1 to 47             gain ratio, then its root               ``T0 T1``, ``X(0)^2``, fit products,
                                                            threshold (done by cycle 40)
48 to 66            determinant checks, root of ``D``       idle
67 to 104           scale, tangent, cross                   idle
105 to 114          skew quotient and index                 idle
115 to 137          row lookup                              four Q taps, ``done`` at 137
==================  ======================================  ===================================

A solve whose skew is held finishes 9 cycles earlier. Guarded cases finish at
the step that fails.

Ports
-----

==============  ====  =====  ===================================================
port            dir   width  function
==============  ====  =====  ===================================================
``clk``         in    1
``rst_n``       in    1      synchronous reset, active low
``start``       in    1      one-cycle pulse with ``totals`` and ``window_m1``
``totals``      in    288    total ``i`` at bits ``32i+31:32i``
``window_m1``   in    7      window length ``L - 1``
``narrow_fit``  in    1      0.6 weight set, held through the solve (1.1 on)
``busy``        out   1      solve running
``done``        out   1      one-cycle pulse at the end of a solve
``set_valid``   out   1      with ``done``, a new set was produced
``coef``        out   108    coefficient ``i`` at ``12i+11:12i``, last good set
``gain``        out   32     GAIN word, Q2.12, 4096 after reset
``phase``       out   32     PHASE word, tangent in Q2.14 signed, 0 after reset
``skew``        out   32     SKEW word, half-skew index ``k`` signed, 0 after reset
``flags``       out   8      flags of the solve with ``done``, zero otherwise
==============  ====  =====  ===================================================

Verification
------------

``tests/solver/run.sh`` runs the model tests, regenerates
``tests/solver/cases.hex`` with ``tests/solver/gen_cases.py`` and runs
``tests/solver/solver_tb.sv`` in the simulator and in Verilator. The vectors
hold 23 corner cases, which raise every flag from 0 to 6, and 2,400 random
windows: proper signals through the imbalance model with and without noise,
random totals within the Cauchy-Schwarz bound, and raw random words. Every
97th case is started while a decoy solve runs, to check the restart. The bench
compares every output word with the model and fails a solve that takes more
than 180 cycles. Every case carries a ``narrow_fit`` bit, held from start
to the next start, and about half of the random windows use the 0.6 set. Ten
corner cases run with the 0.6 set, and 40 signals over 0.6 of the sample rate
whose two sets give different SKEW words are solved both ways. A restart runs
its decoy with the other set. Both simulators pass all 2,513 cases, 1,239 of
them with the 0.6 set, and fail with one expected word changed, with the bit
of one case flipped in the vectors, or with the input inverted or tied low.

``model/estimator_error.py`` prints the estimator's error over gain 0.8 to
1.25, phase 0 to 10 degrees, skew -0.4 to +0.4 and carrier offset 0 to 0.3
rad/sample, from analytic totals for the nominal spectrum and for a narrower
one, with each weight set, and from simulated 7-bit signals. A summary for
``L = 16``, in samples of skew:

================================  =============  =============  =============  =============
spectrum                          0.8            0.6            0.6            0.8
weights (CTRL[2])                 0.8 (clear)    0.8 (clear)    0.6 (set)      0.6 (set)
================================  =============  =============  =============  =============
phase 3 or 10 degrees, no offset  within 0.04    up to 0.18     within 0.02    up to 0.25
phase 10 degrees, offset 0.15     within 0.10    up to 0.43     within 0.04    up to 0.41 [1]
offset alone, skew within 0.2     within 0.05    held or [1]    within 0.02    held or 0.08
no phase error, no offset         held           held           held           held
gain                              0.03 %         0.03 %         0.03 %         0.03 %
================================  =============  =============  =============  =============

[1] or beyond the table (bit 3), where the set is kept.

Each set meets the nominal column's figures on its own spectrum, and the
figures with CTRL[2] clear are those of release 1.0.

With the nominal spectrum, the first-order estimate exceeds the table at
``abs(tau) = 0.4`` for carrier offsets of 0.15 rad/sample and more, and the set
is then kept (bit 3).

A trial synthesis of the solver alone at 889 ps in the SS corner, with 180 ps
of input and output delay, gives these pre-layout estimates:

=============================  ===============  ===========================
run                            cells (flops)    area, worst setup slack
=============================  ===============  ===========================
speed goal, RVT and LVT        13,158 (2,222)   1,629 um², +136 ps
default goal, RVT, LVT, SLVT   11,619 (2,222)   1,473 um², -80 ps
=============================  ===============  ===========================

With the default goal, synthesis recovers area until its own layout estimate
just meets the clock, and its path report then shows misses of up to 80 ps
spread over the datapath. The speed goal meets the clock with no SLVT cell,
and its deepest internal path is the multiplier's partial product.

Limits
------

* The estimator is first order in skew and in carrier offset. Its error grows
  toward the table's edge and above about 0.2 rad/sample of offset.
* It depends on the assumed spectrum. Two spectra are built in, 0.8 and 0.6
  of the sample rate; a link with another occupied bandwidth needs its
  weights regenerated.
* The tangent from lag 0 includes the product of carrier offset and skew and
  shrinks by ``r(tau) = sinc(0.8 tau)``, which is 0.84 at a skew of 0.4 and
  0.76 at 0.5. The tangent and the cross coefficient then come out 16% and 24%
  small, and the corrected output keeps that share of the phase error. With
  gain 1, a phase of 10 degrees, a skew of 0.40 and L = 64, the PHASE word is
  16.3% below tan(10 degrees).
