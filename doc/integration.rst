Integration notes
=================

These notes are for the integrator of ``ksap_cluster`` and for the top-level
work on the engines. They give the engine as built: its outline and pins,
its port timing, its latencies and its internal schedule.

Engine as a hard macro
----------------------

Every engine port lies on the north edge, on M5, spread evenly across the
core. The order, west to east, is a hand-off item, because the top's
broadcast and result buses are placed to match it:

#. ``scan_in[0]``, ``scan_out[0]``
#. ``test_mode``, ``scan_en``
#. ``ld_valid``, ``ld_ready``, ``ld_data[0]`` to ``ld_data[255]``
#. ``clk``, ``rst_n``
#. ``cmd_start``, ``cfg_iterations[3:0]``, ``cfg_kappa[15:0]``
#. ``sts_busy``, ``sts_done``, ``sts_zero_norm``
#. ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[255]``
#. ``scan_out[1]``, ``scan_in[1]``

The load bus therefore lies west of the clock pin and the result bus east of
it, and each scan chain's ports sit at the end of the half that it covers.
The upper row of engines is mirrored about the x axis, so its pins face
south, onto the same spine.

Signals use M1 to M6. The supply pins are the M6 straps of the engine's grid.
The top joins them from M7 straps laid over the engines.

Port timing
-----------

Every engine input and output is registered next to its pin. The engine's
port budgets give half the clock period to each side of the boundary: an
input may arrive up to 625 ps after the mean clock arrival at the engine's
registers, and an output leaves at most 625 ps after it. The top's
broadcast and result-chain stages beside each engine meet the other half.
These budgets are proven by flat timing across both levels with extracted
parasitics.

Latencies
---------

=============================================  =========================
Path                                           Cycles
=============================================  =========================
Load payload beat, cluster pin to engine pin   1 (columns 1 and 2),
                                               2 (columns 0 and 3)
Header, cluster pin to engine pin              3 or 4
Result beat, engine pin to cluster pin         2 (columns 1 and 2),
                                               3 (columns 0 and 3)
=============================================  =========================

A header is checked over three cycles before it is issued. An engine sends a
result beat two cycles after the SRAM read that a credit starts. The credit
loop from the result FIFO to the engine and back was about nine cycles in
the top's scratch simulation with a behavioural engine, so eight credits
sustain about eight beats in nine cycles while ``res_ready`` stays high.

Reset
-----

The engine's ``rst_n`` passes two registers inside the engine. Its root
clock gate is open while either holds the reset and for 16 cycles after, so
that every register resets synchronously, and ``ld_ready`` stays low until
then. The top drives each engine's ``rst_n`` from a register beside the
engine, five ``clk`` edges after the cluster's ``rst_n`` pin changes.

Engine schedule
---------------

Dr pass
~~~~~~~

A Dr pass has a prologue of 13 cycles, which reads the nine exponents of
site 0, then 256 site windows of ``144 / LANES`` cycles in which the lanes
work in every cycle, and a tail of ``LANES + 3`` cycles. In window ``s`` the
sequencer reads the exponents of site ``s + 1`` (masked neighbours skipped),
reads each direction's neighbour spinor and link two cycles before the lanes
need them, and reads the centre r of site ``s - 1`` for its rescaling. The
rescaling of site ``s - 1`` starts in cycle ``LANES + 3`` of the window and
writes the Dr exponent 16 cycles later and the three Dr words 20, 24 and 28
cycles later. Every SRAM address and enable comes from a register.

Turnaround
~~~~~~~~~~

Cycle 0 is the write of Dr word 2 of site 255.

=======  =====================================================================
Cycle    Action
=======  =====================================================================
0-3      last dot-product terms: partial products, sums, alignment, accumulation
4        sign-bit counts of ``N`` and ``C``, shift by whole bytes
5        rest of the shift, seed ``Y0``
6-7      ``F x Y0``, then ``Q``
8-9      ``Y1 = Y0 x Q >> 16``
10       update site 0 reads r, x and the exponent word
10-11    ``c x Y1`` for both parts, then alpha and ``e_a``
12-17    x products of site 0
15-21    x sums aligned and written into the accumulator bank
22-23    exponent stage over the 24 values
24-25    shift stage, values 0 to 3
26       x word 0 of site 0 is written
=======  =====================================================================

The turnaround is 26 cycles at every lane count, against the limit of 28.

Update pass
~~~~~~~~~~~

A site starts every 17 cycles. Lane 0 forms one complex product a cycle with
alpha in place of the link element, and lane 1 (at two or three lanes) or
four of the dot-product unit's multipliers (at one lane) form a second one.
With cycle 0 the read of site ``u``:

==========  ==================================================================
Cycle       Action
==========  ==================================================================
0           r, x (not in the first iteration) and the exponent word are read
2-3         the site's alignment exponents and shift counts
2-7         products ``alpha r_v`` and ``alpha r_(v+6)``, v = 0 to 5
6           Dr is read
8-13        products ``alpha Dr_v`` and ``alpha Dr_(v+6)``
5-16        x sums, then r sums, aligned into the accumulator bank
16, 18, 20  x words 0, 1 and 2 are written
22          the exponent word is written (new r and x, Dr from the read)
24, 26, 28  r words 0, 1 and 2 are written
==========  ==================================================================

With a period of 17, writes and reads of one macro never fall in the same
cycle. Assertions in the sequencer check that no macro is accessed twice in
a cycle.
