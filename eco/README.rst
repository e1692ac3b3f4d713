Metal change of release 1.4
===========================

Release 1.4 added the IRQ bit POS_CLIP and raised the ID revision byte to 0x02
in metal alone, on release 1.3's base layers, by rewiring 88 spare cells. This
folder holds that change's net search, connection plan, bench patch and stage
script (``metal_eco.tcl``) with its sign-off configuration
(``dordogne_bge_metal.toml``). Release 1.5 has the change in its RTL and a new
layout, so neither the build nor CI uses these files.

They run at commit 066c28c, where they stand at ``eco/pos_clip/``,
``flow/metal_eco.tcl`` and ``signoff/dordogne_bge_metal.toml``: there
``make signoff`` builds release 1.3's layout, makes the
metal stage and signs it off (run record ``runs/metal-1.rst``).
