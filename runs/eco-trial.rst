Rounding change, trial before freeze
====================================

The late change makes the rescaling of r and Dr round to nearest, ties to
even, while x keeps truncation (the specification, Rescaling and Rounding
change). Before RTL freeze it was written as ``eco/round_even.patch``,
applied to a copy of ``rtl/`` of commit 6aba421 in ``build/eco/rtl``,
simulated against the reference model with ``round_even`` set, and
synthesized once with the engine's own synthesis rule to count the
instances that the ECO changes. The RTL in ``rtl/`` is untouched.

Change
------

The patch changes ``ksap_rescale`` alone, since the job kind is already
held there. The exponent stage gains a carry check beside the existing
logic: a rounded mantissa can reach 2^15 only for a positive value that has
the smallest sign-bit count ``L`` and 16 ones in bits ``38 - L`` down to
``23 - L``. A carry selects ``k + 1`` and ``e + 1``, computed straight from
``L``, unless either clamp acted or ``e`` is 127. The two shift units
take the half bit from a shift one place wider, the bits under it from a
mask decoded once from ``k``, and add the increment. A positive value that
still reaches 2^15 saturates to 0x7FFF, which can happen only at exponent
127. The rescaling job keeps its cycles, so the Dr job still emits in
cycles 16 to 27, x and r jobs in cycles 2 to 7, and the turnaround stays at
26 cycles. No register was added.

Simulation
----------

A unit testbench (``build/eco/sim/tb_rescale.sv``) drives r, x and Dr jobs
into the patched unit and compares every mantissa, the exponent word and
the dot-product terms with the model's ``rescale_mode``. Dr jobs take
``kappa = -1`` and a zero centre, so that V equals the bank contents, and
1,000 further Dr jobs use random kappa, centres and centre shifts. The
cases are:

- 0x7FFF plus 0.5 LSB and plus 0.75 LSB for every ``L`` from 0 to 23 and
  in several of the 24 positions, plus 0.25 LSB and just under 0.5 LSB
- ties on even and odd mantissas of both signs, -0x7FFF.5, -0x7FFF.75 and
  -0x8000
- negative values whose 16 bits under the sign are all ones
- a carry at exponents 126 and 127 for every ``L``, bases from 100 to 140
  and from -160 to -100
- ``k`` of zero and below, all-zero values, and 3,000 random jobs, a third
  of them with a carry planted

========================================  ==========================
Run                                       Result
========================================  ==========================
patched unit, ``round_even`` = 1          10,999 jobs bit-exact
unpatched unit, ``round_even`` = 0        10,999 jobs bit-exact
patched unit, ``round_even`` = 0          6,328 jobs differ
unpatched unit, ``round_even`` = 1        6,328 jobs differ
========================================  ==========================

In the passing run 366 jobs had their exponent raised by a carry and 303
were at exponent 127 with a value rounding to 2^15 or more. Ten mutants of
the patch were run against the same testbench and all failed it: no carry,
no ``L <= 23`` gate, no sticky bits, ties away from zero, no saturation of
the rounded value, a carry allowed at 127, a carry allowed after the low
clamp, rounding of x, no sign test in the carry check, and the window one
bit off. An eleventh, which keeps the old saturation threshold on a carry,
survived. It is equivalent, because a carry is taken only where no value
has fewer than ``L`` sign bits, so neither threshold saturates anything.

A copy of the engine's scratch testbench (``build/eco/sim/tb_engine.sv``,
``LANES`` = 1 as set in ``ksap_pkg``) ran 16 cases of one or two
iterations, from the earlier scratch regression (wide exponents, large
kappa, tiny values, zero residual, partial loads, reset during a solve)
and six cases biased towards carries (residual components near 0x7FFF,
sparse unit links, kappa of -1). Every Dr site, alpha, the sums, x and r
matched the model bit for bit: the patched engine with ``round_even`` = 1
and, as the control, the unpatched engine with ``round_even`` = 0. Across
the patched runs the exponent stage met 11 Dr jobs and 4 r jobs whose
exponent a carry raised, and 4 x jobs that would have carried had x been
rounded. The patched engine against ``round_even`` = 0, and the unpatched
one against ``round_even`` = 1, each had all 256 Dr sites wrong. The
turnaround was 26 cycles in every run and an iteration 41,285 cycles, as
before.

Synthesis
---------

Both netlists were built by the engine's synthesis rule with four threads,
the patched one as
``make engine-synth ENGINE_BUILD=build/eco/synth ENGINE_RTL="build/eco/rtl/..." SYNTH_THREADS=4``
and the unpatched one into ``build/eco/base``.

=================================  ==========  ==========
Figure                             Unpatched   Patched
=================================  ==========  ==========
Cells                              34,629      35,424
Registers                          7,164       7,164
Area (um2, with macros)            30,522.9    30,623.0
Worst slack, synthesis estimate    -181 ps     -163 ps
Total negative slack               -82.8 ns    -79.2 ns
=================================  ==========  ==========

The worst paths of both lie outside the rescaling unit (the reciprocal and
the accumulator), so the change in worst slack is resynthesis noise.

Changed instances
-----------------

``checks/eco_count.py`` reads both netlists with the Liberty files of
their cells and macros, simulates every net for 1,536 random vectors at
several densities of ones, and takes the fan-in cones of the registers
whose next state the change alters. These are ``out_word``, ``k_q``,
``e_q`` and ``threshold_q`` of the rescaling unit and ``d_re_q`` and
``d_im_q`` of the dot-product unit, 440 bits. The script fails when a
register outside that list differs in simulation. A cell of the patched
cones that has no cell of equal function and support in the unpatched
netlist is new, and a cell of the unpatched cones without a counterpart in
the patched netlist is removed.

::

  cone_cells 2545
  base_cone_cells 1498
  new_cells 1406
  removed_cells 411
  cone_bound_instances 2956
  cone_bound_share_pct 8.54
  eco_changed_instances 1817
  eco_changed_share_pct 5.25

The ECO changes 1,817 instances, 5.25% of the engine's 34,629, against the
limit of 8%. Counting every cell of the patched cones as changed, kept or
not, gives 2,956 (8.54%), which is over the limit. That bound includes the
sign-bit counters and shifters that the ECO can leave in place. The share
is of the synthesized netlist. The laid-out engine holds more instances
(taps, buffers, the clock tree), so the share there will be lower.

The list of changed registers was also checked by the equivalence checker.
Comparing the two netlists register by register, 454 compare points differ
and every other point is proved equal. With the D inputs of the 440 listed
registers cut to free inputs in both netlists, 17 points still differ in
that comparison, ``site`` and ``remaining`` of the load port, so 437 of the
454 are listed bits. The same cut netlists were then proved equivalent as
sequential designs, with registers matched by behaviour after four unseen
ticks. The 17 port registers therefore differ only in states that the
engine cannot reach, and no register outside the list changes its
behaviour.

The script was seen to fail: with ``--limit 0.1`` (exit 1), with the
dot-product registers left out of ``--changed`` (exit 2, they differ in
simulation), with the two-lane netlist of the first synthesis as the base
(exit 2, the accumulator differs), on a netlist cut short (exit 2, no
module) and without the macros' Liberty files (exit 2).

Timing of the exponent stage
----------------------------

The synthesis tool timed each written netlist as it stands, at the slow
corner, with its estimated wires and without repair, so the slacks are
worse than its own estimate above and serve only to compare.

=========================  ==========  ==========
Endpoint (worst bit)       Unpatched   Patched
=========================  ==========  ==========
``low`` (first cycle)      -95 ps      -110 ps
``k_q``                    +46 ps      -64 ps
``e_q``                    +494 ps     -68 ps
``threshold_q``            -30 ps      -93 ps
``out_word``               -48 ps      -48 ps
``d_re_q``                 -88 ps      -95 ps
``d_im_q``                 -97 ps      -54 ps
=========================  ==========  ==========

In the patched netlist the second exponent cycle ends on the carry: ``low``
decodes the window on three nets with fan-outs of 24 to 34, which take
about 430 ps unbuffered, then the masked AND over each value, the OR over
24 values and the final select. Before the change that cycle was set by
the ripple adders of the clamps. ``low`` has no RTL change, so its 15 ps
are the noise between the two syntheses. The shift stage keeps its slack
within that noise.

Two other forms of the exponent stage were synthesized and are not in the
patch. The first added the carry before the high clamp and gave -71 ps at
``k_q`` and -134 ps at ``threshold_q``, with 5.50% of the instances
changed. The second registered the window in
the first exponent cycle, from the OR of the values: ``k_q`` -10 ps,
``e_q`` +44 ps, ``threshold_q`` -82 ps, but 6.58% changed (12.34% by the
bound), because the new window register takes the whole OR tree into the
count.

Not done
--------

- The patched engine was neither placed nor repaired, so its timing after
  buffering is unknown. The exponent stage no longer has the timing margin
  that was meant to absorb the change.
- The count rests on one synthesis of each RTL. It is not a count of the
  ECO on the signed-off database, which keeps the cells whose function is
  unchanged.
- The simulation was the scratch testbenches only, which stay in
  ``build/eco/sim`` and are not in the repository. The project's
  testbench, mutants, coverage and sign-off were not run on the patch.
- Equal function in the count is judged by random simulation and support,
  not proved. The set of changed registers was proved as described above.
