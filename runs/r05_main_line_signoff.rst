===========================================
r05: whole sign-off of the main-line layout
===========================================

The flow of commit 13eb2a7 (RTL 7cf22e2) took the block from synthesis to a filled GDS in
``build/mpatx`` in about 18 minutes at eight threads. The sign-off command then ran every check
on that layout, with ``-j 10``, in 77 minutes (``signoff run signoff/mpatx.toml``, output in a
folder of its own). The configuration carried the capture-mode [[crossing]] entry of 7486a1b.

Flow figures (``make flow-gate``, ``make equivalence``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 59,904
   * - Final cells, cell area
     - 82,402, 14,576 um2
   * - Setup WNS, slow corner (func, mbist, capture; shift)
     - +13.5 ps; +1,565.8 ps
   * - Hold WNS, fast corner, every mode
     - +8.8 ps
   * - Router markers, overflow, unrouted nets
     - 0, 0, 0
   * - Equivalence of the final netlist to the RTL
     - EQUIVALENT, 27 s

Sign-off: 25 checks passed, four failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What was seen
     - Fix (commit)
   * - lock, size, structure, design, bench, coverage, crossings, lvs, grid, equiv, placement,
       gatesim, macros, parasitics, slack, corners, rtl, power, drc, mutants, constrained,
       clocks, sdc, routing, goals
     - pass
     - setup +16.5 ps and hold +9.4 ps in sign-off's own timing; workload power 124.9 mW; drc
       judged on 128 of 638 windows
     -
   * - electrical
     - fail
     - three pins over the 160 ps slew limit at SS (185 ps behind ``rebuffer1247``), and 30 ports
       that meet logic with no buffer, ``m_axis_tready`` and ``m_axis_tvalid`` among them
     - the route stage's design repair keeps a fifth of each slew limit in hand, and every port
       gets a buffer of its own that the repairs keep (``flow/port_buffers.tcl``)
   * - ir
     - fail
     - VDD 2.60% at ``clkbuf_leaf_165_clk`` (72.5, 110.7), VSS 3.30% at ``clkbuf_0__025210_``
       (117.9, 25.7), against 2.4%
     - M5 straps at 2.7 um (c3129db)
   * - exceptions
     - fail
     - the ``set_max_delay`` from ``scan_in`` to ``tck`` matched no path: no chain starts on a TAP
       flop
     - the exception is gone, and the stitching starts and ends chains on ``clk`` flops only
   * - record
     - error
     - ``runs/signoff.csv`` had no row yet
     - the next whole run records its figures

The drop
--------

The project's own estimate (``scripts/shift_ir.tcl`` in mode ``func``: 20% activity on every
driver, 2.5 mW on each SRAM, feed points of ``signoff/mpatx.bumps.toml``) read 2.33% on VDD and
2.59% on VSS on this layout, at the same clock buffers as sign-off. The same script, run on the
final DEF with the grid redrawn or a group of layers made ideal, showed where the drop lies:

.. list-table::
   :header-rows: 1

   * - Grid or layers
     - VDD
     - VSS
   * - as drawn (M5 at 5.4 um for each net)
     - 2.33%
     - 2.59%
   * - M8, M9 and V8 ideal
     - 2.25%
     - 2.36%
   * - M5 to M7 and V5 to V7 ideal
     - 1.75%
     - 1.42%
   * - M1 to M4 and V1 to V4 ideal
     - 0.85%
     - 1.06%
   * - M5 at 2.7 um for each net
     - 0.96%
     - 1.29%
   * - M5 at 2.7 um and M7 at 5.4 um
     - 0.77%
     - 1.11%

Straps added along the south and west edges, where the VSS lattice leaves 29.5 um to the edge,
changed nothing on the placed database (1.64% to 1.62% on VSS), since the worst cells lie at the
middle of a VDD pad, 17 um from the nearest VSS strap, and next to strong clock buffers. Most of
the drop is in the 18 nm M1 and M2 rails between their via stacks to M5, so the M5 pitch was
halved. Sign-off read 1.12 times the estimate on VDD and 1.27 times on VSS here.

Port skew
---------

The flow's own gate read four input registers 33.0 ps from the mean clock arrival of the port
registers at the slow corner, against its bar of 32 ps; sign-off's clocks check passed on the
same layout. The flow now balances the port registers after the tree and again at global route
(d10110d).

Lines from the report::

   FAIL  electrical   32 of 37 items passed, 2554 s
           fail slew/func/SS: 3 pins over; worst load_slew29414/A 0.1847 ns (at most 0.16), load_slew29415/A 0.1847 ns (at most 0.16)
           fail port_buffers: 30 ports meet logic with no buffer or pad between: m_axis_tready, m_axis_tvalid, s_axis_tdata[162], s_axis_tdata[50], s_axis_tdata[76] and 25 more
   FAIL  ir           0 of 2 items passed, 3788 s
           fail drop/VDD: 2.6041 % (at most 2.4), 18.2 mV at clkbuf_leaf_165_clk (72.468, 110.7)
           fail drop/VSS: 3.2956 % (at most 2.4), 23.1 mV at clkbuf_0__025210_ (117.882, 25.65)
   FAIL  exceptions   2 of 3 items passed, 4375 s
           fail paths: 1 of 12 exceptions match no path in any mode: set_max_delay at constraints/mpatx.sdc:148
   PASS  drc          3 of 3 items passed, 3522 s
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
           note: 102110 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL mpatx (not signed off): 25 passed; failed: ir, electrical, exceptions, record
