# The narrowed block's power grid: the base grid (pdn.tcl), and on M5 a
# second strap pair halfway between the base's pairs, so the core's M5
# straps repeat every 2.7 um instead of 5.4 um.
#
# Why: a row's M1 and M2 rails, 18 nm wide, reach the grid only where an M5
# strap crosses them. Beside a macro the core straps stop at the halo, so a
# row end can lie up to 5.4 um from its first strap. In run signoff-9 the
# narrowed layout's tree left six BUFx12 clock buffers stacked on two rows at
# such a row end (x 208 um, 4.5 um from the first VDD strap, in the channel
# between u_hist0 and u_hist1) and four more at the channel's other end; the
# static drop there was 2.27% on VDD and 2.23% on VSS, against 2%, with
# 3 mV on average. The same routed layout with this grid drops 1.32% and
# 1.25% at the same cells (run ir-narrow-1). M5 carried 15.6% of its
# capacity in that layout's global route, so the extra pairs cost little
# routing room.
#
# The base keeps its own grid: it is signed off with it (1.49% and 1.59%).

source [file join [file dirname [info script]] pdn.tcl]

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
