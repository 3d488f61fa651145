Esterhazy-SBM integration notes
===============================

Esterhazy-SBM (``sbm``) is a flat ASAP7 hard macro of 204.066 x 306.180 um
that sits between the syntax decoder and motion compensation. It takes CU
commands and regular motion on its west side, sends subblock motion east,
exchanges temporal motion with the frame-store DMA on its north side and has
its AXI4-Lite register port on the south side. These notes are for you if you
place the macro in the decoder. The interface document gives the ports, beat
formats and registers, and the specification gives the floorplan and clocking.

The block was signed off (``SIGNOFF PASS``) by run 25, the release run,
built from a clean checkout of commit 803dd1d (release 1.3). Every figure
below comes from run 25's final block, its sign-off runs and its hand-off
views, unless another run is named. Figures that rest on the SRAM views,
which have typical timing only and in one case no model, are marked as
estimates.

Release 1.3 keeps release 1.2's outline, pins and supply straps, and its
RTL mends six faults at the ports that release 1.2's macro has. It finishes
tiled CTU orders, keeps ``col_`` entries sent while ``CONTROL.enable`` is 0,
handles the last CTU column of an 8,192-wide picture with 32x32 CTUs,
ignores late fields of an ended picture of the same parity, takes a P
slice's collocated picture from L1 when ``collocated_from_l0`` is 0, and
expands SbTMVP CUs at one 8x8 block a cycle. The interface document
describes this block. Replace a release 1.2 macro by it: the layout inside
is new, so take every view from release 1.3.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views``. The views read the flow's results as they are and never run a
flow stage, so the final database must exist (``make flow-gds`` builds it).
``FLOW_DIR`` and ``VIEWS_DIR`` on the command line take the views from another
build folder and write them elsewhere.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``sbm.gds``
     - layout, the SRAMs as empty cells (the kit has no SRAM layout)
   * - ``sbm.def``
     - routed layout, which the slice check reads
   * - ``sbm.lef``
     - abstract: outline, pins, obstructions
   * - ``sbm.v``
     - final netlist without taps, end caps, fillers and decaps, no supply pins
   * - ``sbm_physical.v``
     - final netlist with every cell and its ``VDD`` and ``VSS`` connections
   * - ``sbm_ss.lib``, ``sbm_tt.lib``, ``sbm_ff.lib``
     - late timing models at SS, TT and FF, for setup
   * - ``sbm_ss_early.lib``, ``sbm_tt_early.lib``, ``sbm_ff_early.lib``
     - early timing models at SS, TT and FF, for hold
   * - ``sbm_ss.spef``, ``sbm_tt.spef``, ``sbm_ff.spef``
     - extracted parasitics of each corner
   * - ``sbm_func_ss.sdc``, ``sbm_func_tt.sdc``, ``sbm_func_ff.sdc``
     - constraints of the functional mode at SS, TT and FF, resolved on the
       routed block
   * - ``sbm_scan_ss.sdc``, ``sbm_scan_tt.sdc``, ``sbm_scan_ff.sdc``
     - constraints of the scan mode at SS, TT and FF, resolved on the routed
       block
   * - ``sbm_check_slices.tcl``, ``sbm_slices.tsv``
     - slice check and its table (see `Slice check`_)
   * - ``sbm_spares.tsv``
     - spare cells: instance, master, origin, orientation and tied pins (see
       `Spare cells and metal-only changes`_)

Each late model is written by OpenROAD's ``write_timing_model`` in a session
with its own corner alone, because with several corners loaded the fast model
would carry the slow clock-to-output delays. The models are written from the
functional constraints with every ``set_driving_cell`` and ``set_load`` taken
out. A driving cell on the clock ports would be counted into every arc, and
the writer keeps the output load in the clock-to-output delays and then adds
the load that you set, which counted the 10 fF twice (13 to 28 ps at SS on the
views of run 19 before the loads were taken out). The writer also sets the
block's derates aside. Apply your own drivers, loads, on-chip variation and
clock uncertainty to the ``sbm`` cell. Every input enters a flop next to its
pin, so no port arc passes through an SRAM.

The writer gives each output one clock-to-output arc, the late arrival, and a
timer takes the same arc for hold. Several outputs are reached by paths of
very different length. ``cmd_ready``, for example, comes from the command
skid buffer's register and is also gated by the core reset's synchronizer
through a long fan-out tree. Early and late arrivals differ by up to
306.5 ps at SS (``axil_rvalid``). The
late model's session therefore also measures each output's early and late
arrival on both edges, without derates or loads, and ``scripts/early_model.py``
writes the early model with each arc moved by the difference. The input arcs
and the clock pins are the same in both. Read both models for each corner, for
example in OpenSTA or OpenROAD:

.. code-block:: tcl

   read_liberty -max sbm_ss.lib
   read_liberty -min sbm_ss_early.lib

The kit's extraction rules have one process corner, so the three parasitics
files hold the same resistance and capacitance.

Timing model check
~~~~~~~~~~~~~~~~~~

The sign-off run times the flat layout at each corner and reads none of these
views, so ``make views`` checks the timing models itself
(``scripts/check_view_timing.py``). At each corner it times three designs in
``sta``, each in a session of its own: the flat block from the handed-off
netlist and that corner's parasitics, the same without the output loads, and
a wrapper with the block's ports around the ``sbm`` cell of the late and the
early model. All three read the same constraints, taken from the resolved
functional constraints: both clocks, propagated, the case analysis, the
10 fF output loads, the reset ports' hold exception, and an input or output
delay of zero on every other port against its own clock. Port budgets,
derates, drivers and uncertainty are left out, since the models hold none of
them. The check then compares each port's worst setup and hold slack (for an
output, its late and early clock-to-output delay) between the flat block and
the models. A port that the flat block does not time, such as an unused
address bit or a constant response bit, must have no arc in the model either.

The difference allowed at a port is derived from what the models leave out.
Every input constraint is the flat timer's own figure, so inputs are allowed
1 ps for the Liberty's rounding. An output arc is the driver's delay table
moved to the late or early arrival at the pin, so it carries the driver's
response to the load but not the delay that the load adds to the wire between
the driver and the pin. The check measures that delay as the difference of the
wire's flat delay with and without the output loads, and allows it at each
output on top of the 1 ps. The allowance is largest at ``axil_rdata[2]``,
whose wire from its driver is long (22.4 ps at TT), and at ``scan_out[0]``
(17.2 ps), and 4.8 ps or less at every ``sb_`` output. The two faulty fast models of the self-test below exceeded
it at 2,038 and at 810 port figures (run 25).

On the views of run 25 the check passed at SS, TT and FF. The worst
differences by port group, model minus flat slack in ps, were these (a
positive figure means the model is optimistic):

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
     - late clock-to-output
     - early clock-to-output
   * - ``cmd_``
     - -0.001
     - +0.001
     - +0.684 (SS)
     - -0.681 (FF)
   * - ``mv_``
     - -0.001
     - -0.001
     - +0.705 (SS)
     - -0.730 (TT)
   * - ``sb_``
     - +0.000
     - +0.001
     - +1.582 (SS)
     - -1.399 (SS)
   * - ``col_``
     - -0.001
     - -0.001
     - +2.549 (SS)
     - -2.178 (SS)
   * - ``tmv_``
     - +0.000
     - +0.000
     - +3.247 (SS)
     - -2.661 (SS)
   * - ``axil_``
     - -0.001
     - +0.001
     - +10.012 (FF, ``axil_rdata[2]``)
     - -10.525 (FF, ``axil_rdata[2]``)
   * - other
     - +0.001
     - +0.000
     - +7.018 (FF, ``scan_out[0]``)
     - -7.428 (FF, ``scan_out[0]``)

The late models are thus optimistic at the outputs by the load's delay on the
port wire, up to 10.0 ps at ``axil_rdata[2]`` and 7.0 ps at ``scan_out[0]``
with a 10 fF load, and more with a heavier load. The early models err the other
way, which is safe for hold. Keep that margin at the top for setup into the
decoder from those ports.

``make views-selftest`` writes two faulty fast models into
``build/views/selftest`` and requires the check to fail on each: one written
with the input drivers kept and one written with the slow and the fast corner
loaded in one session. The figures of run 25 are in its record.

What no check judges: the models under loads, input slews and clock slews
other than those of the check. The supply pins lie on M9 alone, M9 holds no
obstruction, and the slice check passes on the handed-off DEF before its
script is copied; the view stage checks these itself.

Mode constraints
~~~~~~~~~~~~~~~~

The constraint files hold plain numbers in ps and fF. Their port budgets count
from the mean clock arrival at the block's registers, which each file names by
a reference register of each clock (``-reference_pin``). The flow's own
constraints choose that register while they are read, as the one whose
arrival lies nearest the mean at the corners that are loaded, and sign-off
reads them with one corner loaded at a time. Each mode's constraints are
therefore written once for each corner, in a session with that corner alone,
so that every file names the register that sign-off measured from at that
corner. Read the file of your corner for each analysis view, or for a flat run
of your own. On run 25 the functional files name three different registers of
``clk`` at SS, TT and FF. The single functional file that release 1.1's
views wrote with SS and FF loaded together named a register that sign-off
measured from at no corner.

``make views`` holds each written file to what sign-off timed
(``scripts/check_mode_constraints.py`` with ``scripts/mode_timing.tcl``). For
each mode and corner it times the flat block, from the handed-off netlist and
that corner's parasitics, in two OpenROAD sessions with that corner alone: one
reads the flow's constraints of the mode, as sign-off does, and the other the
written file. The worst setup and hold slack of every port, every register
input and each clock must agree within 0.001 ps, which is the rounding of the
written figures, and both sessions must disable the same timing arcs
(``report_disabled_edges``). The arcs are compared because a case analysis
can take paths away without moving any worst slack. Without the scan-mode
case analysis of ``test_mode``, for example, the reset synchronizer's bypass
multiplexer also passes the synchronizer's output, and not one worst slack
at FF changed. The files are thus not the ones that sign-off read, since
those call the sign-off helpers, but they time the same at every port. Its
report is ``build/views/mode_check/report.txt``. The sessions read the kit's
LEFs as well as the Liberty files, because the helpers find the SRAMs among
the database's block masters and leave them out of the mean. Read into
OpenSTA alone, the flow's constraints counted the SRAMs' clock pins, chose
other registers of ``clk`` and moved port slacks by up to 0.63 ps.

On the views of run 25 the check passed in both modes at SS, TT and FF, with
no difference at all at any of the 1,270 ports, the 61,051 register inputs or
the two clocks, and the same disabled arcs on both sides (128,112 report lines
in the functional mode at SS, 7,841 in the scan mode). The worst slacks by group
were these, in ps (the same under both constraints):

.. list-table::
   :header-rows: 1

   * - group
     - functional, setup at SS
     - functional, hold at FF
     - scan, setup at SS
     - scan, hold at FF
   * - ``cmd_``
     - 37.244
     - 5.349
     - 3,608.662
     - 5.349
   * - ``mv_``
     - 270.530
     - 6.096
     - 3,625.566
     - 6.096
   * - ``sb_``
     - 160.128
     - 16.124
     - 3,488.092
     - 16.124
   * - ``col_``
     - 49.008
     - 3.776
     - 3,561.273
     - 3.776
   * - ``tmv_``
     - 57.563
     - 19.876
     - 3,540.066
     - 19.876
   * - ``axil_``
     - 702.628
     - 5.806
     - 3,455.756
     - 5.806
   * - ``scan_``
     - 258.256
     - 6.878
     - 6,144.305
     - 6.878
   * - register inputs
     - 7.210
     - 3.776
     - 6,133.360
     - 3.776
   * - clock ``clk``
     - 907.495
     - 3.776
     - 3,488.092
     - 3.776
   * - clock ``reg_clk``
     - 2,075.056
     - 5.806
     - 3,455.756
     - 5.806

The functional
figures at the register inputs are sign-off's worst setup and hold slack of
the block.

``make views-selftest`` also writes three faulty copies of the FF scan-mode
file and requires the check to fail on each: one without the case analysis
(caught only by its 30 lines of disabled arcs on one side), one without the
derates, and one with the maximum input delay of ``scan_in[0]`` 1 ps larger.

Abstract check
~~~~~~~~~~~~~~

Your floorplan and routing see only the abstract, and the layout that is
built is the GDS, so ``make views`` also holds ``sbm.lef`` to ``sbm.def`` and
``sbm.gds`` of the same run (``scripts/check_abstract.py``). The check
compares integers in database units (1,000 a micron in the LEF and DEF, 4,000
a micron in the GDS), so no tolerance applies. It reads the GDS with
KLayout's ``klayout.db`` module and therefore runs under ``$PYTHON_EXE``, the
interpreter that streams the layout. Each rule prints one line with its
counts, the report is written to ``build/views/abstract_check/report.txt``,
and ``passed`` is written beside it only when every rule passes. A missing
file fails the check, and so does any statement that it does not read in a
section that it relies on, such as a polygon or via in the obstruction, a
pin placed in an orientation other than N, or a special wire with a style.

.. list-table:: Abstract check rules (views of run 25)
   :header-rows: 1

   * - rule
     - what is checked
     - source of the rule
     - run 25
   * - ``outline``
     - ``SIZE`` equals the DEF's ``DIEAREA``, the die starts at (0, 0),
       ``FOREIGN sbm 0 0`` and no ``ORIGIN`` other than 0 0, and both files
       use 1,000 database units a micron
     - In the LEF/DEF reference the macro's origin is its lower left corner
       after ``ORIGIN`` is applied, so with both at zero your macro
       coordinates are the DEF's coordinates. The slice table and the rules
       below rely on that.
     - 204.066 x 306.18 um, pass
   * - ``pins``
     - every DEF pin, ``VDD`` and ``VSS`` included, is a LEF pin of the same
       name, ``DIRECTION`` and ``USE``, with the same layers and rectangles
       once each DEF port is moved to its location, and the LEF has no
       other pin
     - Your router connects to the LEF's pin shapes, and the slice check maps
       the ``sb_`` pins of your abstract back into the macro's coordinates
       (see `Slice check`_).
     - 1,272 pins and 1,289 shapes, no difference
   * - ``supply``
     - the ``VDD`` and ``VSS`` pins are exactly the M9 straps of the DEF's
       special nets, no other net is wired on M9, and no signal pin lies on
       M8 or M9
     - `Supplies and keep-outs`_ asks you to connect every M9 strap along its
       length, and the specification puts signals on M1 to M7.
     - 9 ``VDD`` and 10 ``VSS`` straps, all equal, no signal pin on M8 or M9
   * - ``obstruction``
     - the union of the obstruction rectangles of each of M1 to M8 equals the
       die (an opening anywhere fails), and M9 has no obstruction
     - `Supplies and keep-outs`_ states that the abstract obstructs M1 to M8
       over the whole outline and that your wires may cross on M9 between the
       straps.
     - M1 to M8 covered exactly, no M9 obstruction
   * - ``gds``
     - the GDS has one top cell, ``sbm``, whose box equals ``SIZE``, every
       text label on a metal label layer lies inside the LEF pin of its name
       on that metal, and the shapes on the metal pin layers equal the LEF's
       pin shapes
     - Your GDS merge takes the cell by name, and a layout-versus-schematic
       run at the top finds the macro's ports by these labels.
     - box 204.066 x 306.18 um, 1,272 labels inside their pins, 1,289 pin
       shapes equal

The label and pin layers come from the kit's KLayout layer map, which puts
the label of metal ``Mn`` on datatype 2 (``M4.LABEL`` is 40/2) and its pin
shapes on datatype 251. A label outside its pin, a label that names no LEF
pin, and a LEF pin without a label each fail the ``gds`` rule, because a
top-level layout-versus-schematic run would see a port that the abstract does
not have or miss one that it has. In run 25 the labels are on M4 (868), M5
(372), M7 (30) and M9 (2, one on a strap of each supply), and no text lies on
any other layer of the top cell. A box larger than the outline fails,
because shapes beyond the outline are hidden from your router. Run 25's box
equals the outline.

The supply straps are read from the special wiring as OpenROAD's DEF reader
builds them. A wire of width w is w wide about its centre line and ends flush
at its points, unless a point carries its own extension. The ``VDD`` strap
``NEW M9 1600 + SHAPE STRIPE ( 182480 1071 ) ( 182480 305109 )``, for example,
is the LEF rectangle 181.68 1.071 183.28 305.109.

The abstract also obstructs the six threshold-voltage implant layers
(``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``, ``SLVTN`` and ``SLVTP``) over the
outline. The check lists them and does not judge them, since the notes leave
the abutment of your cells open (see `Supplies and keep-outs`_).

``make views-selftest`` first writes five faulty copies of the abstract into
``build/views/selftest/abstract`` and requires each to fail the rules named
below. The track pitch and the site width are taken from the kit's LEFs.

.. list-table:: Faulty abstracts of the self-test (run 25)
   :header-rows: 1

   * - fault
     - change
     - rules that failed
   * - pin moved
     - ``clk`` moved by one M4 track (0.048 um)
     - ``pins``, ``gds``
   * - pin deleted
     - ``axil_araddr[0]`` removed
     - ``pins``, ``gds``
   * - M4 opening
     - M4 obstruction open from y = 153.072 to 153.12 um
     - ``obstruction``
   * - pin on M9
     - ``scan_in[0]`` moved from M7 to M9
     - ``pins``, ``supply``, ``gds``
   * - size
     - width 204.12 um, one 0.054 um site wider
     - ``outline``, ``gds``

On the views of run 25 the check took 10.1 s. On run 19's it took 9 to 10 s,
of which reading the DEF took 4.5 s and the GDS about 4 s. The check does not judge the layout itself
against the DEF (sign-off's DRC and LVS cover the layout), the pins' antenna
data, which the abstract does not carry, or signal wiring on M9 beyond the
layer names in the DEF's regular nets.

Outline and pins
----------------

The outline is 204.066 x 306.180 um (62,481 um2) and the core is inset by
1.08 um on every side (run 25). Release 1.3's abstract, ``sbm.lef``, is
byte for byte release 1.2's (``make views-hashes``), so the outline, pins,
straps and obstructions below are those of release 1.2. The macro is drawn in R0 with its origin at the
lower left corner. Every signal pin is a stub at the edge, 0.192 um deep.

.. list-table:: Signal pins, in macro coordinates (run 25)
   :header-rows: 1

   * - side
     - layer
     - span
     - pitch
     - order
   * - west
     - M4
     - y 134.076 to 172.284 um
     - 0.192 um
     - north to south: ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to
       ``[63]``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``mv_valid``, ``mv_ready``, ``mv_data[0]`` to ``[127]``
   * - north
     - M5
     - x 83.148 to 120.732 um
     - 0.144 um
     - west to east: ``col_tvalid``, ``col_tready``, ``col_tlast``,
       ``col_tdata[0]`` to ``[127]``, ``tmv_tvalid``, ``tmv_tready``,
       ``tmv_tlast``, ``tmv_tdata[0]`` to ``[127]``
   * - north
     - M7
     - x 7.504 to 196.560 um
     - 13.44 or 13.504 um a pair
     - ``scan_in[k]`` then ``scan_out[k]`` 0.64 um east of it, for chains 0
       to 14, west to east, each pair over its chain's strip
   * - south
     - M5
     - x 91.452 to 112.380 um
     - 0.192 um
     - west to east: ``reg_clk``, ``reg_rst_n``, ``axil_awvalid``,
       ``axil_awready``, ``axil_awaddr``, ``axil_wvalid``, ``axil_wready``,
       ``axil_wdata``, ``axil_wstrb``, ``axil_bvalid``, ``axil_bready``,
       ``axil_bresp``, ``axil_arvalid``, ``axil_arready``, ``axil_araddr``,
       ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``,
       ``scan_in[15]``, ``scan_out[15]``, each bus from bit 0
   * - east
     - M4
     - y 150.732 to 240.780 um
     - two pins a 0.27 um row
     - slice order, south to north (see below)

The east pins follow the bit slices of the output register. Slice index
``i`` is ``sb_tdata[i]`` for ``i`` up to 663, then 664 ``sb_tuser``, 665
``sb_tlast``, 666 ``sb_tvalid`` and 667 ``sb_tready``. Index ``i`` lies in slice
row ``i / 2``, and row ``r`` spans y = 150.660 + 0.27r to 150.930 + 0.27r um,
with the even index below the odd one (run 25). Place the consumer of
``sb_`` east of the macro, so that its 668 wires leave the edge in order.

Supplies and keep-outs
----------------------

``VDD`` and ``VSS`` are the block's pins, and each is a set of vertical M9
straps 1.6 um wide from y = 1.071 to 305.109 um (run 25):

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - left edges
   * - ``VSS``
     - 10
     - x = 5.68 + 21.6k um, k = 0 to 9
   * - ``VDD``
     - 9
     - x = 8.88 + 21.6k um, k = 0 to 8

Below them the block's mesh has horizontal M8 straps, and M1 to M7 carry the
rails, the straps to the SRAMs and the signals. Connect every M9 strap along
its length, either by your own M9 straps that land on them with the same
pitch and offset, or by straps on the pad layer crossing them with V9 vias.
The block's drop was analysed with an ideal supply on every M9 strap, so what
your grid drops up to the straps comes on top of it.

The abstract obstructs M1 to M8 over the whole outline. M9 carries only the
supply straps, so your wires may cross the macro on M9 between the straps and
on the pad layer. Nothing else may be placed or routed over the macro. Whether
your cells may abut the outline as far as the well and implant rules go was
not checked: the abstract obstructs the implant layers over the outline, and
the block's own rows stop 1.08 um inside it.

Clocks
------

``clk`` (900 MHz) and ``reg_clk`` (450 MHz) must come from the same PLL with
coincident rising edges at the macro's pins. The block times ``reg_clk``
against ``clk`` synchronously and has no synchronizer between them, so any
skew between the two pins counts in full against those paths. Drive both pins
with the same insertion delay from the PLL.

The two trees inside are balanced against each other. The insertion delay is
the mean clock arrival at the registers, which the port budgets count from.

.. list-table:: Clock insertion delay inside the block, in ps (run 25)
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``clk``, mean (least to most)
     - 374.0 (334.6 to 433.8)
     - 238.8 (212.1 to 300.4)
   * - ``reg_clk``, mean (least to most)
     - 399.8 (394.2 to 409.0)
     - 240.4 (235.4 to 249.9)
   * - ``reg_clk`` mean less ``clk`` mean
     - 25.8
     - 1.6

The figures come from ``scripts/report_clock.tcl`` on the final block with its
extracted parasitics. Each corner's constraint files name one reference
register for each clock, the one whose arrival lies nearest the mean at that
corner (see `Mode constraints`_): for ``clk``,
``u_temporal/u_scale1/s4_carry[28]`` at SS,
``u_eval_array/g_entry[1].gradient_q[140]`` at TT and
``u_list_builder/g_inherit[2].left_cp[23]`` at FF, and for ``reg_clk``,
``u_regfile/bank_poc_l1_q[195]`` at SS, ``u_regfile/bank_poc_l1_q[192]`` at
TT and ``u_regfile/bank_poc_l1_q[266]`` at FF. The sign-off run gives the clock arrival at TT as 286.4 ps for ``clk``
and 299.3 ps for ``reg_clk``. The seven SRAMs hang on an
early branch of ``clk``, 88.8 to 100.4 ps ahead of the registers' mean at SS
and 39.8 to 62.3 ps at FF. These leads are
estimates, because the SRAMs' clock pins are timed with their typical views at
every corner.

Port budgets
------------

Each budget is the part of the clock period that is spent outside the block.
It counts from the mean clock arrival at the block's registers (the insertion
delay above), so your launching or capturing register must be clocked at that
time, or you must allow for the difference.

.. list-table:: Budgets outside the block
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - scan mode
   * - ``cmd_*``
     - ``clk``
     - 720 ps
     - 3,000 ps
   * - ``mv_*``
     - ``clk``
     - 500 ps
     - 3,000 ps
   * - ``sb_*``
     - ``clk``
     - 445 ps
     - 3,000 ps
   * - ``col_*``, ``tmv_*``
     - ``clk``
     - 610 ps
     - 3,000 ps
   * - ``axil_*``
     - ``reg_clk``
     - 1,000 ps
     - 3,000 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 555 ps
     - 3,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 1,111 ps
     - 3,000 ps

The budgets hold for inputs and outputs alike, with a hold budget of 0 ps
against the same edge. In run 25's sign-off the block meets its part of
every functional budget at SS, TT and FF. The least setup slack at SS is
7.2 ps, between two registers, and the least hold slack at FF is 3.78 ps,
on the input path from ``col_tdata[77]`` into the temporal unit's skid
entry. These slacks are the block's
own margin. Your side has no margin beyond the budgets, so your launching and
capturing registers must meet them exactly as given.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register file. Both are active
low and asynchronous at the pins. Each passes through a two-flop synchronizer
on its own clock, so a domain enters reset at the second rising edge of its
clock after the pin falls and leaves it at the second rising edge after the
pin rises. While a domain is in reset, every ready and valid output of that
domain is low, so no port accepts or offers a transfer. The first transfer can
happen on the first rising edge after the synchronized reset releases.

A core reset alone loses the picture in progress and leaves the registers as
they are. A register reset alone clears ``CONTROL``, ``ERROR``, the picture
registers and both slice banks with their ``loaded`` bits. An AXI4-Lite
transaction in flight is then lost without a response, and the master must
withdraw its valid signals while the slave is in reset. The core keeps its
copies, so the picture in progress goes on, and the next first-of-slice CTU
start waits until software loads a bank again.

After a core reset the senders restart with a new picture:

1. The syntax decoder sends a picture start. Until it has transferred, the
   block drops every command, ``mv_`` beat and ``col_`` entry, and sets no
   ``ERROR`` bit for them.
2. The ``mv_`` sender holds the new picture's beats until that picture start
   has transferred, as it always does.
3. From then on the block drops any ``mv_`` beat or ``col_`` entry whose parity
   differs from the new picture's, and sets ``ERROR.parity``. Flush what the
   senders still hold of the lost picture, or give the new picture the other
   parity, so that no beat of the lost picture is taken as one of the new.
4. The ``col_`` sender then delivers the fields that the new picture's CTU
   starts ask for, in the usual order.

``STATUS.picture_open`` reads 0 until the next picture start.

Decoder loop
------------

The decoder's own regular and affine AMVP derivation needs the motion of
subblock merge CUs, which it takes from the ``sb_`` header and edge beats. The
testbench measures the cycles from a subblock merge or affine AMVP command's
transfer on ``cmd_`` to its header beat's transfer on ``sb_``. These are
measured figures, not limits.

.. list-table:: Command-to-header latency in ``clk`` cycles (run 25 bench, RTL)
   :header-rows: 1

   * - run of the bench
     - least
     - first CU
     - most
   * - ``workload``, sustained 8x8 CUs, outputs always ready
     - 56
     - 209
     - 235
   * - ``directed``, input gaps, ``sb_tready`` high 75% of cycles
     - 41
     - 228
     - 514

Every CU leaves one entry on ``tmv_`` for each 8x8 point that it covers. The
entries of a regular CU that motion compensation refines with DMVR carry bit
84 set, and their vectors are the unrefined ones. Motion compensation owns
DMVR, so it must replace those vectors with its refined ones before the field
comes back as a collocated field on ``col_``, where bit 84 is zero and is not
read.

Throughput
----------

The bench's ``workload`` run sends 384 8x8 subblock merge CUs in six 64x64
CTUs with no gaps, and measures 14.73 cycles a CU between header beats
(figure ``bench_cu8x8_cycles``, run 25, against the specification's 16). A
128x128 affine CU takes 255 cycles from its header beat to its last beat
(``bench_affine128_cycles``, run 25, against 1,024 / 4 lanes = 256), and so
does a 128x128 subblock merge CU that takes the SbTMVP candidate
(``bench_sbtmvp128_cycles``, run 25). Every CU type
expands at one 8x8 block a cycle with four lanes.

An 8K picture at 60 frames/s has 60 x 33.75 = 2,025 CTUs of 128x128, so at 900
MHz each CTU may take 900,000,000 / (60 x 2,025) = 7,407 cycles.

.. list-table:: Cycles a 128x128 CTU (derived from run 25's bench figures)
   :header-rows: 1

   * - CTU content
     - cycles
     - share of 7,407
   * - 256 8x8 subblock merge CUs at 14.73 cycles
     - 3,771
     - 51%
   * - the same at the specification's 16 cycles
     - 4,096
     - 55%
   * - one 128x128 affine or SbTMVP CU, expansion
     - 255
     - 3.4%

The 3,771 cycles scale the measured rate on 64x64 CTUs to a 128x128 CTU. A
picture of such CTUs takes about 8.5 ms of the 16.7 ms frame time.

Power and IR drop
-----------------

Power is measured by the sign-off power check at TT on the bench's
``workload`` run, whose activity comes from a simulation of the final netlist
without cell delays, so glitch power is left out. The SRAMs count with the
specification's figures of 3 mW for each 256x256, 1.5 mW for the 64x256 and
1.2 mW for each 256x64, because the fakeram views are typical only, so every
power and drop figure here is an estimate. The parts are summed from the
check's figures for each instance, grouped by cell.

.. list-table:: Power at the sustained workload in mW, TT, 0.7 V, 25 C (run 25, estimate)
   :header-rows: 1

   * - part
     - power
   * - total
     - 67.52
   * - SRAM macros
     - 33.81
   * - clock network (tree buffers and clock gates)
     - 15.61
   * - registers
     - 13.17
   * - logic
     - 4.94
   * - leakage of the standard cells, included above
     - 0.46

Run 12 gave 61.63 mW at SS with the same check and the power corner set to
SS; runs 18 to 25 were not measured at SS.

The block's static IR drop is within 3% on each rail, the specification's
share for this level: 2.63% (18.4 mV) on ``VDD`` and 2.50% (17.5 mV) on
``VSS`` at the TT power, with ideal supplies at the M9 straps (run 25,
estimate). The drops of the levels add, so the chip's budget
must leave the block 3%, and your grid must hold its own drop to the M9
straps within the rest.

Scan
----

The block has 16 scan chains, stitched by location. Chains 0 to 14 are on
``clk`` and chain 15 on ``reg_clk``, so no chain crosses a clock. The kit's
scan flop has only an inverted output, so a chain of odd length inverts.

.. list-table:: Chains (run 25)
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 13
     - ``clk``
     - 1,232
     - not inverted
   * - 14
     - ``clk``
     - 1,233
     - inverted
   * - 15
     - ``reg_clk``
     - 1,206
     - not inverted

The chains hold 19,687 flops. The four flops of the two reset synchronizers
and the 170 spare flops are in no chain. A full load takes 1,233 shift
cycles, 12.33 us at 100 MHz.

To test, hold ``test_mode`` at 1 for the whole test. This bypasses both reset
synchronizers, so ``rst_n`` and ``reg_rst_n`` act on the registers directly,
and the tester must hold them steady through each capture. Run both clock pins
at 100 MHz in phase. Set ``scan_en`` to 1 to shift and to 0 to capture. The
clock gates are open while ``scan_en`` is 1. The tester gets 3,000 ps of each
10 ns cycle on every port, inputs and outputs alike. In functional operation
hold ``scan_en``, ``test_mode`` and ``scan_in`` low.

In run 25's sign-off every path of the scan mode holds at FF. The reset pins
hold with 7.9 ps to spare in the flow's report, and the least hold slack is
the 3.78 ps of the functional mode at ``col_tdata[77]``, which is not a scan
path.

Spare cells and metal-only changes
----------------------------------

The macro holds 85 groups of spare cells for late functional changes in
metal alone. The specification (Floorplan, Spare cells) gives their grid,
masters and ties. ``sbm_spares.tsv`` lists every spare with its place and the
net on each tied input. Every spare input is tied low by a tie cell of its
group and every output is open. Each spare flop's clock pin is already on the
nearest leaf of the clock tree, and its D, SI and SE pins are tied low. The
spare clock gate's clock pin is tied low too. ``scripts/check_spares.tcl``
holds the final database to this plan in ``make signoff``.

A change to the routed block is made on the release's final database and
follows these steps:

#. Synthesize the changed RTL and find the cones that differ from the
   released netlist. Register names are kept by synthesis, and gate and net
   names are not.
#. Map each changed cone onto the spares of the nearest groups. A spare flop
   needs no clock work. The clock gate's clock pin goes to the nearest leaf
   net of its clock, which adds one load to that leaf.
#. In OpenROAD, read the final database and its parasitics, disconnect each
   used input from its tie net, and connect the used pins to their new nets.
   Place, resize or remove nothing, so that no layer below M1 changes.
#. Destroy the wires of every changed net and route them with the cell ECO's
   window route (``eco_cells::route_globally`` and
   ``eco_cells::route_in_detail`` in ``flow/eco_cells.tcl``), which holds
   every other net's wires. ``scripts/compare_wires.py`` then compares every
   untouched net's wires with the release's.
#. Extract, time and sign off the changed block, with the new synthesized
   netlist as the reference for equivalence, and write the views again.

The spare check fails on a group whose cells a change has used, because their
pins are no longer tied. The first such change must give the check a list of
the spares it used. No script yet compares the GDS layers below M1 with the
release's.

Slice check
-----------

The evaluation lanes, candidate registers and output register are placed as
bit slices in five columns along the east edge, and the east pins follow the
slice order. The check holds every sliced flop to its column, its west or east
half and its slice row, and every ``sb_`` pin to the east edge, its row and the
order. ``sbm_slices.tsv`` gives where each bit and pin must be, in macro
coordinates, and ``sbm_check_slices.tcl`` reads it beside itself (or from
``SLICE_TABLE``).

Run it in OpenROAD on the macro's layout, and give it your database to check
the macro as you placed it:

.. code-block:: none

   MACRO_DEF=views/sbm.def TOP_DB=top.odb openroad -exit views/sbm_check_slices.tcl

The DEF needs the kit's LEFs, which the script takes from ``$FLOW_HOME`` unless
``LEF_FILES`` lists them. ``MACRO_DB`` can name a database of the macro instead
of the DEF. With ``TOP_DB``, the script finds every instance of ``sbm``, maps
its ``sb_`` pins from your abstract back into the macro's coordinates and holds
them to the same rows and order. It prints the side of your floorplan that the
pins face and the direction of the slice order there (an MX copy, for example,
runs north to south). It ends with ``check_slices: PASS``, or lists the faults
and exits with status 1. On run 25's views it checks 668 pins and 2,148 flops
and passes.
