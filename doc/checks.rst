Own checks
==========

Sign-off measures timing, power, drop, routing and the testbench, but five
targets of :doc:`specification` lie outside it: the scan chains, the outputs
after reset in four-state simulation, the idle power, the SLVT share and the
core utilization. A script in ``scripts/`` measures each of them. Every script
prints its progress, ends with a line that holds ``PASS`` or ``FAIL``, and exits
non-zero when its target is missed or when it cannot run (a missing file, a line
that it cannot read, a crash or a time-out). Each has a bad case in
``tests/cases/`` that must make it fail.

Running the checks
------------------

``make own-checks`` runs the five checks and their bad cases, and
``make own-checks-cases`` runs the bad cases alone. The layout checks read the
stage that ``CHECK_STAGE`` names (``7_eco`` by default) with its extracted
parasitics ``CHECK_SPEF`` (the stage's SPEF by default), and write its netlist,
without taps and fill, to ``build/checks/CHECK_STAGE.v`` with the layout tool.
For a stage before routing, give ``CHECK_SPEF=`` empty, and the power check
estimates the wires from placement. Like ``make check-floorplan``, the checks
first rebuild any layout stage whose inputs have changed. All output goes to
``build/checks/``. On a loaded machine the scan build takes about four minutes
and the power build about fourteen. Both are kept while their sources stay the
same.

=================  ==========================  ===============================================
Make target        Script                      What it checks
=================  ==========================  ===============================================
``scan-shift``     ``scripts/scan_shift.py``   32 chains (31 on ``clk``, 1 on ``hclk``) shift
                                               a pattern in exactly their listed length
``four-state``     ``scripts/four_state.py``   No control output is X or Z once reset has
                                               acted
``idle-power``     ``scripts/idle_power.py``   Idle standard-cell power at most 15% of full
                                               load
``vt-share``       ``scripts/vt_share.py``     At most 35% of the standard cells are SLVT
``utilization``    ``scripts/utilization.py``  62% at the floorplan, at most
                                               ``UTILIZATION_MAX`` (72%) after it
=================  ==========================  ===============================================

Each target ``NAME`` has a ``NAME-case`` target that runs its script on the bad
case and passes only when the script fails for the expected reason.

Scan shift
~~~~~~~~~~

``scan_shift.py`` simulates the stage's netlist in Verilator with
``tests/scan_shift_tb.sv``. The cell models are built from the typical Liberty
of all three Vt flavours by Yosys' ``read_liberty``, which leaves out the clock
gates, so the script writes their latch model itself. The SRAMs use the models
in ``rtl/macros/``. The testbench holds ``scan_mode`` and ``scan_en`` at 1,
``clk`` and ``hclk`` at 0 and both resets released, so every flop is clocked
from ``scan_clk`` through the scan muxes. It feeds each ``scan_in`` from its own
16-bit LFSR for the longest chain plus 60 shifts.

The chain list ``4_scan_chains.txt`` of the stitch stage gives each chain's
flops in order. Every ASAP7 scan flop drives only ``QN``, so each flop inverts
and a chain inverts when its length is odd. A chain passes when its
``scan_out`` repeats its ``scan_in`` with that inversion after exactly its
listed length, and when, on each of the last 20 shifts, every flop holds the bit
of its listed position. The second test finds two flops that are swapped within
a chain, which keeps the length.

The bad case ``tests/cases/bad_scan.v`` is a netlist of 32 chains of three flops
with its list ``bad_scan_chains.txt``. Chain 5 has its last two flops swapped
against the list and chain 12 is cut.

Four-state reset
~~~~~~~~~~~~~~~~

``four_state.py`` runs ``tests/four_state_tb.sv`` on the RTL in the four-state
simulator (``tools/simulator.mk``). The SRAM models in ``rtl/macros/`` start with
unknown contents in a four-state simulator without any option, and the
testbench stops with a failure if they do not. It asserts both resets, releases
them, answers the flush, waits for the lifetime initialization with every bank
idle and reads ``STATUS``. It then sends a fetch for cores 0 to 2, takes 9 beats
of its first slice and asserts ``rst_n`` for three edges with the fill in
flight, while three more beats arrive. Core 3 sends nothing and holds its
``_ready`` inputs low. After the second flush the cores send lookups, and the
block idles for 300 cycles.

From two edges after the resets are asserted until the end, every ``_valid``
and ``_ready`` output, ``mc_flush_valid``, ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_irq`` is read in the middle of each cycle of its clock, and any X or Z
fails the run.

The bad case ``tests/cases/no_rsp_reset.patch`` takes the reset off the core
port's answer valid register. The script applies it to a copy of the RTL in its
build folder.

Idle power
~~~~~~~~~~

``idle_power.py`` runs the testbench's workload run (``+test=workload``) on the
stage's netlist in Verilator, with the cell models of the scan check, under a
top in the build folder that dumps the run to a VCD file. The run must end with
``BENCH PASS`` on the netlist. The windows come from the run's own ``FIGURE``
lines, ``load_start_ns`` to ``load_end_ns`` (the saturated fill) and
``idle_start_ns`` to ``idle_end_ns`` (clock running, no work).
``scripts/idle_power.tcl`` then reads the stage's database in the layout tool
with the typical Liberty of all Vt flavours and the three SRAM views, reads the
SPEF given with ``--spef`` (or estimates the wires from placement), reads the
dump for one window, and reports power. Standard-cell power is the total less
the macro and pad groups. At least 95% of the pins must take their activity from
the dump, and the database must hold the instances of the simulated netlist,
which a layout rebuilt during the run would break.

The bad case ``tests/cases/busy_idle.txt`` puts the idle window inside the
saturated fill, which gives an idle power equal to the load.

SLVT share and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

``vt_share.py`` counts the instances of a DEF or netlist by their Vt suffix
(``_R``, ``_L``, ``_SL``). Taps, fill and decap cells and the SRAMs are left out,
and a master that is neither a kit cell nor a listed SRAM fails the check. The
bad case ``tests/cases/mostly_slvt.v`` has six SLVT cells among ten.

``utilization.py`` divides the area of the standard cells, taps and SRAMs by the
core, which is the box around all rows. Fill and decap cells are left out,
because they only take up the space that is left. The floorplan must lie between
61% and 63%. After it, the bound is the starting 62% plus 10 points for timing
repair and the clock tree. The bad case
``tests/cases/full_core.def`` fills a four-row core to 90%.

Results
-------

The figures below come from one ``make -k own-checks`` on the routed ECO stage
``7_eco``, with 97,844 instances besides taps and fill (setup WNS +2.5 ps and
hold WNS +2.3 ps after the ECO), and its extracted parasitics. The power figures
are estimates, because the SRAM pin loads come from the SRAMs' typical-only
Liberty views.

==============  =================================================  ===========  =======
Check           Figure                                             Bound        Verdict
==============  =================================================  ===========  =======
scan-shift      32 chains, 20,841 flops, 85 to 670 a chain, each   exact        pass
                pattern out after exactly its listed length and
                every flop in listed order
four-state      764 ``clk`` and 190 ``hclk`` samples, no X or Z    none         pass
idle-power      load 43.44 mW, idle 6.93 mW, idle 16.0% of load    15%          fail
                (estimate)
vt-share        0 of 97,828 standard cells SLVT (0.0%), 7.4% LVT   35%          pass
utilization     62.42% at the floorplan, 70.64% after the ECO      61 to 63%,   pass
                                                                   72%
==============  =================================================  ===========  =======

The power windows come from the workload run on the routed netlist, which passes
there. The load window runs from 293.3 to 2,001.3 ns (2,050 cycles) and the idle
window from 6,403.1 to 7,403.9 ns (1,201 cycles). Every one of the 432,782 pins
takes its activity from the dump.

==================  =========  =========
Standard cells      Load (mW)  Idle (mW)
==================  =========  =========
Sequential          26.34      4.53
Combinational       4.05       0.02
Clock               13.05      2.38
Total               43.44      6.93
SRAMs, left out     47.08      2.06
==================  =========  =========

The idle power misses the bound by 0.41 mW. In the idle window 2,961 flops are
still clocked, because they hang on the ungated part of the ``clk`` tree, and
they draw 4.49 mW. Most of them are in ``u_dir_xbar`` (1,085), ``u_intake``
(1,054), ``u_csr`` (316) and ``u_tracker`` (128). The clock tree with its trunk
and the scan mux draws 2.38 mW. An earlier placement, before any clock tree,
read 15.4% (5.44 mW against 35.21 mW).

Each bad case failed for its own reason in the same run:

==================  =================================================================
Bad case            Failure
==================  =================================================================
scan-shift-case     Chain 5: 2 flops hold another position's bit. Chain 12: scan_out
                    stays at 0. The other 30 chains pass.
four-state-case     ``core0_rsp_valid`` to ``core3_rsp_valid`` are X from 17.6 ns on,
                    in 740 of 764 samples
idle-power-case     Idle 43.39 mW, 99.9% of load
vt-share-case       SLVT share 60.0%
utilization-case    Utilization 90.00%
==================  =================================================================

Not run
-------

* The scan check shifts only. It runs without delays, so hold on the shift
  paths is left to the timing of sign-off's shift mode, and no capture cycle
  (``scan_en`` low for one edge) is simulated.
* The four-state run covers the RTL with one seed. No netlist runs in four
  states.
* Glitch power is not counted, and the SRAMs' own power is left out of the
  ratio.
* Timing repair has not yet used any SLVT cell, so the SLVT bound is not
  tested by the design yet.
