Dordogne-BGE integration
========================

Dordogne-BGE is delivered to the chip as a hard block of 2,491.68 x
1,670.76 um in IHP SG13G2. Its signals are routed on Metal2 to Metal5 and its
power grid is built on Metal1, Metal5 and TopMetal1, so the chip has TopMetal2
over the block for its own supply straps. The sample bus enters at the west
edge, the feedback stream leaves at the east edge, and the AXI4-Lite port,
clocks and resets are on the north edge. The test ports are on the south
edge.

Every figure here names the run it comes from. The views are taken from
release 1.5.1's database, the signed-off release (run release-1.5.1,
Dordogne-BGE README, Status): release 1.4's change built from the RTL, the
clock trees planned by region, and the ECO stage's clock trim. Where a
section still gives an earlier release's figures, it names that release.

Views
-----

``make handoff FLOW_VARIANT=<variant>`` writes the views of that variant's
final database into ``build/handoff`` without running the flow again. Any
database can be named with ``HANDOFF_RESULTS`` and its sign-off extraction
with ``HANDOFF_PARASITICS``. Otherwise the sign-off's parasitics group is run
on the variant first.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``gds/dordogne_bge.gds``
     - the layout, a copy of the final GDS
   * - ``lef/dordogne_bge.lef``
     - abstract with pins, supply pins on TopMetal1 and obstructions on
       Metal1 to TopMetal1
   * - ``lib/dordogne_bge_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib``
     - timing abstract of the functional mode at each corner
   * - ``verilog/dordogne_bge.v``, ``verilog/dordogne_bge.pg.v``
     - netlist without and with supply pins, fill cells left out
   * - ``spef/dordogne_bge_<corner>.spef``
     - the sign-off extraction at each corner
   * - ``sdc/dordogne_bge_{func,shift}.sdc``
     - the block's constraints of each mode, as committed
   * - ``spares/dordogne_bge_spares.tsv``
     - every spare cell with its cell, place (lower left, um) and region
   * - ``SHA256SUMS``
     - checksums of the above

The Liberty abstracts are written with ``write_timing_model``, one OpenROAD
session a corner, from the routed database with the sign-off extraction of
that corner and the functional SDC without its ``set_driving_cell`` lines
(a driving cell on the clock port would be counted into every arc). They
carry no derates, so the chip applies its own. The supplies are ``pg_pin``
groups and the area is the outline.
``scripts/check_liberty_abstract.py`` times each corner's abstract in a
wrapper and compares the slack at every port, and the insertion of both
clocks, with the flat timing of the block at that corner (up to release
1.4's hand-off, the slow corner alone). ``make handoff`` fails when they
differ by more than 10 ps (setup, hold, insertion) or 20 ps (clock to
output). On release-1.5.1 the largest differences at any of the three
corners were 0.1 ps for setup and hold, 5.0 ps for clock to output
(``s_axi_rdata[19]``, typical) and 0.1 ps for insertion (What was checked).

A clock-to-output arc holds the latest path only, so a hold check at the
chip against a block output reads the latest path too. At the fast corner
on route-4 the earliest flat clock to output on ``fb_*`` was 1.40 ns against
the abstract's smallest 1.47 ns. On release 1.4's views, with the source
latency and derates taken off as in the abstract check, the earliest flat
arrival on ``fb_*`` is 1.157 ns (``fb_pos[9]``) and the abstract's earliest
1.183 ns (``fb_valid``), 26 ps later (a one-off OpenSTA measurement, its
script not kept). The chip should keep 0.1 ns of hold margin on paths from
the block's outputs or check them flat.

The abstracts cover the functional mode only. The committed SDC files source
the sign-off's helper (``/opt/signoff/sdc.tcl``), which places the port
budgets at the mean clock arrival of the block's registers, so a chip-level
run that reads them needs that file too.

The SPEF files keep the sign-off's own conventions. Instance names contain
``/``, so the hierarchy divider is ``|`` (``*DIVIDER |``) and must be set so
in the reader (in OpenSTA: ``sta::set_path_divider |`` before ``read_spef
-path``). The corner's capacitance scale is in ``*C_UNIT`` (1.12, 1.00 and
0.88 pF). The netlists carry the same names as escaped identifiers.

Placement
---------

The block must be placed unrotated (R0). Each lane's sample pins face the
capture block on the west edge and its feedback pins face the filter on the
east edge at the same height, and a mirror would swap either pair of edges.

The abstract obstructs Metal1 to TopMetal1 over the whole outline, apart from
an opening of one routing pitch around each pin, so the chip routes across
the block only on TopMetal2. The Metal5 straps of the block end at the west
and east die edges, under the obstruction. The block keeps its own margin of
10.08 um (x) and 11.34 um (y) between its outline and its rows, so chip cells
may be placed up to the outline. We suggest a placement halo of 10 um all the
same, so that the rows of pins (40 pins in 66 um for each lane, 138 pins in
211 um on the north edge) can be reached straight on their own layer and the
antenna diodes below fit beside them.

Pins
----

The pins are 0.3 um wide and 1.0 um deep, and sit on the die edge on the
layer of their edge (release-1.5.1 abstract). Positions are pin centres
from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pitch
     - extent
   * - west
     - ``smp_diff``, ``smp_sum``, ``smp_pilot`` of lane k (40 pins)
     - Metal3
     - 1.68 um (four tracks)
     - lane 0: y = 236.0 to 301.6 um, lane 1: 310.8 to 376.3, lane 2: 1,294.4
       to 1,360.0, lane 3: 1,369.2 to 1,434.7
   * - west
     - ``smp_valid``, ``smp_turn``
     - Metal3
     - 2.52 um
     - y = 834.1 and 836.6 um
   * - east
     - ``fb_pos``, ``fb_scale`` of lane k (24 pins)
     - Metal3
     - 1.68 um
     - lane 0: y = 249.5 to 288.1 um, lane 1: 324.2 to 362.9, lane 2: 1,307.9
       to 1,346.5, lane 3: 1,382.6 to 1,421.3
   * - east
     - ``fb_valid``, ``fb_turn``
     - Metal3
     - 2.52 um
     - y = 834.1 and 836.6 um
   * - north
     - ``tmg_*``, resets, AXI write side, then ``cfg_clk``, ``core_clk``,
       ``scan_clk``, then AXI read side and ``cfg_irq``
     - Metal2
     - 1.44 um (three tracks), 4.8 um between the clocks
     - x = 1,127.0 to 1,337.8 um, clocks at 1,241.3, 1,246.1 and 1,250.9
   * - south
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - Metal2
     - 2.4 and 2.88 um alternately
     - x = 1,224.5 to 1,267.2 um
   * - TopMetal1
     - ``VDD``, ``VSS``
     - TopMetal1
     - see Supply
     - full height

Clocks
------

core_clk (8.4 ns) and cfg_clk (16.8 ns) come from the chip's divider. The
rising edges of cfg_clk must fall on rising edges of core_clk at the block's
pins, because every transfer between the two clocks is timed inside the block
as a single-cycle path of one core period, with no synchronizer. The flow
places cfg_clk's flops 0.15 ns ahead of core_clk's (Clock plan, Balance),
because the register block's static settings feed the lanes' datapath in
one core cycle. Any skew that the chip adds between the two pins counts
against the crossing paths. On release 1.5.1's database with the
sign-off extraction (run release-1.5.1, ``make crossing-skew``), the worst
crossing paths keep 1.919 ns (core to cfg) and 0.982 ns (cfg to core) of
setup at the slow corner, and 0.109 ns (core to cfg) and 0.186 ns (cfg to
core) of hold at the fast corner. The chip may therefore deliver cfg_clk's
edge at most 0.109 ns after core_clk's and at most 0.186 ns before it. scan_clk (40 ns) is used only
in shift mode.

The block was built for a ``sg13g2_buf_8`` on each clock port and a
``sg13g2_buf_2`` on every other input, with 20 fF on every output. Each clock
port drives one ``sg13g2_buf_8`` below the pin and then the clock mux.

.. list-table::
   :header-rows: 1

   * - clock port
     - pin load
     - insertion to the registers, slow
     - typical
     - fast
   * - core_clk
     - 11.0 fF
     - 1.90 to 2.37 ns
     - 1.21 to 1.56 ns
     - 0.81 to 1.09 ns
   * - cfg_clk
     - 11.7 fF
     - 2.19 to 2.30 ns
     - 1.39 to 1.48 ns
     - 0.96 to 1.02 ns
   * - scan_clk
     - 3.7 fF
     - not in the functional abstract
     -
     -

The insertion is the abstract's ``min_clock_tree_path`` and
``max_clock_tree_path`` (release-1.5.1; no derate; the pin load is the slow
abstract's). The clock report with the sign-off extraction and the 5% derate
gives core_clk 2.051 to 2.533 ns at the slow
corner and 0.876 to 1.170 ns at the fast one, cfg_clk 2.343 to 2.457 ns and
1.024 to 1.096 ns, and scan_clk in shift mode 2.127 to 2.609 ns at the slow
corner (run release-1.5.1). The block's port budgets count
from the mean clock arrival at its registers, so the chip's flops that talk to
the block should be clocked about as late as the block's own. The abstract
then gives the remaining windows at the pins, each measured from the edge of
the port's own clock at its clock pin (release-1.5.1,
``scripts/abstract_windows.py`` on the abstracts that ``make handoff``
wrote):

.. list-table::
   :header-rows: 1

   * - ports
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
     - clock to output, slow (ns)
     - clock to output, fast (ns)
   * - ``smp_*``
     - -1.48 to -0.66
     - 0.76 to 1.59
     - -0.68 to -0.38
     - 0.41 to 0.72
     -
     -
   * - ``tmg_*``
     - -0.98 to -0.75
     - 0.83 to 1.10
     - -0.54 to -0.45
     - 0.48 to 0.58
     -
     -
   * - ``s_axi_*`` inputs
     - -1.22 to 2.75
     - -0.60 to 1.54
     - -0.61 to 0.77
     - 0.03 to 0.68
     -
     -
   * - ``core_rst_n``, ``cfg_rst_n``
     - -1.25 to -1.14
     - 1.24 to 1.38
     - -0.58 to -0.56
     - 0.59 to 0.63
     -
     -
   * - ``fb_*``
     -
     -
     -
     -
     - 2.81 to 3.97
     - 1.20 to 1.67
   * - ``s_axi_*`` outputs, ``cfg_irq``
     -
     -
     -
     -
     - 2.77 to 3.28
     - 1.20 to 1.35

A negative setup means that data may arrive after the clock edge at the pin.
For example ``smp_*`` must be stable from 0.66 ns after the core_clk edge at
the pin (its latest bit) until 1.59 ns after it at the slow corner. The
largest setup, 2.75 ns at the slow corner, is ``s_axi_awvalid``'s (2.74 ns
for ``s_axi_wvalid``), within the 9.2 ns that the 16.8 ns cfg_clk period
leaves after the 7.6 ns input delay. The
clock-to-output figures are at a load of 20 fF.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous to the block.
Each passes a two-flop synchronizer in its own domain, for assertion and
release. The specification sets their minimum lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - core_rst_n
     - 16 core_clk cycles (134.4 ns)
   * - cfg_rst_n
     - 8 cfg_clk cycles (134.4 ns)

Both clocks must run during either reset, since every flop is reset
synchronously and the regional clock gates are held open for the reset to
reach the flops behind them. With ``test_mode`` at 1 the synchronizers pass
the reset pins straight through, so that the test controller controls the
resets in capture cycles.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation and 1 in shift
mode, and ``test_mode`` stays 1 through a whole scan test. With ``test_mode`` at 1, both clock
muxes pass scan_clk, every regional clock gate is open and every SRAM enable
is held off.

``test_mode`` reaches 124 loads. Since route-5 the flow puts a
``sg13g2_buf_4`` behind it and a tree of buffers with at most eight loads
each (``flow/port_buffers.tcl``), as it does behind every port that switches,
so the pin presents one buffer input. On route-4 the unbuffered pin presented
1.27 pF and a ``sg13g2_buf_2`` drove it with 4.7 ns of slew.

Every flop except the first stage of each reset synchronizer is on one of
eight chains, from ``scan_in[k]`` to ``scan_out[k]``. The chains are
stitched by place, so their order changes with each placement and is listed
in ``scan_chains.txt`` beside the database.

.. list-table::
   :header-rows: 1

   * - chains
     - clock domain
     - flops each (release-1.5.1)
   * - 0 to 6
     - core_clk
     - 890 to 896
   * - 7
     - cfg_clk
     - 487

A full load or unload takes 896 shift cycles of scan_clk. The shift-mode SDC
gives every port 40% of the 40 ns period (16 ns) outside the block. The flush
of all eight chains on release-1.5.1's netlist after its ECO and spares
stage passes (``scripts/scan_flush.py``, zero-delay, 2,688 shift cycles).

Supply
------

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide over
the full height, 33 for each net at a pitch of 75.6 um (``flow/pdn.tcl``). Their left edges are at x = 22.58 + 75.6 k um for VSS
and x = 60.38 + 75.6 k um for VDD. There is no ring.

The chip feeds the block from horizontal TopMetal2 straps across it, each at
least 10 um wide: VDD every 150 um from y = 50 um and VSS every 150 um from
y = 125 um, measured from the block's lower edge, eleven of each. Where a
chip strap crosses a block strap of its net, the chip places a TopVia2 array.
That gives 363 feed points on each net, and the IR analysis of the
block assumes exactly those points (``signoff/power_sources.toml``, written by
``scripts/power_sources.tcl``). If the chip's straps move, the file must be
written again and the sign-off's ir check run again.

The chip's budget for static IR drop is 3% of the supply for each rail, and
the drops of the chip grid and of the block grid add. We ask for 0.5% of it
for the block, which leaves 2.5% for the chip's grid from its pads to the
TopVia2 arrays over the block. Release 1.5.1 uses under half of the block's
share on each rail:

.. list-table::
   :header-rows: 1

   * - rail
     - block drop (release-1.5.1)
     - block share
     - left to the chip
   * - VDD
     - 0.199% (2.39 mV)
     - 0.5%
     - 2.5%
   * - VSS
     - 0.081% (0.98 mV)
     - 0.5%
     - 2.5%

The block drop is the sign-off's static analysis with ideal supplies at the
feed points, at 93.3 mW (the bench workload at the typical corner), in
release-1.5.1's full sign-off run. The worst VDD point is at a clock buffer
of lane 1's tree (``core_gate_1_drive_top3_0``, at 1,136.9, 558.9 um), the
worst VSS point at a lane 1 flop (``u_lane1/sum_s4[1]``). The whole block leaks 0.1 mW, decap included.

Power
-----

Release 1.5.1 draws 93.32 mW on the bench workload at the typical corner
(1.20 V, 25 C), in its full sign-off run (run release-1.5.1). The workload
keeps all four lanes at full rate and the RLS engine in rounds back to
back, so it is close to the most the block can draw. The sign-off gives the
power in four groups, and leakage is part of each:

.. list-table::
   :header-rows: 1

   * - group
     - power
     - share
   * - clock network (buffers, gates and balance cells)
     - 13.23 mW
     - 14.2%
   * - SRAM macros
     - 29.52 mW
     - 31.6%
   * - sequential cells
     - 28.71 mW
     - 30.8%
   * - combinational cells
     - 21.86 mW
     - 23.4%
   * - leakage, of the above
     - 0.10 mW
     - 0.1%

``make power-breakdown`` sums the sign-off's power of each instance
(``power/instances.tsv``) by region with ``scripts/power_regions.py``. A
lane, the RLS engine, the register block and the slot tracker take their
own cells and SRAMs. The clock network is traced in the final database from
the clock ports through buffers, inverters, delay cells, gates and muxes,
and each clock cell is given the region whose root it lies below. The
repair buffers that the flow placed at the top level form a region of their
own. On release-1.5.1 the script first stopped on the two top-level
``clip_seen`` flops, which no region matched. Top-level registers named
after their RTL signal now count as top-level logic, and the script's step
was run again by hand on the same three runs:

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - power
     - of which SRAM
   * - lane 0
     - 13,501
     - 16.44 mW
     - 7.35 mW
   * - lane 1
     - 13,227
     - 16.34 mW
     - 7.34 mW
   * - lane 2
     - 13,293
     - 16.35 mW
     - 7.33 mW
   * - lane 3
     - 13,289
     - 16.28 mW
     - 7.34 mW
   * - RLS engine
     - 29,439
     - 9.97 mW
     - 0.17 mW
   * - register block
     - 3,668
     - 1.28 mW
     -
   * - slot tracker
     - 586
     - 0.60 mW
     -
   * - clock trunk and the five gates
     - 19
     - 0.26 mW
     -
   * - clock trees below the gates, the ungated tap and the cfg root
     - 1,556
     - 12.90 mW
     -
   * - root delay cells
     - 15
     - 0.06 mW
     -
   * - timing repair and port buffers
     - 3,669
     - 2.74 mW
     -
   * - spare cells, decap, fill, diodes and the rest
     - 163,008
     - 0.11 mW
     -

Of the clock trees, the RLS engine's takes 2.59 mW, the lanes' 1.44 to
2.19 mW each, the ungated tree 2.62 mW and the cfg tree 0.85 mW. Every SRAM
of a lane is a 512 x 32 two-port macro. The charge bank takes 4.96 mW and
the gain bank 2.37 to 2.39 mW.

What the regional gates save
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two further power-only runs take their activity from variants of the
workload (``make power-breakdown``, which runs
``signoff/dordogne_bge_masked.toml`` and ``signoff/dordogne_bge_no_rls.toml``
on the ECO variant). In workload_masked, lane 1 is masked in CONTROL and
lane 2 is enabled with every sum at zero or below, so neither lane runs and
both gates stay shut. In workload_no_rls, RLS_ENABLE is never set, so the
engine's gate opens for no round. Both runs are otherwise the workload, with
its traffic, and last 108.3 and 103.2 us against its 110.9 us. On
release-1.5.1:

.. list-table::
   :header-rows: 1

   * - region
     - workload
     - lane 1 masked, lane 2 empty
     - RLS never enabled
   * - lane 1, cells and SRAMs
     - 16.34 mW
     - 1.52 mW
     - 15.71 mW
   * - lane 2, cells and SRAMs
     - 16.35 mW
     - 1.36 mW
     - 15.75 mW
   * - trees and root delay cells of lanes 1 and 2
     - 3.18 mW
     - 0.05 mW
     - 3.09 mW
   * - RLS engine
     - 9.97 mW
     - 9.32 mW
     - 0.22 mW
   * - tree and root delay cell of the RLS engine
     - 2.60 mW
     - 2.46 mW
     - 0.01 mW
   * - block
     - 93.32 mW
     - 58.37 mW
     - 78.18 mW

A lane whose gate is shut draws about 1.4 to 1.6 mW with its tree, against
17.8 to 18.1 mW when it runs, so each idle lane saves about 16.5 mW. The
RLS engine and its tree take 12.6 mW while it runs rounds, and 0.2 mW when
it is never enabled. The rest of the block changes little.

Where the power can be reduced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- SRAM macros, 29.5 mW. The charge banks take two thirds. Skipping the
  write of a charge word that does not change, or reading and writing it
  only for valid groups, is an RTL change.
- Sequential cells, 28.7 mW, most of it the flops' clock pins. Clock
  enables inside the lanes and the engine, mapped to gate cells by
  synthesis, would stop the flops that hold their value.
- Clock trees, 12.9 mW, already planned by region with leaves sized to
  their loads (Dordogne-BGE clock plan). The ungated tree, 2.6 mW for 425
  flops spread over the die, costs the most for each flop.
- Combinational cells, 21.9 mW, repair buffers, 2.7 mW, and leakage,
  0.1 mW, leave little to gain without changes to the data path.

Release 1.4.1 drew 111.16 mW on the same workload, of which the clock
network 31.30 mW, with the stock tree below the gates (run release-1.4.1).

What the chip drives or ties
----------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - chip connection
   * - ``core_clk``, ``cfg_clk``
     - the divider's outputs, with edges aligned at the pins (see Clocks)
   * - ``scan_clk``
     - the test clock, or tied low on a chip without scan
   * - ``core_rst_n``, ``cfg_rst_n``
     - the chip's reset, held low for at least 134.4 ns with both clocks
       running, and the test controller's in test mode
   * - ``test_mode``, ``scan_en``
     - the test controller, 0 in functional operation, or tied low on a chip
       without scan; ``test_mode`` from a strong driver
   * - ``scan_in[7:0]``
     - the scan sources, or tied low
   * - ``scan_out[7:0]``
     - the scan sinks, or left open
   * - ``s_axi_awprot``, ``s_axi_arprot``
     - not read by the block, tied low
   * - ``smp_*``, ``tmg_*``
     - flops of the capture block and the timing system on core_clk
   * - ``fb_*``
     - flops of the feedback filter on core_clk
   * - other ``s_axi_*``, ``cfg_irq``
     - the AXI4-Lite interconnect and the interrupt controller on cfg_clk
   * - ``VDD``, ``VSS``
     - TopMetal2 straps with TopVia2 at every crossing (see Supply)

Antennas
--------

The LEF abstract has no antenna figures, so the chip's router cannot see the
gate area behind the block's inputs or the diffusion of its outputs, and a
chip net that reaches a block pin can break the antenna rule in the GDS while
the router's own check passes. The chip should put an ``sg13g2_antennanp``
beside each driver of a block input and beside each gate that a block output
drives, before global routing, and check its GDS with the kit's antenna deck.

Spare cells and metal-only changes
----------------------------------

The base layers hold clusters of spare cells, so that a late functional fix
can be made in metal alone. Each cluster has two scan flops with reset
(``sg13g2_sdfrbpq_1``), a two-input mux, XOR, NAND and NOR, an AOI21, an
OAI21, an inverter and a ``sg13g2_buf_4``, with four ``sg13g2_tielo`` cells
that tie every input low, eight pins at most on each. Outputs are left open.
A spare flop's clock, reset and scan enable are tied low, so it is held in
reset and never toggles, and it is on no scan chain. The clusters are spread
so that no point of a standard-cell row is more than 200 um from one.
``spares/dordogne_bge_spares.tsv`` in the hand-off lists every spare cell
with its cell, place and region; the clusters by region are in the run record
of the database.

A metal-only change may alter Metal1 outside the cells, Via1 to Via4 and
Metal2 to Metal5. The cells, their contacts and everything below stay as they
are, and so do TopMetal1 and the supply grid. A spare input is freed by
cutting its tie net's wire at the pin and is then routed to its new driver.
Unused tie pins can stay tied. A spare flop that goes into use needs:

- its clock pin taken off the tie net and joined to the nearest leaf net of
  its region's clock tree. In releases 1.4.1 and earlier the leaf buffers
  are ``clkbuf_*`` and the balance buffers ``clock_*``; from release 1.5 the
  leaves are ``<root>_leaf_<n>`` (``core_gate_0_drive_leaf_12`` and the
  like), each a cell from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` sized for its
  load, so a leaf that takes a further flop may need the next size. A leaf
  drives eight sinks at most, so the flop goes on a leaf with seven or
  fewer, or the leaf's load is checked against the kit's fanout limit of 8.
  The clock report (``scripts/clock_report.tcl``) must then be run again for
  the skew of that region;
- its reset pin joined to the reset net of the flops beside it, which comes
  from the synchronizer of its domain;
- its scan enable and scan input left tied. The flop is then left off the
  chains, so its stuck-at faults are not tested by scan, or it is stitched
  into a chain by a further change and the chain flush is run again.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill the rest of the
base layers where their Metal1 keeps clear of the routed nets, and plain fill
takes the gaps that are left. Decap and fill are not spare logic and must not
be removed by a metal-only change.

Release 1.4 made one such change: IRQ_STATUS[5] POS_CLIP with IRQ_ENABLE[5],
and the revision byte of ID raised to 0x02 (Dordogne-BGE interface). It was
made on release 1.3's database by the metal stage of commits 8746723 to
066c28c (``make metal FLOW_VARIANT=metal`` there; Dordogne-BGE
implementation notes, "Metal-only change (release 1.4)"), which rewires 88
spare cells and moves 23 pins of existing
cells: the D pins of ``cfg_irq`` and of read data bits 0, 1 and 5, and the
scan inputs of the 19 chain flops that now follow a new flop. The steps
above were followed, with two differences. Each new flop joined a scan chain
in metal, in front of the nearest chain flop of its clock region, and takes
that flop's scan enable, and its reset pin takes the tie-high net of that
flop's, as for every register of the design without an asynchronous reset:
where the RTL resets a new register, it does so through the register's D
logic. And one long net in the register block takes the input of a spare
buffer beside its far load as a second gate, to share its antenna charge.
``eco/pos_clip/spares_used.tsv`` at those commits lists every spare used,
by cluster, with its function. From release 1.5 the change is in the RTL and
the spare cells are placed anew, all of them unused. Release 1.5.1 has 68
clusters, 680 spare cells with tie cells not counted (the hand-off's spare
list, run release-1.5.1):

.. list-table::
   :header-rows: 1

   * - region
     - spare cells
   * - lane0
     - 140
   * - lane1
     - 70
   * - lane2
     - 90
   * - lane3
     - 80
   * - rls
     - 150
   * - regs
     - 20
   * - column
     - 100
   * - ungated
     - 30
   * - total
     - 680

What was checked
----------------

``make handoff FLOW_VARIANT=eco HANDOFF_THREADS=4`` ran at commit 8cfda84
on release 1.5.1's database (run release-1.5.1), with the sign-off
extraction of its full sign-off run, and wrote every view above. Its spare
list holds the 952 spare and tie cells. The LEF passed its check against
the pin plan (416 signal pins on their planned edges, supplies on TopMetal1,
TopMetal2 free, 614 pin openings), and each corner's Liberty abstract passed
its check against the flat timing, with these largest differences:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (506)
     - hold (506)
     - clock to output (292)
     - insertion (4)
   * - slow
     - 0.1 ps
     - 0.1 ps
     - 4.9 ps
     - 0.1 ps
   * - typical
     - 0.1 ps
     - 0.1 ps
     - 5.0 ps
     - 0.0 ps
   * - fast
     - 0.1 ps
     - 0.1 ps
     - 4.7 ps
     - 0.0 ps

The paragraphs below are those of earlier releases' hand-offs.


``make handoff FLOW_VARIANT=metal HANDOFF_THREADS=4`` ran at commit d9ec553
on release 1.4's database, the one that ``make signoff`` built from an empty
``build/`` at commit 8746723 (run release-1.4), with the sign-off extraction
of its final timing, and wrote every view above. Its spare list holds the
864 spare and tie cells that the change left unused. The LEF passed its
check against the pin plan (416 signal pins on their planned edges and
layers, supplies on TopMetal1 alone, TopMetal2 free, 611 pin openings), and
each corner's Liberty abstract passed its check against the flat timing:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (506)
     - hold (506)
     - clock to output (292)
     - insertion (4)
   * - slow
     - 0.1 ps
     - 0.1 ps
     - 4.1 ps
     - 0.0 ps
   * - typical
     - 0.1 ps
     - 0.1 ps
     - 4.0 ps
     - 0.1 ps
   * - fast
     - 0.1 ps
     - 0.1 ps
     - 4.1 ps
     - 0.0 ps

The LEF, the three Liberty files and the spare list are byte for byte those
written from the first release 1.4 database (commit fd69992, hand-off at
77c2091). The netlists differ only in the 8 tie cells that the metal stage
now keeps with their nets. The earlier hand-off checked the slow abstract
alone; its typical and fast abstracts were compared afterwards by the same
script, with the same figures as above, and the fast view carries the fast
corner's clock to output (slack at ``s_axi_rdata[24]`` 7.368 ns flat,
against 5.657 ns at the slow corner).

For release 1.3, ``make handoff
FLOW_VARIANT=eco`` ran on route-10's database (after the ECO and the spares
stage), with the sign-off extraction of its final timing, at 2 threads, and
wrote every view above. The LEF passed its check against the
pin plan (416 signal pins on their planned edges and layers, supplies on
TopMetal1 alone, TopMetal2 free, 611 pin openings in the obstructions). The
Liberty abstract check passed at the slow corner (506 setup and 506 hold
figures within 0.1 ps, 292 clock to output within 4.0 ps, the insertion of
both clocks within 0.1 ps). It was seen to fail on a copy with one setup arc
lowered by 100 ps (``--break``) on route-4's views and was not tried so
again on route-10's. The typical and fast abstracts were written the same
way but not compared with the flat timing. No chip-level run has used the
views yet, so the pin openings have not been tried by a router, and the
abstract has not been timed against the block's own sign-off at chip level.
Release 1.4's change is the first made on the spare cells; how it was made
is in Spare cells and metal-only changes.
