Macro pin access
================

Run L2 stopped in global routing: 3,479 macro pins had no access point. The
macro rows stood at y = 17.82 and 72.9 um, which puts the macros' M4 pins
12 nm off their tracks. The floorplan script now starts the macro rows on a
multiple of 2.16 um, the least common multiple of the row height and the M4
pitch.

Run L3 routed, but left 1,320 router violations, all on M4 at the pin edges of
three macros (x = 24.63, 103.0 and 178.8 um). They were spacing faults between
the router's via patch and the macro's own M4 supply pins. At those three
macros an M5 track crosses the pin stubs within 8 nm of the macro edge, and
the router drops a via there. The floorplan script now moves each macro by
whole sites until no M5 track crosses its pin stubs. Every run from L4 on has
routed with no violation.
