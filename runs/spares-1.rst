spares-1: spare-cell clusters and decap on route-9's ECO database
=================================================================

The spares stage (``flow/spares.tcl``, ``flow/spare_sites.py``) was
developed on a copy of route-9's ECO database, the database of release 1.2,
in a scratch variant at 8 threads. Each trial ran the whole stage from that
database. The rules that came out of it are those of commit d5c2793, and the
release run route-10 uses them.

Placing the spares
------------------

Every trial planned 68 clusters (185 um reach, 1,486 of 2,024 candidate
centres with room), placed them in the fill, and routed only the tie nets
with the other 92,612 nets held. The router could not finish tie nets that
ran into held Metal2, and what it left did not improve after a few
iterations:

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - router violations by iteration
     - outcome
   * - A
     - each cell on the nearest free place with clear Metal1 and tied pins
       reachable past the held Metal2 (the ECO's test); tie pins in cluster
       order, eight to a tie cell
     - 367 after the first, 101 after the eighth
     - stopped
   * - B
     - places with no routed Metal2 and Metal3 over the cell first, then no
       Metal2, then reachable pins
     - 323, 107, 85, 35, 35, 29, and 29 up to the eleventh, three minutes
       an iteration
     - stopped; the router capped at 8 iterations from here on
   * - C
     - as B; 29 violations on 14 tie nets, 10 of them a flop's tie net
     - second pass with those places taken
     - no place for a flop within 120 um; the search was widened
   * - D
     - tie pins grouped by distance around each flop
     - 284, 82, 72, 31, 31, 30, 30
     - stopped
   * - E
     - each tie cell in the middle of a row of abutting cells whose inputs
       it takes (the four rows of doc/implementation.rst)
     - 132, 35, 35, 20, 19, 19, and 19 after the eighth
     - 19 violations on 10 tie nets; 98 cells had taken places with
       reachable pins only
   * - F
     - as E, with places of reachable pins only as the last resort, and a
       Metal3 track free across the row with no Metal2 over the tied pins
       as the third kind of place
     - 99, 16, 9, 0
     - stage passed

Between E and F a flop row near the north end of the central column found
no open place within 480 um, which is why the third kind of place exists,
and one trial's clusters left a row point 201.4 um from every cluster, which
is why clusters are now added where the placed ones leave a gap. In E the
traced violation, on ``spare_c11_tie_0``, was a Metal2 short at
(1252.7, 519.4 um) with ``u_lane1/charge_word_s4[11]``, whose held wire ran
over the flop's pin.

.. image:: spares-1.png
   :width: 450

Trial F's database, cells coloured by unit as in the README's picture, with
the spare cells in magenta (``scripts/layout_dump.tcl`` and
``scripts/layout_picture.py``).

Trial F's report:

.. code-block:: text

   spare coverage: largest distance from a row point to a cluster 189.7 um at (1885.1, 376.1), limit 200 um
   region     clusters  cells
   lane0            12    168
   lane1             8    112
   lane2            11    154
   lane3            11    154
   rls              18    252
   regs              1     14
   column            6     84
   ungated           1     14
   total            68    952
   Start: 147075 fill cells removed; 107244 decap cells added
   Tie nets: 272, unrouted 0; router violations 0; antenna violations 0
   Start cells moved 0, removed 0; start nets rerouted or reconnected 0

530 of the 952 cells found places with no routed Metal2 or Metal3 over them
within 120 um of their cluster's centre, 125 the Metal3 track near the
centre, and 23 needed up to 480 um. Decap took 1.29 mm2 (93,260
``sg13g2_decap_8`` and 13,984 ``sg13g2_decap_4``). The lanes' first-stage
zone was empty in this trial, because the flops' escaped names did not match
the stage's pattern; the pattern was fixed before route-10.

Sign-off of the trial database
------------------------------

``signoff run`` with ``--only`` on the trial database (the sign-off
configuration of commit d5c2793 for placement, structure, equiv, grid, power
and ir; of commit 71b89ff for the rest): every check run passed. placement, structure (no entry needed for the spares: their inputs
are tied inside the block and their outputs are open), equiv (6 of 6), grid,
power (110.97 mW against route-9's 110.89), ir (0.162% on VDD, 0.160% on
VSS, against 0.136% and 0.155%), antenna, crossings, parasitics,
electrical, corners, slack (30 of 30), exceptions, constrained, clocks, sdc,
macros, lvs (11 of 11, 911 s), gatesim (24 of 24), routing (6 of 6) and drc
(3 of 3, 2,844 s, against 2,404 s without decap). The frozen check against
the ECO database passed (8 of 8), with ``cells_added`` 952, ``cells_moved``
0, ``cells_removed`` 0 and ``nets_rerouted`` 272, the new tie nets. Its
first run failed one item, because the exceptions also named ``decap_*``
and ``FILLER_*``, which the check does not count as changes; the exceptions
now name ``spare_*`` alone (commit 71b89ff).

The flow's own final report (ORFS, with its own feed points) read the worst
VDD drop as 17.89% where it read 7.26% on route-9's ECO database, at the
west core edge near (12, 1572 um), with the average drop unchanged. The
sign-off's ir check, fed at the block's pins, read 0.162%. The cause of the
flow's figure was not traced.

The flow's final timing read the same worst setup and hold lines as the
sign-off in both modes at all three corners, within 0.4 ps (24 lines; the
sign-off prints five significant digits).

The scan flush passed on the trial database (8 chains of 6,558 flops, 2,607
shift cycles, the two synchronizer first stages and 136 spare flops tied
low off the chains), and so did the floorplan check.
