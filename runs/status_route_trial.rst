Status route trial
==================

Before the first insertion of release 1.4, the layer hold of its stage was
tried on the routed release 1.3 database of run L21, with no change to the
function. Three nets that ran up to M6 or M7 had their wires removed and were
routed again with the global route held to M2 to M4:

.. code-block:: tcl

   read_db 6_final.odb
   set_routing_layers -signal M2-M4
   global_route -start_incremental
   foreach name {u_csr.errors_flag_11 u_csr.errors_flag_15 _15948_} {
       odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
   }
   global_route -end_incremental
   detailed_route -droute_end_iter 64 -verbose 1
   write_def out.def

The flow's variables, Liberty and constraints were read first, as in the
stage. The router finished in 1 s with no violation, and the written DEF,
compared net by net with release 1.3's, differed in these three nets alone:

============================  ===================  ==========
Net                           Layers before        Layers after
============================  ===================  ==========
``_15948_``                   M1 to M6             M1 to M4
``u_csr.errors_flag_11``      M1 to M7             M1 to M4
``u_csr.errors_flag_15``      M1 to M6             M1 to M4
============================  ===================  ==========

The trial shows that the hold reaches the rerouted nets and that the router
did not stop at old guides (DRT-0155) on this database. It moved no
neighbour. A spare insertion of release 1.3 that held the route to M2 and M3
did report every wire above M3 as a violation (design review row W4), so the
release 1.4 stage is judged by its own router log and by the sign-off
command's ``frozen`` layers.
