The top's repair route and the lanes' ports
===========================================

Routed repair 3 on detailed route 14 (RTL 0e472e9, runs/top-route-14-2026-12-25.rst)
left its route with 33 violations, all in the 2.16 um strip between the
die's west edge and the lanes. Two changes to the repair's outputs step
followed, each run from the database of step 4 (slow func), with steps 5
and 6 and the route after them. The route ran at 14 threads; steps 1 to 4
and detailed route 14 are those of the earlier record.

Input port buffers past the line chains (ac5988b)
-------------------------------------------------

The outputs step had put each scan_in and rx_rst port buffer at the free
row place nearest its port, the west end of the channel below the lane,
and the legaliser packed the 33 buffers of each lane just east of the
line chains, which fill the first 15 to 20 um of each channel (about 330
chain buffers per channel, 760 in the channel between lanes 2 and 3).
``EOS_PORT_BUFFER_INSET`` (30 um) moves the target point east of the
port. After steps 5 and 6, in the flow's figures: setup +2.12 ps, hold
+29.08 ps at the slow corner, no slew listed, as before.

Repair route 4 stopped first on DRT-1231 in its second pass at the same
two D pins as the first try of repair route 3 (the route's recipe had
deleted their list), then ran as::

  18,372  1,921  946  93  56  56  51  51  50  50  50  40  40  31  31

It ended at pass 14 with 31 violations (33 in repair route 3): 20 at lane
1's south-west corner (y 174.1 to 181.4 um), 8 at lane 2's (88.3 to 95.5),
2 at lane 0's and 1 at lane 3's, all at x 0.18 to 2.21 um::

  violation type: Short
  	srcs: net:rx_data1[29] net:eco_port_scan_in_35__net
  	bbox = (0.1800, 174.5950) - (0.1980, 174.8450) on Layer M3
  violation type: Short
  	srcs: net:rx_data1[11] net:scan_out[58]
  	bbox = (0.4680, 175.3240) - (0.4860, 175.5950) on Layer M3

The buffers had moved, but the wires in the strip had not. The lanes' line
pins lie near their south edges, and their ports stood beside the lane on
the die's edge (from the lane's south edge up, 130 ports at 96 nm). Each
line port's net ran down the strip to its chain in the channel below and
the chain's last wire ran back up to the lane pin; each scan port's net
ran down the strip to its buffer or up from it. That is about 130
vertical wires at each corner, in a strip of 2.16 um. The violations step
(in the route's recipe) stopped on DRT-1231 at the SE pin of
g_writer[2] slot_address[55] in its first pass, as on repair route 3, and
its second try was stopped for the next change.

Ports beside the channel below each lane (09c6729)
---------------------------------------------------

The outputs step now moves a lane's ports beside the channel below it
(``move_lane_ports``), in their order and on their tracks, before it
buffers them: the 33 line ports (``rx_dataN``, ``rx_fsN``) always, and the
32 scan inputs, 32 scan outputs and ``rx_rst_nN`` with them when all fit.
The channel below lane 0 and the one below lane 1 take all 98; the one
below lane 2 already holds lane 3's line ports, so it takes lane 2's 33
line ports only. ``rx_clkN`` stays beside its lane. ``top_pins.tcl``
places the ports so in a rebuilt top (tried on the database before pin
placement: 98 ports beside channels 0 and 1, 66 line ports beside channel
2). After steps 5 and 6, in the flow's figures: setup +2.12 ps, hold +9.53
ps at the fast corner (9 endpoints under the 10 ps margin, none under 0),
the line inputs' hold at the slow corner 88.7 ps at worst.

Repair route 5 took the two D pins' nets off at once (their list is now
kept for the routes of one detailed route) and ran as::

  18,114  1,833  851  40  3  3  2  2  2

It ended with two shorts, on M5 and M6 at (2.2, 179.5) um, between lane
1's pin shapes and the last wire of one line chain
(``eco_line_fast_1_66_net_9``), after 45 min in the router at 14 threads
(peak 47.7 GB)::

  violation type: Short
  	srcs: inst:g_lane\[1\].u_lane net:eco_line_fast_1_66_net_9
  	bbox = (2.2080, 179.5090) - (2.2320, 179.5930) on Layer M5

The strip at the other corners was clean.

The last violations
-------------------

The violations step stopped on DRT-1231 in its first pass three times, at
the SE pins of g_writer[2] slot_address[55] and u_read ring[5][67], which
no change touched. Since 73f9e7e it takes the wires off every scan-enable
net, as the route step does, and then ran all 64 passes: 11,851 violations
after the first (the scan-enable nets laid in), 1 from about the eighth
pass to the last, the same short on M6 at (2.16, 179.39) um (46 min in the
router). Only
the named net had been routed again: the strip holds no standard cell, and
the wires beside it belong to lane 1's other line pins, which the step's
halo of standard cells leaves out. Since 738b564 the step also takes every
net on a block pin or a top port within 10 um of a violation (104 nets
here), and it ran again on repair route 5's database.

.. csv-table::
   :header: run, passes, violations left, time

   violations step 1 (73f9e7e), 64, "1: the short on M6 at (2.16, 179.39) um", 46 min in the router
   violations step 2 (738b564), "21 when stopped", "11,868, 1,334, 547, 18, 3, 3, then 2 for 13 passes, then 1", "about 55 min when stopped with the session"

The second run followed the first pass for pass up to its fourth, and its
last violation was not read, since the run was stopped before it wrote its
report.

Not run
-------

The final stage, GDS, picture, the top's sign-off and its own checks, on
this layout. The route's thread count (14) differs from the flow's
default of 8, and the router's result depends on it.
