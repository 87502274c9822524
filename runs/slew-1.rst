slew-1: the data slew miss and the setup loss of signoff-4
==========================================================

Read on signoff-4's layout (``make signoff`` on cdad950): sign-off's reports
and extracted parasitics, and the routing stage's global route
(``5_1_grt.odb``) with the platform's layer resistances and capacitances
(``estimate_parasitics -global_routing``), one corner's Liberty at a time.
The probe scripts stood in a scratch folder; nothing here changes the layout.

Data slew: 330 ps against 320 ps
--------------------------------

Every pin over the limit is a load of one net, ``u_symbol_decoder/net8912``::

    u_symbol_decoder/place8912/A            0.320000    0.330340   -0.010340 (VIOLATED)   SS
    u_symbol_decoder/place8912/A            0.320000    0.353164   -0.033164 (VIOLATED)   FF

The net is a select line of the symbol decoder's table: a BUFx10 at the top
of a column (y = 148 um) drives 55 loads, 54 AO21/AOI21 A2 pins and one
repair buffer, in a line at x = 87 to 89 um from y = 148 down to y = 77 um.
Detailed routing laid it as 74.1 um of M3, 21.2 um of M2 and 7.4 um of M4.
Its wire capacitance agrees between the global route and extraction
(18.5 against 19.5 fF); its resistance does not:

.. list-table::
   :header-rows: 1

   * - Slew at place8912/A
     - Global route (estimate)
     - Extracted (sign-off)
     - Ratio
   * - SS
     - 243 ps
     - 330 ps
     - 1.36
   * - FF
     - 254 ps
     - 353 ps
     - 1.39

The flow repairs slew on the global route to the limit less ``SLEW_MARGIN``
(20%, so 256 ps). That allows an extracted slew 1.25 times the estimate, and
this net needs 1.39. Cause: the estimate's resistance on long M3 nets.

Fix: ``SLEW_MARGIN`` = 30 (224 ps on the estimate, which at 1.39 is 311 ps).
It is set in ``flow/backend.mk`` with this reason. Not yet built.

Setup: +4.3 ps at SS, from +50.2 ps
-----------------------------------

The worst setup path, ``hl_read_sel[1]`` to
``u_header_loader/match_first[2]``, is not a long data path gone slow: its
launch flop hangs on a late leaf and its capture flop on an early one::

    launch   clkbuf_leaf_39_clk_hl  (behind clock_balance_1287, clock_balance_route_270)  clock at 667.7 ps
    capture  clkbuf_leaf_13_clk_hl  (behind clock_balance_415, _576, clock_balance_route_205)  clock at 576.4 ps

The 91 ps between them (less 66.7 ps of reconvergence credit) is the skew
that signoff-4's skew check reads as 88.4 ps over the whole tree. The setup
loss has the skew's cause, and the skew fix of run clock-6 (balancing on the
routing stage's route takes earlier rounds' buffers out from ahead of late
leaves) is its fix. Not yet built.
