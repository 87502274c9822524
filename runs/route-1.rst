route-1: detailed routing of grt-1, stopped
===========================================

Detailed routing of the grt-1 database (clock tree of cts-1, 10 um shared
channels), at 6 threads, to find the routing and sign-off problems ahead of
the clean build. The first pass took 53 minutes and left 33,685 violations,
most of them on M2::

    [INFO DRT-0199]   Number of violations = 33685.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    242      0    132      0     37      0     51      0
    EOL                  0      0   2263      0    391      0    175      0      9      0     57      0      0
    Metal Spacing      232      0    859      0   1505      0    276      0     44      0    272      0     15
    Recheck             13      0   4661      0   2826      0    704      0    293      0    141      0     41
    Short                0      2   2996    105    648     15    378     19    124      1     98     18     37
    eolKeepOut           0      0  11871      0   1326      0    710      0     66      0     22      0      8
    [INFO DRT-0267] cpu time = 05:04:10, elapsed time = 00:52:38, memory = 30541.27 (MB), peak = 31677.23 (MB)

The second pass had run for over an hour at 32.5 GB when the run was
stopped, because the clean build of signoff-1 was about to start its own
detailed routing and the two would not have fitted in 48 GB together.

Diagnosis, not yet acted on: the violations sit mostly on M2 (end-of-line
keep-out, shorts and spacing), where the cells' pins are reached, rather than
in the macro channels whose global-route overflow grt-1 showed. The layout
picture of the placed design shows cells packed to the placement density of
0.60 in the centre and east with wide empty areas elsewhere, and the flow
sets no cell padding. Spreading the cells (a lower placement density, padding
in global and detailed placement) is the next thing to judge, at global route
and on the first detailed-routing pass.

Not reached: a routed database, the GDS and a sign-off run on this database.
