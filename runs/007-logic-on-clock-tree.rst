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
