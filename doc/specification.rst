Kielder-SAP specification
=========================

Kielder-SAP is one Schwarz block-smoother cluster of a lattice QCD solver
accelerator. It contains eight instances of one hardened engine partition,
``ksap_engine`` (``u_engine0`` to ``u_engine7``), under the top level
``ksap_cluster``. Each engine holds one 4x4x4x4 lattice block with Dirichlet
boundaries in its own SRAMs and runs 1 to 8 minimal-residual (MR) iterations
on it. The cluster is built in ASAP7 with a core clock of 800 MHz. The
planned size is 28,000 cells for each engine and 12,000 for the top's own
logic, with 152 SRAM macros.

Ports, packets and registers are specified in the interface document
(``doc/interface.rst``). This document gives the function, the numerics, the
engine's timing, the floorplan, the clocks and the power plan.

Names
-----

===================================  ==========================================
Item                                 Name
===================================  ==========================================
Top level                            ``ksap_cluster``, sign-off level ``cluster``
Partition                            ``ksap_engine``, sign-off level ``engine``
Core clock                           ``clk``, 1.25 ns
APB clock                            ``pclk``, 10 ns, asynchronous to ``clk``
Resets                               ``rst_n`` (core), ``presetn`` (APB), active low
Modes                                ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
Sizing parameter                     ``LANES`` in package ``ksap_pkg``, 1 to 3, planned 2,
                                     built with 1, so the iteration budget is
                                     43,036 cycles
===================================  ==========================================

Lattice and storage
-------------------

A site has coordinates (x, y, z, t), each 0 to 3, and address
``s = x + 4y + 16z + 64t``. Direction ``mu`` is 0 for x, 1 for y, 2 for z
and 3 for t. The forward neighbour ``s + mu`` adds one to coordinate ``mu``
and the backward neighbour ``s - mu`` subtracts one. A neighbour whose
coordinate leaves 0 to 3 lies outside the block. The boundary is Dirichlet,
so such a neighbour contributes zero.

Number formats
~~~~~~~~~~~~~~

A mantissa is a 16-bit two's complement fraction ``m``, with value
``m / 2^15``. A spinor value is ``m x 2^(e - 15)`` for the spinor's exponent
``e``, so ``e`` is the weight of the sign bit. Exponents are 8-bit two's
complement (-128 to 127). Link elements are mantissas with no exponent.
kappa is a 16-bit two's complement fraction.

In this document ``a >>> n`` is an arithmetic shift right that rounds toward
minus infinity. A count ``n`` at or above the operand's width gives 0 or -1.
``a << n`` is exact. ``lsb(v)`` of a signed value is its number of redundant
sign bits in a 40-bit field, 0 to 39 (39 for 0 and for -1), and ``lsb48(v)``
the same in a 48-bit field, 0 to 47.

Spinor word
~~~~~~~~~~~

A spinor has 4 spins and 3 colours, 12 complex values. Value ``v = 3 x spin
+ colour`` occupies bits ``32v`` to ``32v + 31`` of a 384-bit word, the real
part in the low 16 bits and the imaginary part in the high 16 bits. The word
is split over three ``fakeram_256x128`` macros, word 0 holding bits 0 to
127, word 1 bits 128 to 255 and word 2 bits 256 to 383.

Link word
~~~~~~~~~

A link ``U_mu(s)`` is a 3x3 complex matrix. Element (row ``i``, column
``j``) occupies bits ``32(3i + j)`` to ``32(3i + j) + 31`` of a 288-bit
field, real part low. Link ``mu`` of site ``s`` occupies bits ``288 mu`` to
``288 mu + 287`` of the site's 1152-bit link word. The link word is split
over the nine macros L0 to L8, macro ``Lk`` holding bits ``128k`` to ``128k
+ 127``. Link 0 therefore lies in L0 to L2, link 1 in L2 to L4, link 2 in L4
to L6 and link 3 in L6 to L8.

A link read enables only the three macros that hold that link, following
the bank partitioning of "From Architecture to Layout: Partitioned Memory
Synthesis for Embedded Systems-on-Chip" (sections 1 and 3). Every macro that
is not accessed in a cycle has its chip enable low.

Exponent word
~~~~~~~~~~~~~

The ``fakeram7_256x32`` macro holds one word a site: bits 7:0 the r
exponent, 15:8 the x exponent, 23:16 the Dr exponent, and 31:24 zero. The
macro has no write mask, so every write carries the two bytes that it does
not change from a read of the same word earlier in the same operation.

Memories of one engine
~~~~~~~~~~~~~~~~~~~~~~

========================  ====================  ===========================
Contents                  Macros                Word
========================  ====================  ===========================
Links                     nine 256x128 (L0-L8)  1152-bit link word
Residual r                three 256x128         384-bit spinor
Iterate x                 three 256x128         384-bit spinor
Dr                        three 256x128         384-bit spinor
Exponents                 one 256x32            exponent word
========================  ====================  ===========================

The SRAM read data is unknown while the chip enable is low, so a read
register loads only after a valid read.

The minimal-residual solve
--------------------------

A RUN solves ``D x = r0`` approximately, starting from ``x = 0``, where
``r0`` is the residual held in r when the RUN starts. Each of the
``ITERATIONS`` iterations (1 to 8, captured at RUN) computes

#. ``Dr = D r``, with ``<Dr, r> = sum conj(Dr_i) r_i`` and
   ``|Dr|^2 = sum |Dr_i|^2`` over all 3072 complex values of the block,
#. ``alpha = <Dr, r> / |Dr|^2``,
#. ``x = x + alpha r`` and ``r = r - alpha Dr``.

In the first iteration x is taken as zero and not read, and it is still
written. At the end of the RUN, x holds the solution and r the final
residual. Dr holds the last iteration's ``D r``.

Wilson-Dirac operator
~~~~~~~~~~~~~~~~~~~~~

The operator is

``(D psi)(s) = psi(s) - kappa x H(s)``, with

``H(s) = sum over mu of [ P-_mu U_mu(s) psi(s + mu) + P+_mu U_mu(s - mu)^H psi(s - mu) ]``

where ``P-_mu = (1 - gamma_mu)``, ``P+_mu = (1 + gamma_mu)`` and ``^H`` is
the conjugate transpose. Terms whose neighbour lies outside the block are
zero. The gamma matrices are those of the DeGrand-Rossi basis:

==========  ============================================================
``mu``      ``gamma_mu``, rows
==========  ============================================================
0           (0, 0, 0, i), (0, 0, i, 0), (0, -i, 0, 0), (-i, 0, 0, 0)
1           (0, 0, 0, -1), (0, 0, 1, 0), (0, 1, 0, 0), (-1, 0, 0, 0)
2           (0, 0, i, 0), (0, 0, 0, -i), (-i, 0, 0, 0), (0, i, 0, 0)
3           (0, 0, 1, 0), (0, 0, 0, 1), (1, 0, 0, 0), (0, 1, 0, 0)
==========  ============================================================

Spin projection
~~~~~~~~~~~~~~~

For direction ``mu`` and sign ``sg`` (-1 for the forward term, +1 for the
backward term) the projection ``(1 + sg gamma_mu) psi`` has two independent
spins ``h0`` and ``h1``, each of three colours, and its spins 2 and 3 follow
from them. With ``psi0`` to ``psi3`` the four spins of the neighbour:

======  ======================  ======================  ============  ============
``mu``  ``h0``                  ``h1``                  spin 2        spin 3
======  ======================  ======================  ============  ============
0       ``psi0 + sg i psi3``    ``psi1 + sg i psi2``    ``-sg i g1``  ``-sg i g0``
1       ``psi0 - sg psi3``      ``psi1 + sg psi2``      ``sg g1``     ``-sg g0``
2       ``psi0 + sg i psi2``    ``psi1 - sg i psi3``    ``-sg i g0``  ``sg i g1``
3       ``psi0 + sg psi2``      ``psi1 + sg psi3``      ``sg g0``     ``sg g1``
======  ======================  ======================  ============  ============

Here ``g0`` and ``g1`` are ``h0`` and ``h1`` after multiplication by the
link (below). Spins 0 and 1 of the term are ``g0`` and ``g1``. The table
holds because the link acts on colour and commutes with the projection.
Multiplying by ``i`` maps ``(re, im)`` to ``(-im, re)``. Every ``h``
component is the exact sum of two mantissas, a 17-bit integer.

Link multiplication
~~~~~~~~~~~~~~~~~~~

For the forward term ``g_a[i] = sum_j U[i][j] h_a[j]``, and for the backward
term ``g_a[i] = sum_j conj(U[j][i]) h_a[j]``, with ``U`` the stored link
(``U_mu(s)`` forward, ``U_mu(s - mu)`` backward) and colours ``i, j`` 0 to
2. Each complex product of a 16-bit link element and a 17-bit ``h``
component is exact: its real and imaginary parts are sums of two 33-bit
products. The sum over ``j`` is exact, a 36-bit integer at the weight
``2^(e_n - 30)``, where ``e_n`` is the neighbour's r exponent. This is 18
complex multiply-accumulates a direction, 144 a site.

Site alignment and the hopping sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The site's reference exponent ``E_s`` is the largest of the centre's r
exponent ``e_r`` and the r exponents of the site's neighbours inside the
block. Every component of every direction's term (spins 0 to 3 after
reconstruction) is shifted right by ``E_s - e_n`` and summed exactly into a
40-bit signed accumulator ``H`` at the weight ``2^(E_s - 30)``. A masked
direction adds zero. The bound ``|H| < 3 x 2^35`` holds, so 40 bits never
overflow. Note that the shift acts after spins 2 and 3 are formed, so a
negated component is rounded as a negative value. Shifting ``g0`` and ``g1``
before the reconstruction gives different low bits.

Dr
~~

For each of the site's 24 real components:

* ``R = (m_r << 15) >>> (E_s - e_r)``, the centre's r at the weight
  ``2^(E_s - 30)``,
* ``T = (kappa x H) >>> 15``,
* ``V = R - T``, a 40-bit signed value (``|V| < 3 x 2^35 + 2^30 < 2^37``).

The 24 values ``V`` are rescaled (below) with base exponent ``B = E_s``,
which gives the Dr mantissas and the Dr exponent of the site. The Dr
exponent is written into byte 2 of the exponent word, with bytes 0 and 1
from the centre's exponent read of the same pass.

Rescaling
~~~~~~~~~

Rescaling turns 24 signed 40-bit values ``V_i`` at the weight ``2^(B -
30)`` into 16-bit mantissas and one 8-bit exponent. Exponents in between are
computed as 10-bit signed integers.

#. ``L = min over i of lsb(V_i)``, and ``k = 24 - L`` (-15 to 24).
#. ``e = B - 15 + k``.
#. If ``e < -128``: ``k = k + (-128 - e)`` and ``e = -128``.
#. If ``e > 127``: ``k = k - (e - 127)`` and ``e = 127``.
#. ``m_i = V_i >>> k`` for ``k >= 0``, and ``V_i << -k`` for ``k < 0``,
   saturated to -32768 to 32767. Saturation can act only after step 4.

As written, step 5 truncates, and x is rescaled so. r and Dr are rounded
instead (Rounding of r and Dr). Every value keeps its most significant bit, so a site's
largest value always has a mantissa magnitude of at least 2^14, except where
step 3 acted or all values are zero. All-zero values give ``e = B - 30``,
clamped.

Dot products
~~~~~~~~~~~~

The block reference exponent ``E_ref`` is the largest r exponent that the
block holds when the Dr pass starts, however r was written. The engine keeps
it in a register. Before the first Dr pass of a RUN, the exponent sweep
reads all 256 exponent words, and the register is set to -128 and raised by
each word's r exponent. At the start of each update pass it is set to -128
again and raised by every r exponent that the pass writes, and the pass
writes all 256. Every Dr exponent is at most ``E_ref + 7``, because ``|V| <
2^37``.

For each complex value of each site, as the rescaled Dr leaves the
rescaling unit, with ``d`` the Dr mantissas, ``e_d`` the Dr exponent, ``c``
the centre's r mantissas and ``e_r`` its exponent:

* ``a_re = d_re c_re + d_im c_im``, ``a_im = d_re c_im - d_im c_re``,
  shifted right by ``2 E_ref + 14 - e_d - e_r``,
* ``n = d_re^2 + d_im^2``, shifted right by ``2 E_ref + 14 - 2 e_d``,

and the three results are added into 48-bit signed accumulators ``C_re``,
``C_im`` and ``N``, which are cleared at the start of the Dr pass. The offset of 14 is the
least that keeps both counts at or above zero for ``e_d <= E_ref + 7``, and
``N`` then stays below ``3 x 2^42``. The accumulators wrap at 48 bits, which
cannot happen within these bounds. Neither count can be negative, because
``e_r <= E_ref`` and ``e_d <= E_ref + 7`` at every site. The sums are exact
integer additions, so their order is free.

The reciprocal and alpha
~~~~~~~~~~~~~~~~~~~~~~~~

``alpha = C / N`` is a complex number with two 16-bit mantissas ``a_re``,
``a_im`` and one exponent ``e_a``, with value ``a x 2^(e_a - 15)``. The
weights of ``C`` and ``N`` are equal and cancel.

If ``N = 0``, then ``a_re = a_im = 0``, ``e_a = 0`` and the engine's
zero-norm status is set. The status is cleared at the start of each RUN and
by reset. Otherwise:

#. ``n = lsb48(N)``, the left shift that puts the leading one of ``N`` at
   bit 46, and ``F = (N << n)[46:31]``, an unsigned 16-bit value from 2^15
   to 2^16 - 1.
#. Seed: ``j = F[14:9]`` and ``Y0 = floor(2^23 / (129 + 2j))``.
#. Newton step: ``P = F x Y0`` (32 bits), ``Q = (2^32 - P) >> 15``, and
   ``Y1 = (Y0 x Q) >> 16`` (16 bits).
#. ``m = min(lsb48(C_re), lsb48(C_im))`` and ``c = (C << m) >>> 32`` for
   both parts (16 bits).
#. ``A = c x Y1`` for both parts (33-bit signed), and ``a = A >>> 16``.
#. ``e_a = n - m + 1``.

``Y1`` never exceeds 65,535, because a Newton step from this seed
approaches ``1 / F`` from below. ``e_a`` lies from -46 to 47. When ``N``
is not zero but ``c`` is, alpha is zero without the status, and the update
pass treats it as a zero alpha.

Update pass
~~~~~~~~~~~

For each site the update reads r, Dr, x and the exponent word. With ``P =
alpha x r_i`` and ``Q = alpha x Dr_i`` (complex, exact, 34-bit parts at the
weights ``2^(e_a + e_r - 30)`` and ``2^(e_a + e_d - 30)``):

* x: ``E_x = max(e_x, e_a + e_r)``, or ``e_x`` when ``a_re = a_im = 0``
  (a product shift count below zero then acts on a zero product).
  ``S = ((m_x << 15) >>> (E_x - e_x)) + (P >>> (E_x - e_a - e_r))``,
  rescaled with ``B = E_x``.
* r: ``E_r = max(e_r, e_a + e_d)``, or ``e_r`` when ``a_re = a_im = 0``.
  ``S = ((m_r << 15) >>> (E_r - e_r)) - (Q >>> (E_r - e_a - e_d))``,
  rescaled with ``B = E_r``.

In the first iteration ``m_x = 0`` and ``e_x = -128``, and x is not read.
The new r and x exponents go into bytes 0 and 1 of the exponent word, with
byte 2 from this pass's read. Each value of ``S`` fits in 36 bits and is
sign-extended to 40 for rescaling.

A zero ``|Dr|^2`` gives ``alpha = 0``. The update pass then runs as usual,
so x and r keep their values (r may be renormalized), and in the first
iteration x is written as zero with exponent -128.

Rounding of r and Dr
~~~~~~~~~~~~~~~~~~~~

The rescaling unit is an exponent stage over all 24 values followed by a
shift stage. For r and Dr, step 5 of rescaling rounds ``V_i / 2^k`` to the
nearest integer, ties to even. Rounding acts only for ``k > 0``, since
smaller counts are exact. If any rounded mantissa then reaches 2^15, the
exponent is raised by one and all 24 values are shifted and rounded again
(``k + 1``). At exponent 127 the values saturate instead and the exponent
stays 127. A carry cannot follow the clamp at -128, because the values are
then below 2^14. The dot products take the rounded Dr. x keeps truncation.

Engine timing
-------------

Exponent sweep
~~~~~~~~~~~~~~

A RUN starts with the exponent sweep, which reads the exponent words of
sites 0 to 255 in address order, one a cycle. It takes 256 cycles, and the
first Dr pass follows it.

Dr pass
~~~~~~~

Sites are processed in address order. For each site the sequencer issues the
centre read of r, the eight neighbour reads of r, the eight link reads (the
forward link at the site, the backward link at the backward neighbour) and
the nine exponent reads. A masked neighbour enables no macro. Each of the
``LANES`` lanes performs one complex multiply-accumulate a cycle, so a site
takes ``144 / LANES`` cycles, whatever its masks. The site accumulators are
double-buffered, so the lanes go on with the next site while the previous
one is rescaled, fed to the dot-product unit and written.

Turnaround
~~~~~~~~~~

The turnaround runs from the cycle of the last Dr write (site 255) to the
cycle of the first x or r write of the update pass. It is at most 28 cycles,
budgeted as follows. The engine's own schedule, as built, is given in the
integration notes.

=========================================  ======
Step                                       Cycles
=========================================  ======
Last dot-product terms drain               3
Normalize ``N``                            1
Seed                                       1
Newton step                                2
alpha products                             2
Normalize and register alpha               3
Update read (r, Dr, x, exponents)          2
Products (lanes and dot-product unit)      6
Alignment                                  2
Rescaling                                  3
Write                                      1
Margin                                     2
Total                                      28
=========================================  ======

Update pass
~~~~~~~~~~~

The update pass borrows the lanes' complex multipliers and the dot-product
unit's six real multipliers, which are idle in it, and adds none of its
own. A site takes at most 24 cycles.

Iteration budget
~~~~~~~~~~~~~~~~

An iteration takes ``256 x 144 / LANES`` cycles for the Dr pass, the
turnaround, and at most ``256 x 24`` for the update pass. A RUN adds the
256 cycles of its exponent sweep once. The bench measures the cycles from a
RUN's start to its completion, divided by the iterations, and this must not
exceed 1.02 times ``256 x (144 / LANES + 24) + 28``, which is 25,096 cycles
at two lanes and 43,036 at one.

Floorplan
---------

Engine
~~~~~~

Utilization is (standard cells + macros) / core area at the floorplan, as
OpenROAD's design area counts it, and starts at 52%. The 19 macros cover
25,632 um2 (18 x 1,404.5 plus 351.1). The core is near-square and is sized
from the first synthesis's cell area. All engine ports lie on the north
edge, which faces the spine.

From north to south the engine holds a port strip of about 15 um, the
spinor band (the nine r, x and Dr macros), the datapath, and the link band
(L0 to L8). The exponent macro sits in the datapath beside the rescaling
unit. The macros stand upright (R0 or MY), in pairs whose pin edges face a
shared channel of about 8 um, which holds the read, address and enable
registers. Buses run over the macros on M5 and M6, since the macros block
only M1 to M4.

The first synthesis at one lane gave 4,880 um2 of standard cells, so 52%
utilization asks for a core of (25,632 + 4,880) / 0.52 = 58,680 um2. With
an aspect of 0.92 and the rows and pitches of the kit, the core is 254.88 by
235.44 um inside a margin of 2.16 um, and the engine is 259.2 by 239.76 um.
The outline is frozen at this size, which gives 51.7% with the netlist of
the RTL of release 1.0.

Cluster
~~~~~~~

The cluster is a 2:1 rectangle. The lower row (``u_engine0`` to
``u_engine3``, west to east) is placed R0 and the upper row (``u_engine4``
to ``u_engine7``) mirrored about the x axis (MX), so that both rows face the
central spine. With engines W by H, channels ``c`` and edge margin ``e``,
the die is ``4W + 3c + 2e`` wide and half that high, and the spine is
``(4W + 3c + 2e) / 2 - 2H - 2e`` high. Channels between engines are at most
12 um and hold only wires and repeaters. The spine holds the top logic, the
load broadcast bus and the result chain. The stream pins stand on the south
edge under the lower row's three inner channels, and every stream wire
climbs a channel to the spine. APB, interrupt and test pins are on the west
edge.

With W = 259.2 um, H = 239.76 um, channels of 11.664 um (under the 12 um
limit) and edge margins of about 3.9 um,
the die is 1079.6 by 539.7 um and the spine is 52.1 um high, which holds
the top logic and both 256-bit buses.

Stream channels
~~~~~~~~~~~~~~~

No cell can stand over an engine, so a wire that crosses one is a single
unbuffered piece as long as the engine is high. Each stream wire therefore
climbs one of the lower row's inner channels, where repeaters can stand. The
516 stream ports are taken in the order ``ld_valid``, ``ld_data[0]`` to
``ld_data[255]``, ``ld_ready``, ``res_ready``, ``res_valid`` and
``res_data[0]`` to ``res_data[255]``, and split into three groups of 172,
one a channel from west to east. A group's pins lie on M5 and M7 within
6 um of its channel, two tracks apart, and clear of the supply straps.

An unbuffered piece of length L on a wire with a neighbour on each side
adds about 1.1 r c L\ :sup:`2` to the slew at its far end, because sign-off's
extraction writes a straight piece as one resistor with half its
capacitance at each end, and its timing counts the coupling as load. The
platform gives r = 12.5 ohm/um on M7 and 19.3 ohm/um on M5. The extraction gave
c = 0.28 fF/um on M7 between two neighbours at the least spacing (7.2 fF to
ground and 59.8 fF of coupling over 240 um), and M5 is taken at the same
value. With 0.1 ns left for the driver, the limit of 0.32 ns at SS is met up
to L = (0.22 ns / (1.1 r c))\ :sup:`1/2`, which is 240 um on M7 and 190 um on
M5. The earlier route, with 240 um pieces on M7 driven by BUFx2 cells, read
0.487 ns at its worst pin, so the driver's share was larger than that
allowance. The climbs are cut into pieces of about 80 um, and no piece of
a climb may be longer than 120 um. Beyond the last band a stream net lies in
the spine, where the repairs hold it to the slew limit.

============================  ==============================================
Item                          Value
============================  ==============================================
Nets a channel                172 (``clk`` and ``rst_n`` join the middle one)
Free tracks a channel         at least 227 on M5 and 162 on M7, after three
                              or four M5 straps of 0.12 um and two M7 straps
                              of 0.544 um
Stream layers                 M5 to M7, M6 for the jogs
Repeater bands                rows 80, 160 and 236 um above the die's south
                              edge, 16 rows (4.32 um) each, over the channel's
                              width inside the 1.08 um halos (9.5 um)
Repeaters                     INVx4 (LVT), one a net in each band, placed in
                              pin order, 11 a row
Port cells                    INVx4 in the 11 rows of the bottom margin
                              under the pin
============================  ==============================================

A climb has four inverters (the port cell and one in each band), so it
keeps its polarity at about the delay of two buffers. The repeaters, the
port cells and the nets between them are fixed after placement and left
alone by every repair, and the bands are fenced, so that no other cell is
legalized into them. Besides the repeaters, band rows hold only their end
caps and fill. The rest of each channel has no rows. Band rows take their
supply from their M1 and M2 rails, which join the M5 straps that the
channel clips from the top's grid of alternating VDD and VSS straps every
2.7 um (three or four a channel, both supplies in each). These join the M6
pieces laid across the channel every 2.7 um, and through them the channel's
two M7 straps, which reach the M8 and M9 mesh.

The spine takes each bus at its channel's mouth. The load bits climb the
west and middle channels and the result bits the middle and east ones, so
the load registers stand above the two western mouths and the result
FIFO's output registers above the two eastern ones. The broadcast and the
result chain run along the spine between them.

Clocks and resets
-----------------

Each engine has a root clock gate at its clock pin, opened by its always-on
port logic while it loads, solves or unloads, while its reset is asserted,
and for 16 cycles after reset ends, which covers its internal reset tree.
Every register resets synchronously and needs clock edges to do so.
Synthesis adds clock gates for register banks with enables. The top's
stream, broadcast and result-chain registers are gated by their valid bits.

The root gate adds insertion delay inside the engine, so the top's tree is
balanced to the engine's internal latency as its timing view gives it.
Boundary hold is shown by flat timing with OCV. The skew limit of 100 ps
through the hierarchy is shared between the engine's own tree (about 30 ps
from its root gate to its registers) and the top's balance of the engine
clock pins against its own registers. SRAM clock pins are on their
own branches and arrive about 60 ps before the registers that drive their
inputs, so the macros' input hold needs no buffers.

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-stage synchronizers in the top. The core reset reaches the engines
through a registered tree. ``test_mode`` holds the synchronizers' outputs
inactive under scan. Minimum reset lengths and the effect of each reset
alone are given in the interface document.

The APB registers live in the ``clk`` domain behind a four-phase request and
acknowledge handshake, with two-stage synchronizers each way and the
address, data and direction held stable while the request is high.

Scan
~~~~

Scan is mux-D, with the flops swapped and chains stitched by location in the
flow. There are 18 chains: chains 0 to 15 through the engines (two an
engine, chains ``2k`` and ``2k + 1`` in ``u_engine<k>``), chain 16 through
the top's ``clk`` registers and chain 17 through its ``pclk`` registers, so
no chain mixes clocks. ``scan_en`` drives the clock gates' test enable.

Power
-----

Engines route signals on M1 to M6 and carry their supply pins on M6 straps.
The top routes signals to M7, and M8 and M9 form its supply mesh, joined to
the engines' M6 straps by M7 straps over them. The static IR-drop limit of
3% a rail is shared out as 1% inside the engine and 2% in the top, because
the two drops add. Every SRAM counts as active for IR analysis, at 2.0 mW a
256x128 macro and 1.0 mW a 256x32 macro. Engines use LVT cells first and
SLVT only where slack needs it, because leakage at 100 C is part of the
idle budget. SLVT is at most 35% of cells.

Supply enters the top through bumps on its M9 straps, 10 um pads at a
pitch of 54 um in both directions for each supply, with the VSS bumps half
a pitch off the VDD bumps in both directions. Each supply has 200 bumps, in
20 columns and 10 rows. The VDD rows start a quarter pitch from the
die's south edge and the VSS rows three quarters. For the drop analysis each pad feeds its strap along its whole width.

Idle power
~~~~~~~~~~

The idle ratio is the standard-cell power with all eight engines awaiting
the boundary exchange (idle, clocks running) over that with all eight
solving, at SS, 0.63 V and 100 C. It must not exceed 15%. The ratio with
one colour solving is reported beside it.

Targets
-------

At SS, 0.63 V, 100 C with 5% OCV, and for hold also at FF:

* setup and hold met in both modes,
* engine starting utilization 52%, channels between engines at most 12 um,
* SLVT at most 35% of cells,
* core skew at most 100 ps through the hierarchy,
* idle ratio at most 15%,
* static IR drop at most 3% a rail (1% engine, 2% top),
* turnaround at most 28 cycles.
