closure-02: idle power, the fill input path and the ECO's delivered database
============================================================================

On commit e65f746 the own idle power check failed, and the layout met timing
by a few picoseconds only:

.. code-block:: text

   idle_power: load 43.44 mW, idle 6.93 mW, idle is 16.0 % of load
   route: setup WNS 6.0 ps ... eco: after, setup WNS 2.5 ps, hold WNS 2.3 ps

Diagnosis
---------

The idle window was split by group, with the power of each instance from the
power report of the workload's idle window (``scripts/idle_power.py`` now
prints this table on every run). The largest group that a regional gate could
remove was the crossbar, 1.64 mW of the 6.93 mW. Its request and answer data
queues, about 650 flops, were on the ungated ``clk``, and only their counts and
pointers need to be. The other large groups were the ungated leaf buffers and
pads (2.15 mW) and the intake (1.60 mW), whose flops take descriptors whenever
they arrive and have no region that could close.

Moving the crossbar's data put a new ending on the route's worst path. On the
first layout with the change, setup at route was -2.7 ps and the ECO repair left
three router markers in the crowded rows under the memory-controller pins:

.. code-block:: text

   route: setup WNS -2.7 ps, TNS -2.7 ps, hold WNS 25.0 ps
   eco: delivers 6_route (the repair left 3 router markers), setup WNS -1.5 ps, hold WNS 3.7 ps

The failing paths ran from ``mc_fill_valid`` through a fanout of 256 to the
load enable of ``u_fill.in_data_q``. Each flop's input mux (AO32) was followed
by three hold buffers (about 100 ps at SS), because the data pins reach the same
mux directly from the ports with a minimum input delay of 0. The hold buffers
sat on the shared end of the two paths, so they slowed the valid's path by as
much as they delayed the data pins'.

Fix
---

- The crossbar's per-source request and answer data take the clock of the
  source's region: the core port's gated clock for cores 0 to 3, ``clk`` for
  the intake. Each core gate's enable gains an answer request for core k
  registered in any bank (:doc:`../doc/specification`, regional gates).
- ``u_fill.in_data_q`` loads on every edge of the fill region's gated clock,
  without the accept enable. It is read only in the cycle after an accept, so
  no reader sees a difference. The hold buffers now sit on the data pins' path
  alone, which has the port budget's 455 ps in front of it.
- The ECO stage writes ``7_eco_delivered.txt`` with the database it delivered,
  the reason, the worst setup and hold over both modes and all corners, and the
  router markers. When its repair leaves markers, it tries once more with the
  cells beside the markers kept as they are, and only then hands on the routed
  database. ``make check-route`` fails on negative slack or markers in the
  delivered database that ``signoff/pending`` does not list.

The change was reviewed against the specification alone. Rows A4 to A9 of
:doc:`../doc/design_review` hold its cases and their tests.

Results
-------

Both layouts are ``make eco`` on the fixed outline, with the M9 straps of
:doc:`pdn_02`. Idle power is ``scripts/idle_power.py`` on the 7_eco netlist and
its SPEF, from the workload's load and idle windows. The clock figures are
``make clock-report`` on the clock tree stage.

============================  ==============  ==============
Figure                        e65f746         closure-02
============================  ==============  ==============
Synthesized cells             85,657          84,910
Starting utilization          62.00%          61.86%
Setup at route                +6.0 ps         +5.6 ps
Setup and hold after the ECO  +2.5, +2.3 ps   +7.7, +3.8 ps
Router markers                0               0
Idle over full load           16.0%           12.8%
Idle standard-cell power      6.93 mW         5.59 mW
clk registers gated           85.7%           88.9%
============================  ==============  ==============

The ECO changed no cell on this layout, because nothing missed:

.. code-block:: text

   eco: 0 cells added, resized or moved, 0 nets to route again
   eco: delivers 7_eco (the repair routed clean), setup WNS 7.7 ps, hold WNS 3.8 ps, 0 router markers

Idle power by group on the closure-02 layout (mW, the SRAMs' 2.06 mW left out
of the ratio):

===============================  ==========  ==========
Group                            Load        Idle
===============================  ==========  ==========
Clock leaf buffers and pads      12.849      1.886
Intake flops                     1.585       1.597
Crossbar flops                   1.596       0.651
CSR flops                        0.479       0.478
Core port flops                  6.892       0.425
Tracker flops                    2.951       0.196
Clock trunk                      0.143       0.143
AHB bridge flops                 0.136       0.136
Reset synchronizers              0.028       0.028
Fill flops                       3.573       0.022
Other logic                      4.188       0.015
Regional gates                   0.036       0.008
Directory bank flops             9.109       0.003
Lifetime bank flops              0.007       0.000
===============================  ==========  ==========

The fill data flops now take the data pins whenever the fill gate is open. The
testbench's memory controller held its data between beats in this run. It was
changed later to drive random words whenever it offers no beat, to show that no
unaccepted data is passed on (design review row A6). In :doc:`signoff_03` the
same layout then reads 6.34 mW idle against 44.33 mW at load, 14.3%: the 256
data pins and their input buffers toggle through the idle window (other logic
0.69 mW instead of 0.02 mW, fill flops 0.10 mW instead of 0.02 mW). That is the
cost of a controller that drives noise on an idle bus, and it still meets the
15% bound.
