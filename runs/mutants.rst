Mutants
=======

The mutant check first failed at both levels with no mutant on: it
simulates the RTL as Yosys writes it back, and two writes to a variable
slice (the rescaled word's 32-bit slots in ``ksap_rescale`` and the link
enables in ``ksap_sequencer``) came out as selects starting below bit 0,
which the RTL simulator placed at bit 0. Both the RTL and Yosys's text are
legal, and another simulator runs the latter correctly. The two writes now
loop over constant slices (commit 523179a), proved equal to the earlier
netlist.

=======  ====================  ======================  =========
Level    All modules           Control logic           Verdict
=======  ====================  ======================  =========
cluster  30 of 30 caught       17 of 20 caught         PASS
engine   29 of 30 caught       19 of 20 caught         PASS
=======  ====================  ======================  =========

Both bars are met, and five mutants survive. No test at the pins was found
for any of them, by reading the code and, for the third, by comparing
every cluster output cycle by cycle. They stay listed here as weaknesses
of the bench:

* ``ksap_rescale``, ``dot_start`` inverted: the shift counts load in every
  cycle but the start cycle, and their inputs do not change between jobs
  under the fixed schedule.
* ``ksap_rescale``, the ``x_exponent`` enable stuck at 1: an x job is always
  followed directly by its r job.
* ``ksap_engine_port``, ``core_enable`` stuck at 1: the root clock gate never
  closes. This changes only power, which the idle-ratio check measures and
  the bench cannot see.
* ``ksap_sequencer``, ``rescale_centre_e[6]`` inverted: the job always samples
  it on the right phase.
* ``ksap_rescale``, ``x2`` stuck at 1: the exponent stage's results are
  recomputed in every cycle from inputs that hold still through a job.
