.. ===========================================================================
.. interface.rst   Ports, packets and registers of gme
.. ===========================================================================

================================
Ischitella-GME interface
================================

1 Ports
=======

The block has one core clock domain (``clk``) and one test-port domain
(``tp_clk``). All stream ports are sampled and driven on the rising edge of
``clk``. The test-port inputs are sampled on the rising edge of ``tp_clk``.
Every output is driven from a register.

The ports are listed in the following table.

============  ====  =====  ======================================================
Port          Dir   Width  Function
============  ====  =====  ======================================================
clk           in    1      Core clock, 7.692 ns (20 ns in scan mode)
rst_n         in    1      Core reset, active low, asynchronous assertion
tp_clk        in    1      Test-port clock, 40 ns, asynchronous to ``clk``
tp_rst_n      in    1      Test-port reset, active low, asynchronous assertion
bist_mode     in    1      Memory BIST mode, static
scan_mode     in    1      Scan test mode, static
scan_en       in    1      Scan shift enable
scan_in       in    16     Scan chain inputs
scan_out      out   16     Scan chain outputs
n_valid       in    1      North stream valid
n_data        in    64     North stream data
n_kind        in    2      North beat kind
n_ready       out   1      North stream ready
s_valid       out   1      South stream valid
s_data        out   64     South stream data
s_kind        out   2      South packet kind
s_last        out   1      Last beat of a south packet
s_ready       in    1      South stream ready
tp_req        in    1      Test-port request
tp_we         in    1      Test-port write, valid with ``tp_req``
tp_addr       in    8      Test-port register address, valid with ``tp_req``
tp_wdata      in    32     Test-port write data, valid with ``tp_req``
tp_ack        out   1      Test-port acknowledge
tp_rdata      out   32     Test-port read data, valid with ``tp_ack``
tp_err        out   1      Test-port error status, valid with ``tp_ack``
============  ====  =====  ======================================================

``bist_mode`` and ``scan_mode`` may change only while both ``rst_n`` and
``tp_rst_n`` are asserted. ``scan_out`` is low outside scan shift in the RTL;
the chains are stitched in the layout.

2 North stream
==============

2.1 Transfer
------------

A beat is transferred at a rising edge of ``clk`` where ``n_valid`` and
``n_ready`` are both high. ``n_ready`` comes from a register and does not
depend on ``n_valid`` or ``n_kind`` in the same cycle. ``n_valid`` must stay
high, with ``n_data`` and ``n_kind`` stable, until the beat is transferred.
Beats are handled strictly in stream order, so a configuration word behind a
waiting vector beat waits too. Outside the holds of section 2.4, of a core
reset and of the frame sequence (specification, sections 4.1 and 3.1), the
input takes one beat a cycle. A configuration read also waits while four
replies wait for the south stream.

The beat kinds are listed in the following table.

======  ===============================================================
n_kind  Beat
======  ===============================================================
0       Vector pair of the current frame
1       First vector pair of a new frame
2       Configuration word
3       Reserved, dropped and counted as a stray beat
======  ===============================================================

2.2 Vector pair
---------------

A frame is 120 x 68 blocks of 16 x 16 pixels, 8,160 blocks in raster order.
Block ``b`` sits in column ``x = b mod 120`` and row ``y = b div 120``. A frame
is exactly 4,080 beats. Beat ``j`` of a frame carries block ``2j`` in
``n_data[31:0]`` and block ``2j+1`` in ``n_data[63:32]``. Each 32-bit vector
has the following fields.

======  ======  ===========================================================
Bits    Field   Meaning
======  ======  ===========================================================
9:0     vx      Horizontal motion, signed, quarter-pel
19:10   vy      Vertical motion, signed, quarter-pel
31:20   err     Match error, unsigned
======  ======  ===========================================================

2.3 Configuration word
----------------------

A configuration word reads or writes one register. Every read is answered by
one status packet on the south stream. A write is not answered; a write to an
unknown or read-only address is dropped and counted in ``ERR_CONFIG``.
Addresses 0xF0 to 0xFF are unknown on the stream.

======  ======  ===========================================================
Bits    Field   Meaning
======  ======  ===========================================================
31:0    data    Write data (ignored for a read)
47:32   tag     Returned unchanged in the reply
55:48   addr    Register address
62:56   ---     Ignored
63      write   1 for a write, 0 for a read
======  ======  ===========================================================

2.4 Frame errors
----------------

The input unit counts a frame as open from its first-pair beat until its
4,080th beat. The following cases are errors.

- A first-pair beat while a frame is open (an early start or a short frame).
  The open frame is abandoned and counted in ``ERR_FRAME[15:0]``. The
  first-pair beat is held while both histogram macros are cleared (512
  cycles), and then starts the new frame. One more beat can be taken behind
  it before ``n_ready`` falls, and waits behind it. ``n_ready`` rises within
  eight cycles after the clear. The abandoned frame produces no packets.
- A vector pair (``n_kind`` = 0) while no frame is open, which includes every
  beat after the 4,080th of a frame (a long frame), and any beat of kind 3.
  The beat is dropped and counted in ``ERR_FRAME[31:16]``.

3 South stream
==============

3.1 Transfer
------------

A beat is transferred at a rising edge of ``clk`` where ``s_valid`` and
``s_ready`` are both high. Once ``s_valid`` is high it stays high, with
``s_data``, ``s_kind`` and ``s_last`` stable, until the beat is transferred.
Packets never interleave. A read's reply counts as waiting from the edge
after the one that transfers the read, when no beat waits ahead of it in the
input. A status reply that is ready while another packet is in progress
waits for that packet's last beat. At a packet boundary a waiting status
reply goes before a waiting parameter or label packet, unless the packet
started last was a status reply, in which case the parameter or label packet
goes. While parameter or label packets wait, at most one status reply
goes between two of them. The order of status replies against parameter and label
packets therefore depends on timing, while the order within each kind is the
order of the requests and of the frames.

=======  ===========  ========  ============================================
s_kind   Packet       Beats     Sent
=======  ===========  ========  ============================================
0        Parameters   9         After the last pass of a frame
1        Labels       256       After that frame's parameter packet
2        Status       1         For each configuration read
=======  ===========  ========  ============================================

3.2 Parameter packet
--------------------

Beat 0 is the header. Beats ``2k+1`` and ``2k+2`` carry layer ``k``. A layer
that is not live sends zeros in both beats.

=========  =========  =====================================================
Beat       Bits       Field
=========  =========  =====================================================
0          15:0       Frame number, counted from 0 after the core reset
0          19:16      Live mask, bit ``k`` for layer ``k``
0          23:20      Passes run
0          39:24      ``ERR_FRAME[15:0]``, abandoned frames
0          55:40      ``ERR_FRAME[31:16]``, stray beats
0          63:56      Zero
2k+1       15:0       ``a0``, signed, 1/16 quarter-pel
2k+1       31:16      ``a1``, signed, 1/256 quarter-pel per block
2k+1       47:32      ``a2``, signed, 1/256 quarter-pel per block
2k+1       63:48      Residual threshold after the last pass, 12 bits
2k+2       15:0       ``b0``, signed, 1/16 quarter-pel
2k+2       31:16      ``b1``, signed, 1/256 quarter-pel per block
2k+2       47:32      ``b2``, signed, 1/256 quarter-pel per block
2k+2       63:48      Inliers of the last pass, 14 bits
=========  =========  =====================================================

The frame number is the number of frames that have started their seed since
the core reset, minus one.

Bits 55:24 of the header hold ``ERR_FRAME`` as a read of it returns it in the
cycle in which the header beat is loaded into the south stream's output
register, that is, its value before the edge at which ``s_valid`` rises with
the header (or at which the header follows the previous beat). An error
counted at that same edge is not in this header; it is in the next one. A
stray beat is counted at the edge after the one that transfers it when the
input holds no earlier beat, and later when earlier beats wait ahead of it.
An abandoned frame is counted at the edge after the one that transfers its
successor's first-pair beat, on the same condition. The header holds its
value while ``s_ready`` is low, like every beat. Both halves saturate at
65,535 as the register does, and reading ``ERR_FRAME`` does not clear it.

3.3 Label packet
----------------

Beat 0 is the header and carries the frame number in bits 15:0, with zeros
above. Beat ``i + 1`` (``i`` = 0 to 254) carries blocks ``32i`` to
``32i + 31``; the label of block ``32i + j`` is in bits ``2j+1:2j``. Labels
are those of the last pass.

3.4 Status packet
-----------------

======  ========  ===========================================================
Bits    Field     Meaning
======  ========  ===========================================================
31:0    data      Register value, zero on an error
47:32   tag       The request's tag
55:48   addr      The request's address
63:56   status    0 done, 1 unknown address
======  ========  ===========================================================

4 Test port
===========

4.1 Handshake
-------------

The test port uses a four-phase handshake on ``tp_clk``. The host raises
``tp_req`` with ``tp_we``, ``tp_addr`` and ``tp_wdata`` stable. The block
raises ``tp_ack`` with ``tp_rdata`` and ``tp_err`` valid. The host then lowers
``tp_req``, and the block lowers ``tp_ack`` at the first edge that sees
``tp_req`` low. The host raises the next request only after it has seen
``tp_ack`` low. ``tp_err`` is 1 for an unknown address, a write to a
read-only register, or a request that the core could not serve because it
was in reset. ``tp_rdata`` is zero on an error and for a write. Both are
loaded at the rising edge of ``tp_clk`` that raises ``tp_ack`` and
keep their value until the next edge that raises it, so they still hold the
last answer after ``tp_ack`` falls. The test-port reset clears both to zero
as it asserts.

Addresses 0xF0 to 0xFF belong to the test-port domain and are served without
the core. Every other address is forwarded to the core register file, which
it shares with the configuration words.

4.2 Resets and the core
-----------------------

While ``tp_rst_n`` is asserted ``tp_ack`` is low and the core goes on
unaffected. The test port leaves its reset at the second rising edge of
``tp_clk`` after ``tp_rst_n`` rises, where its reset synchronizer releases
it.

The test port learns of a core reset, however short, from a flag that
``rst_n`` sets asynchronously and that is cleared only after it has been
seen through the test port's two-stage synchronizer. A request for a core
address that is waiting when the core is in reset, or that enters reset
while it waits, completes with ``tp_err`` = 1 within three ``tp_clk`` cycles
of the reset's assertion. A core reset that asserts while the test port is
still in its own reset, or before the edge that releases it, counts as
asserted at that edge. A request raised as ``tp_rst_n`` rises then ends with
``tp_err`` = 1 at the fifth edge after ``tp_rst_n`` rises.

The core may still answer a request that the test port has dropped until it
sees the request low, a few core cycles later. The test port therefore
forwards no request for three ``tp_clk`` edges after it leaves its reset and
after a forwarded request that a core reset has ended, so that such an
answer has passed the answer synchronizer first. A refused request starts
no wait. The first request after ``tp_rst_n`` rises is forwarded at the
sixth rising edge after it at the earliest, which is two edges of the reset
synchronizer and three of the wait. After a forwarded request that a core
reset has ended, the next one is forwarded at the fourth edge after the one
that raised ``tp_ack`` at the earliest. A request that arrives during the
wait while the test port sees the core reset is refused at once, at the
edge that first sees it. Any other request that arrives during the wait is
held without ``tp_ack`` until the first edge after the wait, which forwards
it, or until an edge that sees a core reset, which refuses it. Requests for
0xF0 to 0xFF never wait, and raise ``tp_ack`` at the edge that first sees
``tp_req`` high.

The core's answer crosses back through a two-stage synchronizer and is then
held for two more ``tp_clk`` cycles, the time that the flag takes to cross,
before ``tp_ack`` rises. A forwarded request that finds the crossing idle
therefore takes five or six ``tp_clk`` cycles at 130 MHz, from the rising
edge that forwards it to the one that raises ``tp_ack``. That is the edge
that first sees ``tp_req`` high, unless the wait above holds the request.
A request that is first seen at the second edge after the one that raised
the previous forwarded request's ``tp_ack`` is forwarded one edge later,
once that answer has left the synchronizer. From the edge that first sees
it, a request that the wait does not hold therefore takes five to seven
cycles. A request counts as waiting until the rising edge two cycles before
the one that raises ``tp_ack``. A core reset that asserts before that edge
ends the request with ``tp_err`` = 1, and one that asserts after it does
not, so a write that is acknowledged without an error may still have been
cleared by a reset in those last two cycles.

The core takes a request only after it has seen the request low following
its own reset, so a request never acts twice or after a reset. The
crossing's address, write data and read data registers have no reset and
hold their values until the next transfer loads them. A write that is in
progress in the core when the reset asserts may or may not have been
applied, and the reset then clears the register in any case.

A stream access and a forwarded test-port access to the core register file
in the same cycle are both served: the stream access first and the test-port
access one cycle later, so a test-port write to the same register wins.

5 Registers
===========

5.1 Core register map
---------------------

Registers are 32 bits wide. Unused bits read as zero and are ignored on
write. The processing registers (marked P) are copied into a working set when
a frame's last vector beat is accepted, and that frame's seed and passes use
only the copy. A write therefore affects the first frame whose last beat is
accepted after it.

=========  ===========  ====  ============  ===================================
Address    Name         Type  Reset         Content
=========  ===========  ====  ============  ===================================
0x00       ID           RO    0x474D4502    Block identifier, see 5.5
0x01       STATUS       RO    0x00000000    Activity and error flags, see 5.2
0x02       LAMBDA       P     32            [11:0] label disagreement penalty
0x03       K_R          P     0x28          [7:0] threshold factor, 4 fraction bits
0x04       T_MIN        P     4             [11:0] least residual threshold
0x05       T_MAX        P     64            [11:0] largest residual threshold
0x06       ERR_MAX      P     0xFFF         [11:0] largest match error of an inlier
0x07       PASSES       P     8             [3:0] passes a frame, 1 to 8
0x08       SEED_CTRL    P     0             [0] host models, [7:4] host live mask
0x09       SEED_MIN     P     32            [12:0] least count of a peak
0x0A       FRAMES       RO    0             [15:0] parameter packets sent
0x0B       ERR_FRAME    RO    0             [15:0] abandoned frames, [31:16] stray beats
0x0C       ERR_CONFIG   RO    0             [15:0] dropped configuration writes
0x10-0x27  MODEL        P     0             [15:0] host model, layer ``k`` parameter ``j``
                                            at 0x10 + 6k + j, j = a0 a1 a2 b0 b1 b2
0x30       BIST_CTRL    RW    0             [0] start, reads 0
0x31       BIST_FAIL    RO    0             [17:0] failing macro flags, see 5.3
0x32       BIST_STATE   RO    0             [0] running, [1] done
=========  ===========  ====  ============  ===================================

``PASSES`` values 0 and 9 to 15 are taken as 1 and 8, and the register reads
back as written. ``MODEL`` registers read back their 16 bits with zeros
above. Counters saturate at their largest value, and the two halves of
``ERR_FRAME`` saturate separately. ``ERR_CONFIG`` counts dropped writes of
configuration words only; a test-port write to an unknown or read-only
address ends with ``tp_err`` = 1 and is not counted. ``FRAMES`` counts a
parameter packet at the edge after the one that accepts its last beat. A
read of a processing register returns the register, not the working set.
Every core register returns to its reset value on a core reset. Writing 1
to ``BIST_CTRL[0]`` in ``bist`` mode starts the BIST; in other modes the
write is ignored and not counted.

5.2 STATUS
----------

The bits of ``STATUS`` are listed in the following table. Bits 31:8 read
as zero.

=====  ===================================================================
Bit    Meaning
=====  ===================================================================
0      A frame is open
1      A frame is in its seed or passes, from the start of its seed to the
       end of its last solve
2      A parameter packet is waiting or in progress
3      A label packet is waiting or in progress
4      The histogram clear is running
5      ``ERR_FRAME[15:0]`` is not zero (abandoned frames), from release 1.4
6      ``ERR_FRAME[31:16]`` is not zero (stray beats), from release 1.4
7      ``ERR_CONFIG`` is not zero (dropped writes), from release 1.4
=====  ===================================================================

A closed frame that is still waiting for its seed shows in neither bit 0
nor bit 1.

Bits 7:5 are the error flags. Each is set at the edge at which its
counter first counts and stays set until the next core reset, also while
the counter is saturated. Because the counters only count up, a flag reads
1 exactly while its counter is not zero. A read returns a flag and its
counter with the same timing, by a configuration word (its status packet)
and by the test port alike. A configuration read that follows an error's
beat in stream order therefore sees the flag set, and one that comes
before it sees the flag clear, unless an earlier error of the same kind set
it. In release 1.3 and earlier bits 7:5 read as zero.

5.3 BIST_FAIL bits
------------------

Bits 7:0 are the field banks V0 to V7, bits 15:8 the label macros (label
buffer A as 8 to 11, buffer B as 12 to 15), and bits 17:16 the histogram
macros H0 and H1.

5.4 Test-port registers
-----------------------

=========  ===========  ====  ============  ===================================
Address    Name         Type  Reset         Content
=========  ===========  ====  ============  ===================================
0xF0       TP_SCRATCH   RW    0             [31:0] free for the host
0xF1       TP_STATUS    RO    0             [15:0] requests ended by a core reset
=========  ===========  ====  ============  ===================================

Both are reset by ``tp_rst_n`` only, and ``TP_STATUS`` saturates at
65,535. Other addresses from 0xF2 to 0xFF are unknown and end with
``tp_err`` = 1.

5.5 Revisions
-------------

The low byte of ``ID`` is the block's revision, and bits 31:8 always read
0x474D45. The values of each release are given in the following table.

==================  ===========================  ===========================
Register            Release 1.3 and earlier      Release 1.4 and later
==================  ===========================  ===========================
``ID``              0x474D4501, revision 1       0x474D4502, revision 2
``STATUS[7:5]``     zero                         error flags, see 5.2
==================  ===========================  ===========================

Release 1.4 is a change in the metal layers of release 1.3, and every
other register, port and packet is the same in both revisions.
