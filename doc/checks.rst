Own checks
==========

Sign-off measures timing, power, drop, routing and the testbench, but six
targets of :doc:`specification` lie outside it: the scan chains, the outputs
and registers after reset in four-state simulation, the idle power, the SLVT
share, the core utilization, and the spare cells' reach and their keeping
through repair. A script in ``scripts/`` measures each of them.
Every script prints its progress, ends with a line that holds ``PASS`` or
``FAIL``, and exits non-zero when its target is missed or when it cannot run (a
missing file, a line that it cannot read, a crash or a time-out). Each has a
bad case in ``tests/cases/`` that must make it fail.

Running the checks
------------------

``make own-checks`` runs the seven checks and their bad cases, and
``make own-checks-cases`` runs the bad cases alone. The layout checks read the
stage that ``CHECK_STAGE`` names (``7_eco`` by default) with its extracted
parasitics ``CHECK_SPEF`` (the stage's SPEF by default), and write its netlist,
without taps and fill, to ``build/checks/CHECK_STAGE.v`` with the layout tool.
For a stage before routing, give ``CHECK_SPEF=`` empty, and the power check
estimates the wires from placement. Like ``make check-floorplan``, the checks
first rebuild any layout stage whose inputs have changed. All output goes to
``build/checks/``. In run signoff-05 the scan build took 188 s and the power
build 939 s. Both are kept while their sources stay the same.

=================  ==========================  ===============================================
Make target        Script                      What it checks
=================  ==========================  ===============================================
``scan-shift``     ``scripts/scan_shift.py``   32 chains (31 on ``clk``, 1 on ``hclk``) shift
                                               a pattern in exactly their listed length, and
                                               every flop off them is a reset synchronizer's
                                               or a spare flop tied low
``four-state``     ``scripts/four_state.py``   No control output or register read is X or Z
                                               after reset, every read answers OKAY, and
                                               ``ahb_hreadyout`` is 1 from power-up
``idle-power``     ``scripts/idle_power.py``   Standard-cell power of the workload: idle at
                                               most 15% of busy as required, with aims of
                                               32.0 mW busy, 3.6 mW and 12% idle
``vt-share``       ``scripts/vt_share.py``     At most 35% of the standard cells are SLVT
``utilization``    ``scripts/utilization.py``  62% at the floorplan with the spare cells, at
                                               most ``UTILIZATION_MAX`` (75%) after it
``spare-reach``    ``scripts/spare_reach.py``  Every spare kind within 25 um of every logic
                                               cell, each spare's inputs on its cluster's
                                               tie-low net and its outputs open, and each
                                               metal revision bit's tie pair abutting with
                                               one cell driving the bit
``spare-keep``     ``scripts/spare_keep.tcl``  Every spare cell and revision tie cell keeps
                                               its master through a resize by hand,
                                               ``remove_buffers``, ``eliminate_dead_logic``
                                               and ``repair_design``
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

Every flop of the netlist that is on no chain must be one of the reset
synchronizers' flops that the swap stage lists as left plain
(``2_scan_plain.txt``), or a spare flop whose clock, data, scan enable and scan
input are on its cluster's tie-low net, which the script lists as unscanned with
that reason. Any other flop off the chains, or a spare flop on one, fails.

The bad case ``tests/cases/bad_scan.v`` is a netlist of 32 chains of three flops
with its list ``bad_scan_chains.txt``. Chain 5 has its last two flops swapped
against the list and chain 12 is cut. A flop on no chain must fail too, and a
spare flop tied low beside it must be listed apart.

Four-state reset
~~~~~~~~~~~~~~~~

``four_state.py`` runs ``tests/four_state_tb.sv`` on the RTL in the four-state
simulator (``tools/simulator.mk``). The SRAM models in ``rtl/macros/`` start with
unknown contents in a four-state simulator without any option, and the
testbench stops with a failure if they do not. The run goes through three
resets:

#. Both resets together, driven from X to 0 at time 0 so that the
   asynchronous resets act at once, as at power-up. The testbench releases
   them, answers the flush and waits for the lifetime initialization with every
   bank idle.
#. ``rst_n`` alone for three edges, with a fill in flight. Before it the
   testbench sends a fetch for cores 0 to 2 and takes 9 beats of its first
   slice, and three more beats arrive during the reset. Core 3 sends nothing
   and holds its ``_ready`` inputs low. After the second flush the cores send
   lookups that miss, and the block idles for 300 cycles.
#. ``hresetn`` alone for three ``hclk`` edges, with a read in its data phase
   that the master abandons.

From two edges after the first reset is asserted until the end, every
``_valid`` and ``_ready`` output, ``mc_flush_valid``, ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_irq`` is read in the middle of each cycle of its clock,
and any X or Z fails the run.

Before that, ``ahb_hreadyout`` must read 1 from 0.02 ns on, at every change up
to the first ``hclk`` edge and on that edge, because AMBA 3 AHB-Lite requires a
slave to keep HREADYOUT high in reset. The registers start at X, so a register
without reset that reaches ``ahb_hreadyout`` in reset shows as X and fails with
``ahb_hreadyout is x``.

After each reset the testbench reads all twelve registers of
:doc:`interface`, one access at a time over AHB-Lite, so every read crosses the
bridge to ``clk`` and back. It starts once ``desc_ready`` is high after a
``clk`` reset, and at once after the ``hclk`` reset. The data phase is sampled
in the middle of each ``hclk`` cycle, and ``ahb_hrdata`` and ``ahb_hresp`` are
taken from the cycle with ``ahb_hreadyout`` high. A read fails when its
response is not OKAY, when any bit of ``ahb_hrdata`` is X or Z, or when no
answer comes within 200 ``hclk`` cycles. The testbench writes no register, so
``ID``, ``CTRL`` and ``IRQ_ENABLE`` must also read 0x801, 0xF02 and 0, which
shows that the reads reach the register block. Each read is printed with the
register, its address, the data and the response, and the script passes only
if the testbench passes and reported its reads.

``make four-state`` runs the check, with its log in
``build/checks/four_state/run.log``, and ``make four-state-case`` runs three
bad cases. Each is a patch in ``tests/cases/`` that the script applies to a copy
of the RTL in its build folder, and each must fail with its own message:

===========================  ===================================  ==============================
Patch                        Fault                                Expected failure
===========================  ===================================  ==============================
``no_rsp_reset.patch``       The core port's answer valid         X or Z on ``core0_rsp_valid``
                             register has no reset
``no_enable_reset.patch``    Bit 6 of ``IRQ_ENABLE`` has no       ``IRQ_ENABLE`` reads X or Z in
                             reset                                bit 6, after each of the three
                                                                  resets
``unmapped_expiry.patch``    ``CNT_EXPIRY`` is missing from the   ``CNT_EXPIRY`` answers ERROR,
                             register decode                      after each of the three resets
===========================  ===================================  ==============================

Each run takes under a second in the simulator.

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

Each window's power is also split by group from the power of each instance:
the clock trunk, the regional gates, the fine clock gates, the pads, the branch
and leaf buffers, the flops of each unit, other logic and the SRAMs, each by
internal, switching and leakage power. The flops are also split into internal
power, most of which their clock pins draw, and the switching of their outputs.
Leakage is given by threshold voltage with each one's share of the cells. The
check prints the groups in both windows, largest idle power first, and writes
the breakdown to ``power_breakdown.json``.

The check fails when idle power is above the 15% of busy that the
specification requires, whatever ``signoff/pending`` holds. It also holds the
busy power to 32.0 mW, the idle power to 3.6 mW and the idle share to 12% of
busy. A limit that ``signoff/pending`` lists under ``own:idle_power:load_mw``,
``idle_mw`` or ``ratio`` is reported as open and does not fail the check, and a
listed limit that is met fails it, so that the list cannot hold a row that no
longer applies.

Four bad cases must fail: ``tests/cases/busy_idle.txt`` puts the idle window
inside the saturated fill, which gives an idle power equal to the load;
``tests/cases/power_over_budget/`` holds finished reports above both mW limits;
``tests/cases/power_pending.txt`` lists the idle share of those reports,
which they meet; and ``tests/cases/power_required_pending.txt`` holds every
limit of those reports open while the check is given a required share of 10%,
below their 11.9%.

Registers clocked in the idle window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make idle-registers`` runs ``scripts/idle_registers.py`` after ``make
idle-power``, on the same stage's netlist and the dump of the workload run. It
traces each flop's clock pin up through the clock buffers to the first clock
gate, and for every register group of the units that no regional gate clocks it
prints the bits, whether they hang on the ungated tree or behind a fine gate,
how many see a clock edge in the idle window and how many change there. A net
that the dump does not hold, or a window outside it, fails the script, and its
bad case ``tests/cases/idle_registers_renamed.v`` is such a netlist. It is a
measurement for the run records, not run by ``make signoff``.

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
The layout places the spare cells after the floorplan, so the floorplan's figure
adds the area of the cells named ``spare_`` in the delivered DEF.

Spare reach
~~~~~~~~~~~

``make spare-reach`` runs ``scripts/spare_reach.py`` on the delivered DEF. It
takes the spare kinds and the grid from ``flow/settings.tcl``, and for each kind
the distance along x plus y from the centre of every logic cell (every standard
cell but the spares, taps, fill and decap) to the centre of the nearest spare of
that kind. Any cell over 25 um fails the check. It also checks the count of
clusters and of each kind, that every input of a spare is on its cluster's
tie-low net and every output open, and that the two tie cells of each metal
revision bit abut in one row with exactly one of them driving a load. It prints
the spares' area against the standard cells of the DEF. The bad case is written
at run time by ``scripts/spare_reach_case.py``: the delivered DEF without the
cluster that the most logic cells lie nearest to, which must fail on a kind's
reach.

Spares through repair
~~~~~~~~~~~~~~~~~~~~~

No timing path passes through a spare, so the flow's own repairs are never
tempted to size or remove one. ``make spare-keep`` runs
``scripts/spare_keep.tcl`` in the layout tool on the delivered database, in
memory, and tempts them: it asks to resize a spare inverter with
``replace_cell``, removes the buffers of the whole design with
``remove_buffers``, removes unused logic with ``eliminate_dead_logic``, which is
what every spare is, and runs ``repair_design``. It fails when any spare cell or
revision tie cell is gone or has another master. Two bad cases must fail. One
lifts the dont_touch marks of cluster ``spare_r3c4`` (its 18 cells and its
tie-low net), and ``eliminate_dead_logic`` then removes its 16 logic cells. The
other names the spare buffer ``spare_r3c4_buf`` to ``remove_buffers``, which
removes a named buffer whether it is dont_touch or not. A script that edits a
routed database must therefore never name a spare to ``remove_buffers``. The
check and its cases take about 10 s each.

Results
-------

The figures below come from the own checks of ``make signoff`` in run
signoff-11 (``runs/signoff_11.rst``), the spare keep check's from a run on the
same build, on the routed ECO stage ``7_eco`` of
commit ``1e1dad7`` (setup slack +1.9 ps and hold slack +7.3 ps at sign-off)
and its extracted parasitics. The power figures are estimates, because the SRAM
pin loads come from the SRAMs' typical-only Liberty views.

==============  =================================================  ===========  =======
Check           Figure                                             Bound        Verdict
==============  =================================================  ===========  =======
scan-shift      32 chains, 20,841 flops, each pattern out after    exact        pass
                exactly its listed length and every flop in
                listed order; 132 spare flops and 20 reset
                synchronizer flops off the chains
four-state      no X or Z on a control output, 36 register         none         pass
                reads, every read OKAY
idle-power      busy 27.68 mW, idle 3.88 mW, idle 14.0% of busy    15%          pass, two
                (estimate)                                         required;    aims open
                                                                   32.0 mW,
                                                                   3.6 mW,
                                                                   12% aims
vt-share        0 SLVT standard cells (0.0%)                       35%          pass
utilization     62.40% at the floorplan with the spares, 73.91%    61 to 63%,   pass
                after the ECO                                      75%
spare-reach     66 clusters, every kind within 22.00 um of every   25 um        pass
                logic cell, inputs tied low, outputs open, the
                four tie pairs abutting
spare-keep      1,188 spare and tie cells kept with their masters  none lost    pass
                through a resize, ``remove_buffers`` (8,285
                other buffers removed), ``eliminate_dead_logic``
                and ``repair_design``
trunk rule      every trunk net at 0.032 um on M6 and M7 away      0.032 um,    pass
                from its pins, none nearer than 0.064 um to        0.064 um
                another net
==============  =================================================  ===========  =======

The power windows come from the workload run on the routed netlist, which passes
there. The load window runs from 290.7 to 1,998.8 ns (2,050 cycles) and the idle
window covers 1,201 cycles at the end of the run. Every pin takes its activity
from the dump. By group, in mW:

===============================  ==========  ==========
Group                            Load        Idle
===============================  ==========  ==========
Leaf buffers                     12.839      1.852
Other logic                      3.877       0.740
Crossbar flops                   0.381       0.297
Fine clock gates                 1.720       0.163
Clock trunk                      0.150       0.150
Intake flops                     0.148       0.129
Tracker flops                    0.547       0.128
Fill flops                       2.438       0.098
CSR flops                        0.087       0.074
Pads                             0.467       0.073
Branch buffers                   0.192       0.067
Core port flops                  3.494       0.038
AHB bridge flops                 0.033       0.033
Reset synchronizers              0.028       0.028
Regional gates                   0.034       0.008
Directory bank flops             1.243       0.003
Lifetime bank flops              0.003       0.000
Spare cells (leakage only)       0.000153    0.000153
SRAMs, left out                  47.814      2.062
===============================  ==========  ==========

In the idle window the ungated region's leaf trees draw most of the power.
Leakage is 0.031 mW busy and 0.034 mW idle, 93.1% of the cells RVT and 6.9%
LVT. The spare cells' tie-low nets never switch in the dump, so the spares draw
their leakage alone.

Each bad case failed for its own reason in the same run:

==================  =================================================================
Bad case            Failure
==================  =================================================================
scan-shift-case     Chain 5: 2 flops hold another position's bit. Chain 12: scan_out
                    stays at 0. The other 30 chains pass. A flop on no chain fails,
                    and the spare flop beside it is listed apart.
four-state-case     ``core0_rsp_valid`` to ``core3_rsp_valid`` are X from 17.6 ns on.
                    ``IRQ_ENABLE`` reads X in bit 6 after each reset. ``CNT_EXPIRY``
                    answers ERROR after each reset.
idle-power-case     Idle 99.0% of load; reports above both mW limits; a pending
                    list that holds a met limit open; a required share of 10%
                    that a pending list holding every limit cannot hold open
idle-registers-     A netlist whose intake flop has nets that the dump does not
case                hold
vt-share-case       SLVT share 60.0%
utilization-case    Utilization 90.00%
spare-reach-case    The delivered DEF without ``spare_r3c0``, which 2,083 logic cells
                    lie nearest to: every kind then lies up to 29.2 um from some
                    logic cells, and 65 of 66 clusters remain
spare-keep-case     Cluster ``spare_r3c4`` without its dont_touch marks: 16 spare
                    cells removed by ``eliminate_dead_logic``
spare-keep-named-   ``spare_r3c4_buf`` named to ``remove_buffers``: 1 spare cell
case                removed
==================  =================================================================

Clock power by region
---------------------

``make clock-power`` runs ``scripts/clock_power.py`` after ``make
idle-power``, on the same stage and the workload dump that the idle power check
left in ``build/checks/idle_power``. For each window it walks each region's
tree in the layout tool from its regional gate, from the ungated tap
``clk_ungated`` or from the ``hclk`` scan multiplexer down to the sinks, and
prints each region's sinks and the power of its regional gate, fine gates,
pads, branch and leaf buffers, with the masters of each, and the fine gates by
the unit of the registers behind them. Cells of the trunk are
those that no walk reaches and that bear the trunk's names. The script fails
when a clock cell is reached from no root, when the sum over regions and trunk
differs by more than 0.5% from the layout tool's own clock group in the same
session (or, with ``--reference``, from the clock groups of a breakdown of the
idle power check), or when a file or a line cannot be read. It is a
measurement outside ``make signoff`` and CI. ``make clock-power-case`` gives it
``tests/cases/clock_power_reference.json``, whose clock groups of 0.5 mW each
no layout of the block gives, and must fail in both windows; it failed so on
the build of signoff-07. Its first run there also failed on 16 cells of the
``hclk`` tree, reached from no root while the walk started at the ``hclk``
port rather than at its scan multiplexer. On that build the sums were 13.914
and 2.663 mW against the tool's 13.912 and 2.661 mW, and the figures by region
are in ``runs/power_02.rst``. Two windows take about 80 s.

Trunk width and spacing
-----------------------

``make check-trunk-width`` runs ``scripts/check_trunk_width.py`` on the
delivered ECO stage's DEF and the technology LEF. It finds the trunk nets from
the trunk cells and sums each net's wire on M6 and M7 by width, apart from the
wire within 1 um of its pins. It fails where that wire is not at the default
width, and where it runs closer than twice the layer's spacing to any other
net's wire, via or special wire on the same layer (``runs/trunk_02.rst``). A
miss would be held open by a row ``own:trunk_width`` of ``signoff/pending``, and
the check fails on that row once the trunk meets its rule. Its bad cases are
``tests/cases/trunk_single_width.def``, checked against double width, which
must fail on three lines, and ``tests/cases/trunk_single_spacing.def``, a rib
one track from two signal nets, which must fail on its spacing.

Pin tables
----------

``make pin-doc`` writes the marked tables of :doc:`pin_order` and the outline
in :doc:`integration` from the floorplan DEF with ``scripts/pin_doc.py``, and
``make pin-doc-check``, which CI runs, fails when they differ from it. Its bad
cases are a copy of the pages with one span changed and a DEF cut off inside a
pin shape.

Equivalence held open
---------------------

``make equivalence`` passes a run of the equivalence tool that ends without a
verdict (exit 2) only while ``signoff/pending`` holds the row
``own:equivalence``, and prints the row's reason as ``OPEN``. A difference
(exit 1) always fails, and a proof fails while the row still stands. In
Release 1.3 both the synthesized and the final netlist end without a verdict
(``runs/signoff_08.rst``).

Not run
-------

* ``make idle-power-case`` writes its first bad case's reports into the idle
  power check's own folder, to reuse its dump, so after ``make own-checks`` the
  file ``build/checks/idle_power/power_breakdown.json`` holds the bad case's
  windows, not the check's. The check's figures are those it prints; ``make
  clock-power`` compares with the layout tool's clock group and not with that
  file.

* The scan check shifts only. It runs without delays, so hold on the shift
  paths is left to the timing of sign-off's shift mode, and no capture cycle
  (``scan_en`` low for one edge) is simulated.
* The four-state run covers the RTL with one seed. No netlist runs in four
  states.
* After a ``clk`` reset the registers are read only once ``desc_ready`` is
  high, because until the bridge has seen the release an ERROR is the
  specified answer. A bit that is loaded during the initialization and unknown
  before it is not seen.
* Glitch power is not counted, and the SRAMs' own power is left out of the
  ratio.
* Timing repair has not yet used any SLVT cell, so the SLVT bound is not
  tested by the design yet.
* No flat timing across a hierarchy is run, because the block is one level
  with no hardened partition, and sign-off already times it flat.

Clock report
------------

``make clock-report`` runs ``scripts/clock_report.py`` on the clock tree stage
``5_cts`` with the parasitics of the stage's last global route, and CI runs it
right after the clock tree. ``make clock-report-routed`` runs the same report
on the delivered ECO stage ``7_eco`` with its sign-off-style extraction, and
``make signoff`` runs that one. For each of
the slow, fast and typical corners the script starts OpenROAD on
``scripts/clock_report.tcl``, which reads the layout with the corner's
libraries and ``constraints/func.sdc``, so that every arrival carries the
sign-off derates. The clock uncertainty is set to 0. The three corners run at
once, each on up to 4 threads, and ``--jobs 1`` runs them one after another.

The Tcl script walks the ``clk`` tree through buffers and inverters from each
of the 17 regional gates, and from the root for the ungated registers, and sorts
every register and SRAM clock pin into its region. It walks through the fine
clock gates too, so their registers count in their tap's region, and lists each
fine gate that it passes. Register pairs whose capture pin is a fine gate's
clock pin are counted apart: those are the gates' enable checks, which the
sign-off timing check judges. The walk must find every
``clk`` register that the timer counts. The register pairs come from the
timer's skew search, which prints each pair with its two latencies and its
common path credit. The script works out the skew of each pair again from these
parts, and checks its worst setup skew against the timer's own figure.

The tracker-to-bank, crossbar-to-bank and bank-to-crossbar pairs split near the
trunk root and carry the largest derate term of the skew budget in
:doc:`specification`. A pin belongs to the tracker in ``u_tracker``, to the
crossbar in ``u_dir_xbar`` and to a bank in ``g_dir[k].u_dir_bank``. Up to
the first build of Release 1.4 the third kind was bank to core port
(``g_core[k].u_core_port``). On that build's layout every timing path from a
bank register to a core port register ends at a scan input: a bank register's
``QN`` into a core port register's ``SI``, where a scan chain passes from one
to the other, since the answers reach the core ports through the crossbar's
answer queues. A layout whose chains
link no bank to a core port then failed the report, although nothing was
wrong with its clock. The banks' answers into the crossbar's queues are the
functional pairs of that route, and the pair of largest skew in the routed
reports of run signoff-09 and of both trials of ``runs/cts_06.rst`` is such a
pair. For each of the three kinds the report gives
the number of traced pairs and the worst setup and hold skew for every pair of
regions at the two ends. A skew corner without any pair of one kind fails the
report.

=============================================  ==========  ============
Figure                                         Corners     Limit
=============================================  ==========  ============
Latest arrival at a ``clk`` register or SRAM   SS, FF      380 ps
Late arrival at each ``u_gate_*`` clock pin    SS, FF      170 ps
Setup and hold skew within each region, for    SS, FF      60 ps
each kind and pair of regions, and over all
``clk`` pairs
Clock pin slew                                 TT          60 ps
``clk`` registers behind a regional gate       \-          at least 85%
=============================================  ==========  ============

The report ends with the clock budget of :doc:`specification` term by term at
the slow corner: the latest gate clock pin against the mux, root and trunk terms
(155 ps, 162.8 ps with the 5% derate), the latest register below any gate
against the gate and leaf terms (165 ps, 173.2 ps derated), the insertion
against 380 ps, the widest gated region against the gate, leaf and OCV skew
terms (36.5 ps), and the worst ``clk`` pair against 60 ps. A term over its
budget is marked, but only the limits of the table above fail the report,
because the margin term may absorb it. The balance pads stand below the gates,
so an early gate's pads count in its gate-and-leaf term. In run signoff-05 this
term read 187.4 to 215.1 ps across the regions, over its budget in each.

The script exits with 0 when every target is met, with 1 and a ``MISSED`` line
for each target missed, and with 2 when it cannot run (a file it cannot read, a
line it cannot parse, a corner that fails or times out, or counts that do not
agree). It writes ``clock_report.txt`` and ``figures.json`` to the folder given
with ``--out``, and ``--judge figures.json`` judges saved figures again.

``make clock-report-case`` runs the two bad cases. The figures in
``tests/cases/clock_report_missed.json`` come from a real run, written by
``scripts/clock_report_case.py`` from that run's ``figures.json``, with five figures
pushed past their limits: the slow insertion of the fill region (391.2 ps), the
slow arrival at ``u_gate_dir_4`` (174.3 ps), the fast hold skew of a
crossbar-to-bank pair (-63.5 ps), the typical slew in ``core_1`` (64.0 ps) and
the gated share (84.7%). That pair is also the worst ``clk`` pair, so the report
must give exactly six ``MISSED`` lines. ``tests/cases/clock_report_cut.def`` is
a layout that ends inside its components, and the script must exit with 2.

The figures below come from a layout of commit ``e65f746`` with two RTL
changes on top, built to ``7_eco``. The crossbar's queued data of each core is
clocked in that core's region, and the fill input data register loads on every
open edge of its gate. A second build of the same sources gave the same ``5_cts``
report, line for line. The ``5_cts`` report is what ``make clock-report``
gives::

    python3 scripts/clock_report.py --def build/layout/5_cts.def \
      --spef slow=build/layout/5_cts_slow.spef --spef fast=build/layout/5_cts_fast.spef \
      --spef typical=build/layout/5_cts_slow.spef --jobs 1 --out OUT

Some of its lines at the slow corner, times in ps:

.. code-block:: text

    region     registers SRAM pins  gate pin  earliest   latest setup skew  hold skew    slew
    dir_7           1053         1     158.3     291.3    344.2       15.2      -15.1    27.6
    ungated         2305         0         -     287.1    349.3       38.3      -41.2    35.4

    pairs              from     to         traced setup skew  hold skew
    tracker to bank    fill     dir_0         264       41.8      -31.1
    crossbar to bank   core_0   dir_0        1224       51.3      -30.0
    crossbar to bank   ungated  dir_3       15276       37.5      -45.3
    bank to core       dir_5    core_0         12       24.7      -47.4

    clk registers behind a regional gate: 18469 of 20774, 88.9%

The ``7_eco`` report ran the same way on ``7_eco.def`` with ``7_eco.spef`` at
every corner. Skew is given as the worst setup skew and the worst hold skew, in
that order. The routed report of run signoff-03 (``make clock-report-routed``)
gave the same figures as the ``7_eco`` columns. The routed report of Release
1.1, run signoff-05, is given region by region in ``runs/signoff_05.rst``, and
that of Release 1.2, run signoff-06, in ``runs/signoff_06.rst``: 54.1 ps at SS
and 48.6 ps at FF across all ``clk`` pairs on ``7_eco``. The clock tree stage's
report of that build read 59.1 ps at SS. The table below is that of an earlier
run, signoff-03.

=============================  ======  ===========  ===========  ===========  ===========
Figure                         Limit   5_cts SS     5_cts FF     7_eco SS     7_eco FF
=============================  ======  ===========  ===========  ===========  ===========
Latest register or SRAM        380     352.7        216.1        342.7        217.3
Latest gate clock pin          170     158.3        101.6        157.2        102.4
All ``clk`` pairs              60      51.3, -50.0  38.5, -38.6  48.7, -49.1  39.7, -42.3
Tracker to bank                60      41.8, -39.7  30.1, -30.3  43.2, -45.4  29.6, -30.4
Crossbar to bank               60      51.3, -45.3  33.1, -38.6  48.0, -48.2  28.8, -39.8
Bank to core                   60      35.6, -47.4  27.5, -24.4  36.6, -41.0  29.4, -20.9
=============================  ======  ===========  ===========  ===========  ===========

The largest clock pin slew at the typical corner is 32.0 ps on ``5_cts`` and
32.5 ps on ``7_eco``, and 18,469 of the 20,774 ``clk`` registers (88.9%) are
behind a regional gate. Every target is met. The worst setup pair at SS on
``5_cts`` runs from the crossbar's queued request of core 0, which is now
clocked in region ``core_0``, to bank 0. Direct bank-to-core pairs are few (108
traced), because the answers reach the core ports through the crossbar's answer
queues.

Each skew corner traces about 6.6 million pairs in about two minutes. On four
cores, ``make clock-report`` with its three corners at once and its bad cases
took 134 s.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the floorplan
DEF ``1_floorplan.def`` and the placed DEF ``4_place.def``, and CI runs it
after placement. It checks:

==============  ==============================================================
Part            What it checks
==============  ==============================================================
Utilization     62% at the floorplan, within 1 point
Outline         The die fixed at the RTL freeze, 250.56 x 125.28 um
SRAMs           The 16 SRAMs by master, R0 or MY, inside the core with free
                halos, and the directory row along the north edge
Pins            Order, edges, counts and spans against :doc:`pin_order`, the
                south density, the ``clk`` gap and every pin shape inside the
                die
Layers          Signal layers up to M7
Scan chains     32 chains from ``scan_in`` to ``scan_out`` through every scan
                flop
==============  ==============================================================

The pin order comes from the tables of :doc:`pin_order`. The list
``pin_order`` in ``flow/floorplan.tcl`` must hold the same ports in the same
order, and the placed pins must lie on their edge in that order, each bus in
bit order, with no port missing and no pin unlisted. Each group must have the
pin count of the page and, on the south edge, its span within 1 um. The south
pins must lie within the core's width, on M5 and M7 only, at no more than 6
pins per micron on M5 and 3 on M7 over the span of the edge. ``clk`` must lie
within 10 um of the middle of the south edge with no pin closer than 2.5 um.
The west pins must be on M4 and M6, and no pin may be above M7. Every pin
shape, read from the DEF, must lie inside the die.

``make check-floorplan-band`` holds the global route to the south band, and CI
runs it after the route stage. It reads ``6_1_global.odb``, which the route
stage writes right after global routing, with ``scripts/south_band.tcl`` in the
layout tool. The script reads the capacity and usage of every gcell on the
signal layers M2 to M7 from the database's gcell grid. The band is every gcell
row that starts within 20 um of the south edge, the depth in which the ports
are registered. The usage already holds the tracks that the router keeps back
for its layer adjustments and under blockages, so a gcell whose usage exceeds
its capacity is one that the router counts as overflow. The check fails on any
such gcell in the band, and when the database has no gcell grid, the grid holds
no usage, or the report is cut short. Its report is kept in
``south_band.txt`` in the layout folder.

The bad cases must each fail with their own reasons:

==============================  ==========================================  ===========================
Target                          Bad case                                    Expected failure
==============================  ==========================================  ===========================
``check-floorplan-case``        ``bad_floorplan.def``: a directory SRAM     Orientation E, pins out of
                                turned E, two memory-controller pins        order, not the fixed
                                swapped, a die smaller than the fixed       outline
                                outline
``check-floorplan-pins-case``   The list ``bad_pin_order.tcl`` with the L2  The list differs from the
                                write group ahead of the descriptor, and    page, a pin out of order,
                                ``bad_pins.txt`` on the placed layout: two  one off its edge, one
                                tag bits of core 1 swapped, ``desc_valid``  outside the core, the L2
                                on the north edge, ``l2w_data[255]`` east   write span, pin shapes
                                of the core, ``ahb_hsel`` 50 nm west, past  past the die
                                the die
``check-floorplan-band-case``   ``south_band_overflow.txt``: one M4 gcell   M4 and M5 over capacity in
                                and three M5 gcells over capacity under     the band
                                the L2 write pins
\                               ``1_floorplan.odb``, a database without a   No gcell grid
                                global route
==============================  ==========================================  ===========================

On the layout of run signoff-05 every part of ``make check-floorplan`` passed,
with every pin shape inside the die. The 2,092 south pins run from 2.89 to
257.34 um (254.4 um) at 5.29 pins per micron on M5 and 2.94 on M7, and ``clk``
stands 5.02 um west of the middle with 3 um to the next pin. The layout of
run signoff-03, whose pins are centred on the die edge, fails the current check
on its 2,249 pin shapes alone. In signoff-05 the south band held no gcell over
capacity:

=====  ==================  ====================  ====
Layer  Usage of capacity   Gcells at capacity    Over
=====  ==================  ====================  ====
M2     70.6%               1,186 of 16,416       0
M3     54.7%               798 of 16,416         0
M4     65.6%               1,021 of 16,416       0
M5     46.9%               4 of 16,416           0
M6     50.1%               18 of 16,416          0
M7     50.9%               429 of 16,416         0
=====  ==================  ====================  ====

The gcells at capacity on M2 to M4 lie mostly over the fill buffer SRAMs, which
block those layers. The band is judged on the global route only. The detailed
route is left to the router's own checks in ``make check-route``. The
floorplan checks and their bad cases take about 10 s, and the band check and its
bad cases about 2 s.

Route stage check
-----------------

``make check-route`` reads the reports of the route stage and of the ECO stage
with ``scripts/check_route.py``: constraints read without a message, no
unconstrained endpoint or unclocked register but the spare cells' clock pins,
which are tied low and listed apart, no router marker, the global
route's overflow, no unrouted net or loose supply pin, both grids connected,
legal macros and placement, no antenna violation, and no negative slack on the
database that the ECO stage delivered. The route stage's own slack is judged
only where that database is the routed one, and printed otherwise, since the
ECO stage's repair on the extracted wires is what closes timing; with the spare
cells in the lifetime SRAMs' pin channels, the route stage of a Release 1.5
trial read -3.6 ps of setup on a lifetime bank's write data, and its ECO stage
+3.8 ps. The overflow part
applies the rule of the route stage itself (``flow/route.tcl``): up to two gcell
edges, each one track over capacity, are left to the detailed router, whose
markers the check judges in the same run; more edges, an edge two or more
tracks over, or a congestion report that it cannot read fail. The rule was
widened from no edge at all in Release 1.2, after the route stage of a CI run
left one edge one track over capacity that the detailed router closed with no
marker; the change is in the check only and leaves the layout as it was.
``make check-route-case`` runs ``tests/cases/bad_route``, whose reports must
fail constraints, unconstrained endpoints, router markers, overflow (three
edges, one of them two tracks over), unrouted nets, supply pins, the VSS grid,
macros, slack and the ECO stage's slack and markers, and nothing else.
