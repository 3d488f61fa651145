Esterhazy-SBM specification
===========================

Esterhazy-SBM is the subblock merge and affine motion unit of the 8K video
decoder. For every subblock merge CU it builds the five-entry candidate list of
ITU-T H.266 (clause 8.5.5, subblock-based merge and affine motion) and expands
the chosen model into 4x4 subblock vectors. Affine AMVP CUs arrive with final
control points and use only the expansion. Every other inter or intra CU passes
through so that the unit keeps the neighbour and temporal motion that later CUs
and pictures need. The unit is one flat ASAP7 macro, ``sbm``, clocked at 900 MHz,
with seven SRAMs.

The ports, beat formats and registers are in the interface document. The
arithmetic that the model and the RTL share is in the arithmetic document. This
document covers what the unit does with them, how it is built, and the
floorplan and clocking.

Normal operation
----------------

Software writes the picture registers and the first slice bank, sets
``CONTROL.enable``, and the syntax decoder sends a picture start, then for each
CTU a CTU start and the CTU's CUs in decoding order. Regular, GPM and affine AMVP
CUs pull their motion from ``mv_``. The unit answers every subblock merge and
affine AMVP CU with a header beat and its subblock beats on ``sb_``, and every CU
with its temporal entries on ``tmv_``.

For a subblock merge CU the unit looks up seven neighbours (A0, A1, A2, B0, B1,
B2, B3 of clause 8.5.5), and builds the list in the standard's order:

1. the SbTMVP candidate, when SbTMVP and temporal prediction are enabled and the
   CU is at least 8x8;
2. the inherited candidate from the left (first affine neighbour of A0, A1),
   when ``PIC_CONFIG.affine`` is set;
3. the inherited candidate from above (first affine neighbour of B0, B1, B2),
   when ``PIC_CONFIG.affine`` is set;
4. constructed candidates from the corners CP1 (B2, B3, A2), CP2 (B1, B0),
   CP3 (A1, A0) and CP4 (collocated bottom-right), in the six combinations of
   clause 8.5.5.6, the three-point ones only when six-parameter affine is
   enabled, when ``PIC_CONFIG.affine`` is set;
5. zero candidates up to ``MaxNumSubblockMergeCand``.

The builder decides one candidate a cycle and stops at ``merge_subblock_idx``.
An index at or beyond ``MaxNumSubblockMergeCand`` is taken as the last entry and
sets ``ERROR.bad_index``. A ``MaxNumSubblockMergeCand`` of 0 is taken as 1.

The chosen affine model is expanded into 4x4 vectors with the per-list bandwidth
fallback, rounding and 18-bit clipping of clause 8.5.5.9. An SbTMVP candidate
gives one motion for each 8x8 subblock, from the collocated field, and each of
its four 4x4s carries it.

Availability
~~~~~~~~~~~~

A neighbouring 4x4 is available when it lies inside the picture, has been
decoded, belongs to an inter CU, and lies in the current CTU or in a neighbouring
CTU that the CTU start marks available. The unit never decides slice, tile or
subpicture boundaries itself.

Temporal motion
~~~~~~~~~~~~~~~

The collocated picture is ``RefPicList[collocated_from_l0 ? 0 : 1][collocated_ref_idx]``
of the CU's slice. Its field arrives on ``col_`` at 8x8 granularity with
compressed vectors and POC distances. When the CTU start says that the right
CTU is in another subpicture, SbTMVP positions are clipped at the current CTU's
right edge and CP4 is unavailable where it would reach into the right CTU.
POC distances are held in 8 bits, so a picture and each of its references must
be within 127 pictures of each other in POC. A picture start retires both
collocated banks and the fields still expected, so a lookup never uses a field
of an earlier picture, and such a field is consumed without use when it
arrives. A CTU whose CTU start does not follow its left neighbour's (the first
CTU of a picture, of a CTU row or of a row within a tile) waits for its own
field, about 70 cycles for a 64x64 CTU. Temporal entries leave on ``tmv_``
for the picture-aligned 8x8 grid, as the interface document describes. A DMVR
CU's entries carry the refined mark, and the vectors in them are the
unrefined ones, which motion compensation replaces.

Slice parameters
~~~~~~~~~~~~~~~~

Two slice banks hold the reference POC lists, long-term flags and collocated
choice. A CTU start with its first-of-slice bit copies the named bank into the
core and clears its ``loaded`` bit, and waits for a loaded bank. Software can
therefore refill a bank as soon as ``loaded`` reads 0.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - action
   * - reserved command type
     - dropped, ``ERROR.bad_command``
   * - CU outside the current CTU or the picture, or before a CTU start
     - dropped after its ``mv_`` beats, ``ERROR.bad_position``
   * - ``merge_subblock_idx`` beyond the list
     - last entry used, ``ERROR.bad_index``
   * - ``mv_`` beat or ``col_`` entry of the other parity
     - dropped, ``ERROR.parity``
   * - ``col_`` entry outside the CTU expected
     - dropped, ``ERROR.col_order``
   * - unmapped AXI4-Lite address
     - SLVERR, no effect

Resets and modes
----------------

The resets are described in the interface document. The core and the register
file are timed together, so the register file feeds the core directly with a
full core period. A core signal that the register file must see (an error event,
the clear of a ``loaded`` bit) is held for two ``clk`` cycles, which always
covers one ``reg_clk`` edge.

In scan mode (``test_mode`` high) the reset synchronizers are bypassed and the
clock gates are opened by ``scan_en``. Chains and shift timing are in the
implementation section.

Architecture
------------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_linebuf_bank[0..3]``
     - ``fakeram7_256x256``
     - line buffer: the bottom 4x4 row of the CTU row above, 2,048 entries of
       128 bits; entry ``e`` is in bank ``(e>>1)&3``, word ``e>>3``, half ``e&1``
   * - ``u_horizon``
     - ``fakeram7_64x256``
     - horizon of the current CTU, indexed by diagonal
   * - ``u_colbank[0..1]``
     - ``fakeram_256x64``
     - collocated field of the current CTU and of its right neighbour, entry
       ``(y8 mod n)*n + (x8 mod n)`` for an n x n field of 8x8 entries

Every SRAM sits behind a wrapper. The fakeram views have no write mask, so a
line-buffer word is always written as a pair of entries.

Horizon
~~~~~~~

The decoded part of a CTU is a staircase. Each corner point (c, r) of its
boundary, in 4-sample units relative to the CTU, has its own diagonal
d = c - r, and its entry holds the 4x4 at (c-1, r-1). The seven neighbours of a
CU at (x, y) of size (w, h) are the entries d = x-y-h-1 (A0), x-y-h (A1),
x-y-1 (A2), x-y (B2), x-y+1 (B3), x+w-y (B1) and x+w-y+1 (B0). A commit rewrites
the w+h-1 entries from d = x-y-h+1 to x+w-y-1.

In a 128x128 CTU, d runs from -32 to 32. The SRAM word is (d + base) mod 64,
and base advances by the CTU width in 4x4 columns at each CTU start, which
turns the left CTU's right column into the new CTU's left entries. The old
d = 0 entry (the left CTU's bottom-right 4x4) then sits at d = -32, so A0 and A1
of a CU at the CTU's bottom-left corner read the real record of the left
CTU's bottom-right CU, control points included. Only d = 32 (the above-right
4x4 of the CTU's top-right corner) comes from the line buffer.

Entries d = 0 to 31 of a new CTU hold the previous CTU's bottom row until the
line buffer has copied them. A flag per entry records whether the current CTU
has written it, and entries with the flag clear are read from the line buffer.
The row of each entry's corner point is kept in flops for availability.

A horizon entry is the record of the 4x4's owner, 256 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[2:0]``
     - owner type: 0 none, 1 regular, 2 affine, 3 SbTMVP, 4 GPM, 5 intra
   * - ``[9:3]``, ``[16:10]``
     - owner's x4 and y4, modulo 128
   * - ``[19:17]``, ``[22:20]``
     - owner's log2 width and height
   * - ``[23]``, ``[24]``
     - L0 and L1 used
   * - ``[28:25]``, ``[32:29]``
     - L0 and L1 reference index
   * - ``[35:33]``
     - BcwIdx
   * - ``[36]``, ``[37]``
     - L0 and L1 bandwidth fallback
   * - ``[38]``
     - six-parameter model
   * - ``[146:39]``, ``[254:147]``
     - affine owner: L0 and L1 control points 0, 1, 2 (x then y, 18 bits each);
       other owners: the 4x4's L0 and L1 vectors in ``[74:39]`` and ``[110:75]``
   * - ``[255]``
     - zero

An affine owner's 4x4 vector is computed by an extrapolation engine when a
constructed candidate needs it, with the owner's own fallback, so it equals the
vector that the evaluation array gave.

Line buffer
~~~~~~~~~~~

A line-buffer entry holds the motion of one 4x4 of the bottom row of the CTU row
above, 128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[2:0]``
     - owner type, as in the horizon
   * - ``[38:3]``, ``[74:39]``
     - L0 and L1 vectors of this 4x4
   * - ``[78:75]``, ``[82:79]``
     - L0 and L1 reference index, 15 for an unused list
   * - ``[85:83]``
     - BcwIdx
   * - ``[96:86]``
     - owner's x4
   * - ``[99:97]``
     - owner's log2 width
   * - ``[100]``
     - owner has the six-parameter model
   * - ``[127:101]``
     - zero

An inherited candidate from a neighbour above the CTU row uses the stored
vectors of the owner's bottom-left and bottom-right 4x4s (clause 8.5.5.5), which
neighbour fetch reads from the line buffer with two more reads.

At a CTU's end its bottom row is copied into the line buffer, in pairs of
entries, during horizon cycles that the next CTU leaves idle. A commit that would
overwrite an entry not yet copied waits for it. Before the copy overwrites the
above row at the CTU's last column, that entry and the first column of its owner
are kept in registers, because the next CTU's B2 and inherited candidate can
still need them.

Pipeline
~~~~~~~~

The recurrence that sets the throughput runs from taking a command to that CU's
model being visible to the next lookup. For an 8x8 subblock merge CU it is 16
cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - take the command, compute the seven positions
   * - 2 to 8
     - seven horizon reads, one a cycle, line-buffer reads beside them
   * - 4 to 11
     - extrapolation engines (three stages) and the temporal unit
   * - 9 to 15
     - list builder, one candidate a cycle
   * - 16
     - chosen model in the last-CU bypass register

A lookup reads the bypass before the horizon. Horizon writes of a committed CU
drain behind it. The right-column and bottom-row beats of an SbTMVP CU wait in
a queue of ten, since each gives two horizon writes (three at the corner) and
the horizon takes one a cycle. The stream goes on at one beat a cycle, and the
next CU's lookups wait until the queue is empty. A lookup of an entry that is still pending (the edge of an
SbTMVP CU larger than 8x8 whose subblock motion is not expanded yet, or of a
GPM CU) waits on a scoreboard. The single subblock of an 8x8 SbTMVP CU looks up
the same collocated entry as its centre, so such a CU is committed from the
centre motion like a regular CU. CTU
and picture starts are decoded while the previous CU is in the pipeline, so
they cost no cycle in steady state.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``sbm_intake``
     - two-entry skid buffers on ``cmd_`` and ``mv_``, ready from flops
   * - ``sbm_ctrl``
     - command decoder and sequencer, picture and CTU context, slice copy,
       drop rules after a reset, error events
   * - ``sbm_nbr_fetch``
     - neighbour positions, availability, horizon and line-buffer reads, bypass
   * - ``sbm_horizon``
     - horizon SRAM, base, written flags, corner rows, scoreboard
   * - ``sbm_linebuf``
     - four line-buffer banks, read mux, CTU-end copy
   * - ``sbm_temporal``
     - ``col_`` intake, collocated banks, lookups, decompression, POC scaling,
       SbTMVP centre and subblocks, CP4
   * - ``sbm_poc_scale``
     - reciprocal table for ``td``, then the two multiplies, three stages
   * - ``sbm_extrap``
     - an affine model at a point, three stages (two instances)
   * - ``sbm_list_builder``
     - the candidate list, and the CU record of every CU type
   * - ``sbm_commit``
     - bypass register, horizon writes, per-4x4 motion of SbTMVP and GPM CUs
   * - ``sbm_eval_array``
     - ``LANES`` lanes, one 8x8 block a cycle with four lanes
   * - ``sbm_eval_lane``
     - one 4x4 vector pair, rounding and clipping
   * - ``sbm_out_packer``
     - header and subblock beats, output skid register
   * - ``sbm_tmv_packer``
     - temporal entries, vector compression
   * - ``sbm_gpm_motion``
     - stored motion of one 4x4 of a GPM CU
   * - ``sbm_regfile``
     - AXI4-Lite slave on ``reg_clk``
   * - ``sbm_reset_sync``, ``sbm_clock_gate``
     - reset synchronizer and clock gate wrappers
   * - ``sbm_sram_*``
     - SRAM wrappers

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The CU record (``rec_*``) leaves the list builder for every CU, once, and goes
to commit and to the evaluation side:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rec_valid``
     - 1
     - a record this cycle; commit always takes it, and the list builder sends
       one only while ``rec_room`` is high
   * - ``rec_room``
     - 1
     - the evaluation side has room for another record
   * - ``rec_cu_type``
     - 3
     - command type code (2 to 6)
   * - ``rec_x4``, ``rec_y4``
     - 11 each
     - CU position
   * - ``rec_log2w``, ``rec_log2h``
     - 3 each
     - CU size
   * - ``rec_cand``, ``rec_index``, ``rec_comb``
     - 3 each
     - candidate type, merge index used and combination, as in the header
   * - ``rec_six``
     - 1
     - six-parameter model
   * - ``rec_pred``
     - 2
     - L0 and L1 used
   * - ``rec_ref0``, ``rec_ref1``
     - 4 each
     - reference indices
   * - ``rec_bcw``
     - 3
     - BcwIdx
   * - ``rec_cp0``, ``rec_cp1``
     - 108 each
     - L0 and L1 control points; for a regular CU the vector is control point 0
   * - ``rec_gpm``
     - 88
     - a GPM CU's ``mv_`` beat, bits 87 to 0
   * - ``rec_dmvr``
     - 1
     - DMVR flag
   * - ``rec_dist0``, ``rec_dist1``
     - 8 each
     - POC distance of the L0 and L1 reference (a GPM CU: of its first and
       second partition)
   * - ``rec_lt0``, ``rec_lt1``
     - 1 each
     - long-term flags of the same references

SbTMVP subblock motion leaves the temporal unit as a stream of one 8x8
subblock a beat, in raster order within the CU (``sbt_valid``, ``sbt_ready``,
``sbt_last``, ``sbt_pred[1:0]``, ``sbt_mv0[35:0]``, ``sbt_mv1[35:0]``). Commit and
the evaluation side both take each beat, so ``sbt_ready`` is the AND of their
readies. Reference indices are 0 for a used list and BcwIdx is 0.

Neighbour fetch gives the list builder one neighbour a beat in the order A1,
A0, B0, B1, B2, B3, A2 (``nb_valid``, ``nb_sel[3:0]``: 0 A0, 1 A1, 2 A2, 3 B0,
4 B1, 5 B2, 6 B3, then 7 and 8 for the bottom-left and bottom-right 4x4 of an
owner above the CTU row), with its availability, the owner record, the owner's
position relative to the CU, and ``nb_above`` when it came from the line buffer.
A1 comes first because the SbTMVP centre lookup needs its vector. A record
leaves only after the CU's own CP4 lookup has answered.

Sizing
~~~~~~

``LANES`` sets the evaluation array. Four lanes are planned, and two to six are
accepted. The RTL builds one to four lanes, so of the accepted values it builds
2, 3 and 4. One 8x8 block a step is the most that the temporal output can take,
so a fifth or sixth lane would never get work. Any value other than 1, 2, 3 or
4 therefore stops elaboration with the error ``LANES must be 1 to 4``, in
Yosys, Verilator and Icarus alike, instead of building fewer lanes than asked
for. Verilator stops ``LANES`` = 0 a step earlier, on the division by ``LANES``
in the output packer, and it reports the error as the warning ``USERERROR``,
which ``-Wno-fatal`` lets through. One lane is built as well, although it is
below the accepted range.

With four lanes the array expands one 8x8 block a cycle, so the temporal output
keeps pace with it. A step never leaves its 8x8 block, so three lanes expand a
block in two steps, as two lanes do. A 128x128 CU therefore takes
1,024/``LANES`` cycles at one, two and four lanes, and 512 at three. With the
RTL elaborated at one, two and three lanes, the testbench's directed, random32,
random64, affine128, workload and backpressure runs pass as they do at four,
and affine128 measures 1,023, 511 and 511 cycles, against 255 at four. The
same rate holds for every CU type: a 128x128 subblock merge CU that takes the
SbTMVP candidate also expands in 255 cycles at four lanes
(``bench_sbtmvp128_cycles``), and the testbench checks 64x64 and 32x32 ones
against 64 and 16 cycles.

Cell count
~~~~~~~~~~

The customer's estimate was about 50,000 cells. The block synthesizes to about
145,000 at ``LANES`` = 4: 145,562 cells in the first synthesis and 143,542 in
run 12, on the RTL of commit 3f3a968. Run 12's count includes the seven SRAM
macros at one cell each, so it has 143,535 standard cells. The specification's
size limit of 290,000 cells is twice the corrected size, as a ceiling.

The table gives run 12's count for each unit at the top level, with every cell
below it. The figures are the units' own counts in the ORFS synthesis
statistics, multiplied out over the hierarchy, and a count of the instances in
the synthesized netlist gives the same figures. The rows add up to the total.

.. list-table:: Cells after synthesis in run 12
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flip-flops
     - SRAM macros
   * - list builder, with both extrapolation engines
     - ``u_list_builder``
     - 42,051
     - 3,622
     - 0
   * - evaluation array, with the lanes and both packers
     - ``u_eval_array``
     - 37,342
     - 5,225
     - 0
   * - temporal unit, with both POC scalers
     - ``u_temporal``
     - 17,461
     - 2,072
     - 2
   * - line buffer
     - ``u_linebuf``
     - 12,605
     - 2,303
     - 4
   * - commit
     - ``u_commit``
     - 10,287
     - 1,661
     - 0
   * - register file
     - ``u_regfile``
     - 8,430
     - 1,206
     - 0
   * - command decoder and sequencer
     - ``u_ctrl``
     - 6,062
     - 1,307
     - 0
   * - neighbour fetch
     - ``u_fetch``
     - 4,161
     - 584
     - 0
   * - horizon
     - ``u_horizon``
     - 3,919
     - 694
     - 1
   * - intake skid buffers
     - ``u_intake``
     - 1,171
     - 313
     - 0
   * - reset synchronizers
     - ``u_core_reset``, ``u_reg_reset``
     - 12
     - 4
     - 0
   * - top level
     - ``sbm``
     - 41
     - 3
     - 0
   * - total
     -
     - 143,542
     - 18,994
     - 7

Most of the count is logic rather than storage: 124,494 of the cells (87%) are
logic gates, 18,994 are flip-flops and 47 are clock gates. Much of that logic
is arithmetic. The two extrapolation engines, which evaluate an affine model at
a point, take 22,313 cells, and the two POC scalers take 9,452. The evaluation
array's own logic (record queue, set-up of gradients, spreads and bases, and
the step pipeline) takes 20,600 cells, and its four lanes 5,285.

The flip-flops hold wide values. A model's control points are 108 bits for each
list, and the list builder keeps those of the neighbours, the candidate and the
extrapolation jobs in 1,296 flip-flops. The evaluation array keeps two entries
of 611 bits, each a record with its gradients and bases. The output packer
holds the 664-bit port register, a 642-bit skid entry and 332 bits of an
unfinished beat, 1,665 flip-flops in all. The register file and the command
decoder keep the reference POC lists in 960 and 480 flip-flops. Scan adds
nothing to the count after synthesis, because the flow swaps each flip-flop for
its scan twin one for one.

``LANES`` changes little of this, because the four lanes are 3.7% of the block.
Synthesized alone with Yosys (``synth -flatten``, then ``dfflibmap`` and
``abc`` on the RVT libraries at SS, not the flow's script), the evaluation
array of the RTL above takes 27,483, 28,747, 30,856 and 27,874 cells at
``LANES`` = 1, 2, 3 and 4. The largest difference from four lanes, 2,982 cells
at three lanes, is 2.1% of the block, so no value that the RTL builds moves the
count by more than 3%, and none brings it near 50,000. Four lanes take fewer
cells than three, because each of the four always takes the same 4x4 of a
block, and the output packer then holds four records of an unfinished beat
instead of seven and stores 642 bits of its skid entry instead of 664.

Sizes and margins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - time inside the block on ``cmd_``
     - 1,111 - 720 (outside) - 35 (uncertainty)
     - 356 ps, so ``cmd_ready`` comes from a flop
   * - time inside on ``mv_``, ``sb_``, ``col_`` and ``tmv_``
     - 1,111 - budget - 35
     - 576, 631, 466 and 466 ps
   * - time inside on ``axil_``
     - 2,222 - 1,000 - 35
     - 1,187 ps
   * - cycles a 128x128 CTU may take at 8K and 60 pictures a second
     - 900 MHz / (60 x 60 x 33.75 CTUs)
     - about 7,400
   * - cycles a 128x128 CTU of 8x8 subblock merge CUs takes
     - 256 CUs x 16 cycles
     - 4,096
   * - line-buffer entries
     - 8,192 samples / 4
     - 2,048 of 128 bits in four 256x256 macros
   * - horizon entries
     - diagonals -32 to 32 of a 128x128 CTU, less d = 32
     - 64 of 256 bits in the 64x256 macro
   * - collocated entries
     - (128 / 8)^2 for each of two CTUs
     - 256 of 64 bits in each 256x64 macro
   * - core area
     - (cells after the scan swap + 14,130 um2 of macros) / 0.53
     - 203.1 x 305.6 um (first placement run)
   * - east output slices
     - 668 ``sb_`` pins, two bits a 0.27 um row
     - 334 rows, about 90 um above the line-buffer row

Implementation
--------------

Clocks
~~~~~~

``clk`` and ``reg_clk`` arrive on their own pins from one PLL and are timed
together with their trees balanced. The seven SRAMs hang on an early branch of
the ``clk`` tree, so that their 50 ps input hold is met by skew.

Hold sets the skew that the tree must give. A path with no cell between two
flops, such as a scan shift path from one flop's QN to the next one's SI,
holds at FF while the capturing flop is clocked no more than the launching
flop's clock-to-output (28.6 ps for SDFHx1 in LVT at 1.4 fF) less the SI
hold time (5.2 ps) and the 8 ps of uncertainty after it, so the target is
15 ps between the two flops of such a path. The flops on one leaf of the
tree meet it (in run 13 at FF the registers of a leaf spread by 0.4 ps at the
median and 2.3 ps at the 95th percentile). Registers on different leaves
spread over the whole tree, 73.6 ps at FF and 88.7 ps at SS in run 13, and
neither smaller leaves nor level balancing brought that under 70 ps. The
15 ps target is therefore met by keeping shift neighbours on one leaf: the
chains are reordered by leaf once the tree is built. Functional paths get
hold buffers only where their logic is faster than the skew between their
flops. Clock reconvergence pessimism removal is on in every timer that
repairs.

The SRAM lead is bounded by the SRAM paths:

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - bound on the lead
   * - register to SRAM input, hold
     - FF
     - at least 50 ps (SRAM hold) + 8 ps (uncertainty) - 21.8 ps (fastest
       scan flop clock-to-output, SDFHx1 in SLVT, 5% early derate) = 36 ps
   * - SRAM output to register, hold
     - FF
     - at most 196 ps (SRAM clock-to-output, 218 ps less the 10% early
       derate) - 5.2 ps (hold) - 8 ps - 42 ps (latest register after the
       mean, run 13) = 140 ps
   * - register to SRAM input, setup
     - SS
     - at most 150 ps: the slowest input path, from ``u_fetch`` to line-buffer
       bank 2, had 99.7 ps of setup at a lead of 80.7 ps in run 12, so 30 ps
       are left at 150 ps
   * - SRAM output to register, setup
     - SS
     - none: a larger lead only adds time, and these outputs are registered
       before any logic (over 740 ps of setup in run 12)

The lead at FF is about half the lead at SS, so the branches aim at 90 ps at
SS. No path sets a lower bound at SS, since input hold is tightest at FF.

The fanout limit of 32 in both modes splits the wide select nets of the output
packer into buffer trees. On long nets the wire sets the slew, and the wire's
resistance and capacitance are the same at every corner, while the loads'
input capacitance is 12 to 19% higher at FF (0.77 V) than at SS (0.63 V), so
such nets had more slew misses at FF (154 pins in run 12) than at SS (36).

Floorplan
~~~~~~~~~

The outline is 1.5 times as tall as wide, at 53% starting utilization counted
after the scan swap. That rule sized it at RTL freeze to 204.066 x 306.180 um
(62,481 um2), and the outline is fixed at that size since, because the
specification's die area joined the limits at the freeze. RTL changes after
the freeze raise the starting utilization instead (53.56% with the repairs
of the temporal unit, the list builder and the SbTMVP edge queue).

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - south edge
     - the four line-buffer macros in a row, two mirrored pairs each facing a
       12 um channel; AXI4-Lite pins in the gap between the pairs, the register
       file above it
   * - west edge
     - ``cmd_`` and ``mv_`` pins at mid-height; the horizon macro in the
       north-west, pins facing east; neighbour fetch and commit between them
   * - north edge
     - ``col_`` and ``tmv_`` pins at the middle; the two collocated macros below
       them; the temporal unit south of those
   * - centre
     - extrapolation engines and list builder
   * - east edge
     - bit slices from west to east: candidate registers, lanes, output skid
       register, two bits a row; ``sb_`` pins above the line-buffer row, in
       slice order

Signals use M1 to M7. The power grid has M1 and M2 rails, straps that reach the
macros' M4 pins, and the main mesh on M8 and M9, which carries the supply pins.
The M1 and M2 rails are tied by V1 cuts 0.54 um apart rather than by
continuous arrays, which held most of the detailed router's memory (run 17).

Spare cells
~~~~~~~~~~~

Spare cell groups let a late functional change be made in metal alone.
A group sits on each point of a 25 um grid over the standard-cell area, and
one more at the centre of each grid square that lies over the list builder,
the register file or the neighbour fetch, where control changes are most
likely. Those regions are the middle 80% of each unit's cells in the global
placement of release 1.2. A point is left out where the group's footprint
(10 by 2.7 um around it) meets a macro's 1.08 um halo, the slice columns or
the core's edge. This gives 85 groups, 62 on the grid and 23 in the dense
regions.

.. list-table::
   :header-rows: 1

   * - cells in a group
     - master
   * - two inverters
     - ``INVx1_ASAP7_75t_L``
   * - one buffer
     - ``BUFx2_ASAP7_75t_L``
   * - two NAND2, two NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
   * - one AOI21, one OAI21
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
   * - one XOR2
     - ``XOR2x1_ASAP7_75t_L``
   * - two scan flops
     - ``SDFHx1_ASAP7_75t_L``, the master of the scan swap
   * - one clock gate
     - ``ICGx1_ASAP7_75t_R``, the master of the clock-gate wrapper
   * - two tie cells
     - ``TIELOx1_ASAP7_75t_L``

The gates are LVT, the flavour of the flops and clock buffers. A metal-only
change cannot change a cell's threshold voltage, which is set by an implant,
so a spare must be fast enough for any path it joins at SS. In the kit's
Liberty, NAND2x1 takes 27.9 ps at SS in LVT against 34.5 ps in RVT (mid-table
slew and load), and leaks about ten times as much as RVT. SLVT would gain
another 4 ps for ten times LVT's leakage again. The Liberty leakage of the
85 groups, averaged over input states, is 0.7 uW at TT.

The groups are placed after global placement, before legalization, and are
fixed there (FIRM). Each group takes three rows: the flops in the grid
point's row, the logic gates above it and the clock gate below it. One tie
cell drives every input of the logic gates, and the other the flops' D, SI
and SE and the clock gate's inputs. Every output is left open. The gates,
the clock gate, the tie cells and the two tie nets are marked dont_touch, so
that repair, the threshold-voltage swaps and the cell ECO leave them alone.
The flops are not marked, because a dont_touch flop stops the clock tree
builder.

Each spare flop's clock pin is connected to the ungated clock net of the
nearest register before the clock tree is built, so the tree builder puts it
on the nearest leaf. That costs 170 clock sinks among about 19,000, and a
metal-only change can then use a flop without touching the tree. The clock
gate's clock pin is tied instead: a change that uses it connects that pin to
the nearest leaf net and its output to the flops it gates, which adds one
load to that leaf. No spare flop is on a scan chain, so a spare flop that a
change uses is not scanned.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - layer and pitch
     - order
   * - west, centred at mid-height
     - M4, 0.192 um
     - ``cmd_*``, then ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, then
       ``mv_*``, north to south
   * - north, centred
     - M5, 0.144 um
     - ``col_*``, then ``tmv_*``, west to east
   * - south, in the gap between the line-buffer pairs
     - M5, 0.192 um
     - ``reg_clk``, ``reg_rst_n``, ``axil_*``, ``scan_in[15]``,
       ``scan_out[15]``
   * - east, above the line buffer
     - M4, two pins a 0.27 um row
     - ``sb_tdata[0]`` to ``[663]``, ``sb_tuser``, ``sb_tlast``,
       ``sb_tvalid``, ``sb_tready``, south to north
   * - north, over their strips
     - M7
     - ``scan_in`` and ``scan_out`` of chains 0 to 14

Each sliced register bit sits in the row of the output bit that it becomes,
in five columns 8.64 um apart with the even bit to the west. The collocated
banks are a mirrored pair (MY, R0) across a 24 um channel under the north pins.
The grid steps from M6 to M8 through M7 straps.

Scan
~~~~

Sixteen chains are stitched by location: fifteen on ``clk``, each over one of
fifteen strips with an equal count of flops, running down one half of its
strip and back up the other, and one on ``reg_clk``, so no chain crosses a
clock. Chains invert at every flop, because the kit's scan flop has only QN.
Reset synchronizers stay out of the chains. Scan mode shifts at 100 MHz on both
clocks, with ``test_mode`` held at 1 and ``scan_en`` free, so shift and capture
are both timed at 10 ns.

.. list-table:: Port budgets outside the specification's functional ones
   :header-rows: 1

   * - ports
     - mode
     - budget outside the block
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - functional, against ``clk``
     - 555 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - functional, against ``reg_clk``
     - 1,111 ps
   * - every port
     - scan
     - 3,000 ps of the 10 ns cycle
