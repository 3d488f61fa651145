Esterhazy-SBM interface
=======================

Esterhazy-SBM (level and top module ``sbm``) sits between the syntax decoder and
motion compensation. This document gives everything that is seen at its ports
and registers, in enough detail to write a testbench from. Sizes are in luma
samples unless a field says "4-sample units" (written x4, y4) or "8-sample units"
(x8, y8). Every multi-bit field is little-endian within its bus, and a signed
field is two's complement.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 900 MHz (1.111 ns)
   * - ``reg_clk``
     - in
     - register clock, 450 MHz, from the same PLL as ``clk``. Every rising
       edge of ``reg_clk`` coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``reg_rst_n``
     - in
     - register-file reset, active low, asynchronous at the pin

Each reset passes through a two-flop synchronizer on its own clock, for both
edges. The domain keeps running until the synchronized reset asserts, at the
second rising edge after the pin falls, and leaves reset at the second rising
edge after the pin rises. While a domain's synchronized reset is asserted, every
ready and valid output of that domain is low. The first transfer after a reset
can happen on the first rising edge after the synchronized reset releases.

Command port (west)
-------------------

``cmd_valid``, ``cmd_ready`` and ``cmd_data[63:0]`` form a valid/ready channel on
``clk``. A command transfers on a rising edge where both are high. ``cmd_ready``
is driven straight from a flop, so it can stay high for one cycle after the
intake fills. The intake holds two commands.

``cmd_data[3:0]`` gives the command type. Reserved types are dropped and set
``ERROR.bad_command``. A picture may end after any CTU, so a picture start may
follow any CTU start or CU command. The senders still deliver the ``mv_``
beats and ``col_`` fields that the ended picture's commands asked for, in
order, and the unit consumes those fields without using them for the next
picture.

.. list-table:: Command types
   :header-rows: 1

   * - code
     - type
     - ``mv_`` beats pulled
   * - 0
     - picture start
     - 0
   * - 1
     - CTU start
     - 0
   * - 2
     - subblock merge CU
     - 0
   * - 3
     - affine AMVP CU
     - 2
   * - 4
     - regular inter CU
     - 1
   * - 5
     - GPM CU
     - 1
   * - 6
     - intra CU (intra, IBC or palette)
     - 0

.. list-table:: Picture start
   :header-rows: 1

   * - bits
     - field
   * - ``[4]``
     - picture parity
   * - ``[63:5]``
     - zero

.. list-table:: CTU start
   :header-rows: 1

   * - bits
     - field
   * - ``[11:4]``
     - CTU column, in CTUs
   * - ``[19:12]``
     - CTU row, in CTUs
   * - ``[20]``
     - left CTU available (same slice and tile)
   * - ``[21]``
     - above-left CTU available
   * - ``[22]``
     - above CTU available
   * - ``[23]``
     - above-right CTU available
   * - ``[24]``
     - right CTU in the same subpicture
   * - ``[25]``
     - slice parameter bank
   * - ``[26]``
     - first CTU of a slice: copy the bank before the next CU
   * - ``[63:27]``
     - zero

.. list-table:: CU commands (types 2 to 6)
   :header-rows: 1

   * - bits
     - field
   * - ``[14:4]``
     - x4, CU left edge in the picture
   * - ``[25:15]``
     - y4, CU top edge in the picture
   * - ``[28:26]``
     - log2 of the width (2 to 7)
   * - ``[31:29]``
     - log2 of the height (2 to 7)
   * - ``[34:32]``
     - ``merge_subblock_idx`` (type 2 only, ignored by the others)
   * - ``[35]``
     - DMVR applies to this CU (type 4 only, ignored by the others)
   * - ``[63:36]``
     - zero

Subblock merge CUs are at least 8x8 and affine AMVP CUs at least 16x16. A CU
must have that size, lie inside the current CTU and the picture, and follow a
CTU start of the current picture. Otherwise it is dropped, its ``mv_`` beats
are still pulled, and ``ERROR.bad_position`` is set. Commands are taken in decoding order, and the
unit does not check that a CU lies in a part of the CTU that is not decoded yet.

Regular motion port (west)
--------------------------

``mv_valid``, ``mv_ready`` and ``mv_data[127:0]`` form a valid/ready channel on
``clk``. ``mv_ready`` comes from a flop. The intake takes up to two beats before
the commands that need them, so beats may run ahead of their commands. The sender
holds a picture's beats until that picture's start command has transferred.
Bit 127 of every beat is the picture parity.

.. list-table:: Regular CU beat
   :header-rows: 1

   * - bits
     - field
   * - ``[17:0]``, ``[35:18]``
     - L0 vector, horizontal and vertical, 1/16 sample
   * - ``[53:36]``, ``[71:54]``
     - L1 vector
   * - ``[75:72]``
     - L0 reference index, 15 when L0 is unused
   * - ``[79:76]``
     - L1 reference index, 15 when L1 is unused
   * - ``[82:80]``
     - BcwIdx
   * - ``[127]``
     - picture parity

The vector of an unused list is ignored.

.. list-table:: GPM CU beat
   :header-rows: 1

   * - bits
     - field
   * - ``[17:0]``, ``[35:18]``
     - first partition's vector
   * - ``[39:36]``
     - first partition's reference index
   * - ``[40]``
     - first partition's list (0 for L0)
   * - ``[58:41]``, ``[76:59]``
     - second partition's vector
   * - ``[80:77]``
     - second partition's reference index
   * - ``[81]``
     - second partition's list
   * - ``[87:82]``
     - ``merge_gpm_partition_idx``
   * - ``[127]``
     - picture parity

An affine AMVP CU pulls two beats, the L0 one first.

.. list-table:: Affine AMVP beat
   :header-rows: 1

   * - bits
     - field
   * - ``[17:0]``, ``[35:18]``
     - control point 0 (top-left), horizontal and vertical
   * - ``[53:36]``, ``[71:54]``
     - control point 1 (top-right)
   * - ``[89:72]``, ``[107:90]``
     - control point 2 (bottom-left), zero for the four-parameter model
   * - ``[111:108]``
     - reference index of this list, 15 when the list is unused
   * - ``[112]``
     - six-parameter model (first beat only)
   * - ``[115:113]``
     - BcwIdx (first beat only)
   * - ``[127]``
     - picture parity

Subblock motion port (east)
---------------------------

``sb_tvalid``, ``sb_tready``, ``sb_tdata[663:0]``, ``sb_tuser`` and ``sb_tlast``
form an AXI4-Stream on ``clk``. Only subblock merge and affine AMVP CUs leave
here, in decoding order. Each CU gives one header beat (``sb_tuser`` high) and
then one beat for every two 8x8 blocks, with the 8x8 blocks in raster order
within the CU. ``sb_tlast`` is high on the CU's last beat. Once ``sb_tvalid`` is
high, the beat is held until it transfers.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - ``[10:0]``, ``[21:11]``
     - x4 and y4 of the CU
   * - ``[24:22]``, ``[27:25]``
     - log2 width and log2 height
   * - ``[30:28]``
     - candidate type: 0 SbTMVP, 1 inherited from the left, 2 inherited
       from above, 3 constructed, 4 zero, 5 affine AMVP
   * - ``[33:31]``
     - merge index used (0 for affine AMVP)
   * - ``[36:34]``
     - constructed combination, 1 to 6 (0 for other types)
   * - ``[37]``
     - six-parameter model
   * - ``[38]``, ``[39]``
     - L0 and L1 used
   * - ``[43:40]``, ``[47:44]``
     - L0 and L1 reference index (15 for an unused list)
   * - ``[50:48]``
     - BcwIdx
   * - ``[51]``, ``[52]``
     - L0 and L1 bandwidth fallback
   * - ``[53]``, ``[54]``
     - L0 and L1 PROF
   * - ``[55]``
     - zero
   * - ``[163:56]``
     - L0 control points 0, 1, 2, each horizontal then vertical, 18 bits
       (control point 2 is zero for the four-parameter model)
   * - ``[271:164]``
     - L1 control points
   * - ``[367:272]``
     - L0 gradients ``dHorX``, ``dVerX``, ``dHorY``, ``dVerY``, 24 bits each
   * - ``[463:368]``
     - L1 gradients
   * - ``[663:464]``
     - zero

For an SbTMVP CU, the control points, gradients, fallback and PROF fields are
zero, and the reference indices and list flags are those of the centre motion.
Fields of an unused list are zero.

A subblock beat holds eight 83-bit records, record ``k`` at
``[83k+82:83k]``. Records 0 to 3 are the four 4x4 subblocks of the first 8x8
block (top-left, top-right, bottom-left, bottom-right) and records 4 to 7 those of
the second. When a CU has an odd number of 8x8 blocks, records 4 to 7 of its last
beat are zero.

.. list-table:: Subblock record
   :header-rows: 1

   * - bits
     - field
   * - ``[17:0]``, ``[35:18]``
     - L0 vector
   * - ``[53:36]``, ``[71:54]``
     - L1 vector
   * - ``[75:72]``, ``[79:76]``
     - L0 and L1 reference index, 15 for an unused list
   * - ``[82:80]``
     - BcwIdx

The vector of an unused list is zero.

Temporal motion ports (north)
-----------------------------

``col_`` (in) and ``tmv_`` (out) are AXI4-Streams on ``clk`` with 128-bit beats.
Each beat carries one 8x8 entry of a motion field.

.. list-table:: Temporal beat
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - entry
   * - ``[73:64]``
     - x8 of the entry
   * - ``[83:74]``
     - y8 of the entry
   * - ``[84]``
     - refined by DMVR in motion compensation (``tmv_`` only, zero on ``col_``)
   * - ``[85]``
     - picture parity
   * - ``[127:86]``
     - zero

.. list-table:: Entry
   :header-rows: 1

   * - bits
     - field
   * - ``[0]``
     - inter (zero for intra, IBC and palette)
   * - ``[1]``, ``[31]``
     - L0 and L1 used
   * - ``[2]``, ``[32]``
     - L0 and L1 reference is long-term
   * - ``[12:3]``, ``[22:13]``
     - L0 vector, horizontal and vertical, compressed (see below)
   * - ``[30:23]``
     - L0 POC distance, POC of the picture minus POC of the reference, 8 bits
   * - ``[42:33]``, ``[52:43]``
     - L1 vector, compressed
   * - ``[60:53]``
     - L1 POC distance
   * - ``[63:61]``
     - zero

A compressed component has a 6-bit signed mantissa in ``[9:4]`` and a 4-bit
exponent in ``[3:0]``. The specification's arithmetic section gives the two
conversions. Fields of an unused list are zero, and an intra entry is all zero
but the position and parity.

``tmv_`` sends, for every CU in decoding order, one entry for each point
(8i, 8j) of the picture that the CU covers, in raster order within the CU, with
the motion of the 4x4 at that point. A CU that covers no such point (a 4-wide CU
at an odd x4, say) sends none. ``tmv_tlast`` is high on a CU's last entry. The
long-term flag and POC distance of a list are those of the reference index that
the 4x4 uses, with the distance computed in 16-bit arithmetic and clipped to
[-128, 127].

``col_`` brings the collocated picture's field, one CTU at a time, each CTU's
entries that lie inside the picture in raster order, with ``col_tlast`` on its
last. At each CTU start, the
unit needs the field of that CTU, unless the CTU start just before it in the
same picture was that of its left neighbour, and then the field of the CTU to
its right, if the right CTU is inside the picture. The sender gives them in
that order, also when it has sent the same field before. The unit holds two CTU fields. Fields are needed only when
``PIC_CONFIG.temporal`` is set. Entries of the wrong parity are dropped and set
``ERROR.parity``. An entry outside the CTU that the unit expects is dropped and
sets ``ERROR.col_order``.

Register port (south)
---------------------

The AXI4-Lite slave is on ``reg_clk``, with a 12-bit address and 32-bit data:
``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``,
``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]`` and
``axil_rresp[1:0]``. The slave serves one transaction at a time. A write needs its
address and data, which may arrive in either order. When a read and a write are
both waiting, the write is served first, so the read returns the new value. A
write is waiting once its address and data have both been taken, and a read
taken before that is served first.
Byte strobes apply to every writable register. Address bits ``[1:0]`` are
ignored. An unmapped address reads as zero and answers SLVERR (``2'b10``), and a
write to it changes nothing and answers SLVERR. Other accesses answer OKAY.
Bits that a register does not list read as zero and ignore writes, and writes
to the read-only registers change nothing. When a core event and a software
clear of the same ``ERROR`` bit fall in one cycle, the event wins.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - ``[0]`` enable: a picture start waits in the intake while it is 0, and
       the ``mv_`` beats and ``col_`` entries behind it are held
   * - 0x004
     - ``STATUS``
     - RO
     - ``[0]`` picture open, ``[1]`` bank 0 loaded, ``[2]`` bank 1 loaded,
       ``[3]`` core in reset
   * - 0x008
     - ``ERROR``
     - RW1C
     - ``[0]`` bad_command, ``[1]`` bad_index, ``[2]`` bad_position,
       ``[3]`` parity, ``[4]`` col_order
   * - 0x00C
     - ``CU_COUNT``
     - RO
     - ``[15:0]`` CU commands taken since the last picture start, dropped ones
       included, modulo 65,536
   * - 0x010
     - ``PIC_SIZE``
     - RW
     - ``[11:0]`` width in 4-sample units, ``[27:16]`` height in 4-sample units
   * - 0x014
     - ``PIC_CONFIG``
     - RW
     - ``[1:0]`` CTU size (0: 32, 1: 64, 2: 128), ``[2]`` affine,
       ``[3]`` six-parameter affine, ``[4]`` SbTMVP, ``[5]`` temporal,
       ``[6]`` PROF disabled, ``[10:8]`` ``MaxNumSubblockMergeCand`` (0 is used
       as 1 and values above 5 as 5); a CTU size of 3 is used as 128; a read
       returns the value written
   * - 0x018
     - ``PIC_POC``
     - RW
     - ``[15:0]`` POC of the current picture
   * - 0x100, 0x180
     - ``SLICE_CONFIG`` of bank 0, 1
     - RW
     - ``[0]`` B slice, ``[4:1]`` entries in L0, ``[8:5]`` entries in L1,
       ``[9]`` ``collocated_from_l0``, ``[13:10]`` ``collocated_ref_idx``,
       ``[14]`` ``NoBackwardPredFlag``
   * - 0x104, 0x184
     - ``SLICE_LOADED``
     - RW
     - ``[0]`` loaded
   * - 0x108, 0x188
     - ``SLICE_LONG_TERM``
     - RW
     - ``[14:0]`` L0 long-term flags, ``[30:16]`` L1 long-term flags
   * - 0x110 to 0x12C, 0x190 to 0x1AC
     - ``SLICE_L0_POC`` 0 to 7
     - RW
     - ``[15:0]`` POC of L0 entry 2k, ``[31:16]`` POC of entry 2k+1 (reads
       zero in word 7, as there is no entry 15)
   * - 0x130 to 0x14C, 0x1B0 to 0x1CC
     - ``SLICE_L1_POC`` 0 to 7
     - RW
     - the same for L1

The picture registers are copied into the core when a picture start is taken,
so they may be written for the next picture while one is open. A picture start
has been taken once an output of its picture has left on ``sb_`` or ``tmv_``. A
write on the edge that takes the picture start is not seen by that picture.

A slice bank is written only while its ``loaded`` bit is clear. Software writes
the bank, then sets ``loaded``. At a CTU start whose first-of-slice bit is set,
the core waits until the bank that the command names is loaded, copies it in one
cycle and clears ``loaded``. While ``loaded`` is set, writes to the bank's other
registers are ignored and answer SLVERR. Writing 0 to ``loaded`` clears it.
When the core's clear and a software write to ``loaded`` fall in the same cycle,
the clear wins.

Test ports
----------

``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are used in
scan mode only and are held low in functional mode. Chains 0 to 14 are on
``clk`` and chain 15 on ``reg_clk``.

Resets alone
------------

A core reset alone loses the picture in progress and leaves the registers. The
intake then drops commands up to the next picture start, and drops ``mv_`` beats
and ``col_`` entries until a picture start has transferred on ``cmd_``. After
that, a beat or entry whose parity differs from the picture's is dropped when
it is reached and sets ``ERROR.parity``. A picture start waits in the intake
until the previous picture's CUs have left the front end.

Commands, beats and entries dropped after a core reset set no ``ERROR`` bit,
and ``STATUS.picture_open`` reads 0 until the next picture start.

A register reset alone clears ``CONTROL``, ``ERROR``, the picture registers and
both slice banks with their ``loaded`` bits. An AXI4-Lite transaction in flight
at a register reset is lost without a response, and the master withdraws its
valid signals while the slave is in reset. ``STATUS.picture_open``,
``STATUS.core_in_reset`` and ``CU_COUNT`` show core values, which a register
reset does not change. The core keeps its copies, so the
picture in progress goes on, and a later first-of-slice CTU start waits until
software loads the bank again. Software cannot tell whether the core copied a
bank that was loaded at the register reset, so where the slices differ it
resets the core as well and starts again with a picture start.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - an AXI4-Lite read and write of one register, waiting together
     - the write is served first
   * - the core's clear of ``loaded`` and a software write of it
     - the clear wins
   * - a neighbour lookup and a pending write of the same horizon entry
     - the lookup waits or takes the bypass, and always sees the earlier
       CU's motion
   * - a neighbour lookup and the refill of a collocated bank
     - the lookup waits until the bank is loaded and, in a tiled order, until
       any later copy of that field on ``col_`` has been consumed
   * - ``sb_`` against ``tmv_``
     - the order is free: each stream is in decoding order on its own
   * - ``cmd_`` against ``mv_``
     - the order is free: beats are matched to commands by count
