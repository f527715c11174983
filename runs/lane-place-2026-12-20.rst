eos_lane placement at 941 ps
============================

The partition was taken through synthesis, floorplan, power grid, scan swap
and stitch, and global and detailed placement with the project's flow at 8
threads. Timing is read at the slow corner with ideal clocks, scan flops,
5% derates and 28 ps of setup uncertainty.

First synthesis
---------------

The first synthesis (RTL between the commits 09c092d and 232d968, GROUPS 8)
gave 68,105 cells, of which 54,161 are logic cells, with 9,910 flops and
8,232 um2. ABC chose SLVT for 40.6% of the cells, above the 32% that the
specification allows, so SLVT was taken out of synthesis and left to the
repair steps. Every later run shows 0% SLVT.

Register read port
------------------

The placement of the RTL as committed in 09c092d failed by 134 ps. Every
failing path ran from the MEMBER_STATUS request or the event queue through
the shared read port of an engine's member table::

  u_registers/status_request  ->  u_event_queue/me_crc_ok        -134.3
  u_registers/status_member   ->  u_registers/cfg_rdata[28]       -94.2
  u_registers/status_member   ->  g_engine[2].u_engine/entry[46]  -91.2

The port's select and the selected entry were given a register each
(commit 232d968), at a cost of 40 flops and two cycles of read latency.

+-----------------------+----------+----------+--------+--------+------------+
| run                   | WNS (ps) | TNS (ps) | hold   | flops  | area (um2) |
+=======================+==========+==========+========+========+============+
| 09c092d               | -134.3   | -2,092   | n/a    | 9,905  | 8,111.8    |
+-----------------------+----------+----------+--------+--------+------------+
| 232d968               | -6.1     | -22.8    | +36.8  | 9,945  | 8,097.9    |
+-----------------------+----------+----------+--------+--------+------------+

The seven endpoints still failing start at ``u_sweep/valid``, which drives
every engine's first-stage enables and the table index select through about
290 ps of buffers. A register per engine for the index is the next step.
Routing, clock tree and the fast corner were not run.
