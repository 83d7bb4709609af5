Kielder-SAP interface
=====================

The cluster ``ksap_cluster`` takes packets on a 256-bit load stream, returns
unloaded data on a 256-bit result stream, and is configured and observed
over APB. Every stream transfer is a beat on a cycle of ``clk`` in which
both valid and ready are high. A result beat stays on ``res_data``, with
``res_valid`` high, until it is taken. Only a core reset drops it. APB
follows the AMBA APB protocol with wait states and error response, in the
``pclk`` domain.

Cluster ports
-------------

=================  =====  ======  =====  =============================================
Port               Dir    Width   Side   Description
=================  =====  ======  =====  =============================================
``clk``            in     1       south  core clock, 800 MHz
``rst_n``          in     1       south  core reset, active low, asynchronous to ``clk``
``ld_valid``       in     1       south  load beat valid
``ld_ready``       out    1       south  load beat accepted
``ld_data``        in     256     south  load beat
``res_valid``      out    1       south  result beat valid
``res_ready``      in     1       south  result beat accepted
``res_data``       out    256     south  result beat
``pclk``           in     1       west   APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in     1       west   APB reset, active low, asynchronous to ``pclk``
``apb_sel``        in     1       west   PSEL
``apb_enable``     in     1       west   PENABLE
``apb_write``      in     1       west   PWRITE
``apb_addr``       in     12      west   PADDR, byte address, bits 1:0 not read
``apb_wdata``      in     32      west   PWDATA, bits 31:16 not read
``apb_rdata``      out    32      west   PRDATA
``apb_ready``      out    1       west   PREADY
``apb_slverr``     out    1       west   PSLVERR, valid while ``apb_ready`` is high
``irq``            out    1       west   interrupt, level, active high, ``pclk`` domain
``test_mode``      in     1       west   scan test mode, 0 in functional use
``scan_en``        in     1       west   scan shift enable, 0 in functional use
``scan_in``        in     18      west   scan chain inputs
``scan_out``       out    18      west   scan chain outputs, defined in scan shift only
=================  =====  ======  =====  =============================================

Scan chains 0 to 15 run through the engines, two an engine (chains ``2k``
and ``2k + 1`` in ``u_engine<k>``), chain 16 through the top's ``clk``
registers and chain 17 through its ``pclk`` registers. Every scan flop of
the kit holds its output inverted, so a chain inverts the data at each
stage. In functional use ``test_mode`` and ``scan_en`` are 0 and
``scan_out`` carries no defined value.

The load stream inputs have an input delay of 560 ps and the result stream
outputs an output delay of 500 ps against ``clk``, because the fabric router
abuts the cluster. APB inputs and outputs have 5 ns each way against
``pclk``.

Packets
-------

A packet is a header beat followed by ``LENGTH`` payload beats. The payload
is carried in 128-bit slots, two to a beat: slot ``2b`` in bits 127:0 of
payload beat ``b`` and slot ``2b + 1`` in bits 255:128.

Header beat
~~~~~~~~~~~

=========  ==========  ===============================================
Bits       Field       Meaning
=========  ==========  ===============================================
3:0        OPCODE      1 LOAD_LINK, 2 LOAD_R, 3 UNLOAD_X, 4 UNLOAD_R, 5 RUN
15:8       MASK        engine ``k`` is named when bit ``k`` is set
23:16      FIRST       first site
32:24      COUNT       number of sites, 1 to 256
63:48      LENGTH      payload beats
others     reserved    ignored
=========  ==========  ===============================================

Opcodes
~~~~~~~

=========  ===========================  ===================================
Opcode     Payload                      Action
=========  ===========================  ===================================
LOAD_LINK  ``ceil(9 x COUNT / 2)``      write links of sites FIRST to
           beats                        FIRST + COUNT - 1 into every named
                                        engine
LOAD_R     ``2 x COUNT`` beats          write r mantissas and r exponents
                                        into every named engine
UNLOAD_X   none                         return x of the named engine
UNLOAD_R   none                         return r of the named engine
RUN        none                         start the engines of the current
                                        colour
=========  ===========================  ===================================

A link record is nine slots a site, slot ``k`` of a site holding macro word
Lk (bits ``128k`` to ``128k + 127`` of the link word). Records follow each
other with no gap, so a site's record may start in the upper half of a
beat. When ``9 x COUNT`` is odd, bits 255:128 of the last beat are ignored.

A spinor record is two beats a site. The first beat holds spinor bits 255:0
and the second holds spinor bits 383:256 in bits 127:0 and the exponent in
bits 135:128. Bits 255:136 of the second beat are ignored on load and zero
on unload.

Unloads return ``2 x COUNT`` beats on the result stream, in site order, with
no header. UNLOAD_X returns x mantissas with the x exponent, UNLOAD_R r
mantissas with the r exponent.

LOAD_R writes only the r byte of each exponent word. It reads the site's
exponent word and writes it back with the r byte replaced, so the x and Dr
exponents are kept.

Errors
~~~~~~

A header is discarded, together with its ``LENGTH`` payload beats, and a
sticky bit of ``ERROR`` is set, when any of these holds:

=======  ====================================================================
Bit      Condition
=======  ====================================================================
0        OPCODE is not 1 to 5
1        COUNT is 0, or ``FIRST + COUNT > 256`` (not for RUN)
2        LENGTH differs from the opcode's payload length
3        an unload's MASK is not one-hot, or a load's MASK is zero
=======  ====================================================================

For RUN, FIRST, COUNT and MASK are ignored, and only LENGTH is checked. An
unknown opcode sets bit 0 alone, because it has no length or mask rule. For
a known opcode every condition that holds sets its bit. A discarded packet
has no other effect.

Ordering
~~~~~~~~

Packets are executed in stream order, one header at a time. A packet waits,
with ``ld_ready`` low, while any engine that it names (for RUN, any engine
that it would start) is busy or in reset. Later packets wait behind it.

An engine is busy from the cycle in which the top issues a packet or a start
to it until that command has completed: a load when its last beat has been
written, a RUN when its last iteration has written x and r, and an unload
when its last beat has entered the result FIFO. Status from an earlier
command is ignored. Only one unload is in flight at a time, so an unload
waits until every beat of the previous one has entered the result FIFO.

The top holds a single credit count for the result FIFO, covering its free
entries less the beats in flight, and grants credits only to the engine that
holds the unload grant, exactly ``2 x COUNT`` of them, the first one cycle
after the unload's header. The result FIFO holds 8 beats. ``res_ready``
may stay low for any time, and no beat is lost.

A RUN waits until the previous RUN has completed and every engine that it
starts is idle. When a RUN starts, after its wait, the top captures
``ITERATIONS``, ``KAPPA``, ``COLOUR`` and the set of started engines (those
whose ``COLOUR_MASK`` bit equals ``COLOUR``), and holds them until the RUN
completes. A RUN that waits is not yet in progress, so ``COLOUR`` can still
be written, and it selects the engines that the RUN starts. When every
started engine is done, ``STATUS.DONE`` bits are set for the started engines,
``IRQ_STATUS.DONE`` is set and ``COLOUR`` becomes the inverse of the colour
captured at the start.
A RUN that starts no engine completes in this way at once. ``ZERO_NORM`` bit
``k`` takes the engine's zero-norm status when started engine ``k`` is done,
and the bits of engines that the RUN did not start keep their values. Engines of the other colour can be loaded and unloaded while a RUN
solves.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
A load or unload for a solving engine              waits until the solve completes
RUN while a RUN is in progress                     waits until the first RUN completes, and
                                                   then starts the other colour
An unload naming an engine that is loading         waits until the load completes
A load naming an engine that is unloading          waits until the unload's last beat has
                                                   entered the result FIFO
Two unloads of different engines back to back      the second waits until every beat of the
                                                   first has entered the result FIFO
LOAD_R then UNLOAD_X of the same site              x mantissas and x exponent unchanged
A load naming several engines, one busy            waits until all named engines are idle
APB write to ITERATIONS, KAPPA or COLOUR_MASK      accepted, takes effect at the next RUN
during a RUN
APB write to COLOUR during a RUN                   refused with ``apb_slverr``, no effect
APB write of ITERATIONS outside 1 to 8             refused with ``apb_slverr``, no effect
APB access to an unmapped address                  ``apb_slverr``, reads return 0
APB access while the core is in reset              ``apb_slverr``, writes have no effect,
                                                   reads return 0
Hardware colour flip and an APB write to CTRL      independent: CTRL holds no colour
in the same cycle
APB write to COLOUR in the cycle a RUN starts      refused with ``apb_slverr``, no effect
Hardware sets an ERROR or IRQ_STATUS bit in the    the bit stays set
cycle of a write of 1 to clear it
APB write to STATUS, ZERO_NORM or ID               ignored, no ``apb_slverr``
Site count that overruns the block                 discarded, ``ERROR`` bit 1
=================================================  ==============================================

APB registers
-------------

Registers are 32 bits wide at word addresses. Unused bits read 0 and
ignore writes. Register state is in the ``clk`` domain and is cleared by the
core reset.

=======  ============  ====  =======  ==========================================
Offset   Name          Type  Reset    Contents
=======  ============  ====  =======  ==========================================
0x000    CTRL          RW    0        bit 0 IRQ_ENABLE
0x004    COLOUR        RW    0        bit 0 current colour; writes refused
                                      during a RUN
0x008    STATUS        RO    see      7:0 BUSY for each engine, 15:8 DONE for
                                      each engine (started engines of the last
                                      completed RUN, cleared at RUN start),
                                      16 COLOUR, 17 LOAD_IDLE (no packet in the
                                      load path, skid buffer empty, and a
                                      discarded packet is in the load path until
                                      its last payload beat), 18 RUNNING
0x00C    ZERO_NORM     RO    0        7:0 set for an engine whose last RUN saw
                                      ``|Dr|^2 = 0`` in any iteration
0x010    ERROR         W1C   0        3:0 sticky packet errors (see Errors)
0x014    ITERATIONS    RW    1        3:0 iterations a RUN, 1 to 8 (bits
                                      31:4 are neither written nor checked)
0x018    KAPPA         RW    0        15:0 kappa, two's complement fraction
0x01C    COLOUR_MASK   RW    0x5A     7:0 colour of each engine
0x020    IRQ_STATUS    W1C   0        bit 0 DONE, set when a RUN completes
0x024    ID            RO    see      0x4B534150
=======  ============  ====  =======  ==========================================

STATUS reads 0x0002_0000 after reset, because the load path is then idle.

``irq`` is high while ``CTRL.IRQ_ENABLE`` and ``IRQ_STATUS.DONE`` are both
set, synchronized into the ``pclk`` domain. ``pclk`` may stop between APB
accesses. The core goes on working, and ``irq`` follows once ``pclk`` runs
again.

An APB access is recognized by its setup phase, in which address, direction
and write data are captured. They are held while a request is raised into
the ``clk`` domain, and the access completes, with ``apb_ready`` high for
one cycle, when the acknowledge has returned. An access takes about six
``pclk`` cycles. An access whose APB side already sees the core in reset
completes in its first access cycle with ``apb_slverr`` and read data 0, and
raises no request.

Resets
------

``rst_n`` and ``presetn`` are sampled by a two-stage synchronizer in their
own domains, and both assertion and release act through it, because no scan
flop of the kit has an asynchronous clear. Under ``test_mode`` the
synchronized resets are held released.

=========  ========================  =====================================================
Reset      Minimum length            Effect of this reset alone
=========  ========================  =====================================================
rst_n      32 ``clk`` cycles, with   Every ``clk`` register and every engine returns to
           ``clk`` running           its reset state, and packets and beats in flight are
                                     dropped. ``ld_ready`` and ``res_valid`` are low from
                                     the second edge after assertion, every top register
                                     is cleared by the fifth, and ``ld_ready`` returns once
                                     every engine has left reset (at most 32 cycles after
                                     release). SRAM
                                     contents are kept. An APB access during which the
                                     APB side sees the core in reset ends with
                                     ``apb_slverr`` high.
presetn    4 ``pclk`` cycles, with   The APB side returns to idle. ``apb_ready`` is low
           ``pclk`` running          from the third ``pclk`` edge after assertion until
                                     release. A transfer cut by the reset has no
                                     effect if it was a read, and a write cut by it may
                                     or may not take effect. Core registers keep their
                                     values. ``irq`` is low until the reset ends.
                                     An access may start in the first ``pclk``
                                     cycle after release.
=========  ========================  =====================================================

Every register resets in one edge while its reset is low, so the top alone
needs a pulse that the synchronizer samples low once. The 32-cycle length is
set by the APB side and the engines: the core reset flag stays high as long
as the pin is low, and 32 ``clk`` cycles (four ``pclk`` periods) are always
seen by the flag's two-stage synchronizer in the ``pclk`` domain. Within the
engine the reset passes two registers, and its root clock gate stays open
while they hold the reset and for 16 cycles after. The 4-cycle length of
``presetn`` covers its synchronizer and one reset edge. A request cut by it
is dropped on the ``clk`` side when the request falls, and the APB side
raises no new request until the old acknowledge has fallen.

No port accepts a transfer while the logic behind it is in reset:
``ld_ready`` is low and ``res_valid`` is low while the core is in reset, and
``apb_ready`` is low while the APB side is in reset.

Engine ports
------------

All engine ports lie on the engine's north edge and are registered next to
their pins inside the engine.

==================  =====  =====  ====================================================
Port                Dir    Width  Description
==================  =====  =====  ====================================================
``clk``             in     1      core clock
``rst_n``           in     1      reset, active low, synchronous to ``clk``
``ld_valid``        in     1      a header or payload beat for this engine
``ld_ready``        out    1      the engine is out of reset and can take a packet
``ld_data``         in     256    beat, broadcast to every engine
``res_valid``       out    1      result beat valid
``res_ready``       in     1      one result credit in each cycle that it is high
``res_data``        out    256    result beat, zero when ``res_valid`` is low
``cfg_iterations``  in     4      iterations, held from ``cmd_start`` until done
``cfg_kappa``       in     16     kappa, held from ``cmd_start`` until done
``cmd_start``       in     1      one-cycle pulse, start a solve
``sts_busy``        out    1      the engine is loading, solving or unloading
``sts_done``        out    1      one-cycle pulse, the last command has completed
``sts_zero_norm``   out    1      the last solve saw ``|Dr|^2 = 0``
``test_mode``       in     1      scan test mode
``scan_en``         in     1      scan shift enable
``scan_in``         in     2      scan chain inputs
``scan_out``        out    2      scan chain outputs
==================  =====  =====  ====================================================

The top sends a packet to an engine only while its ``ld_ready`` is high and
it holds no command. A packet is the header beat followed by its payload
beats, each with ``ld_valid`` high, at most one a cycle, in any spacing. The
engine takes every beat (there is no backpressure within a packet). For an
unload the packet is the header alone, and the engine then sends ``2 x
COUNT`` beats on ``res_*``, one for each credit received. For RUN the top
raises ``cmd_start`` and sends no packet. The engine raises ``sts_done`` for
one cycle when the command completes.
