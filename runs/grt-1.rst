grt-1: global routing of cts-1
==============================

Global routing and its repair on the cts-1 database (``make grt
NUM_CORES=8``, about 59 minutes). The router needed 28 of its 30 extra
iterations, and global routing alone took 25 minutes, but it ended with no
overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    ...
    Total          7008420       1292587           18.44%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:25:11

Usage is 18%, so the overflow was local. The report of the fifth iteration
(``congestion-5.rpt``, 425 cells over capacity) puts 208 of them at x 260 to
280 um, y 0 to 60 um, in the shared pin channel of ``u_hist2`` and
``u_hist3``, where 2 x 390 SRAM pins leave a 10 um channel, and most of the
rest around the ``u_lsym0``/``u_lsym1`` channel and ``u_lcm``. The first
sources listed are ``hist_rdata*`` nets. The vertical tracks of a 10 um
channel on M3, M5 and M7 number about 640, fewer than the pins that leave it.

Repair with global-route parasitics then started from -111 ps of setup, on
the literal loop (``u_symbol_decoder/context_low[2]``), and ended at +6.1 ps.
Hold repair added 618 buffers and ended at +10.0 ps. Antenna check: no
violations.

Fix that followed: shared channels of 20 um for the symbol and history pairs,
and 15 um for limits and bases (``flow/scripts/macro_place.tcl``). Every row
still ends west of the narrowed outline's cut line.
