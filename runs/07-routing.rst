Routing
=======

Global routing
--------------

Global routing of the stitched netlist (``build/final``, after run 06) on M2
to M7, with the clock nets on M4 to M7 and a layer adjustment of 0.25, ended
with no overflow. Repair on the routed estimate followed::

    groute: setup WNS 139.0 ps, TNS 0.0 ps at SS; hold WNS 8.6 ps at FF
    groute: lane1_precoder loop slack at SS: T_1 loop (Y to Y) 139.0 ps, Y to D 387.3 ps, D to Y 435.9 ps

On the same scripts the unstitched netlist of run 04 used 31.3% of M2, 20.1%
of M3 and 11.0% of M4, and its detailed routing went from 16,862 violations
after the first pass to none after 1 hour 19 minutes at 8 threads, with no
antenna violation (the ASAP7 technology LEF states no antenna rule). That
database was lost: the routing script was edited while the run was reading
it and stopped after the detailed route with "invalid command name r_step",
so make deleted its output.

Detailed routing
----------------

Global and detailed routing were then split into stages of their own, so the
detailed route restarts from the saved global route. The first attempt of the
new stage stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets the layers with ``set_routing_layers`` and ran at 12
threads from 00:30 to 01:24::

    [INFO DRT-0199]   Number of violations = 13722.
    [INFO DRT-0199]   Number of violations = 1554.
    [INFO DRT-0199]   Number of violations = 1045.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations after detailed routing

The router's own checker and ``check_antennas`` found nothing, and both
supply nets are connected. ``make final`` then placed 304,537 fill cells and
wrote the final database, DEF, netlist and GDS (the SRAM cells stream empty,
since the kit has no layout of them), and ``make picture`` drew
``doc/final_layout.png``. Timing on extracted parasitics and the whole
sign-off run have not been made on this database.
