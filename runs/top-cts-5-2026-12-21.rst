eos_top clock tree on placement 5
=================================

The top's clock tree stage on placement 5 (RTL 528d876), with views of the
routed lane, at 8 threads. The run was cut off with the machine during hold
repair, so no database of the stage was written.

Figures from the stage's log
----------------------------

.. csv-table::
   :header: step, figure

   tree built, 3 minutes
   ``core_clk`` mean insertion (slow), "658.2 ps, against 595 ps"
   spread of the GFP branch (slow), 87.2 ps
   root clock gate delay chains, "4, 0 and 15 buffers, none cut"
   lane clock pins, "buffered to the lanes' insertion target of 420.7 ps (3, 1, 2 and 3 delay buffers)"
   setup repair, "from -63.6 ps (TNS -1.2 ns, 327 endpoints) to +0.199 ps"
   hold repair when cut off, "4,676 endpoints, about 8,400 buffers, -50 ps worst and -13.6 ns total, still repairing"

Tree and setup repair took about 25 minutes, and hold repair had run for
more than 15 when the machine stopped. Two changes came from the stage
before it was cut: the root clock gates' enables leave the core reset's
synchronizer under a false path with a simulation assertion (e817ef3), and
the line inputs' hold is left to sign-off's flat timing in the flow only,
because with the lane read as a view their minimum input delay counts from
the ideal edge about 200 ps ahead of the lane's registers (1d9d336).
