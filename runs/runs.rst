.. ====================================================================
.. runs.rst
.. Table of flow runs
.. ====================================================================

Runs
====

The following table lists every flow run that decided something. Timing is
at the slow corner with 5% OCV; WNS and TNS are setup, hold is the worst hold
slack. Timing up to global route uses estimated parasitics. A dash means the
stage did not produce the figure.

===================  ==========  ================  ==========  ==========  ===========  ==========  =====  ============  ==========================
Run                  Level       Stage reached     WNS (ps)    TNS (ps)    Hold (ps)    Overflow    DRC    Area (um2)    Record
===================  ==========  ================  ==========  ==========  ===========  ==========  =====  ============  ==========================
trial synthesis      tsu_port    synthesis         --          --          --           --          --     5,295         port_trial_synthesis.rst
place, 128 bytes     tsu_port    placement         +50.0       0           --           --          --     6,193         port_place_128.rst
route, 96 bytes      tsu_port    detailed route    +8.1        0           +36.7        0           0      6,399         port_route_96.rst
place                tsu_tile    placement         -123.1      -3,652.9    +0.9         --          --     --            tile_place.rst
final and sign-off   tsu_port    GDS               +28.2       0           +8.7         0           0      6,359         port_final_96.rst
rebuild, sign-off    tsu_port    GDS               +32.3       0           +10.2        0           0      6,349         port_final.rst
sign-off PASS        tsu_port    GDS               +32.3       0           +10.2        0           0      6,349         port_final.rst
trunk, global route  tsu_tile    global route      -156.0      -741.3      --           0           --     52,623        tile_route.rst
trunk on M6, M7      tsu_tile    global route      +1.6        0           +7.9         0           --     52,997        tile_trunk_m6.rst
route and final      tsu_tile    GDS               +3.2        0           +6.0         0           0      53,012        tile_final.rst
sign-off FAIL        tsu_tile    GDS               +3.2        0           -54.6        0           0      53,012        tile_final.rst
ECO and final        tsu_tile    GDS               +4.2        0           +13.3        0           0      53,028        tile_eco.rst
sign-off OPEN        tsu_tile    GDS               +9.0        0           +19.5        0           0      53,028        tile_eco.rst
second ECO, final    tsu_tile    GDS               +9.2        0           +11.5        0           0      53,036        tile_eco2.rst
sign-off OPEN        tsu_tile    GDS               +9.2        0           +24.7        0           0      53,036        tile_eco2.rst
third ECO, final     tsu_tile    GDS               +6.3        0           +11.3        0           0      53,037        tile_eco3.rst
sign-off PASS        tsu_tile    GDS               +6.3        0           +27.1        0           0      53,037        tile_eco3.rst
S6 rebuild, PASS     tsu_port    GDS               +20.0       0           +7.8         0           0      6,354         rebuild.rst
S6 rebuild, final    tsu_tile    GDS               +0.0        0           +5.1         0           0      53,046        rebuild.rst
S6 rebuild, FAIL     tsu_tile    GDS               +0.0        0           +1.8         0           fail   53,046        rebuild.rst
trim, sign-off PASS  tsu_tile    GDS               +13.8       0           +5.1         0           0      53,046        trim.rst
one command, PASS    tsu_port    GDS               +20.0       0           +7.8         0           0      6,354         signoff_rehearsal.rst
one command, halted  tsu_tile    global route      --          --          --           --          --     --            signoff_rehearsal.rst
candidate, PASS      tsu_port    GDS               +20.0       0           +7.8         0           0      6,354         release_candidate.rst
candidate, PASS      tsu_tile    GDS               +13.8       0           +5.1         0           0      53,046        release_candidate.rst
release, PASS        tsu_port    GDS               +20.0       0           +7.8         0           0      6,354         release.rst
release, PASS        tsu_tile    GDS               +13.8       0           +5.1         0           0      53,046        release.rst
gated, tree stage    tsu_port    clock tree        --          --          +15.0        --          --     --            gated_port.rst
gated, final         tsu_port    GDS               --          --          -6.4         0           0      --            gated_port.rst
gated, sign-off      tsu_port    GDS               +27.3       0           +1.2         0           0      5,659         gated_port.rst
gated, tree stage    tsu_tile    clock tree        +1.2        0           +14.1        --          --     --            gated_tile.rst
gated, global route  tsu_tile    global route      --          --          --           613         --     --            gated_tile.rst
gated, no tree rule  tsu_tile    global route      -66.0       -178.9      -29.6        0           --     --            gated_tile.rst
roots, sign-off      tsu_port    GDS               +14.6       0           +5.0         0           0      5,129         gated_roots.rst
roots, balance       tsu_tile    global route      -169.6      --          +2.2         0           --     --            gated_roots.rst
leaves, global rte   tsu_tile    global route      +12.2       --          +15.0        0           --     --            gated_roots.rst
leaves, routed       tsu_tile    GDS               +15.4       0           +6.1         0           --     4,220         gated_roots.rst
fixes, layout        tsu_port    GDS               -18.8       -81.5       --           0           --     --            interface_defects.rst
fixes, routed ECO    tsu_port    detailed route    --          --          --           --          --     --            interface_defects.rst
fixes, func at SS    tsu_port    GDS               --          0           -2.5         0           --     --            interface_defects.rst
fixes, sign-off      tsu_port    GDS               +28.5       0           +2.8         0           0      5,148         interface_defects.rst
fixes, old abstract  tsu_tile    GDS               --          --          -8.2         0           --     --            interface_defects.rst
fixes, rebuilt       tsu_tile    GDS               --          0           -34.1        0           0      --            interface_defects.rst
===================  ==========  ================  ==========  ==========  ===========  ==========  =====  ============  ==========================
