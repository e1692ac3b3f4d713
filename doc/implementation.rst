Dordogne-BGE implementation
===========================

The block is hardened flat as ``dordogne_bge`` in IHP SG13G2 with
OpenROAD-flow-scripts. The flow settings live in ``flow/config.mk``, the hooks
and scripts beside it, and the constraints by mode in ``constraints/``. The
root ``Makefile`` runs the stages (``make synth``, ``floorplan``, ``place``,
``cts``) and redoes a stage only when the content of its inputs changes, since
each stage keeps a hash of its inputs in ``build/flow/stamps/``.

Synthesis
---------

All of ``rtl/*.sv`` is read by the slang front end and synthesized
hierarchically, so that every unit keeps its own cell count. ABC maps with the
area script, which on this kit gives faster logic than the default script, and
against the slow Liberty, where the 8.4 ns period binds. The seed tables and
the RLS microcode are ROMs and are mapped to logic. The regional clock gates,
the clock muxes and the nine SRAMs are instantiated through the wrappers and
are kept as they are. The buffers that ABC inserts are removed at the
floorplan, so cell counts and the floorplan area are taken without them.
``flow/synth_report.py`` writes the count per unit to ``synth_units.txt``.

First synthesis of the full RTL (``RLS_MULTIPLIERS`` at its default):

.. list-table::
   :header-rows: 1

   * - unit
     - cells without buffers
     - flops
   * - each lane (normalizer 8,090, gain scaler 1,370, charge tracker 975)
     - 12,190
     - 785
   * - RLS engine (multiplier 8,910)
     - 24,580
     - 1,871
   * - register block
     - 2,820
     - 485
   * - slot tracker
     - 480
     - 87
   * - total
     - 76,680 (82,800 with buffers)
     - 5,587

This is about twice the planned 37,000 cells. The normalizer and the RLS
engine are the units that grew.

Floorplan
---------

``flow/floorplan.py`` sizes the core from the synthesized cell area and the
SRAM LEFs. With 921,100 um2 of logic and 1,255,700 um2 of SRAM (eight
685.49 x 219.77 um banks and one 784.48 x 64.36 um state store), 53% starting
utilization needs 4.11 mm2, which at 1.5:1 is a core of 2,482.6 x 1,655.6 um
(die 2,502.7 x 1,678.3 um). The core edges sit on whole sites and rows, so the
margin is 10.08 um in x and 11.34 um in y.

.. code-block:: text

     north: tmg, resets, AXI write side | clocks | AXI read side, cfg_irq
    +-----------+--------------+--------+--------------+-----------+
    | lane 3 in | C3 pins down | column | G3 pins down | lane 3 out|
    |           lanes 2 and 3 channel (150 um)                     |
    | lane 2 in | C2 pins up   |        | G2 pins up   | lane 2 out|
    | tracker      RLS engine, state store pins up                 |
    | lane 1 in | C1 pins down |        | G1 pins down | lane 1 out|
    |           lanes 0 and 1 channel (150 um)                     |
    | lane 0 in | C0 pins up   |        | G0 pins up   | lane 0 out|
    +-----------+--------------+--------+--------------+-----------+
     south: scan_in, scan_en, test_mode, scan_out

Charge banks are placed west and gain banks east of a central column 250 um
wide. C0 and G0 are flush with the south core edge and C3 and G3 with the
north edge. Every SRAM has its pins on one long edge (bottom in the LEF), so
lane 0 and lane 2 banks are mirrored (MX) and lane 1 and lane 3 banks are
placed as drawn (R0), and each pair faces its half of a shared 150 um channel.
The channel holds the DOUT capture flops and the lane logic. The state store
lies in the middle row, 20 um above the back of C1 and flush with the central
column, with its pins up towards the RLS logic. An SRAM leaves no vertical
routing track on Metal2 to Metal4, so the column must stay open: centred on
it, the 785 um store closed the middle row's shortest way to the lanes 0 and
1 channel, and global route overflowed there. Beside the banks, 431 um of rows remain on each side for
the lanes' input and output logic, and the middle row is 443 um high.

The channels were 200 um at first. The RLS engine has about 330,000 um2 of
cells, and with 200 um channels the middle row had about 700,000 um2 free,
so at the placement density the engine spilled into the lanes 0 and 1
channel while each lane's band stayed about a third full. Global route then
overflowed over the bank rows, which every net between the engine and the
lanes must cross through the central column or the side strips. With 150 um
channels, the middle row is 100 um higher, and a placement density of 0.70
lets each unit pack where its connections pull it.

Each SRAM gets a hard placement keep-out of 5 um on its pin edge and 10 um on
the other edges. The 20 um strip between C1 and the state store is blocked,
since rows there would only collect stray cells.

Pins are placed by ``flow/place_pins.tcl`` at the floorplan. The 40 sample
pins of lane k (diff, sum, pilot) sit on the west edge beside lane k's half of
its channel, and its 24 feedback pins on the east edge at the same height, at
a pitch of 1.68 um on Metal3, so that they fit the 75 um half channel.
``smp_valid``, ``smp_turn``, ``fb_valid`` and
``fb_turn`` face the slot tracker in the middle row. The north pins (Metal2,
1.44 um pitch) stay within the central column, so that no north signal has to
cross a bank. The three clock ports are in the middle with 4.8 um between
them.

Power grid
----------

``flow/pdn.tcl`` builds the grid from Metal1 rails (0.44 um, on every row),
horizontal Metal5 straps (2.2 um at a 37.8 um pitch) and vertical TopMetal1
straps (2.2 um at a 75.6 um pitch), which carry the block's supply pins. The
rails and the Metal5 straps are both horizontal, so the rails are joined to
TopMetal1 by via stacks where they cross. There is no ring, because TopMetal2
is left to the chip. Each SRAM has its own grid of Metal5 straps at a 15 um
pitch across its Metal4 VDD!, VDDARRAY! and VSS! stripes. The pitch is chosen
so that the 38 um tall VDD! stripe of the state store is crossed at least twice.
Signals are routed on Metal2 to Metal5.

Integration notes
~~~~~~~~~~~~~~~~~

The chip feeds the block from horizontal TopMetal2 straps over it. The block
expects a VDD strap every 150 um starting 50 um above its bottom die edge and
a VSS strap every 150 um starting at 125 um, each at least 10 um wide, with
TopMetal2-to-TopMetal1 vias wherever a chip strap crosses a block TopMetal1
strap of its net. The IR analysis feeds the grid at exactly those crossings,
352 points on VDD and 363 on VSS on the frozen floorplan. ``scripts/power_sources.tcl`` computes them from the
floorplan database and writes ``signoff/power_sources.toml``, and
``make power-sources`` fails when the committed file no longer matches the
floorplan.

Scan
----

Before the grid is built, ``flow/scan_replace.tcl`` swaps every flop for its
scan twin (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``) and ties SCE to
``scan_en``. The first stage of each reset synchronizer is left as a plain
flop and joins no chain. After global placement, ``flow/scan_stitch.tcl``
orders the flops of each clock along a serpentine over 60 um strips, strip by
strip from south to north, and cuts the order into chains. The strip is the
primary key of that sort: with the keys the other way round, the chains ran
by x across the whole die height, and their links crossed every bank row. The core_clk flops form chains 0 to 6 and the cfg_clk
flops chain 7. Each chain runs from ``scan_in[k]`` to ``scan_out[k]``, whose
tie-low from the RTL is removed. On the first placement the chains hold 729
flops each (725 in chain 6) and 486 on chain 7. The order is written to
``scan_chains.txt`` in the results folder.

Constraints
-----------

``constraints/dordogne_bge_func.sdc`` times core_clk (8.4 ns) and cfg_clk
(16.8 ns). Both waveforms start at 0, so each transfer between them is a
single-cycle path of one core period with no exception. Setup uncertainty is
3% of each period and hold uncertainty 0.05 ns. Cells and nets are derated by
5% early and late. ``test_mode`` and ``scan_en`` are held at 0 by case analysis.
The flow reads ``flow/dordogne_bge_flow.sdc``, which leaves ``scan_en`` free so
that shift paths get hold repair.

``constraints/dordogne_bge_shift.sdc`` times scan_clk (40 ns, 1.2 ns setup
uncertainty) with ``test_mode`` and ``scan_en`` at 1, and gives every port 40%
of the scan period.

Port budgets count from the mean clock arrival at the registers. The drivers
are ``sg13g2_buf_8`` on the clock ports and ``sg13g2_buf_2`` elsewhere, and
every output has 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay
     - left inside
   * - ``smp_*`` in
     - core_clk
     - 5.46 ns
     - 2.69 ns to the input registers
   * - ``tmg_*`` in
     - core_clk
     - 4.2 ns
     - 3.95 ns
   * - ``fb_*`` out
     - core_clk
     - 3.8 ns
     - 4.35 ns from the output registers
   * - ``s_axi_*``, ``cfg_irq``
     - cfg_clk
     - 7.6 ns in and out
     - 8.70 ns
   * - ``core_rst_n``, ``cfg_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[6:0]``, ``scan_out[6:0]``
     - core_clk
     - 3.36 ns (40%)
     - 4.79 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - cfg_clk
     - 6.72 ns (40%)
     - 9.58 ns

Clock plan
----------

The core clock runs on a trunk that we place by script, and the tree builder
only builds the leaf trees below it. ``flow/cts_trunk.tcl`` runs ahead of the
tree builder. It finds the ports, the clock muxes, the five regional gates,
their enable flops and the SRAM clock pins by query, and computes every
position from the die and the banks. Each of core_clk and cfg_clk gets an
input buffer (``sg13g2_buf_8``) right below its port, with its clock mux next
to it.

The core trunk (``sg13g2_buf_16``, at most 500 um apart) runs from the mux down
the middle of the central column (x = 1,226.6 um, between the banks at 1,101.6
and 1,351.6 um) to the die centre at y = 824.0 um. There it splits into two
equal branches of 493 um, which end on the midlines of the two channels
(y = 331.1 and 1,317.0 um). Each lane gate sits in the middle of its own lane's
half of the channel, with its enable flop 16 um to the west. The RLS gate sits
at the centre behind a chain of buffers that matches a branch, and the
ungated tap hangs on the end of that chain, so that it leaves at the same time
as the gates. The slgcp_1 gate cannot drive a leaf tree's root wire, so a
``sg13g2_buf_16`` beside each gate drives its leaf net. The cfg root gets a
chain of eight stages beside its mux, because its tree is short. Trunk cells
are held in place (FIRM) after legalization, and the trunk nets get a
non-default rule of double width and spacing on Metal4 and Metal5.

The tree builder then builds only the seven leaf nets (five gated, the
ungated tap and cfg), in clusters of at most 8 sinks, because the kit's fanout
limit of 8 applies to clocks too. Buffers are 400 um apart in the leaf
trees, which gave the lowest insertion of the distances tried (100, 250, 400
and 700 um).

The tree builder balances each leaf net by wire length only, so the leaf
trees land up to 1.2 ns apart, and each lane's SRAMs about 0.9 ns before their
flops. ``flow/cts_balance.tcl`` corrects this before timing repair. Every SRAM
clock pin first gets its own ``sg13g2_buf_8``, and flops on an inner node of a
tree get their own leaf buffer. Each tree is then raised at its root, and each
early leaf at its leaf buffer, with delay cells (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd1_1``) and buffers, until every flop lands within 0.3 ns
of the latest leaf. The SRAM clock pins are brought to between 0 and 0.15 ns
before that window, so that no SRAM is clocked after the flops that capture
its DOUT.

``scripts/clock_report.tcl`` measures the built tree by region at the slow
corner with the 5% derate. On the first placement of the full RTL
the planned tree gave these figures, against the stock tree of
the earlier trial:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - stock tree
     - planned tree
   * - core_clk insertion
     - 2.7 ns
     - 3.70 ns
     - 3.19 ns
   * - core_clk skew, SRAMs included
     - 0.6 ns
     - 0.67 ns
     - 0.46 ns
   * - cfg_clk insertion
     - 2.7 ns
     - 1.76 ns
     - 3.14 ns
   * - skew across core and cfg sinks
     - 0.6 ns
     - 2.45 ns
     - 0.46 ns
   * - regional gate inputs
     - 0.15 ns
     - 0.50 ns
     - 0.014 ns (1.106 to 1.120 ns)
   * - core_clk flops behind the gates
     - 90%
     - 92.5%
     - 92.5% (4,740 of 5,123)
   * - SRAM clock ahead of its earliest DOUT capture flop
     - 0 ns or more
     - not measured
     - 0.014 to 0.29 ns

Insertion is still 0.5 ns over the target, and cfg_clk is over it too because
it is matched to the core leaves. The gates are reached at 1.11 ns, and the
leaf trees take the rest, because each lane's flops are spread over the full
width of the core and up to 1,300 um in height. A tighter placement of the
lanes is the main lever left. The estimate uses the platform's clock wire
resistance for every clock net, which overstates the delay of the trunk on
double-width Metal4 and Metal5.

The balance adds 17 SRAM drivers, 45 leaf buffers and 450 delay cells and
buffers. After the tree, timing repair with both corners loaded left a setup
WNS of -1.51 ns on the RLS engine's long paths, which missed by 2.88 ns at
placement with ideal clocks, and met hold with 891 hold buffers. In the functional mode,
setup is -1.62 ns at the slow corner, and hold slack is 0.034 ns at the slow
and 0.014 ns at the fast corner.

Routing and timing ECO
----------------------

Global route uses the stock stage. ``flow/pre_grt.tcl`` sets the layer
adjustments (0.3, 0.25, 0.1 and 0.1 on Metal2 to Metal5), and the router then
repairs design and timing on its own parasitics, repairs antennas with up to
five rounds of diodes, and hands over to the detailed router, which runs to
convergence and repairs antennas again after it. Fill uses the plain fill
cells only, because the kit's decap cells break rule M1.b beside some cells.

The last setup and hold misses are repaired by a scripted ECO on the routed
database (``make eco FLOW_VARIANT=eco``). ``flow/eco.tcl`` reads the final
database of the variant named by ``ECO_FROM`` (``base`` by default) with the
sign-off run's own extraction at the slow and fast corners, repairs setup,
then hold with a 0.03 ns margin, then setup again, and legalizes only the new
and resized cells, which it does by holding every other cell in place. The
resizer drops the wires of every net it edits, and the incremental global
route and the detailed router route those nets again. The ECO variant then
gets its own fill, report and GDS, and ``make signoff FLOW_VARIANT=eco``
signs it off.
