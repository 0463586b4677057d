equivalence-01: fine clock gates that the equivalence tool cannot pair
=======================================================================

From Release 1.3 the equivalence tool ends without a verdict on the
synthesized and the final netlist. It finds no partner for 256 fine clock
gates, the fill region's listed first, and for 1,843 registers. Release 1.2,
whose fine gates stood only in the ungated units, was proved by the same job.
This run traced the cause on small cases that synthesis builds with the
design's libraries and gating options. The cases and the make include that
runs them are in ``tools/``, and their RTL in ``tests/cases/eq_gate_behind_gate.sv``
and ``tests/cases/eq_gate_behind_mux.sv``.

Cases
-----

=====================  =====================================================  ============
Case                   Design                                                 Verdict
=====================  =====================================================  ============
``gate_behind_gate``   16 register bits with a load enable behind one         proved
                       regional gate (``tsc_clock_gate``); synthesis puts
                       2 fine gates behind it
``gate_alone``         The same registers with no regional gate               proved
``fill``               The fill unit alone; synthesis infers no fine gate     proved
``fill_behind_gate``   The fill unit behind one regional gate, 120 fine       proved
                       gates for 1,779 bits
``fill_behind_mux``    ``fill_behind_gate`` behind the scan clock             no verdict
                       multiplexer and the reset synchronizers, as in the
                       block
=====================  =====================================================  ============

Two gates in series are paired and proved. The case that fails adds only the
scan clock multiplexer, an AO22 cell that selects ``clk`` or ``scan_clk`` by
``scan_mode``, ahead of the regional gate. The same build without the
multiplexer, with its reset synchronizers and the regional gate's enable, was
proved. The tool lists the 120 fine gates of ``fill_behind_mux`` as registers
without a partner, in the words it uses on the block.

Settings
--------

Each setting that the tool offers for the case's clocks, resets, clock gates and
register matching was tried on ``fill_behind_mux``, alone and in combinations:
a longer time limit, hints from synthesis on and off, ``scan_mode`` and
``scan_en`` held at 0, ``scan_clk`` dropped from the clocks or held at 0 as a
plain input, the reset named and held for 8 cycles with the registers that it
leaves unset chosen after reset, clock gates read as enables, cloned gates
allowed, paired registers, and the other search and settling modes. None gave
a proof. A plain clock path was refused because the regional gate's clock does
not come from one clock input alone. Excerpts of the tool's
logs are in ``tools/``.

Conclusion
----------

The tool cannot pair fine clock gates behind a regional gate that the scan
clock multiplexer feeds. The row ``own:equivalence`` of ``signoff/pending``
keeps the item open with a reason that starts with ``tool:`` and names the case
``fill_behind_mux``. The sign-off command's own equivalence check stays the
proof of the final netlist.

Not run: the full design with any of these settings, since none proved the
small case; and the directory, core and lifetime regions on their own, which
sit behind the same multiplexer but are not the ones the tool lists first.

Tried again
-----------

The case ``fill_behind_mux`` was run once more with ``make -f
tools/eqcheck_cases.mk eqcheck-case-fill_behind_mux`` on the same tool version
(0.14.0, the version in ``tools/README.rst``), after ``fill_behind_gate`` was
proved again. It ended as before, with no verdict (exit 2). The row
``own:equivalence`` stays open with its ``tool:`` reason.

For Release 1.5 the five cases ran again with ``make -k -f Makefile -f
tools/eqcheck_cases.mk eqcheck-cases``, on the same tool version. Four were
proved, and ``fill_behind_mux`` again ended with no verdict (exit 2). The final
netlist of run signoff-11 ended the same way: 256 fine clock gates of the
netlist, and 2,058 registers in all, found no partner. The row stays open.

For Release 1.6 the five cases ran again on the same tool version. Four were
proved, and ``fill_behind_mux`` again ended with no verdict (exit 2). The final
netlist of run signoff-12 ended the same way: 256 fine clock gates of the
netlist, and 2,056 registers in all, found no partner. The row stays open.
