eos_top placements 3, A, 4 and 5
================================

The top was placed four more times at the slow corner with ideal clocks and
placement parasitics, on views of the lane of 3c77f3c after its clock tree
(the lane's RTL changed since only in its register tables). The failing paths
are counted by unit with ``make top-units``.

Placement 3 (3c77f3c)
---------------------

The read path and client port rework took the top from -390.4 ps to
-567.3 ps, but the worst paths were now port wires, not logic::

  worst slack max -567.30
  tns max -50860.85
  UNIT scan_in[96] -> g_lane[3].u_lane      n      1 worst   -567.3
  UNIT rx_rst_n2 -> g_lane[2].u_lane        n      1 worst   -241.0
  UNIT g_lane[3].u_lane -> scan_out[106]    n      1 worst   -212.6
  UNIT u_fifo -> u_fifo                     n    658 worst   -209.3
  UNIT g_writer[1].u_writer -> g_writer[1].u_writer  n 39 worst -82.7
  UNIT g_lane[1].u_lane -> g_writer[1].u_writer      n 10 worst -39.3
  UNIT u_gfp -> u_fifo                      n     18 worst    -35.8
  UNIT u_read -> u_read                     n      7 worst    -21.3

The ports of each lane sit on the west edge beside it, 2.16 um from the
lane's own pins, but port buffering put their buffers where the first free
site was: ``scan_in[96]`` ran from the port at x = 0 through four repeaters
to a buffer at x = 553.7 um and back to the lane pin at x = 3.9 um. The 392
nets that join a port straight to a lane pin are now marked dont_touch before
port buffering (cf9ef1d), so they stay 2 to 4 um long.

The FIFO's SRAM address came from about 20 levels of skid, arbiter and
address selection (1,072 ps against 863 ps required), and the bank writers'
``plan_mask`` from an address compare in the same cycle as the plan.

Placement A (3c77f3c with the port nets kept)
---------------------------------------------

The same netlist was placed again with only the port-net hook added. All
port paths passed, and the rest stood as before::

  worst slack max -122.48
  tns max -22677.09
  UNIT u_fifo -> u_fifo                     n    489 worst   -122.5
  UNIT u_gfp -> u_gfp                       n      1 worst    -65.9
  UNIT u_gfp -> u_fifo                      n     31 worst    -38.6
  UNIT g_writer[1].u_writer -> g_writer[1].u_writer  n 24 worst -34.0
  UNIT g_lane[1].u_lane -> g_writer[1].u_writer      n  5 worst -32.0
  UNIT u_read -> u_read                     n      1 worst     -1.6

The lane's output paths (``pw_position`` to ``refill_soon``) are read
pessimistically at this stage: with ideal clocks the lane's clock-to-output
arc carries the lane's own insertion (about 250 ps), while the top's
registers are clocked at zero. Paths into the lane are read with the lane's
insertion taken off (``macro clock tree delay`` in the report), as they will
be once the top's tree is balanced.

Placement 4 (edd0f27)
---------------------

The bank writers now register their read compares and refill sets
(767c4f6), the read controller its switch compares, and the packet FIFO
drives each SRAM's pins from registers beside the macro, with a fourth held
tag row to keep the stall drain at 8.01 bytes per cycle (a667bdf to
10e9e80). GFP's CRC table lost its reset and the FCS compare was split over
two cycles. The synthesized top grew to 181,902 cells::

  worst slack max -186.54
  tns max -83529.30
  UNIT u_fifo -> u_fifo                     n    650 worst   -186.5
  UNIT u_lcas -> u_lcas                     n      2 worst    -71.0
  UNIT u_read -> u_read                     n     14 worst    -28.2
  UNIT u_gfp -> u_gfp                       n      3 worst     -2.5

The SRAM pins, the writers, the lane paths and GFP's FCS event pass. The
FIFO's worst path now ends in the held tag words: ``issue_macro`` through
about 22 levels of row and slot selection to ``held_tags``, 1,075.9 ps
against 889.4 ps required. The unit-level estimate for this path had read
+89 ps, so such estimates were off by about 250 ps here. In the LCAS sink,
``read_job[25]`` fans out to about 100 loads before 8 levels of logic into
``update_fail``, and in the read controller one control flop drives 180
loads before 10 levels into ``rq_read``.

Placement 5 (528d876)
---------------------

The FIFO's held tag words now stay in place by row modulo eight, so that the
issue decision sets only valid flags (fe6f71f, f49a240). The LCAS sink takes
its member selects from one-hot registers loaded with the read job, and the
read controller keeps the fields of the step being requested in registers of
their own instead of reading the ring at ``issue_index`` (fcb3531,
d54c6ae). Global placement keeps cells out of the north bank row's ends
(the top clock tree record). The synthesized top holds 190,991 cells::

  worst slack max -23.86
  tns max -559.78
  UNIT u_read -> u_read                     n     22 worst    -23.9
  UNIT u_fifo -> u_fifo                     n     53 worst     -9.9
  UNIT u_gfp -> u_fifo                      n      4 worst     -8.2

The worst path runs from ``judge_high[3]`` in the read controller through
19 cells to a group's ``avail`` flags, 907.8 ps against 883.9 ps required.
The top is within 47 ps of the period at placement, the bound that the
trial netlist sets.

+--------------------------+-------------+-------------+-------------+-------------+
|                          | placement 3 | placement A | placement 4 | placement 5 |
+==========================+=============+=============+=============+=============+
| RTL                      | 3c77f3c     | 3c77f3c     | edd0f27     | 528d876     |
+--------------------------+-------------+-------------+-------------+-------------+
| worst slack (ps)         | -567.3      | -122.5      | -186.5      | -23.9       |
+--------------------------+-------------+-------------+-------------+-------------+
| TNS (ns)                 | -50.9       | -22.7       | -83.5       | -0.56       |
+--------------------------+-------------+-------------+-------------+-------------+
| FIFO SRAM pins (ps)      | -209.3      | -122.5      | passes      | passes      |
+--------------------------+-------------+-------------+-------------+-------------+
| bank writers (ps)        | -82.7       | -34.0       | passes      | passes      |
+--------------------------+-------------+-------------+-------------+-------------+
| tiles over capacity      | 23.55%      | 23.42%      | 23.01%      | 22.44%      |
+--------------------------+-------------+-------------+-------------+-------------+
| global placement time    | 35.8 min    | 34.2 min    | 44.7 min    | 26.1 min    |
+--------------------------+-------------+-------------+-------------+-------------+

Global placement used about 1.5 cores whatever the thread count (8 and 4).

Not checked
-----------

Hold, the fast corner and the shift mode were not read on these placements.
Placement 5 was not taken through a clock tree or a global route; the top
clock tree record gives those stages on placements A and 4. The lane's views
are those of 3c77f3c after its clock tree for every placement here.
