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
is left to the chip. Each SRAM has its own grid of Metal5 straps across its
Metal4 VDD!, VDDARRAY! and VSS! stripes. Over the eight banks the straps are
45 um apart, because at 15 um they took 43% of Metal5, the banks' only free
signal layer, and global route overflowed in every gcell row with a strap
pair. Over the state store they are 15 um apart, so that its 38 um tall VDD!
stripe is crossed at least twice.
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

The clock is planned from the ports to the leaves, and the stock tree
builder is not run: the tree stage is ``flow/cts.tcl``. ``flow/cts_trunk.tcl``
finds the ports, the clock muxes, the five regional gates, their enable flops
and the SRAM clock pins by query, computes every position from the die and
the banks, and builds the port buffers, the three trunk runs, the gates with
their drivers, the ungated tap and the cfg root pad, and holds those cells in
place. ``flow/clock_tree.tcl`` then builds the buffer levels below each
region root by bisection of its sinks, as many as keep every net above the
leaves within 1,300 um of wire, each buffer chosen from its level's list by
its load, with an SRAM branch of the same depth, and gives every net
above the leaves the double-width rule on Metal4 and Metal5.
``flow/post_cts.tcl`` runs ``flow/clock_balance.tcl``, which balances the
regions by root delays and the buffers by size, and then repairs setup and
hold. ``scripts/clock_report.tcl`` and ``scripts/clock_power.tcl`` judge the
tree on the stage's database before routing. On the routed database the ECO
stage resizes tree buffers where the sign-off extraction puts the clock
sinks beyond its goals (``flow/clock_trim.tcl``). The structure, the plan by
region with its reasons, the insertion budget and the measured figures are
in :doc:`clock_plan`.

The estimates that build and balance the tree use the sign-off extraction's
cut resistances and Metal4's wire values for clock nets, because the clock is
routed on Metal4 and Metal5 only. The platform's default, Metal2's resistance
on every clock wire, put a 1.2 mm spine at 0.9 ns against about 0.1 ns once
routed (cts-2).

Routing and timing ECO
----------------------

Global route uses the stock stage. ``flow/pre_grt.tcl`` sets the layer
adjustments (0.3, 0.25, 0.1 and 0.1 on Metal2 to Metal5), puts clock nets on
Metal4 and Metal5, and threads the five enable flops, which the tree stage
moved next to their gates, into their chains again after the nearest flop of
a core_clk chain. It checks every link of the stitch's list against the
database first. The router then repairs design and timing on its own
parasitics, repairs antennas with up to five rounds of diodes, and hands over
to the detailed router, which runs to convergence and repairs antennas again
after it. Fill uses the plain fill cells only, because the kit's decap cells
break rule M1.b where routed Metal1 comes close to them; decap is added after
the ECO where it keeps clear (Spare cells and decap).

Repair before routing works on estimates that are scaled to the sign-off
extraction (``flow/set_rc.tcl``). Via resistances are the kit's technology
LEF figures, capacitance is scaled by 1.12 at the slow and 0.88 at the fast
corner as the sign-off extraction does, and signal wires carry 1.2 times the
layer capacitance, because long routed nets had 1.1 to 1.3 times their
global-route estimate in the sign-off extraction (route-5). Repair holds
every net 20% inside the Liberty's slew and capacitance limits and keeps
0.1 ns of setup and hold in hand. Setup repair at global route can bury a
load that has slack to spare behind a series of single-load rebuffer cells,
one more on each pass over an endpoint that it cannot fix, and in route-6 it
put 51 in series on a 4 um scan link. A cleanup script that removed such
chains, repaired again and routed the design afresh twice was tried on
route-7 and made it worse (runs/route-7.rst); it is no longer in the flow,
and the routed database of record (route-9) keeps such a chain on the scan
link into ``u_rls/queue_gain[1][3]``, the worst path at global route
(-0.602 ns on the flow's estimate), which meets setup at sign-off. After routing, ``make finish`` reads the
final database with the sign-off run's own extraction (``signoff run
--only parasitics``) and reports its timing at the slow and fast corners.

The last clock, setup, hold, slew and capacitance misses are repaired by a
scripted ECO on the routed database (``make eco FLOW_VARIANT=eco``).
``flow/eco.tcl`` reads the final database of the variant named by
``ECO_FROM`` (``base`` by default) with the sign-off run's own extraction at
the slow and fast corners. It first trims the clock trees
(``flow/clock_trim.tcl``; Clock plan, Trim on the routed database). A
database that needs no trim, meets setup and hold by 0.01 ns and has no slew
or capacitance miss is kept as it is. Otherwise:

- slew and capacitance are repaired on the nets that miss only, with 5% in
  hand; every other net is held, since this timer counts the fanout of some
  nets over 8 where the sign-off's count, by which the fanout limit is
  judged, gives 8 or less. A net that an SRAM pin drives over its limit gets
  a ``sg13g2_buf_4`` beside the pin, because sizing cannot help it and
  ``repair_design``, reading its estimate, leaves it;
- setup is repaired with a 0.03 ns margin, hold with a 0.05 ns margin, and
  setup again;
- clock nets and clock cells are held from the trim on: the repairs do not
  touch them;
- only new and resized cells, the trim's included, are legalized. Each of them is then checked for
  pin access: a pin counts as reachable if a Via1 landing on a Metal2 track
  over it keeps 0.22 um from every other net's Metal2. A cell with a pin out
  of reach moves to the nearest free sites, up to three rows and 60 sites
  away, where all of its pins are reachable (route-6's first trial, without
  this step, left 23 shorts at 14 new cells);
- the detailed router rips up and reroutes every regular net that it is
  given, however few changed (route-6's first ECO rerouted all 92,441 nets,
  1,943 clock nets among them). ``flow/eco_hold.tcl`` therefore holds every
  routed net that the ECO did not edit: its wire is detached and kept, its
  route guides and its pins' access points are cleared, and a special wire
  with the same segments, vias and patches (the patches are read from the
  base database's DEF, since the path iterator leaves them out) stands in
  for it. Only the edited nets are routed. The stand-ins are then removed
  and the kept wires attached again, unchanged;
- the stage fails if the wiring of any net that it did not edit differs
  from before (wire, entry and shape counts), or if an antenna violation is
  left on the routed nets;
- a new cell on a long wire can break the antenna rule (route-9: a hold
  delay cell whose input saw Metal3 of 489 times its gate area, against
  200). The stage then writes the gate pins over the rule to a file and
  fails, and ``make`` runs it again from the same database, up to three
  passes, with an ``sg13g2_antennanp`` beside each listed pin. The diodes are
  placed, checked for pin access and routed with the other edits in the one
  route. The repairs come out the same in every pass at one thread count; a
  listed pin whose cell is missing stops the stage. Diodes added after the
  route in the same session were tried first on route-9, once by
  ``repair_antennas`` and once placed by the stage, each followed by a
  second incremental global route: 587 and 223 other nets were left without
  their wires, and the router stopped (DRT-0218). The cause was not traced;
- router violations left after the route fail the stage as well. The held
  nets named in them are written out, and the next pass routes them with
  the edits. A violation between edited nets only, or with a clock or
  supply net, stops the stage. On route-9 the diode pass left three Metal2
  spacing violations between edited nets and held ones, which the stage had
  let through before this rule.

The ECO reads the sign-off extraction first and the flow's constraints after
it, so that the port budgets count from the clock arrival on the routed
tree, as they do in the sign-off. The tree stage's ``6_final.sdc`` names the
reference pins that it picked before routing, and with it the ECO read the
hold of ``scan_in[3]`` at the fast corner as -0.019 ns on route-9 where the
sign-off read +0.069 ns.

Spare cells and decap
---------------------

A late functional fix has to be possible in metal alone, so the ECO's
database gets spare cells in its fill (``make spares FLOW_VARIANT=eco``, run
by ``make signoff``). A fix in this design is most often a changed
condition, a missed enable or a wrong select on a datapath bit, a slow or
long net, or a missing pipeline or status bit. Each cluster therefore has a
two-input NAND, NOR, XOR and mux, an AOI21 and an OAI21 for conditions and
selects, an inverter, a ``sg13g2_buf_4`` for a long net, and two scan flops
with reset (``sg13g2_sdfrbpq_1``), the flop that every region uses. These ten
cells sit in four rows of abutting cells, each with a ``sg13g2_tielo`` in the
middle that ties every input of its row low:

.. list-table::
   :header-rows: 1

   * - row
     - tied inputs
   * - flop, tie, AOI21
     - 8
   * - flop, tie, OAI21
     - 8
   * - mux, XOR, tie, NAND, inverter
     - 8
   * - NOR, tie, buffer
     - 3

Eight is the kit's fanout limit. A cluster is 14 cells, and the 68 to 70
clusters that the rows need come to about 1% of the block's instances.
Outputs stay open. A spare flop's clock, reset and scan enable are tied low,
so it is held in reset, never toggles, and is on no chain. The cells are
named ``spare_c<cluster>_<cell>_<index>`` and the tie nets
``spare_c<cluster>_tie_<index>``.

``flow/spare_sites.py`` plans the clusters. It lays hexagonal lattices of
185 um reach over the standard-cell rows at 25 offsets, moves each point to
the nearest row point whose surroundings are 30% free and have room for two
spare flops, and patches what is left uncovered; the offset that needs the
fewest clusters is kept. The regions are the lanes, the RLS engine, the
register block and slot tracker, the ungated logic (by the clock of the
flops nearby) and the central column (by place). Each region then gets at
least one cluster, the register block at least two and the central column at
least eight, by the change history: release 1.4's change in metal took 3
cells of the register block's one cluster, among them its only AOI21 and
NOR, and 22 of the column's 60, among them 4 each of the buffer, NAND and
NOR that a cluster has one of. Room for two more changes of that size needs
2 clusters and 8. A region's first cluster goes where its flops are densest
(in the column, at its middle row), each further one where they are densest
at least 120 um from every other cluster (in the column, on its row point
farthest from every cluster).

``flow/spares.tcl`` then works on the ECO's database. The fill is removed and
each row of a cluster goes on the nearest free sites whose Metal1 keeps
0.2 um from every routed net and where its tie net can be routed over its
own cells:

- no routed Metal2 over the row or 0.3 um beside it, and no Metal3 either if
  possible;
- otherwise no Metal2 over any tied pin and a Metal3 track free across the
  row.

The search widens from 120 to 240 and 480 um around the cluster's centre. A
place where the tied pins could only just be reached past the routed Metal2
is the last resort. The first trials on route-9's ECO database allowed such
places near the centre: 98 cells took them, and the router left 10 tie nets
in shorts or spacing violations with held nets after eight iterations,
where the traced one had a held Metal2 wire over its flop's pin. With the
rules above it routed all 272 tie nets clean.

If the placed clusters leave a row point more than 195 um from every cluster
(a row can land up to 480 um from its cluster's centre), a cluster is added
at that point, up to ten times. Only the tie nets are routed, with every
other net held as in the ECO, and the router stops after eight iterations.
The stage fails if any cell of the ECO's database moved, if any of its nets
has other wiring or other pins, if a row point lies more than 200 um from
every cluster, or if a router or antenna violation is left. A pass that
leaves router violations writes out the places of the cells on those tie
nets, and ``make`` runs it again from the ECO's database with those places
taken, up to three passes.

The fill that no spare takes becomes decap (``sg13g2_decap_8``, else
``sg13g2_decap_4``) wherever the decap's Metal1 keeps 0.2 um from the
routed nets, first within 15 um of the trunk buffers, regional gates and
clock muxes, then beside the SRAMs, then beside the lanes' first pipeline
stage, and then everywhere else. The kit's decap breaks rule M1.b when a
routed Metal1 shape comes too close to it, which is why the flow's own fill
uses plain fill cells. Plain fill takes the gaps that are left. The stage
writes ``reports/.../eco/spares.rpt`` (clusters and cells by region, the
largest distance, decap by region, zone and cell) and
``results/.../eco/spares.tsv`` (every spare cell with its place and region).

Clock nets and clock cells are never edited by the ECO. The ECO variant then
gets its own fill, report and GDS, and ``make signoff`` signs it off with
``--record`` and runs the scan flush, the reset check, the clock report, the
gate enable report and the floorplan check on it.

On route-8 the ECO added one buffer on the slow net into the RLS gate's
enable flop, two at lane 2's gain bank DOUT pins and 7 hold buffers, moved 4
of the 10 cells by up to 0.96 um for pin access, and routed 20 nets again,
with no router violation; none of the other 92,458 routed nets changed
(runs/route-8.rst). On route-9 it ran in two passes: one resized cell,
one buffer, a buffer beside an SRAM DOUT pin and 11 hold buffers in each; the
second pass added a diode at a hold delay cell's input and routed two held
nets again, 31 nets in all, with no router or antenna violation and none of
the other 92,612 routed nets changed (runs/route-9.rst).

Metal-only change (release 1.4)
-------------------------------

Release 1.4 added IRQ bit POS_CLIP and raised the revision byte of ID in
metal alone, on release 1.3's database: 88 spare cells rewired and 23 pins
of existing cells moved, by a net search, a connection plan and a metal
stage that the repository held at commits 8746723 to 066c28c (runs
metal-1 and release-1.4; release notes). Release 1.5 folds the change into
the RTL, as its next base layers allow, and builds it from synthesis, so the
metal stage and its plan are gone from the flow. The RTL does what the metal
did, with one difference: ID's read data comes from the register mux alone,
where the metal change had to set bits 1:0 at the read data register.
