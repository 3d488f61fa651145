Logic checks on the clock-tree netlist
======================================

The logic and gate-simulation checks of ``signoff`` do not need a routed
block, so they were run early on the clock-tree database of run 6, through a
scratch copy of ``signoff/sbm.toml`` whose ``files.odb`` names
``build/flow/5_cts.odb``. These are not sign-off results: the final netlist
still has to pass them. Each check's only failing item was the pending row
that listed it as not yet run.

.. code-block:: none

   FAIL  structure    7 of 8 items passed, 99 s
           fail pending/*: nothing fails under the pending row sbm:structure: remove the row
           note: constant outputs that are listed: 47
           note: unread inputs that are listed: 47
   FAIL  crossings    7 of 8 items passed, 181 s
           fail pending/*: nothing fails under the pending row sbm:crossings: remove the row
           note: declared related, and left to timing where the SDC times them together: clk, reg_clk
           note: listed with a reason, and not verified: other/rst_n
   FAIL  equiv        6 of 7 items passed, 263 s
           fail pending/*: nothing fails under the pending row sbm:equiv: remove the row
           note: compared only with scan_en = 0, test_mode = 0
   FAIL  gatesim      20 of 21 items passed, 692 s
           fail pending/*: nothing fails under the pending row sbm:gatesim: remove the row

The first crossings run, before ``signoff/sbm.toml`` declared the clocks
related and listed the resets, found 1,484 unlisted crossings, all between
``clk`` and ``reg_clk`` or from the reset pins. The first structure run found
47 constant outputs and 47 unread inputs, all of them reserved bits of the
temporal beats, the low bit of the AXI4-Lite responses and the byte offset of
the AXI4-Lite addresses, now listed under ``[[allow]]`` with their reasons.

The comparison with the RTL did not pass:

.. code-block:: none

   OPEN  rtl          4 of 6 items passed, 2376 s
           fail registers: 3043 of 19220 registers' next states differ from the RTL: u_commit.bypass_base_q[0], u_commit.bypass_base_q[2], u_commit.hold_kind_q[0], u_commit.hold_kind_q[1], u_commit.hold_valid_q and 3038 more
           fail macros: 46 of 1483 macro inputs differ from the RTL: u_horizon.u_horizon.u_ram/addr_in[0], ...
           note: 193 registers of the RTL have no partner: u_temporal.expect_read[0], u_temporal.lk_x_sb[1], ...
           note: 190 registers of the final netlist have no partner: u_commit.hold_kind_q[2], u_ctrl.clear_first_q[0], ...

Of the 3,517 points that the check did not prove, 91 registers and 6 SRAM
inputs differ, 45 registers are undecided, and 2,952 registers and 40 SRAM
inputs are unmatched, most of them behind the registers that differ. The
same netlist is equivalent to the synthesized one and passes the gate
simulation of every bench run.

Cause
-----

Yosys's two frontends read every module alike: module by module, with its
children flattened, ``read_verilog`` and ``read_slang`` proved equal with
``equiv_simple`` and ``equiv_induct`` (``sbm_nbr_fetch`` 2,099 points,
``sbm_commit`` 4,786, ``sbm_linebuf`` 8,550, ``sbm_eval_array`` 26,811; in
``sbm_temporal`` 20 of 9,132 points stay unpaired because the frontends name
the bank registers differently). The top module itself was not compared.

The differences come from how synthesis changed two registers that have no
reset. The ``fsm`` pass of synthesis made ``u_fetch.select_source_q`` (3
bits) and ``u_commit.hold_kind_q`` (2 bits) one-hot under their own names, so
the check paired bits of different meaning. A simulation of the RTL and the
netlist side by side maps ``select_source_q`` 0, 1, 2, 3, 4 to 00001, 01000,
00000, 10000, 00010. Every flagged register of the neighbour fetch and of
the commit reads one of the two. A further group follows bits that are
always zero and that synthesis merged into other flops (the horizon base's
bits 2:0, the temporal unit's CTU position bits 4:0); that group is argued
from the netlist's structure and the RTL, not proved register by register.

For the neighbour fetch, its module from the synthesized netlist ran 20,000
random cycles after reset against the RTL with no mismatch (a changed sign in
``entry_dx`` gave 1,212 mismatching cycles of 2,000), and a formal comparison
proved 879 of 915 points, among them ``nb_dx_q``, ``extra_left_q``,
``found_x4_q`` and ``found_log2w_q``. For the commit, 30,000 random cycles
gave no mismatch, but random inputs did not reach the ``hold_kind_q`` logic.
Every state that the re-encoded registers can start in is overwritten before
it is read, so no difference reaches the outputs.

The branch ``rtl-timing-next`` marks both registers
``(* fsm_encoding = "none" *)``, which stops the re-encoding (bench 10 of 10,
not yet resynthesized). The always-zero bits would need registers narrowed to
their live bits, which is not done.
