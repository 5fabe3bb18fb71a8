.. ==========================================================================
.. interface.rst  trakai_rla ports, registers and stream formats
.. ==========================================================================

==========================
trakai_rla interface
==========================

1 Ports
=======

Every input and output of an interface is registered at the block
boundary, except the ready inputs ``prec_tready``, ``cfg_bready`` and
``cfg_rready``, which drive the load enable of their channel's output
register directly, as AXI requires. A beat or AXI transfer takes place on
a rising clock edge at which valid and ready are both high at the ports.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1,150 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low
   * - ``chan_tdata``
     - in
     - 128
     - ``clk``
     - Channel stream data
   * - ``chan_tuser``
     - in
     - 1
     - ``clk``
     - First beat of a group
   * - ``chan_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a group
   * - ``chan_tvalid``
     - in
     - 1
     - ``clk``
     - Channel stream valid
   * - ``chan_tready``
     - out
     - 1
     - ``clk``
     - Channel stream ready
   * - ``prec_tdata``
     - out
     - 128
     - ``clk``
     - Output stream data
   * - ``prec_tuser``
     - out
     - 1
     - ``clk``
     - First beat of a group
   * - ``prec_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a group
   * - ``prec_tvalid``
     - out
     - 1
     - ``clk``
     - Output stream valid
   * - ``prec_tready``
     - in
     - 1
     - ``clk``
     - Output stream ready
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 500 MHz, ``clk`` divided by two
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - Configuration reset, synchronous, active low
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Write address channel handshake
   * - ``cfg_awaddr``
     - in
     - 8
     - ``cfg_clk``
     - Write byte address
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Write data channel handshake
   * - ``cfg_wdata``, ``cfg_wstrb``
     - in
     - 32, 4
     - ``cfg_clk``
     - Write data and byte strobes
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - Write response handshake
   * - ``cfg_bresp``
     - out
     - 2
     - ``cfg_clk``
     - Write response
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Read address channel handshake
   * - ``cfg_araddr``
     - in
     - 8
     - ``cfg_clk``
     - Read byte address
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - Read data handshake
   * - ``cfg_rdata``, ``cfg_rresp``
     - out
     - 32, 2
     - ``cfg_clk``
     - Read data and response
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode; holds every SRAM disabled
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

``scan_en`` and ``test_mode`` are 0 in functional operation. The scan
chains are stitched during layout, so in the RTL ``scan_in`` is unread
and ``scan_out`` is 0.

2 Registers
===========

The AXI4-Lite slave decodes byte addresses 0x00 to 0xFF in 32-bit words
(address bits 1:0 are ignored). Writes honour ``cfg_wstrb``. Bits that
the map does not list read 0 and ignore writes. A write to a read-only
register is ignored and answered OKAY. An address with no register reads
0 and answers SLVERR (``2'b10``) to reads and writes.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CAPABILITY``
     - RO
     - see fields
     - [3:0] lane count; [12:8] users per group, 16; [20:16] layers per
       group, 16; [31:24] revision, 2 from revision 2 on (1 in revision 1)
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``: groups may start; [1] ``CLEAR``: write 1 to clear
       ``GROUPS``, ``STATUS.FRAME_ERROR`` and ``STATUS.SWEEP_CAP``, reads 0
   * - 0x08
     - ``SHIFT``
     - RW
     - 0
     - [2:0] input shift S
   * - 0x0C
     - ``THRESHOLD``
     - RW
     - 0
     - [31:0] convergence threshold T
   * - 0x10
     - ``POWER``
     - RW
     - 0x00010000
     - [31:0] power budget P
   * - 0x14
     - ``STATUS``
     - RO
     - 0
     - [2:0] activity, for monitoring and not exact to the cycle: [0]
       ingest holds or writes accepted beats, discarded beats included
       (bound below the table), [1] compute busy, [2] output sending;
       [8] ``FRAME_ERROR``, sticky; [9] ``SWEEP_CAP``, sticky, from
       revision 2 on (reads 0 in revision 1)
   * - 0x18
     - ``GROUPS``
     - RO
     - 0
     - [31:0] groups sent on the output stream

``STATUS[0]`` returns to 0 at most 15 ``clk`` cycles after the last
accepted beat when every user that ingest still holds is complete. Each
burst of beats that ingest then still has to write may wait up to 240
cycles longer for a bank that a lane holds, the longest hold being a
projection over four columns. Users cut short by ``chan_tlast`` add the
time of their noise weights, up to 85 cycles in all after the last beat
when no burst waits.

``SHIFT`` sets the input shift S, which divides every whitened sample by
2^S (design specification, section 2.1). Software must keep n * 4^S >= 16
for every user of a group, where n is the user's noise level N, or 1 when
N is 0. S = 2 meets the rule whatever the noise levels, S = 1 needs N >= 4
and S = 0 needs N >= 16. Within the rule no intermediate value of the
computation saturates, whatever the samples, and the basis vectors are
orthonormal to the figures of the design specification, section 2. Outside
it, the block still computes what section 2 defines, but a rotation of a
user with samples near full scale may saturate. A larger S also coarsens
weak users, whose whitened samples are about x / sqrt(N) / 2^S.

``SHIFT``, ``THRESHOLD`` and ``POWER`` are taken into a group's context
when its first beat is accepted, and that group uses them alone. A write
applies to the group when its ``cfg_bvalid`` is sampled high at or before
the ``clk`` edge on which the group's first beat is accepted, whether or
not the response has been taken, and a later write applies to the next
group. ``ENABLE`` is read only when ingest waits for a group's first
beat, so clearing it lets the current group finish. A first beat may
still be accepted on the first ``clk`` edge at which ``cfg_bvalid`` of a
write that clears ``ENABLE`` is sampled high, and none after.

A read and a write that are accepted on the same ``cfg_clk`` edge are
handled independently, and the read returns the register as it was
before the write. A read whose address is accepted on a later
``cfg_clk`` edge than the one on which the slave has taken both the
address and the data of a write returns the configuration register as
that write left it. The slave accepts one write and one read at a time: a
new address, or new write data, is not accepted before the previous
response has been taken.
A write address and its data may arrive in either order. While the core
domain is in reset, ``cfg_awready`` and ``cfg_wready`` are held low, so
no write that affects the core is lost.

``GROUPS``, ``STATUS.FRAME_ERROR`` and ``STATUS.SWEEP_CAP`` are kept in
the core domain. A ``CLEAR`` write reaches them four ``clk`` edges after
the edge on which the slave has taken both its address and its data, and
a group is counted four ``clk`` edges after its last output beat. A group
whose last beat is taken on or before that edge of the ``CLEAR`` write is
therefore cleared, and a later one is counted, even before the write
response is sent. A framing error sets ``STATUS.FRAME_ERROR`` on the
second ``clk`` edge after the offending beat is accepted. A frame error
flagged on the clearing edge stays set, so the bit is set after a
``CLEAR`` when the offending beat is accepted on the second ``clk`` edge
after the write's edge or later.
A read returns these values as they stand after the ``clk`` edge that
follows the edge on which the slave takes the read address.

From revision 2 on, ``STATUS.SWEEP_CAP`` is set when a user of a group
ends its sixth sweep with at least one pair of that sweep rotated, so
that the user stops at the sweep cap and not below the threshold
(specification, section 2.3). A user whose sixth sweep skips all six
pairs has converged and sets nothing. A stop sets the bit on a ``clk``
edge between the group's last input beat and its first output beat.
Otherwise the bit follows the rules of ``FRAME_ERROR``: it is 0 after a
core reset, ``cfg_rst_n`` leaves it as it is, and a ``CLEAR`` write
clears it on the same edge as ``FRAME_ERROR``. A stop at the cap on the
clearing edge keeps it set. In revision 1 the bit reads 0.
The bit is set while a group is computed, before that group is sent and
counted in ``GROUPS``. A ``CLEAR`` that acts between the two therefore
clears the bit of a group that ``GROUPS`` counts afterwards, as it does
``FRAME_ERROR`` for a group in ingest.

3 Channel stream
================

A group is a sequence of users, each of one header beat and 32 data beats.
``chan_tuser`` is high on the group's first beat, and ``chan_tlast`` on
its last. Users arrive in order 0, 1, 2 and so on.

.. list-table:: Channel header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Noise level N, noise power per complex sample in squared input LSBs
   * - 19:16
     - User index (informative; users are counted in arrival order)
   * - 127:20
     - Reserved, 0

Data beat j (0 to 31) of a user carries column c = j / 8 and beam ports
4(j mod 8) to 4(j mod 8) + 3. Sample i (0 to 3) of the beat is in bits
32i+31 to 32i, with I in the low 16 bits and Q in the high 16 bits, both
signed.

Ingest waits for a group with ``chan_tready`` high only when ``ENABLE`` is
1, the configuration domain is out of reset and the next bank half is
free. Beats that arrive while it waits and do not carry ``chan_tuser`` are
accepted and discarded, whatever ``chan_tlast``, and set no error. This is
how the stream is picked up again after a core reset in mid-group. ``chan_tuser`` is ignored inside a group.

A group holds as many users as it has complete ones when ``chan_tlast``
arrives, up to 16. ``chan_tlast`` on a beat other than a user's last data
beat, or a 17th user, sets ``STATUS.FRAME_ERROR``. Beats after the 16th
user are discarded until ``chan_tlast``, and an incomplete user is
dropped. A group with no complete user is discarded and sends nothing.

4 Output stream
===============

Each group sends one header beat, then for each layer one descriptor beat
followed by eight vector beats. ``prec_tuser`` is high on the header beat,
and ``prec_tlast`` on the group's last beat (the header beat itself when
there is no layer).

.. list-table:: Output header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - Layer count L, 0 to 16
   * - 12:8
     - User count of the group, 1 to 16
   * - 31:16
     - Group sequence number, counting groups computed since the last core
       reset, modulo 2^16. The first group after a core reset carries 0
   * - 127:32
     - 0

.. list-table:: Output descriptor beat
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - User
   * - 5:4
     - Mode (the user's column)
   * - 11:8
     - Layer index k
   * - 63:32
     - Power p_k, in the unit of the ``POWER`` register
   * - 127:64, other bits
     - 0

Vector beat j (0 to 7) of layer k carries basis words 2j (bits 63:0) and
2j+1 (bits 127:64), each in the bank word format: beam port 2w in bits
31:0 and 2w+1 in bits 63:32 of word w, I low and Q high, with 15 fraction
bits.

5 Resets
========

Both resets are synchronous and must be held low for at least 8 cycles of
their own clock. That covers the two-stage reset pipeline, the opening of
every clock gate and the clearing edge behind it.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Clock domain
     - Effect
   * - ``rst_n``
     - ``clk``
     - Every group in ingest, compute and output is dropped, and
       ``GROUPS``, ``STATUS.FRAME_ERROR`` and ``STATUS.SWEEP_CAP`` are
       cleared. ``chan_tready`` and ``prec_tvalid`` go low at the clock edge after the one at which
       ``rst_n`` is first sampled low, one edge before the logic behind them
       enters reset, and stay low until the reset has passed the pipeline. An output frame
       in progress ends without ``prec_tlast``, and the next frame starts
       with ``prec_tuser``. After the reset, ingest discards beats until one
       with ``chan_tuser``. The configuration registers keep their values,
       and reads continue. ``cfg_awready`` and ``cfg_wready`` are low from
       the first ``cfg_clk`` edge after the ``clk`` edge at which ``rst_n``
       is first sampled low until the core reset has passed the pipeline.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - Every configuration register returns to its reset value, so
       ``ENABLE`` is 0 and no new group starts. Every AXI4-Lite valid and
       ready output goes low at the clock edge after the one at which
       ``cfg_rst_n`` is first sampled low and stays low until the reset has
       passed the pipeline. ``GROUPS``, ``STATUS.FRAME_ERROR`` and
       ``STATUS.SWEEP_CAP`` keep their values. A group whose
       first beat was accepted before continues with its own context.
       After ``cfg_rst_n`` is first sampled low, a first beat may still be
       accepted on that ``clk`` edge and the next, and its group uses the
       configuration as it stood. A ``CLEAR`` write whose address and data
       have both been taken on or before the edge at which ``cfg_rst_n`` is
       first sampled low still acts. No AXI4-Lite transfer accepted on that
       edge or the next ``cfg_clk`` edge gets a response, and one accepted
       on the next ``cfg_clk`` edge has no effect.
