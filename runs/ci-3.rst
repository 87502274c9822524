ci-3: the whole CI command after the clock-tree and floorplan changes
=====================================================================

``make ci NUM_CORES=4`` on the working tree of commit 7818299 plus the
picture change (no flow input differs from 859323c but the committed SDC of
that commit), from stale stamps, so synthesis, the floorplan with the wider
channels and global placement ran afresh in ``build/flow-ci``. It passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        15 of 15 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 65 s
    PASS  mutants      2 of 2 items passed, 242 s
    PASS  placement    2 of 2 items passed, 21 s
    PASS  exceptions   3 of 3 items passed, 158 s
    PASS  constrained  19 of 19 items passed, 158 s
    PASS  sdc          20 of 20 items passed, 160 s
    check_floorplan: passed

The early checks read the flow mode's new budgets for ``scan_en`` and the
AXI4-Lite ports without complaint, and the floorplan check accepts the 20 um
and 15 um shared channels.
