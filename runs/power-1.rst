power-1: power with regional gates shut
=======================================

Two power-only sign-off runs on release 1.4's database, the one that the
release run built from an empty ``build/`` (run release-1.4), at commit
b926f4e. Each takes its activity from a variant of the bench workload on the
final netlist, at the typical corner in the functional mode (layout picture below):

.. code-block:: sh

   signoff run signoff/dordogne_bge_metal_masked.toml -D variant=metal --only power -j 2 --out build/signoff/power_masked_metal
   signoff run signoff/dordogne_bge_metal_no_rls.toml -D variant=metal --only power -j 2 --out build/signoff/power_no_rls_metal
   openroad -python -exit scripts/power_regions.py <6_final.odb> power-1.tsv \
       <release-1.4's build/signoff/full_metal> build/signoff/power_masked_metal build/signoff/power_no_rls_metal

These are the commands of ``make power-breakdown``, given by hand because
the database and the full run were those of the release-1.4 build. Both
runs passed their power check (activity of 100% of 288,209 pins, the clocks
at their signed-off periods), in 369 s and 363 s.

.. code-block:: text

   71.1 mW on the run +test=workload_masked, mode func, corner typ_1p20V_25C
   90.13 mW on the run +test=workload_no_rls, mode func, corner typ_1p20V_25C

In workload_masked, lane 1 is masked in CONTROL and lane 2 is enabled with
every sum at zero or below, so that neither runs. In workload_no_rls,
RLS_ENABLE is never set. ``power-1.tsv`` is the script's table, with the
full sign-off run of release 1.4 (111.16 mW on the workload) as its first
column.

.. list-table::
   :header-rows: 1

   * - region
     - workload
     - lane 1 masked, lane 2 empty
     - RLS never enabled
   * - lanes 1 and 2, cells and SRAMs
     - 32.49 mW
     - 2.76 mW
     - 31.27 mW
   * - their trees and balance cells
     - 7.98 mW
     - 0.13 mW
     - 7.76 mW
   * - RLS engine, tree and balance cells
     - 18.17 mW
     - 17.13 mW
     - 0.20 mW
   * - block
     - 111.16 mW
     - 71.10 mW
     - 90.13 mW

Each shut lane saves about 19 mW, and the RLS engine with its tree 18 mW.
The same two runs made earlier in the session, with the workload variants
of the bench before they were committed, gave the same figures to the
microwatt. The next release's targets drawn from these figures are in the
integration notes (Power).

.. image:: metal-1.png
   :width: 450

The database is release 1.4's byte for byte, so its layout picture is run
metal-1's, drawn from that database (cells coloured by unit).
