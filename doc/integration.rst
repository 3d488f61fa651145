Esterhazy-SBM integration notes
===============================

These notes are for the engineers who place Esterhazy-SBM in the video
decoder. The ports, formats and registers are in the interface document, and
the floorplan and clocking in the specification.

Views
-----

``make views`` writes the views from the routed block into ``build/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``sbm.gds``
   * - abstract
     - ``sbm.lef``
   * - timing, one file a corner
     - ``sbm_ss.lib``, ``sbm_tt.lib``, ``sbm_ff.lib``
   * - final netlist
     - ``sbm.v``
   * - parasitics, one file a corner
     - ``sbm_ss.spef``, ``sbm_tt.spef``, ``sbm_ff.spef``
   * - constraints
     - ``sbm.sdc`` (functional mode, written on the routed block),
       ``flow/sbm_scan.sdc``
   * - slice placement script
     - ``flow/slices.tcl``

Each Liberty view is written in an OpenROAD session with that corner alone,
because with several corners loaded the fast view would carry the slow
clock-to-output delays. The views are written from constraints without the
driving cells of the block's ports, so that the top does not count a driver
twice.

The timing models carry neither the block's clock uncertainty nor its
derates. Apply your own on-chip variation to the ``sbm`` cell. The kit's extraction rules have one process corner, so the
three parasitics files hold the same resistance and capacitance.

``sbm.sdc`` holds plain numbers in ps and fF. Its port budgets count from the
mean clock arrival of the block's registers, which it names by a reference
register of each clock.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` must come from one PLL with coincident rising edges.
The block times ``reg_clk`` paths into the core against ``clk`` and has no
synchronizer between them. Drive each reset pin from a signal that is
asynchronous to nothing in the block: each is synchronized inside on its own
clock, for both edges, so a reset takes effect two clock edges after the pin
falls.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 straps across the block. Signals use M1 to
M7 only, so the top can route over the block on M8 and M9 except on the straps.
The static IR drop budget inside the block is 3% of the supply on each rail. In
a hierarchy the budget of the levels adds up, so the top's own drop must be
held to what remains.

Macros
------

The seven SRAMs are ASAP7 fakeram views with typical timing only. Every timing
and power figure that rests on them is an estimate.

Decoder loop
------------

The decoder's own AMVP derivation takes the motion of subblock merge CUs from
the ``sb_`` header and the edge subblock beats. The latency from a command's
transfer to its header beat is measured by the testbench and reported as the
figure ``header_latency_cycles``.
