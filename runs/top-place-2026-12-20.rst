eos_top floorplan and placement at 941 ps
=========================================

The top was synthesized, floorplanned, given its power grid and placed with
the four lanes as hardened blocks (views of the placed lane, one corner per
session) and the 22 SRAMs, from the RTL as it stood after commit d31b246
(GROUPS 4) and before the read path changes of b238b2c. Timing is read at the
slow corner with ideal clocks.

Outline
-------

The plan's figures could not stand: the measured standard-cell area of the
top is 19,173 um2 (without synthesis buffers) against the plan's 2,100, and
a lane needs 194.08 x 73.17 um against 88 x 65. The core follows from the
52% rule, (19,173 + 25,990 + 4 x 14,200) / 0.52 = 196,087 um2. Its height is
set by the lane column, 4 x 73.17 + 3 x 10 = 322.68 um, rounded to rows, and
its width is the area over the height, 607.7 um. The die is 612.04 x 327.24
um. The lane channels are 10.01 um, within the 12 um limit.

Hook faults found
-----------------

The macro placement script set a status that OpenDB does not have
(``FIXED``), placed macros up to 0.04 um outside the core once
``place_macro`` moved them onto their pin tracks, and ran twice, the second
time on locked macros (ODB-0359). The lane's rx domain had one scan chain of
440 flops. The scan stitch and the floorplan check walked the clock network
once per flop, 5 to 6.5 minutes each. All were fixed in commit 3def4cf.

Result
------

+-------------------+----------+--------------+--------+--------+---------------+
| level             | WNS (ps) | TNS (ns)     | hold   | util.  | cells         |
+===================+==========+==============+========+========+===============+
| eos_lane          | +37.9    | 0            | +31.9  | 59.8%  | about 56,800  |
+-------------------+----------+--------------+--------+--------+---------------+
| eos_top           | -677.8   | -771.8       | -798.9 | 53.7%  | 174,601       |
+-------------------+----------+--------------+--------+--------+---------------+

Hold is before any hold repair. The worst ten setup paths of the top all
start at ``u_read/step_position[3]`` and end in the read controller's step
registers after about 17 levels of comparison logic in ``g_writer[3]``,
arriving at 1,561 ps: logic depth of the read path, not wire. The lanes'
``scan_in`` pins miss their 700 ps bound by up to 423 ps in functional mode,
because the scan ports are on the south edge and lane 0 is at the north.
Global placement's own estimate ended at a weighted congestion of 1.11 with
28.3% of tiles over capacity; no global route was run. The crossbar register
sits up to 367 um from the farthest bank pin, twice the plan's 180 um. The
floorplan check and ``signoff run --early`` on the placed top pass.
