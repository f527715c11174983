Idle power on the routed lane (own check, lane level)
=====================================================

``make check-idle-power CHECK_POWER_LEVEL=lane CHECK_THREADS=2`` on the
routed lane of RTL 8b7a357 (lane detailed route 3), with the check of
1128bec before its verdict line gained the count of annotated nets, on a
machine shared with a detailed route at 12 threads and a gate-level run
at 3. The check now finishes in 32 minutes. Its first run,
on 8b7a357, had stopped in its Verilator build after 7,200 s, with one gcc
process at 13 GB.

.. csv-table::
   :header: figure, idle window, full-load window

   window, "10,000.48 to 12,823.48 ns of test=idle", "891,456.82 to 894,279.82 ns of test=workload (drain)"
   lane 0, 5.554 mW, 31.343 mW
   lane 1, 5.554 mW, 31.342 mW
   lane 2, 5.555 mW, 31.348 mW
   lane 3, 5.555 mW, 31.347 mW
   four lanes, 22.218 mW, 125.379 mW
   nets annotated, "62,566 of 62,566 in each run", "62,566 of 62,566 in each run"

::

  CHECK idle_power FAIL lane level, standard cells at typical over 3000 core cycles: idle 22.218 mW, full load 125.379 mW, 17.7% (limit 15%)

The lane's idle power is 17.7% of its full load, over the specification's
15%. The figure is the lane's standard cells only, at the
typical corner with the routed parasitics. Sign-off's 27.12 mW for the lane
(lane sign-off 3) averages its own lane-level workload run, while full load
here is the top's drain window, where every port takes data.

Why the first build did not finish
----------------------------------

The scan check's cell file, which the power check shared, puts a 10 ps
buffer behind every flop so that the buffered clock tree has no races in an
event simulator. Under Verilator's timing support each such delay becomes a
coroutine, one for each of the lane's 10,044 flops. One lane alone gave
209 MB of C++ from a 200 s Verilator run, 163 MB of it model code. The
flops are now nonblocking processes without delay, which keep the clock
tree just as free of races at zero delay, and the same lane gives 47 MB of
model code.

The failed build also traced nothing. ``tracing_off`` was set on every file
but the netlist, including ``eos_tb.sv`` and ``eos_top.sv``, and an
instance declared in such a file leaves its whole subtree out of the dump.
The objects of the failed build hold no signal declaration at all. Had the
build finished, the annotation would still have failed, because
``read_vcd`` annotates a pin only when the dump names that pin, and the
netlist's dump names nets.

``tracing_off`` on the cell file does keep the inlined cells' internals out
of the dump. One lane with the kit's models traced 61,734 signals, all of
them nets. When the control file named the cell file by another path than
the command line, the same lane traced 494,450 signals, most of them cell
internals, with 180 MB of trace code.

Verilator's DFG optimization grows faster than the design: 34 s on one
lane and 281 s on two. It is now off.

Four traced netlists were still too large. With the fixes above and the
lanes in the top's place, the model was 365 MB of C++, 250 MB of it trace
code, and built in 1,247 s. That run gave the same figures as the table
above and took 42 minutes in all.

The check as it stands
----------------------

The routed lane's netlist runs beside the RTL lane that ``+shadow_lane``
names, on that lane's inputs, while the RTL lane keeps driving the top.
The netlist's outputs must equal the RTL lane's in every core cycle from
the edge where the bench starts judging ports, and they did in all eight
runs (950,348 cycles in each workload run, 13,625 in each idle run). The
netlist therefore sees what it would see in the lane's place, and each
test runs once per lane. Every flop starts with Q low, as the RTL's
registers do.

The dump holds the netlist's nets. The check turns each net's toggles and
high time over the window into a toggle rate and duty, and
``idle_power.tcl`` puts them on every pin and port of the net. The run
fails if any net of the design has no activity, and it reports 62,566 of
62,566 nets and their 231,477 pins annotated in each run. The 424 outputs
of the clock tree's load cells connect to no net, and STA propagates their
activity from the inputs.

.. csv-table::
   :header: step, first run (8b7a357), "four netlists in the top's place (trial, not kept)", netlist beside each RTL lane (1128bec)

   C++ written, "2.2 GB when split", 365 MB, 148 MB
   traced signals, 0, "248,455", "62,095"
   build, "not finished in 7,200 s", "1,247 s", 527 s
   idle runs, not run, 10 s, "16 s, four runs two at a time"
   workload runs, not run, 653 s, "1,044 s, four runs two at a time"
   power, not run, 521 s, "268 s, both tests side by side"
   whole check, FAIL (time-out), 42 min, 32 min

Each workload run takes about 520 s, although the RTL bench alone reaches
the same window in 52 s and the four netlists in the top's place took
653 s together. Keeping the netlist a module of its own instead of inlining
it changes neither the build (558 s) nor the run (539 s against 529 s).

Bad inputs
----------

The same check with a limit of 0.1%, by hand, on the model of the run
above (1,352 s without the build)::

  checks/run.sh idle_power 3600 python3 checks/idle_power.py --level lane \
    --lane-odb build/eos_lane/results/asap7/eos_lane/base/6_final.odb \
    --spef build/eos_lane/results/asap7/eos_lane/base/6_final.spef \
    --jobs 2 --timeout 3600 --limit 0.1 --out build/checks/power.lane
  CHECK idle_power FAIL lane level, standard cells at typical over 3000 core cycles: idle 22.218 mW, full load 125.379 mW, 17.7% (limit 0.1%), all 62566 nets annotated in each of 8 runs

A missing parasitics file fails before any build (``CHECK idle_power FAIL
missing .../6_final.spef.missing``), and ``idle_power.tcl`` given an
activity table with one net removed stops with ``1 nets not in the dump
under g_lane[0].u_lane, first _099_`` and exit status 1, which the check
reports as a failure.

Where the idle power goes
-------------------------

Of the 5.554 mW that each lane draws in idle, 3.07 mW is the clock network
and 2.40 mW the flops. In the idle window the gated trees stop
(``core_gated_clock`` with 7,872 flops and ``rx_gated_clock`` with 313),
while the ungated trees keep running: ``core_clk_regs`` with 89 leaf nets
and 1,719 flops, and ``rx_clk_regs`` with 17 leaf nets and 140 flops.

Not run
-------

The top level of the check, which simulates the top's netlist with the
lane's netlist in every lane, was not run: the top has no detailed route.
