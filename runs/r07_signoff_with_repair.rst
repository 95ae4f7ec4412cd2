===================================================
r07: the main line with the repair on routed wires
===================================================

The flow of commit 3af5e2c (RTL 7cf22e2) is the main line of r05 with the repair on the
extracted routed database (``flow/eco.tcl``) between routing and fill. Its repair, on the
main-line route, found two slew misses at 15% of margin, resized two cells, added one buffer and
89 hold buffers, and routed the changed nets again with no router marker.

A build of the committed flow in an empty folder (``make final``, eight threads) then gave the
same routed DEF, the same DEF after the repair, and the same final DEF and netlist as that
layout, byte for byte apart from the tools' header lines (the GDS differs only in its time
stamp). The figures below come from that build and from the whole sign-off run on the layout
(``signoff run signoff/mpatx.toml -j 10 --record``).

Flow and own checks (``make flow-gate equivalence check-floorplan scan-check reset-xcheck metrics
bumps-check shift-ir``, all passing, each bad case failing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after routing, cell area
     - 82,492, 14,581 um2 (77,077 placed, 59,904 synthesized)
   * - Setup WNS at SS, func, mbist, capture; shift
     - +13.5 ps; +1,565.8 ps (flow gate, extracted)
   * - Hold WNS, every mode
     - +9.5 ps
   * - Port-register skew, flow's own measure
     - 33.0 ps at SS against its 32 ps (pending); 24.6 ps at FF
   * - Hold buffers
     - 1.80% of cell area
   * - SLVT cells
     - 8.99%
   * - Utilization over the L
     - 56.6% at the floorplan, 59.47% after placement
   * - Scan
     - 24 chains of 994 to 995 flops (0.10%), 220 lockup latches; shift simulation passes
   * - Static drop in scan shift, 25% toggle, 250 MHz (own estimate)
     - VDD 0.47%, VSS 0.44% against 3%
   * - Equivalence of the final netlist
     - EQUIVALENT, 28 s

Sign-off:

The run took 71 minutes and passed 26 checks: lock, size, structure, design, bench, coverage,
crossings, lvs, grid, placement, macros, equiv, parasitics, slack, corners, gatesim, power, rtl,
drc, mutants, exceptions, constrained, clocks, sdc, routing and goals. Sign-off's own timing read
setup +11.2 ps and hold +9.4 ps; the workload power was 124.9 mW (an estimate, with 2.5 mW on
each SRAM). ``record`` wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What was seen
   * - electrical
     - open
     - slew passes after the repair on the routed database; 30 ports still meet logic with no
       buffer (``signoff/pending``)
   * - ir
     - fail
     - VDD 2.60% at ``clkbuf_leaf_165_clk``, VSS 3.30% at ``clkbuf_0__025210_``, against 2.4%.
       The rows for these items went into ``signoff/pending`` while the run was going, after the
       run had read the list, so the run counted them as failures. ``signoff run --only ir`` on the
       same layout then read them: ``OPEN ir``, with the same figures (1,547 s)
   * - exceptions
     - pass
     - the ``scan_in`` exception that matched nothing is gone
   * - mutants
     - pass
     - 27 of 30 caught and two equivalent; 19 of 20 of the control draw. Survivors:
       ``u_response_queue.u_b_fifo.nonempty_next`` stuck at 0, the record buffer's
       ``entry_bank == block_bank`` compare with ``probe_conn[0]`` stuck at 1, bit 1 of its
       ``merge`` reset value, and the drop counter's ``rst`` stuck at 0

Lines from the report::

   OPEN  electrical   36 of 37 items passed, 2267 s
           fail port_buffers: 30 ports meet logic with no buffer or pad between: m_axis_tready, m_axis_tvalid, s_axis_tdata[162], s_axis_tdata[50], s_axis_tdata[76] and 25 more
   PASS  slack        81 of 81 items passed, 2299 s
   FAIL  ir           0 of 2 items passed, 2870 s
           fail drop/VDD: 2.6041 % (at most 2.4), 18.2 mV at clkbuf_leaf_165_clk (72.468, 110.7)
           fail drop/VSS: 3.2959 % (at most 2.4), 23.1 mV at clkbuf_0__025210_ (117.882, 25.65)
   PASS  drc          3 of 3 items passed, 3164 s
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 4131 s
   PASS  clocks       32 of 32 items passed, 4134 s
   figures: ... setup_slack_ns=0.011207 hold_slack_ns=0.009399 ... power_mw=124.94 ...
   SIGNOFF FAIL mpatx (not signed off): 26 passed; failed: ir; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   (signoff run --only ir, afterwards)
   OPEN  ir           0 of 2 items passed, 1547 s
