Gate-level simulation against the sign-off time-out
====================================================

Release 1.0.1's sign-off did not repeat on a second machine of the same
kind: both engine levels ended ``SIGNOFF FAIL`` on gatesim alone, because
the final netlist's random tests with eight iterations (and the one with
two solves) gave no verdict within the sign-off command's 20-minute
time-out for one run. The same happened on this machine. Run
``gatesim-timeout`` (``make signoff-engine-eco`` at commit 88f0d95, the
ECO'd engine unchanged since release 1.0.1) ended::

    FAIL  gatesim      15 of 24 items passed, 3812 s
        fail final/test=random,seed=1,iterations=8,iterations2=1: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
        fail final/test=random,seed=2,iterations=1,iterations2=2: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    SIGNOFF FAIL engine_eco (not signed off): 29 passed; failed: gatesim

The final netlist runs in all eight engine places of the cluster bench, so
a run simulates only 230 to 340 ns of bench time a second there, against
495 to 900 on the synthesized netlist. The runs that finished took 342 to
765 s (``test=edges``, 82 us, to ``test=random`` with two iterations,
188 us).

The choice was between a longer time-out and cheaper tests. The tests
cannot be made much cheaper without losing a case: the eight-iteration
maximum is the case that matters, and one iteration of the 4x4x4x4 block
is 41,308 cycles, so that run is 489 us of bench time whatever its
stimulus. Both engine configurations therefore get ``patience = 5``,
which multiplies every time-out of the command. No gate-level test was
dropped or shortened.

To measure, the ECO'd engine was signed off again with ``patience = 4``
(run ``gatesim-patience``, with the configuration of commit bfc5546, ``make
signoff-engine-eco``), with the new level's sign-off
(``cluster_reset_eco``) running beside it for its last 40 minutes, a
heavier load than the command's own. It ended ``SIGNOFF PASS
engine_eco`` with 30 checks in 87 min 27 s, gatesim 24 of 24 items in
5,093 s (``runs/gatesim-patience/engine_eco.txt``). The wall times of
the final netlist's 48 runs, from each run's log
(``runs/gatesim-patience/wall_times.txt``, written by
``checks/gatesim_times.py``, which fails on a run folder without such
logs):

============================================  ============  =================
Test                                          Bench time    Wall time, 4 runs
============================================  ============  =================
``random,seed=1,iterations=8,iterations2=1``  489 us        1,726 to 2,184 s
``random,seed=2,iterations=1,iterations2=2``  461 us        1,162 to 1,798 s
``random,seed=3,iterations=2,iterations2=1``  188 us        565 to 1,144 s
the other nine tests                          82 to 192 us  208 to 1,146 s
============================================  ============  =================

The slowest run took 2,184 s, 36 minutes. Five times the 20-minute
time-out, 100 minutes, is 2.7 times that, and the figures stand beside
the setting in ``signoff/engine.toml`` and ``signoff/engine_eco.toml``.
The synthesized netlist's runs took 115 to 570 s. The frozen engine's
netlist was not timed separately; it has the same size and bench, and
takes the same setting. The cluster levels' gatesim runs the engines as
RTL: in the new level's sign-off the slowest of its runs took 400 s, a
third of the time-out, so they keep the default.

With the time-out out of reach, the engine's sign-off now lasts as long
as its slowest gate-level run plus the queue before it, about 85 minutes
for gatesim, and gatesim has become the longest check of both engine
levels.

make no longer lets one failing level hide the rest: a level's run
counts as made once its report exists, whatever its verdict, so the
levels above it and the own checks still run; a non-zero exit is kept
beside the report and fails ``make signoff`` at its end. This was seen
with a stand-in for the sign-off command that failed the engine: the
cluster still ran and make ended with an error naming the engine.
