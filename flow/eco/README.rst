ECO stage
=========

The ECO stage puts the logic of the ECO revision into the routed base
partition without a new placement or clock tree. The outline, pins, macro
placement, clock tree and the top stay as they are, and at most 200 cells
may be added or moved.

You build the revision from the repository root with ``REVISION=eco``. The
design file ``designs/stc_partition_eco.json`` then names the RTL, and every
product goes to ``build/eco/stc_partition``::

    make synth REVISION=eco
    make eco REVISION=eco
    make gds views REVISION=eco

The base partition must have been routed first, since the stage reads
``build/stc_partition/synth.v``, ``final.v`` and ``final.odb``.

How it works
------------

``netlist_diff.py`` reads the base and ECO netlists of synthesis and the
netlist of the base layout. Gate and net names differ between two runs of
synthesis, and registers keep their names, so the cones are compared by
function. Every register output, input port and macro output gets the same
random values in both netlists (8,192 patterns, some biased towards 0 or 1),
and each net gets the vector of values that its gates compute. A register
whose ``D`` vector differs has changed. A new register whose ``D`` vector and
clock equal those of a base register is read as that register, because
synthesis had merged it there.

The cones of the changed and new registers are copied from the ECO netlist
back to the first net that the base layout already has. That is a register
output, a port, a macro output, or the output of a base gate that the layout
holds under its synthesized name and whose vector is equal. Vectors with
fewer than 128 ones or zeros are never matched, because rare functions can
share one. The script fails when a register is missing, when anything other
than a register's ``D`` input changed, or when a cone input has no match in
the base layout. The patch is a tab-separated list of nets, cells and
connections (``eco/patch.tsv``).

``apply.tcl`` reads the base database and applies the patch:

#. The fill is removed and the incremental global route is started.
#. New gates are named ``eco_<n>``, and new nets ``eco_net_<n>``. New flops
   keep their register names and are created as their scan twins, as the
   floorplan does.
#. The changed registers are connected to their new ``D`` nets, and every
   base gate that is left without a load is removed.
#. Each new cell is put at the mean of the cells that it connects to. A
   base net counts with its driver only.
#. Each new flop is clocked from the leaf net of the nearest base flop of
   its clock domain, and is linked into the chain ahead of the nearest base
   scan flop, whose scan enable it takes. A base flop that gets an odd
   number of new flops ahead of it also gets an inverter
   (``eco_scan_inverter_<n>``), so that every chain keeps its polarity.
#. Every other cell is locked while ``detailed_placement`` legalizes the new
   ones.
#. The wires of every net whose pins changed are removed, and the global
   route is finished.

``route.tcl`` routes those nets in detail, fills the rows, writes
``final.odb``, ``final.def``, ``final.v`` and ``final.spef``, and reports the
worst setup and hold slack at each corner. When the router stops with
DRT-1231 (a pin without an access point), the wires of every net whose
guides come within 1 um of that pin's cell are removed as well, and the
route is run again, at most three times (``flow/route_changes.tcl``, which
the routed repair of the base revision also uses).

``hold.tcl`` then repairs hold on the routed ECO from its own extraction.
A new register's scan link can reach a flop on a clock leaf about 35 ps
later than its own, and misses hold at every corner. The new buffers are
legalized with every other cell locked, their nets are routed, and the
files above are written again.

Results
-------

=============================  ==============================================
file                           contents
=============================  ==============================================
``logs/netlist_diff.log``      new and changed registers, copied gates
``eco/patch.tsv``              the patch
``reports/eco_cells.rpt``      counts of added, removed and moved cells
``reports/eco_nets.rpt``       nets routed again
``reports/eco_drc.rpt``        violations left by the router
``reports/eco_setup.rpt``      worst setup paths after extraction
``reports/eco_hold.rpt``       worst hold paths after extraction
=============================  ==============================================

``apply.tcl`` fails when more than 200 cells are added or moved. Fill is
removed and placed again, and is not counted.

Both OpenROAD sessions run at 4 threads, because the router's result
depends on the thread count. Set ``ECO_THREADS`` to use another fixed
count, and note that the result then differs.

Sign-off
--------

``signoff/stc_partition_eco.toml`` signs off the revision. ``equiv``
compares the layout with the ECO netlist, ``rtl`` compares it with the
revision's RTL, and ``frozen`` compares it with the base database. The paths
of the ECO build, the base build and the design file are variables, so that
you can judge another build::

    signoff run signoff/stc_partition_eco.toml --only equiv,rtl,frozen \
        -D eco_build=DIR -D base_build=DIR -D eco_design=FILE --out DIR
