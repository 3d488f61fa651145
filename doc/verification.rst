Esterhazy-SBM verification
==========================

The top-level testbench ``sbm_tb`` (``tb/sbm_tb.sv``) drives the ports of
``sbm`` as the syntax decoder, the frame-store DMA, motion compensation and
software would, and checks every output against the reference model's case
files in ``tests/cases``. It was written from the interface document and the
specification, not from the RTL. It instantiates the design once, as ``dut``, by
named ports, and reaches nothing inside it.

Running the testbench
---------------------

Build the bench with Verilator and run it from the repository root, once for
each run in the table further down:

.. code-block:: none

   mkdir -p build/tb
   verilator --binary --timing -Wno-fatal -j 4 --top-module sbm_tb -Mdir build/tb/obj \
       tb/sbm_tb.sv rtl/*.v views/fakeram7_64x256.v tb/sim_models.v
   build/tb/obj/Vsbm_tb +test=workload +period_ns=1.111

``tb/sim_models.v`` holds behavioural models of the two kit SRAMs
(``fakeram7_256x256`` and ``fakeram_256x64``) and of the clock gate cell
``ICGx1_ASAP7_75t_R``, whose library model Verilator cannot read. Do not use
the kit's SRAM models in their place. They OR each write into the word
already stored instead of replacing it, so a word reads back wrong unless it
held zeros before the write. Built with the kit's two
SRAM models in place of those in ``tb/sim_models.v``, 8 of the ten runs that the bench then had ended
in ``BENCH FAIL`` and only ``affine128`` and ``axil`` passed, while all of them
pass with the command above (Verilator 5.046). The ``signoff`` command corrects the kit's
SRAM models and supplies its own clock gate model, so its ``bench`` check is
not affected. ``make premises`` builds the bench the same way.

A run passes when its last line is ``BENCH PASS``. Each error is printed with
its core cycle, and the run ends with ``BENCH FAIL`` and the error count. Beat
mismatches and other errors are counted and printed apart, up to 40 of each, so
that a flood of mismatches cannot hide a protocol or reset error. The first four
mismatching beats of each picture are always printed and decoded field by
field. The bench prints its
progress as it goes: each picture's start, its beat counts as they complete,
its ``ERROR`` value and the resets it applies.

.. list-table:: Plusargs
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+test=NAME``
     - ``workload``
     - the run, which sets the traffic and the figures
   * - ``+case=A,B``
     - the run's name
     - case folders to play in turn, each after a reset of both domains
   * - ``+case_dir=DIR``
     - ``tests/cases``
     - where the case folders are
   * - ``+period_ns=T``
     - 1.111
     - ``clk`` period. ``reg_clk`` runs at twice the period, with each of its
       rising edges on a rising edge of ``clk``.
   * - ``+seed=N``
     - 1
     - seed of the random gaps and ready patterns
   * - ``+gaps=P``, ``+ready=P``
     - set by the run
     - percentage of input beats preceded by a gap, and of cycles with
       ``sb_tready`` and ``tmv_tready`` high
   * - ``+max_cycles=N``
     - 3,000,000
     - watchdog limit of the run in core cycles
   * - ``+max_errors=N``
     - 200
     - errors after which the run stops
   * - ``+skip_flags``
     - off
     - plays a case without the resets and backpressure that its picture
       flags ask for, to tell a reset fault from a plain mismatch

Two watchdogs end a run with ``BENCH FAIL``: the cycle limit, and 20,000 cycles
without a transfer on ``cmd_``, ``mv_``, ``col_``, ``sb_`` or ``tmv_`` while a
case is playing. Every AXI4-Lite transaction must also finish within 2,000
``reg_clk`` cycles. The bench writes no file and uses no DPI.

How a case is played
--------------------

The case format is described in ``tests/cases/README.rst``. The bench checks
that every file has exactly the number of lines that ``meta.hex`` gives, and
fails when one is missing or short. For each picture it then does the
following:

#. It waits until every expected output of the previous picture has arrived,
   reads ``ERROR``, compares it with the previous picture's line of
   ``err.hex`` and clears it by writing back what it read.
#. It writes the picture's registers from ``regs.hex``, unless they were
   written while the previous picture ran (see below).
#. It sends the picture's commands, and sends the picture's ``mv_`` and
   ``col_`` beats only after the picture start has transferred.
#. It issues each bank load of ``banks.hex`` in file order, once the bank's
   ``loaded`` bit in ``STATUS`` reads 0.

The interface lets software write the next picture's registers while a
picture is open, because they are copied at the picture start. The bench
therefore writes them as soon as the current picture start has been taken,
which it knows once three later commands have transferred, since the intake
holds two. A picture that follows one with fewer than three commands after its
start, or that is next to a picture flagged for a reset, gets its registers
in the order above.

A picture's flags ask for a core reset (bit 0), a register reset (bit 1) or the
traffic of the ``backpressure`` run (bit 2) in that picture. Inputs are sent as
fast as the unit takes them, with random gaps when the run asks for them. They
are driven a tenth of a period after the rising edge, and outputs are sampled
at the edge.

Checks
------

These checks apply to every run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - ``sb_`` and ``tmv_`` beats
     - each beat equals the next expected one bit for bit, ``tuser`` and
       ``tlast`` included. The first mismatches are printed with the header,
       record or temporal fields decoded by name.
   * - completeness
     - after the last picture every expected beat has arrived, every input has
       been taken, and no further beat arrives within 300 cycles
   * - AXI4-Stream hold
     - once ``sb_tvalid`` or ``tmv_tvalid`` is high, it stays high with the
       same beat until the beat transfers
   * - ``ERROR``
     - equals ``err.hex`` after each picture
   * - ``CU_COUNT``
     - equals the picture's number of CU commands (types 2 to 6), dropped ones
       included, read after each picture without a reset
   * - outputs in reset
     - from the second rising edge after a reset pin falls until the
       synchronized reset releases, every ready and valid output of that
       domain is low (``cmd_ready``, ``mv_ready``, ``col_tready``,
       ``sb_tvalid``, ``tmv_tvalid``, or ``axil_awready``, ``axil_wready``,
       ``axil_bvalid``, ``axil_arready``, ``axil_rvalid``)
   * - AXI4-Lite responses
     - ``bvalid`` and ``rvalid`` hold with the same response until taken, and
       come only after an address (and data) was taken. At the end of a run,
       every address taken since the last register reset has had its
       response.

No output is judged before the first reset has acted, so the bench can run on a
netlist that starts from random or all-ones state.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - case and traffic
     - what it covers
     - finding
   * - ``+test=workload``
     - ``workload``: 384 8x8 subblock merge CUs in six 64x64 CTUs, no gaps,
       outputs always ready
     - sustained throughput, activity for power, ``cu8x8_cycles`` and
       ``header_latency_cycles``
     - R3
   * - ``+test=affine128``
     - ``affine128``: a 128x128 affine AMVP CU and a subblock merge CU that
       inherits it, no backpressure
     - ``affine128_cycles``
     - R13
   * - ``+test=directed``
     - ``directed``: seventeen pictures, 10% input gaps, outputs ready 75%
       of cycles
     - B2 and staircase corners at CTU edges and across CTU rows (pictures 1,
       8 and 10), BcwIdx and PROF off by fallback (2), the DMVR mark (3), GPM
       neighbours and temporal entries (4), the subpicture right edge set and
       clear (5, 6), fallback in one list only (7), temporal entries on the
       8x8 grid (9), every ``ERROR`` bit (11), CP2 from the 4x4 vector of a
       16x32 and a 32x16 six-parameter B0 owner behind an intra B1 (12), B2
       as the first affine owner above, in the CTU above and in the CTU
       above-left (13), the last horizon writes of a 128x128 CTU's first CU
       held back by the line-buffer copy while the next record waits, then
       read as A2 (14), a slice that starts mid-row, so that its first CTU
       has neither a left nor an above CTU (15), every GPM partition index
       at five CU shapes (16), every reference index of both lists in both
       slice banks in a temporal entry, with POCs on both sides of zero so
       that consecutive CUs' 16-bit reference POCs differ in their upper bits
       (17)
     - R1, R2, R3, R4, R5, R6, R9, R12
   * - ``+test=random32``, ``random64``, ``random128``
     - random multi-type-tree partitions and CU types at each CTU size, three
       slices on banks 0, 1 and 0, out-of-range merge indices, same traffic as
       ``directed``
     - every unit against the model, slice bank reuse while the other bank is
       in use
     - R1, R6
   * - ``+test=backpressure``
     - ``backpressure``: ``sb_tready`` and ``tmv_tready`` each in random phases
       of 20 to 200 cycles high, 50 to 300 cycles toggling and 100 to 500
       cycles low, ``col_`` left empty for 100 to 500 cycles at the picture
       start and after 30% of its fields, 20% input gaps
     - the output skid registers, AXI4-Stream hold, stalls through the
       pipeline
     - none
   * - ``+test=reset_core``
     - ``reset_core``: a core reset in the middle of the second of three
       pictures
     - see `Core reset`_
     - R7, R8
   * - ``+test=reset_reg``
     - ``reset_reg``: a register reset in the middle of the first of two
       pictures
     - see `Register reset`_
     - R6, R8
   * - ``+test=axil``
     - no case file
     - see `Register run`_
     - R6
   * - ``+test=temporal +case=tiles,enable_late,wide8192,same_parity,p_slice_l1``
     - five cases in turn at full rate: tiled CTU orders, a picture whose
       fields arrive while ``CONTROL.enable`` is 0, an 8192x64 picture of
       32x32 CTUs, two pictures of the same parity with the first picture's
       last field arriving during the second, and a P slice whose collocated
       picture is in L1
     - the sender's field rule in tiled orders, entries held until the core
       takes the picture start, the last CTU column, fields of an ended
       picture consumed without use, the collocated list of a P slice
     - S2
   * - ``+test=sbtmvp128``
     - ``sbtmvp128``: SbTMVP CUs of 128x128, 64x64 and 32x32 after both
       fields of their CTU, at full rate, then subblock merge CUs whose
       constructed candidates read the bottom row and right column of tall
       SbTMVP CUs
     - ``sbtmvp128_cycles``, and each CU against one 8x8 block a cycle at four
       lanes (256, 64 and 16 cycles)
     - none

Findings R10 and R11 concern placement and the clock tree and are covered by
the runs recorded under ``runs/``, not by the testbench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - rule
   * - ``cu8x8_cycles``
     - ``workload``
     - for each picture, the cycle of its last header beat transfer minus that
       of its first, summed over the pictures and divided by the number of
       header beats less one for each picture; printed with two decimals. With
       the single-picture workload this is (last header - first header) / (CUs
       - 1). The specification's bound is 16.
   * - ``affine128_cycles``
     - ``affine128``
     - the most cycles from the header beat transfer of a 128x128 CU with an
       affine candidate to the transfer of its ``sb_tlast`` beat. With four
       lanes the specification expects 256.
   * - ``sbtmvp128_cycles``
     - ``sbtmvp128``
     - the cycles from the header beat transfer of the 128x128 subblock merge
       CU that takes the SbTMVP candidate to the transfer of its ``sb_tlast``
       beat. With four lanes the specification expects at most 256.
   * - ``header_latency_cycles``
     - ``workload``, ``directed``
     - the least number of cycles from a subblock merge or affine AMVP
       command's transfer to its header beat's transfer. Commands are matched
       to headers by position, so dropped CUs are skipped.

Core reset
----------

In a picture whose flag bit 0 is set, the bench waits until half of the
picture's commands have been taken, then holds ``sb_tready`` low until a beat
waits on ``sb_``, and then ``tmv_tready`` as well. It drops ``rst_n``
a tenth of a period after a rising edge, with a command offered, and keeps it
low for about 40 cycles. The outputs compared so far must be a prefix of the
picture's expected beats, and the rest of the picture's expected beats are
skipped. During the reset ``STATUS`` must show the core in reset. The bench
releases ``rst_n`` with the next command still offered, so that the command is
on the port in the first cycle after the reset ends, and ``STATUS`` must then
show no picture open.

The bench keeps sending the rest of the picture's commands, ``mv_`` beats and
``col_`` entries, which the unit must take and drop, and waits until all have
transferred. It then checks that every register written so far still holds
its value, clears any ``loaded`` bit that the lost picture left, and reads
``ERROR`` without comparing it. The next picture must then match the model
exactly, ``ERROR`` included, which shows that no old beat was matched to a new
command.

Register reset
--------------

In a picture whose flag bit 1 is set, the bench holds back the first
first-of-slice CTU start of the second half of the picture (or the middle
command when there is none), writes the bank loads that do not depend on it,
and waits until only the load for the held CTU start is still loaded. It then
offers a ``PIC_POC`` write, drops ``reg_rst_n`` a tenth of a period after the
edge that takes its address, and lets the held command go. It withdraws the
write once the synchronized reset has asserted, as a master in the same reset
would. It offers a read of ``CONTROL`` in the first cycle after the reset ends,
which must answer OKAY with zero.

Every register must then read zero except ``STATUS``, which must show the
picture still open and both banks unloaded. For 300 cycles no ``sb_`` beat of a
CU behind the held CTU start may arrive, because its bank must be loaded again
first. The bench then writes the picture registers of this and every earlier
picture again and repeats the cleared bank loads. The picture's outputs must
match the model exactly. Its ``ERROR`` value may only hold bits that
``err.hex`` expects, because the reset cleared those raised before it.

Register run
------------

The ``axil`` run needs no case file and takes its expected values from the
interface document. Responses come with random ``bready`` and ``rready``
delays of up to three cycles. In order, it checks:

#. the reset value (zero) of every register;
#. a full write and a read-back of every read-write register, then a write with
   random byte strobes and random address bits ``[1:0]``, then two writes of
   the inverted value under strobes ``0101`` and ``1010``, so that every byte
   lane is left out once;
#. writes to ``STATUS`` and ``CU_COUNT``, which answer OKAY and change nothing;
#. reads and writes of twelve unmapped addresses, which answer SLVERR, read
   zero and change no register;
#. a read and a write of one register offered in the same cycle, where the
   read must return the new value;
#. writes with the address three cycles ahead of the data and the other way
   round;
#. a read or a write of ``PIC_SIZE`` offered while the response to a read or a
   write of ``PIC_POC`` is held back for six cycles, in all four pairings.
   Both must be answered OKAY, in order on each channel, and reads must
   return the values written before them;
#. ``SLICE_LOADED`` with and without its strobe, writes to a loaded bank
   (SLVERR, no change), a write to the other bank, and the clear of
   ``loaded``;
#. a picture start that waits while ``CONTROL.enable`` is 0 and is taken once
   it is set;
#. ``ERROR.bad_command`` and ``ERROR.bad_position`` from a reserved command and
   a CU before any CTU start, cleared one bit at a time, with strobes and with
   zeros written to set bits;
#. a first-of-slice CTU start held on unloaded bank 1 until software loads it,
   after which the core clears ``loaded`` and the bank keeps its contents;
#. an 8x8 intra CU and its temporal entry, and ``CU_COUNT`` before and after it;
#. a register reset, after which every register reads zero and the picture
   stays open.

What is not checked
-------------------

The bench does not try to make the core's clear of ``loaded`` and a software
write of it fall in the same cycle, because it cannot see the core's clear
coming. It does not compare ``ERROR`` after a picture lost to a core reset,
because the specification does not say whether commands dropped after a core
reset set error bits. The scan ports are held low in every run.

Latency is measured but never checked, because the specification gives no
exact cycle counts. A change that only moves output beats in time is therefore
not seen. One such change lets a subblock merge CU's record leave before the
CU's last neighbour beat has arrived. The record's fields are fixed when the
list builder finishes the CU, and the next CU still issues only once neighbour
fetch is idle. A beat that arrives after the record has left is ignored, and
an engine result of the old CU carries the old generation tag and is dropped.
Only the cycle in which the record leaves can change.

The mutants check draws three changes that no input can make visible at the
ports. They are described here so that you do not try to write tests for
them.

The vector compression (``sbm_mv_compress``) searches for the leading bit of
the magnitude only to choose between two forms of the code. A leading bit
below position 5 selects the short form, and the rounded form is taken
otherwise. Inverting the test of bit 4 in that search changes the result only
when no bit above 4 is set, and then the result is below 5 either way, so the
code never changes. A SAT comparison of the module with a copy in which that
test is inverted (a Yosys miter) finds no input that changes the code.

The list builder registers a record's reference indices when it finishes a CU,
and the record may leave some cycles later. Loading that register in every
cycle instead gives the same record, because nothing behind it changes in
between. The CU's command and motion beats change only when the next CU
issues, which waits for the record. An entry is chosen only once it is
settled, and no later beat or temporal answer of the CU writes its fields
again. A slice copy takes effect only after the record has left.

The line-buffer copy keeps separate result registers for even and odd entries.
An even entry could only take the next odd entry's results if the pair of
entries before it waited five cycles in a row for its line-buffer write. A
pair waits only for line-buffer reads and, after a CTU start, for the two reads
of the saved above-left entries. Those two reads end within nine cycles of the
CTU start, while the copy, which starts with it, needs at least twelve cycles
for its first two horizon reads and their conversion. Lookups read at most
four entries in a row (B0, B1, B2 and B3 of a CU at the top of its CTU) and
then leave the port free for a cycle. No input reaches that case.

Surviving mutants
-----------------

The ``mutants`` check of ``make test`` draws three changes that no bench run
catches (``build/signoff/test/mutants/mutants.csv``). Each is settled by a
check of its own. ``make test`` runs these checks after the ``signoff``
command (``make survivors``), so CI runs them as well.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - settled by
     - command
   * - 21 (all)
     - ``sbm_mv_compress`` in ``u_compress_l1_x``: ``magnitude[4]``
       inverted as the condition of ``leading = b[4:0]``
     - proof for all inputs
     - ``make prove-mv-compress``
   * - 101 (control)
     - ``sbm_list_builder``: ``finish_go`` stuck at 1 as the load
       condition of ``rec_ref1``
     - assertion of its premise in every bench run
     - ``make premises``
   * - 110 (control)
     - ``sbm_linebuf``: ``~pass3_parity_q`` stuck at 1 in the write
       condition of ``result_even_q``
     - assertion of its premise in every bench run
     - ``make premises``

No survivor is left argued only. The two premises are checked over the
bench runs, so their arguments below are shown to hold in those runs and are
not proved for every input.

Vector compression
~~~~~~~~~~~~~~~~~~

The compression searches for the leading bit of the magnitude only to choose
between two forms of the code. A leading bit below position 5 selects the
short form, and the rounded form is taken otherwise. Inverting the test of
bit 4 changes the result only when no bit above 4 is set, and then the result
is below 5 either way, so the code never changes.

``scripts/prove_mv_compress.py`` writes the module and a copy in which
``if (magnitude[b])`` becomes ``if ((b == 4) ? !magnitude[b] : magnitude[b])``,
which is the mutant's change. It builds a Yosys miter of the two and proves
with ``sat -prove-asserts`` that no value of the 18-bit input changes
``code``. The module holds no state, which the script asserts, so the proof
covers every instance. The proof is made once with ``read_slang`` and once
with ``read_verilog -sv``. The script then exposes ``leading`` in both
modules and requires a counterexample there, which shows that the change is
not optimized away. It fails on a counterexample, on a Yosys error or
time-out, and when the search line is not found. The whole script takes
0.2 s.

``make prove-mv-compress-selftest`` must see it fail three times: with the
test of bit 5 inverted, which changes the form of the code (counterexample
``value`` = 32, code 0x001 against 0x200), with the search line rewritten,
and with Yosys stopped after 1 ms. ``make survivors`` runs this self-test too.

Record reference indices
~~~~~~~~~~~~~~~~~~~~~~~~

The list builder loads ``rec_ref0`` and ``rec_ref1`` when it finishes a CU
(``finish_go``), and the evaluation array and the commit unit take them only
in the cycle in which the record leaves (``rec_valid``). Loading ``rec_ref1``
in every cycle gives the same record as long as its input (``next_ref1``)
holds the loaded value until the record leaves. Nothing behind that input
changes in between. The CU's command and motion beats change only when the
next CU issues, which waits for the record. An entry is chosen only once it
is settled, and no later beat or temporal answer of the CU writes its fields
again. A slice copy takes effect only after the record has left.

The checker ``sbm_record_refs_premise`` (``tb/sbm_premises.sv``), bound into
``sbm_list_builder``, asserts in every cycle from the finish until the record
leaves that ``next_ref0`` and ``next_ref1`` equal ``rec_ref0`` and
``rec_ref1``, and that no second finish comes first. Both indices are
checked, although the draw changed only ``rec_ref1``.

Line-buffer copy results
~~~~~~~~~~~~~~~~~~~~~~~~

The line-buffer copy keeps separate result registers for even and odd
entries. An even entry leaves the collect stage once the pair of entries
before it is written, and reads its result register in the cycle in which it
leaves. With the mutant, the next odd entry's results are written to the even
register too. Only an affine even entry reads that register. It reaches the
collect stage at least two cycles after the pair before it is complete, and
the next odd entry's first result is written three cycles after that. The
even entry could therefore take an odd result only if the pair waited five
cycles in a row for its line-buffer write.

A pair waits only for line-buffer reads and, after a CTU start, for the two
reads of the saved above-left entries. Those two reads end within nine cycles
of the CTU start, while the copy, which starts with it, needs at least twelve
cycles for its first two horizon reads and their conversion. Lookups read at
most four entries in a row (B0, B1, B2 and B3 of a CU at the top of its CTU)
and then leave the port free for a cycle.

The checker ``sbm_linebuf_results_premise``, bound into ``sbm_linebuf``,
asserts that no pair waits five cycles in a row for its write. It also
asserts the case itself, that no odd result is written while an affine even
entry waits in the collect stage, so that an error in the timing argument
above is caught as well.

Premise runs
~~~~~~~~~~~~

``scripts/premises.py`` builds the bench top ``sbm_tb`` with Verilator, with
the checkers bound in and the models of ``tb/sim_models.v``. It plays the
runs that ``design.json`` lists for the sign-off bench, with the same seed,
the sign-off clock period and unique random initial values. It fails when a
run does not end with ``BENCH PASS``, on a failed premise assertion or any
other simulator error, when a checker's summary line is missing or cannot be
read, and when a premise was never exercised. The last case needs at least
one record held past its earliest cycle, one pair that waited for its write,
one even entry behind an unwritten pair and one affine even entry that left
while the next odd entry's results were on their way.

The counts of ``make premises`` on commit b6c1919 were these, over the
twelve runs.

.. list-table::
   :header-rows: 1

   * - count
     - result
   * - records checked from finish to leave
     - 3,934, of which 193 were held past the earliest cycle. The longest
       wait was 1,473 cycles.
   * - pairs that waited for their line-buffer write
     - 18, the longest for 3 cycles
   * - even entries that found the pair before them unwritten
     - 53, none of them affine
   * - affine even entries that left with the next odd result on its way
     - 577. For 568 it was two cycles from its write and for 9 three
       cycles, and none left one cycle before it.
   * - premise assertions that failed
     - none

With ``python3 scripts/premises.py --seeds 200`` (every run with bench seeds
1 to 200, 2,000 runs in 77 s) every premise held again. The longest pair wait
was 4 cycles, no affine even entry was found behind an unwritten pair, and
none left one cycle before an odd result.

``make premises-selftest`` runs the script on copies of the RTL, and each
must fail for its own reason:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - reported
   * - ``record_input_moves``
     - ``next_ref1`` inverted in bit 0 while a record waits
     - the record-index assertion, in all twelve runs, while every bench run
       passes
   * - ``pair_write_late``
     - every pair written no earlier than five cycles after it is complete
     - the pair-wait and odd-result assertions, in eight runs
   * - ``even_entry_held``
     - an even entry kept in the collect stage for five cycles
     - the odd-result assertion only, in eight runs
   * - ``even_entry_held_with_mutant``
     - the same, with mutant 110 applied
     - the odd-result assertion, and ``BENCH FAIL`` in ``directed`` and
       ``temporal``
   * - ``axil_only``
     - the unchanged RTL, with only the ``axil`` run
     - every premise that no run exercised

The fourth copy shows that mutant 110 reaches the ports once its premise is
broken, so the premise is what keeps it invisible. The self-test takes about
two minutes on four threads and is not part of CI.

Note the limits of these checks. The premises are asserted on the inputs of
the bench runs only. No bench run puts an affine even entry behind an
unwritten pair, so the line-buffer premise is exercised mainly through the
near cases counted above. The timing argument of that premise rests on the
reading of the RTL given here, not on a proof.
