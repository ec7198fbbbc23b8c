==============================
Guthrie-PDU Interface
==============================

1 Ports
=======

The block has one core clock (``clk``, 125 MHz) and one configuration
clock (``pclk``, 50 MHz) that is asynchronous to it. Every port except the
APB port is sampled or driven on the rising edge of ``clk``. The APB port is
sampled and driven on the rising edge of ``pclk``. The ports are listed below
by interface, with the die edge that each group occupies.

.. table:: Clocks, resets and test

   ==================  =====  =====  ======================================================
   Port                Dir    Width  Description
   ==================  =====  =====  ======================================================
   ``clk``             in     1      Core clock, 8.0 ns
   ``rst_n``           in     1      Core reset, active low, asserted asynchronously
   ``pclk``            in     1      APB clock, 20.0 ns, asynchronous to ``clk``
   ``presetn``         in     1      APB reset, active low, asserted asynchronously
   ``scan_en``         in     1      Scan shift enable
   ``test_mode``       in     1      Enables clock gates and bypasses reset synchronizers
   ``scan_in``         in     31     Scan chain inputs
   ``scan_out``        out    31     Scan chain outputs
   ==================  =====  =====  ======================================================

Scan chains 0 to 15 run through the lanes (lane L holds chains 4L to 4L+3),
chains 16 to 29 through the core-clock logic of the top level, and chain 30
through the ``pclk`` logic. Each ``scan_out`` bit is the last register of its
chain, so it is defined only once a pattern has been shifted in, and it
must not be read outside scan.

.. table:: TCP receive streams (N = 0 to 3), west edge

   ====================  =====  =====  ===================================================
   Port                  Dir    Width  Description
   ====================  =====  =====  ===================================================
   ``tcp_rxN_data``      in     32     Stream bytes, byte k on bits 8k+7 to 8k
   ``tcp_rxN_keep``      in     4      Byte enables, bit k qualifies byte k
   ``tcp_rxN_session``   in     8      Session tag, constant through a PDU
   ``tcp_rxN_valid``     in     1      Beat valid
   ``tcp_rxN_ready``     out    1      Beat accepted when high with ``tcp_rxN_valid``
   ====================  =====  =====  ===================================================

.. table:: R2T stream to TCP transmit, west edge

   ==================  =====  =====  =====================================================
   Port                Dir    Width  Description
   ==================  =====  =====  =====================================================
   ``tcp_r2t_data``    out    64     R2T beat (section 3.3)
   ``tcp_r2t_valid``   out    1      Beat valid
   ``tcp_r2t_last``    out    1      Last beat of an R2T
   ``tcp_r2t_ready``   in     1      Beat accepted when high with ``tcp_r2t_valid``
   ==================  =====  =====  =====================================================

.. table:: Host DMA streams, east edge

   =======================  =====  =====  ================================================
   Port                     Dir    Width  Description
   =======================  =====  =====  ================================================
   ``dma_command_data``     out    128    Command word (section 3.1)
   ``dma_command_valid``    out    1      Word valid
   ``dma_command_ready``    in     1      Word accepted when high with valid
   ``dma_place_data``       out    128    Placement request (section 3.2)
   ``dma_place_valid``      out    1      Word valid
   ``dma_place_ready``      in     1      Word accepted when high with valid
   =======================  =====  =====  ================================================

.. table:: APB3 port, north edge, on ``pclk``

   ================  =====  =====  ======================================================
   Port              Dir    Width  Description
   ================  =====  =====  ======================================================
   ``apb_paddr``     in     12     Byte address, bits 1 to 0 ignored
   ``apb_psel``      in     1      Select
   ``apb_penable``   in     1      Access phase
   ``apb_pwrite``    in     1      Write when high
   ``apb_pwdata``    in     32     Write data
   ``apb_prdata``    out    32     Read data, valid while ``apb_pready`` is high
   ``apb_pready``    out    1      Transfer complete
   ``apb_pslverr``   out    1      Error: unmapped address or write to a read-only register
   ================  =====  =====  ======================================================

.. table:: Power manager, south edge

   =======================  =====  =====  ================================================
   Port                     Dir    Width  Description
   =======================  =====  =====  ================================================
   ``pm_clamp_enable``      in     1      Holds every output of lanes 2 and 3 at 0
   ``pm_switched_reset``    in     1      Resets lanes 2 and 3, synchronous to ``clk``
   ``pm_switched_idle``     out    1      Lanes 2 and 3 both idle (section 6), registered
   =======================  =====  =====  ================================================

2 Receive streams
=================

A beat is transferred on a rising edge of ``clk`` at which ``tcp_rxN_valid``
and ``tcp_rxN_ready`` are both high. The bytes whose ``keep`` bit is set are
taken in order of byte lane, byte 0 first, and a beat with ``keep`` at zero is
accepted and ignored, its session tag included. Any pattern of ``keep`` is
allowed. The stream carries iSCSI PDUs back to back: the 48-byte basic header
segment (BHS), the additional header segments (``TotalAHSLength`` words of 4
bytes), the header digest when enabled, the data segment padded to a multiple
of 4 bytes, and the data digest when enabled and the data segment is not
empty.

A digest is the CRC32C of the bytes that it covers (polynomial 0x1EDC6F41,
reflected, initial value and final XOR 0xFFFFFFFF), sent least significant
byte first. The header digest covers the BHS and AHS. The data digest covers
the data segment with its padding.

``tcp_rxN_ready`` is low while the lane is in reset and while its descriptor
FIFO is full. For lanes 2 and 3 it is also low from the edge after
``pm_clamp_enable`` rises until the edge after it falls, because the clamp
acts from a register, and during a core reset. A lane takes a beat only when
the port shows the transfer, so a beat offered while the clamp acts is never
taken.

Every delineated PDU gets a 32-bit sequence number, counted from 0 in its lane
at each lane reset and lane restart. The host finds a command's full header in
the receive ring that the TCP offload engine writes by lane, SEQUENCE, session
and ITT, all four from the command word. The lane and SEQUENCE alone are not
enough, because a command parked before a lane restart or a switched reset
drains with its old number, which a new PDU of the lane can also carry. The
ring must keep the header of every command that can be parked.

Each PDU yields one descriptor. The first table gives the rules.

.. table:: Descriptor rules

   ==================================  =========================================  =========================================
   PDU                                 Given                                      Outcome
   ==================================  =========================================  =========================================
   Data-Out (opcode 0x05)              after its data digest                      Data descriptor to the locator
   Command without data segment        after its header digest                    Command descriptor to the sequencer
   Command with data segment           after its data digest                      Command descriptor to the sequencer
   Data digest failed, command         after its data digest                      Command descriptor marked rejected
   Data digest failed, Data-Out        after its data digest                      Placement request marked as an error
   Header digest failed                never                                      Lane enters resynchronisation
   Session tag changed within a PDU    never                                      Lane enters resynchronisation
   DataSegmentLength of 2^20 or more   never                                      Lane enters resynchronisation
   ==================================  =========================================  =========================================

Command-type opcodes are NOP-Out (0x00), SCSI Command (0x01), Task Management
(0x02), Login (0x03), Text (0x04), Logout (0x06) and SNACK (0x10). Any other
opcode gives a command descriptor marked rejected. A lane in
resynchronisation accepts and discards every beat until a lane reset or a lane
restart (section 4).

3 Output streams
================

The command, placement and R2T streams are not ordered with each other. While
``dma_command_ready`` is low, a write's R2Ts and the placement requests of its
Data-Out PDUs, the one with LAST included, can all leave before its command
word.

3.1 Command word
----------------

Each command sent to the host is one word on ``dma_command_data``. Commands
leave in the order of their decisions. A dropped command is not sent and is
counted in its session's statistics word.

.. table:: Command word

   ===========  ==========  ===============================================================
   Bits         Field       Description
   ===========  ==========  ===============================================================
   127:96       CmdSN       From the BHS
   95:64        ITT         Initiator task tag
   63:32        SEQUENCE    The PDU's sequence number in its lane
   31:24        SESSION     Session tag
   23:22        LANE        Lane that received the PDU
   21:16        OPCODE      Bits 4 to 0 from the BHS; bit 5 is the mark (below)
   15           I           Immediate delivery bit
   14:12        F, R, W     Final, read and write bits (SCSI Command), else BHS byte 1 bits 7 to 5
   11:9         ATTR        Task attributes (SCSI Command), else BHS byte 1 bits 2 to 0
   8:0          TASK        Task index of a write with a task, else 0
   ===========  ==========  ===============================================================

Initiator opcodes have bit 5 clear, so that bit carries the mark. For a SCSI
Command with W set and an expected data transfer length above 0, the mark
means that no task index was held for it: the host answers it with TASK SET
FULL. An index freed by a task close can go to a write whose last header beat
(the last beat of its header digest when header digests are on) is
transferred at the edge below or later. A write whose last header beat comes
earlier can still be marked when the close frees the only index.

* For a close by the Data-Out PDU that reaches EDTL, two edges before the edge
  at which its placement request, with LAST, is first valid on ``dma_place_``.
* For a close by a table 12 write, the fourth ``clk`` edge before the
  ``pclk`` edge at which the write completes.

For any other opcode, the mark means that the PDU was rejected, for a failed
data digest or for an opcode that is not a command: its CmdSN was not consumed
and the host discards it. The header in the receive ring holds the true
opcode.

The expected data transfer length is not in the word. The host reads it, with
the CDB and LUN, from the header in the receive ring.

3.2 Placement request
---------------------

Each Data-Out PDU gives one word on ``dma_place_data``, in the order in which
the locator takes them.

.. table:: Placement request

   ===========  ==========  ===============================================================
   Bits         Field       Description
   ===========  ==========  ===============================================================
   127:96       ITT         Initiator task tag from the PDU
   95:64        OFFSET      Buffer offset from the PDU
   63:32        SEQUENCE    The PDU's sequence number in its lane
   31:8         LENGTH      DataSegmentLength
   7:6          LANE        Lane that received the PDU
   5            LAST        The PDU completes the task's expected data transfer length
   4            ERROR       The PDU failed a check and changed no task state
   3:0          CAUSE       Error cause (table below), 0 when ERROR is clear
   ===========  ==========  ===============================================================

When several causes apply, the lowest-numbered one is given. The causes are
the following.

.. table:: Error causes

   =====  ===============================================================
   CAUSE  Meaning
   =====  ===============================================================
   1      Data digest failed
   2      Unsolicited data (TTT 0xFFFFFFFF)
   3      Task index not open, or generation differs
   4      Session differs from the task's
   5      ITT differs from the task's
   6      Buffer offset differs from the next expected offset
   7      The PDU ends beyond the open R2T, or no R2T is open
   8      F is set on a PDU that ends short of the open R2T's end, or
          clear on one that ends at it (the PDU that reaches EDTL
          included)
   =====  ===============================================================

Cause 8 exists from functional revision 0x01 (ID bits 7:0). Release 1.2,
revision 0x00, never sets CAUSE bit 3. Firmware that meets cause 8 should
treat it as an initiator protocol error on the task, as it does causes 6 and
7: the PDU's data is not placed and the task's progress is unchanged, so the
initiator's recovery (or an abort and a table 12 close) follows.

3.3 R2T
-------

Each R2T is three beats on ``tcp_r2t_data``, with ``tcp_r2t_last`` high on the
third. The TCP transmit side builds the R2T PDU from them.

.. table:: R2T beats

   ======  ===========  ===========  ================================================
   Beat    Bits 63:32   Bits 31:0    Notes
   ======  ===========  ===========  ================================================
   0       ITT          TTT          TTT layout below
   1       R2TSN        OFFSET       Buffer offset of the burst
   2       LENGTH       SESSION      Bits 31:24 session, 23:22 lane, 21:0 zero
   ======  ===========  ===========  ================================================

The target transfer tag (TTT) is {R2TSN[18:0], generation[3:0], task
index[8:0]}. The initiator returns it in every Data-Out PDU of the burst, so
the R2TSN of the next R2T follows from it. The first task opened after a core
reset has generation 0, and each later task open the next value modulo 16. A
task has at most 2^18 R2Ts, because firmware negotiates MaxBurstLength between
16 KiB and 256 KiB. The burst length is min(MaxBurstLength, EDTL − OFFSET).

4 Registers
===========

Registers are 32 bits wide and lie in the core clock domain. An APB transfer
completes once the core has performed it, so ``apb_pready`` stays low for the
few cycles of the crossing. While the core is in reset, a transfer waits with
``apb_pready`` low. The outcome of a transfer that meets a core or APB reset
is given in Guthrie-PDU Specification, section 8. Reserved bits read 0. A
write to an unmapped address or to a read-only register completes with
``apb_pslverr`` high and changes nothing.

.. table:: Register map

   =======  ==================  ======  ========================================================
   Address  Name                Access  Description
   =======  ==================  ======  ========================================================
   0x000    ID                  RO      0x4750_0101, bits 7:0 the functional revision (below)
   0x010    POWER_STATUS        RO      Bit 0 clamp enabled, bit 1 switched reset, bit 2 switched idle
   0x100    LANE0_CONTROL       RW      Lane 0 control (below)
   0x104    LANE0_STATUS        RO      Lane 0 status (below)
   0x108    LANE0_ERRORS        RW      Lane 0 digest error counts, cleared by any write (below)
   0x110    LANE1_CONTROL       RW      Lane 1, with STATUS at 0x114 and ERRORS at 0x118
   0x120    LANE2_CONTROL       RW      Lane 2, with STATUS at 0x124 and ERRORS at 0x128
   0x130    LANE3_CONTROL       RW      Lane 3, with STATUS at 0x134 and ERRORS at 0x138
   0x200    TABLE_ADDRESS       RW      Bits 8:0 index, bits 19:16 table
   0x204    TABLE_WRITE_DATA    RW      Data for the next table write
   0x208    TABLE_COMMAND       WO      Bit 0: 1 writes, 0 reads the addressed table word
   0x20C    TABLE_READ_DATA     RO      Result of the last table read
   =======  ==================  ======  ========================================================

.. table:: Lane registers

   ===============  ======  =======================================================================
   Field            Bits    Description
   ===============  ======  =======================================================================
   HEADER_DIGEST    0       Header digests present and checked (reset 0), applied as section 6 gives
   DATA_DIGEST      1       Data digests present and checked (reset 0), applied as section 6 gives
   RESTART          8       Write 1 to restart the lane (section 6). Framing state, partly packed
                            bytes, resynchronisation and sequence number are cleared, and
                            descriptors already made are kept. Reads 0
   RESYNC           0       Status: the lane is in resynchronisation
   IDLE             1       Status: the lane's ``idle`` output (section 6)
   HEADER_ERRORS    15:0    Errors register: failed header digests, saturating; writing any value clears
   DATA_ERRORS      31:16   Errors register: failed data digests, saturating; writing any value clears
   ===============  ======  =======================================================================

RESYNC and IDLE of lanes 2 and 3 read 0 while their clamp acts.

The ID register's bits 7:0, the functional revision, are
metal-programmable: each bit is chosen by one connection to a tie cell, so
a fix in the metal layers alone raises the revision without new base
layers. Release 1.4 reads 0x01, as release 1.3 did. Firmware should read
the revision and not infer it from the release.

A lane restart must take effect at a PDU boundary of the stream, so the TCP
engine holds the lane's stream at a PDU boundary until the RESTART write has
completed. Digest enables must not change inside a PDU.

Table operations pass through the arbiter as pipeline slots, in order with the
descriptors around them (section 5). After a core reset the block clears every
session control and statistics word and every open-task count, which takes
256 cycles. Descriptors and table operations wait for that sweep, and lanes
may take beats meanwhile. The other table words are undefined until firmware
or a task open writes them. A table operation on an unmapped table, a write to
a read-only table, a read of table 12 or an index beyond the table completes
with ``apb_pslverr`` high and is not issued. An APB read of TABLE_COMMAND
returns 0 and completes without an error. The tables are the following.

.. table:: Tables

   =====  =======================  =====  ======  =====================================================
   Table  Word                     Index  Access  Contents
   =====  =======================  =====  ======  =====================================================
   0      Session ExpCmdSN         0-255  RW      ExpCmdSN
   1      Session MaxCmdSN         0-255  RW      MaxCmdSN
   2      Session control          0-255  RW      Bit 0 enable, bits 11:3 parked-slot base, bits 15:12 size k (0 to 9)
   3      Session statistics       0-255  RW      Bits 15:0 commands dropped, bits 31:16 commands parked, saturating
   4      R2T burst                0-255  RW      Bits 17:0 MaxBurstLength in bytes (16384 to 262143, 0 meaning 262144)
   5      R2T open tasks           0-255  RO      Bits 9:0 count of the session's open write tasks
   8      Task ITT                 0-511  RO      ITT
   9      Task EDTL                0-511  RO      Expected data transfer length
   10     Task progress            0-511  RO      Next expected buffer offset
   11     Task R2T word            0-511  RO      Bits 31:24 session, 23:20 generation, 19:18 lane, 17:0 R2T end or next R2TSN
   12     Task close               0-511  WO      Closes the task and frees its index
   =====  =======================  =====  ======  =====================================================

A write of a session control word also clears the valid bits of every parked
slot in the range it names, so that a reinstated session never drains a
stale command. The ranges of enabled sessions must not overlap, and each must
be at least as large as the session's window.

5 Ordering
==========

The following rules settle what happens where requests meet on one address
or resource.

.. table:: Ordering

   ==============================================  ==============================================================
   Case                                            Outcome
   ==============================================  ==============================================================
   Back-to-back commands of one session            Decided in arbiter order, each seeing every earlier decision
   APB write to a session with commands in flight  Ordered at the arbiter: earlier commands see the old word, later ones the new
   APB write to a task with Data-Out in flight     Ordered at the arbiter in the same way
   Port A read and port B write of one address     The reader gets the written data (forwarded around the SRAM)
   Park and drain on one edge                      Cannot occur: the parked store takes one access a cycle by design
   Task open beside a locator write                Both use port B of the task table. The open is never refused; a locator write to another index is kept and forwarded. The same index cannot occur, since a task gets no Data-Out before its first R2T
   Two write commands on consecutive cycles        Different task indices; no index is given out twice
   Table 12 close beside an R2T of the same task   An R2T whose first beat is already valid on ``tcp_r2t_`` is sent whole, and no R2T of the task starts after the close
   Command and Data-Out heads in several lanes     Round robin over the lanes with a head that its unit can take
   ==============================================  ==============================================================

6 Lane partition
================

``pdu_lane`` is hardened once and placed four times. Its ports are listed
below. The top level connects ``rst_n`` to a register that is cleared by the
core reset and, for lanes 2 and 3, by ``pm_switched_reset``.

.. table:: ``pdu_lane`` ports

   ==========================  =====  =====  ===============================================
   Port                        Dir    Width  Description
   ==========================  =====  =====  ===============================================
   ``clk``                     in     1      Core clock
   ``rst_n``                   in     1      Lane reset, active low, released synchronously
   ``rx_data``                 in     32     Receive stream, as ``tcp_rxN_data``
   ``rx_keep``                 in     4      As ``tcp_rxN_keep``
   ``rx_session``              in     8      As ``tcp_rxN_session``
   ``rx_valid``                in     1      Beat valid, already gated by the clamp
   ``rx_ready``                out    1      Low in reset and while the FIFO is full
   ``header_digest_enable``    in     1      From the lane's control register (below)
   ``data_digest_enable``      in     1      From the lane's control register (below)
   ``restart``                 in     1      One-cycle lane restart, clearing what RESTART lists (section 4)
   ``desc_valid``              out    1      Descriptor valid, from a register
   ``desc_data``               out    160    Descriptor, from a register
   ``desc_ready``              in     1      Descriptor taken on this edge, ignored while ``desc_valid`` is low
   ``idle``                    out    1      Lane idle (below)
   ``resync``                  out    1      In resynchronisation
   ``header_digest_error``     out    1      One-cycle pulse per failed header digest
   ``data_digest_error``       out    1      One-cycle pulse per failed data digest
   ``scan_en``                 in     1      Scan shift enable
   ``test_mode``               in     1      Test mode
   ``scan_in``                 in     4      Scan chain inputs
   ``scan_out``                out    4      Scan chain outputs
   ==========================  =====  =====  ===============================================

The values of ``restart``, ``header_digest_enable`` and ``data_digest_enable``
sampled at a clock edge act on the beat taken at that edge and on every later
beat. Beats taken earlier are framed and checked with the values that they
were taken with. A PDU whose last beat was taken before a restart therefore
still gives its descriptor, the next PDU is numbered 0, and an enable change
between two PDUs applies to the second. At the top level a LANE_CONTROL write
reaches the lane a few edges after the register file performs it.

``idle`` is low while the lane holds a partial PDU or a descriptor, and in the
cycle after it takes a beat outside resynchronisation, a beat with ``keep`` at
zero included. It is high otherwise. A lane in resynchronisation discards its
beats and holds no partial PDU.

The descriptor is 160 bits, with bit 159 giving its kind. The two layouts are
the following.

.. table:: Command descriptor (bit 159 = 0)

   =========  ==========  ========================================================
   Bits       Field       Description
   =========  ==========  ========================================================
   158        REJECTED    The data digest failed, or the opcode is not a command
   157:126    CmdSN       BHS bytes 24 to 27
   125:94     ITT         BHS bytes 16 to 19
   93:62      EDTL        BHS bytes 20 to 23
   61:30      SEQUENCE    The PDU's sequence number
   29:22      SESSION     Session tag of the PDU
   21:16      OPCODE      BHS byte 0 bits 5 to 0
   15:9       FLAGS       {BHS byte 0 bit 6, byte 1 bits 7 to 5, byte 1 bits 2 to 0}
   8:0        zero
   =========  ==========  ========================================================

.. table:: Data descriptor (bit 159 = 1)

   =========  ==========  ========================================================
   Bits       Field       Description
   =========  ==========  ========================================================
   158        FAILED      The data digest failed
   157:126    TTT         BHS bytes 20 to 23
   125:94     ITT         BHS bytes 16 to 19
   93:62      OFFSET      BHS bytes 40 to 43
   61:30      SEQUENCE    The PDU's sequence number
   29:22      SESSION     Session tag of the PDU
   21:2       LENGTH      DataSegmentLength (BHS bytes 5 to 7), below 2^20
   1          F           BHS byte 1 bit 7
   0          zero
   =========  ==========  ========================================================

Multi-byte BHS fields are big-endian in the stream: BHS byte 0 is the first
byte of the PDU.
