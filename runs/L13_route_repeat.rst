.. ==========================================================================
.. L13_route_repeat.rst : why the lane's detailed route did not repeat
.. ==========================================================================

============================================
Run L13: why the lane's route did not repeat
============================================

1 Observation
=============

Runs R1 to R3 routed the lane with 29,674, 23,091 and 22,357 markers after
the first three detailed-route passes. Run L7, and a clean ``make -j2
signoff`` of commit fb95df8 on another machine of the same kind, gave
29,713, 24,346 and 22,232, pass for pass. Run R1 found the placed DEF of
runs L7 and R1 to be the same file. Run L13 looked for the input that
differs, on this machine, at 8 router threads throughout.

2 Measurements
==============

Each row of the following table is one run of ``flow/cfg_lane/route.tcl``
limited to three passes, on the inputs named.

================================================= ================= =========================
Route input                                       Markers, passes   Made by
                                                  1 / 2 / 3
================================================= ================= =========================
run R3's ``global_route.odb`` and guides          29,674 / 23,091 / run R3 (``make -j3
                                                  22,357            signoff``, another machine)
``global_route.odb`` rebuilt from commit fb95df8  29,713 / 24,346 / ``make lane-global-route``
(``env -i``, empty HOME)                          22,232            on this machine
the DEF of either database (route from DEF,       30,255 / - / -    ``flow/cfg_lane/route.tcl``
this commit)                                                        of this commit
================================================= ================= =========================

The rerun of run R3's database repeated run R3 exactly, so the router
repeats on one input. The rebuilt database repeated run L7 and the clean
run. The two databases differ, yet their guide files are the same file,
and so are the DEFs written from them (``write_def``). The global-route
logs agree line for line. The two routes part in track assignment:

::

   R3 database:      [INFO DRT-0186] Done with 14358 vertical wires in 2 frboxes and 21346 horizontal wires in 2 frboxes.
   rebuilt database: [INFO DRT-0186] Done with 14351 vertical wires in 2 frboxes and 21276 horizontal wires in 2 frboxes.

The databases first differ at the placement stage: ``placed.odb`` differs
in 96 bytes while ``pdn.odb`` is the same file. A dump of both shows the
same objects in another order: the output buffers ``output1696`` to
``output1699`` of ``fw_addr[0]`` to ``fw_addr[3]`` and their nets, which
``buffer_ports`` made, sit in the object tables in a different order.
Seven placements of the same ``pdn.odb`` on this machine all gave the
rebuilt order: two plain, two with address-space randomization off
(``setarch -R``), one on four cores (``taskset -c 0-3``), one with a 20 kB
larger environment and a ``MAKEFLAGS`` as under ``make -j3``, and one with
``OMP_NUM_THREADS=16``. The order therefore depends on the machine that
runs the flow, and not on its environment, thread count or address layout.
Track assignment walks the nets in table order, so the router follows it.

3 Fix
=====

A DEF lists components and nets by name, so it is the same whatever order
the database holds. Global route now writes ``global_route.def`` beside its
database, with ``global_route_keep.tcl``, the sorted list of the
``dont_touch`` flags that DEF does not carry. The route stage reads the
kit's LEFs and that DEF, sets the flags again, defines the supply
connections and routes. Groups, regions, obstructions and placement
blockages come back from the DEF (checked: three exclusive fences with
their cells, 8 obstructions, 2 blockages). The route stage's stamp now
holds the DEF, the guides and the flag list in place of the database.

Both databases of the table gave the same DEF, guides and flag list
(identical files), and their route from the DEF is the third row.

4 Not done
==========

* The ECO rounds and the finish stage still start from a database and make
  cells, so their order may again depend on the machine; their routes
  were not compared across machines.
* The route from the DEF was run on this machine only.

5 Later
=======

Run R4 routed the lane from the DEF and then stopped in its first ECO
round: a database read from DEF has no module hierarchy, and the timer
found none of the instances that the kit's extraction named. Commit
cc51106 routes from the global route's database again, so the route may
again differ between machines.
