==========
Run table
==========

Each run that decided something has a record in this folder. The table below lists every run with the stage it
reached and its main figures. Slack figures are at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with
ideal clocks, unless the record says otherwise. Run 04 gives the sign-off command's figures on extracted wires at both
corners, with hold at the fast corner, as do runs 07, 07b, 08, 11, 12, 13 and 14, and their DRC count is of the rules that stock blocks do not break. A dash means that the stage does not give the figure.

=====  =======  ==========  ==========  ========  =========  ========  ===  =============  ==================================
Run    Commit   Stage       WNS (ps)    TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)     Record
=====  =======  ==========  ==========  ========  =========  ========  ===  =============  ==================================
01     c1bbf21  synthesis   -112 (est)  \-        \-         \-        \-   16,696 cells   01-first-synthesis.rst
                                                                            and macros
02     a951f96  placement   -25.7       -0.44     +6.5       \-        \-   39,477 core,   02-placement.rst
                                                                            50.0% used
03     26e0717  global      +10.8       0         +10.0      1 track   \-   39,477 core    03-clock-tree-and-global-route.rst
                route
04     911b870  GDS and     +10.7       0         +11.8      2 tracks  0    39,477 core,   04-route-eco-and-signoff.rst
                sign-off                                                    52.8% used
05     911b870  power       \-          \-        \-         \-        \-   \-             05-power-breakdown.rst
                breakdown
06     31d19ac  GDS, four   +2.2 to     \-        +12.3 to   0 to 6    \-   39,477 core,   06-closure-flow.rst
       27ac877  layouts     +5.6                  +12.6      tracks         51.9 to 52%
07     0ef9ff1  GDS and     +15.4       0         +6.9       2 tracks  0    39,477 core,   07-closing-run.rst
                sign-off                                                    51.9% used
07b    2f2820b  GDS, some   +18.8       0         +6.9       2 tracks  0    39,477 core,   07-closing-run.rst
                sign-off                                                    51.9% used
08     2fce4b8  GDS and     +2.6        0         +6.9       1 track   0    39,477 core,   08-closing-run.rst
       967691c  sign-off                                                    52.5% used
09     60457c8  sign-off,   \-          \-        \-         \-        0    run 08's       09-timing-audit.rst
                stopped                                                     layout
10     9614b4d  GDS, study  -15.5 to    \-        +6.3 to    0 to 4    0    39,477 core    10-notch-pins-and-global-route.rst
                            +5.8                  +7.3       tracks
11     d889ba7  sign-off,   +2.6        0         +6.9       \-        0    run 08's       11-whole-run-with-audit.rst
                stopped                                                     layout
12     ff7f9c3  GDS and     +17.7       0         +7.4       0         0    39,477 core,   12-closing-run.rst
                sign-off                                                    52.5% used
13     8287bde  GDS and     +17.7       0         +7.4       0         0    39,477 core,   13-release-candidate.rst
                sign-off,                                                   52.5% used     release-1.0.rst
                stopped
14     8dbd113  GDS and     +20.1       0         +9.4       0         0    39,477 core,   14-rtl-repairs.rst
                sign-off                                                    53.1% used
=====  =======  ==========  ==========  ========  =========  ========  ===  =============  ==================================
