route-14: the planned trees through ECO, spares and sign-off
============================================================

Commit 39fc941 (route-13's plan and RTL, before the mends of revision 0x03)
from an empty ``build/``: ``make signoff NUM_CORES=6`` in a scratch clone,
08:08 to about 09:45. It was run to try the ECO and spares stages and the
full sign-off on the planned trees before the release run. The placement,
tree and routed database are route-13's again (global route WNS -0.579 ns,
TNS -25.21 ns; the same clock report).

.. image:: route-14.png
   :width: 450

The ECO read setup +0.160 ns and hold +0.020 ns with the sign-off extraction,
inserted three hold buffers and two buffers at SRAM pins, and converged in
one pass with 0 router violations. Spares placed and routed clean.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_rls/u_state/u_macro/A_DIN[46] 0.6124 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_slot_tracker/inject_group[4]$_SDFF_PN0_/Q 305.1 fF (at most 300)
   FAIL  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 239.71 ps (at most 150), u_rls/regs[12][22]$_DFFE_PP_/CLK; 3135 of 6579 pins over
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL dordogne_bge (not signed off): 28 passed; failed: clocks, electrical

Every other check passed, the project's own checks too (scan flush, reset,
clock report at both corners, gate enables, floorplan). Figures of this
run: power 90.50 mW on the bench workload at the typical corner, of which
the clock network 11.67 mW (release 1.5's goals 97.0 and 16.0; release
1.4.1 111.16 and 31.30); setup +0.157 ns, hold +0.061 ns; insertion
2.189 ns and skew 0.387 ns by the sign-off's count.

Causes and fixes, taken into the release run:

- Clock pin slew. OpenROAD's timer on this database with the typical
  extraction gives the pins behind ``sg13g2_buf_1`` leaves up to 239.7 ps
  (3,135 of 4,637 over 150 ps), behind ``sg13g2_buf_2`` at most 104.5 ps,
  ``buf_4`` 69.8 ps and ``buf_8`` 39.4 ps. The plan's load table took a
  ``buf_1`` to be good for 20 fF, which was wrong. ``sg13g2_buf_1`` is now in
  no list of the plan (commit 3810ba9). The project's clock report judges
  insertion, skew and alignment at the slow and fast corners, and not slew,
  so it did not see this.
- Electrical. ``repair_design`` in the ECO, which reads its own estimate
  and not the sign-off extraction, left both nets as they were. The ECO now
  puts a ``sg13g2_buf_8`` beside the driver of every net that still misses
  (commit 2840695). Tried on this run's routed database in a scratch
  build: two driver buffers, then a second pass with one antenna diode and
  one net routed again, 0 router violations.
