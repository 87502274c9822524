eco-4: the ECO stage in a whole build, and why its detailed route blew up
========================================================================

The first build with the ECO stage in ``make final`` (run signoff-5) ran
``flow/scripts/eco.tcl`` of commit f366be9 on its routed database at 12
threads. The repair went as planned, on the flow's own extraction (the same
method and rules as sign-off's)::

    eco before: setup -7.5 ps, TNS -7.5 ps, hold -22.9 ps, 0 slew misses
    [INFO RSZ-0043] Swapped pins on 1 instances.
    [INFO RSZ-0046] Found 145 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: 166 cells placed, resized or moved; 684 more nets cross them below M3
    eco: 1015 nets to route again

Setup matches sign-off's -7.5 ps on the same layout; hold reads -22.9 ps
where sign-off's worst mode read -16.5 ps, as the flow's one mode also
times scan hops against functional paths (run eco-3 found the same).

The detailed route then ran away::

    Completing 10% with 0 violations.
    Completing 20% with 0 violations.
    Completing 30% with 1123122 violations.
        elapsed time = 00:06:45, memory = 40797.56 (MB).
    Completing 60% with 1796706 violations.

At 40.8 GB the machine had 2.5 GB left beside nothing else, and the stage
was stopped at 17:19 in its first iteration.

Scratch copies
--------------

In ``build/eco5`` (a scratch folder), a copy of ``eco.tcl`` that stops
before the detailed route and reports what the router would be given, on a
copy of the build's ``5_route_pre_eco.odb``, then ``detailed_route`` alone
on the database it wrote (``-droute_end_iter 1``, 8 to 10 threads):

.. list-table::
   :header-rows: 1

   * - Variant
     - Nets routed again
     - First iteration
   * - As committed in f366be9 (crossing nets on)
     - 1,015 (977 signal, 38 clock; 15 nets of 50 to 77 pins)
     - 0 violations at 20%, 1,123,122 at 30%: the same as in the build
   * - Crossing nets off (run eco-3's rule)
     - 331, all signal, none over 50 pins
     - 0 violations at 20%, 1,174,789 at 30%
   * - Crossing nets on, with the fixes below
     - 1,178 (1,123 signal, 55 clock)
     - 0 violations at 20%, 1,119,431 at 30%, 2,906,900 at 100%, then a connectivity break (below)

The probe also found five nets with two or more pins and neither a wire nor
a guide when the router would start (``_00028_``, ``_00042_``,
``net8256``, ``net8720``, ``sd_lsym0_addr[2]``). In the routing stage's
database the first four have wires (``sd_lsym0_addr[2]`` does not exist
there), so the repair left them without: the stage counted a net as touched
only when an instance on it changed master, place or orientation, and the
repair's own edits had rebuilt these nets. Their guides were then cleared
with the untouched nets', and the router would have left them open. The
pin swap of the setup repair was missed the same way: the instance keeps
its master and place, so its two nets kept wires that end on each other's
pins.

Fixes in ``flow/scripts/eco.tcl``
---------------------------------

* An instance counts as changed when the net on any of its pins changes,
  too (a pin swap), and a net with two or more pins and no wire is routed
  again.

Both fixes are needed for a correct ECO, but neither is the blow-up's
cause: the variant with them blew up as the others did. The blow-up comes
with all three sets of routed-again nets, so it is not the nets over the new
cells either.

What the route did
------------------

The fixed variant's route was let run to the end of its first iteration
(about 35 minutes at 10 threads, 39 GB)::

    Completing 80% with 2493546 violations.
    Completing 100% with 2906900 violations.
    Error: checkConnectivity break, net s_axil_wdata[25]

and the router stopped before writing its report. ``s_axil_wdata[25]`` was
not touched: in the database the router was given it has its wire and no
guide, as every untouched net has, since the stage cleared their guides so
that only the touched nets would be routed. The router ripped it up and had
no guide to lay it again by.

The stage was then changed to keep every net's guide (commit 67823dc), as
the ECO round that ``signoff help closing`` describes does, and run whole on
another copy of the routed database at 12 threads (``build/eco6``). The
repair was the same (1,178 nets routed again); track assignment laid every
net again (355,057 vertical and 249,834 horizontal wires, as run eco-1
found), and the first iteration went the same way::

    Completing 20% with 0 violations.
    Completing 30% with 1118773 violations.

It was stopped there at 41 GB. So the cleared guides explain the broken
untouched net, but not the growth to over a million violations, which
comes with every variant of this stage on this layout and did not come in
run eco-3 on signoff-4's layout. Its cause is open. The stage keeps every
guide, since a route that can break untouched nets cannot be used either
way; it costs about as much as the routing stage's own detailed route
(105 minutes at 12 threads in signoff-5).

The last copy took the routed database as the routing stage wrote it, took
out the fillers as the stage does, and ran the same detailed route with no
repair, no placement and no incremental global route (every guide kept)::

    Completing 20% with 0 violations.
    Completing 30% with 58 violations.

(stopped there). So the runaway comes with the stage's own edits (the
repair, the legalization of the new and resized cells, or the incremental
global route that routes them) and not with routing a routed database in a
new OpenROAD process. The next step is to bisect those three on a copy, each to the
30% mark, which takes about 15 minutes at 12 threads.
