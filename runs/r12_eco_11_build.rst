r12: the release 1.1 ECO on the routed database of release 1.0.1
=================================================================

The ECO of release 1.1 (commit acaae6d) was built with ``make eco-final`` on the 1.0.1 build of
r11 and judged by parts of its sign-off configuration. Its whole sign-off has not been run, so
release 1.1 is not signed off. Paths through an SRAM rest on the typical-only SRAM views, so the
slack figures are estimates there.

Netlist difference
------------------

``flow/eco_target.tcl`` gives the synthesized netlist of the patched RTL the frozen layout's
register cells, 220 lockup latches, 24 scan output gates and scan wiring, which
``flow/eco_scan_map.tcl`` traces through the buffers of the routed database (23,896 cells and
48,240 scan pins). With the unchanged netlist in place of the patched one, the layout tool's
netlist update found no difference at all (0 of 98,416 register, macro and output inputs changed).
With the patched netlist it found 13 inputs with another signal, brought 14 gates and moved 11
gate inputs (55 nets with other pins), and left 7 cells without a load, which it removed.

Repair and routing
------------------

The new cells were placed with every start cell locked. Before routing, the change took setup to
-9.9 ps (``rsp_status`` and ``fr_valid`` of the context banks, through the new drop term); the
timing repair on those endpoints first resized a cell and swapped pins (-4.5 ps), then buffered
the paths, for 378 buffers and three slew buffers in all. After detailed routing the flow's own
extraction read setup +2.6 ps, against +3.0 ps on the frozen layout, and three more repair
rounds with every start cell held found nothing further. A first build without that buffering
phase added 22 cells and read -2.9 ps at ``fr_valid`` in the same extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, resized, moved, removed
     - 400, 0, 0, 7 (sign-off ``frozen``, 6 of 6 items pass with the 7 removed cells excepted)
   * - Nets rerouted
     - 1,204 (sign-off ``frozen``)
   * - Router markers, antenna violations, unrouted nets
     - 0, 0, 0
   * - Fillers
     - all taken out for the change and placed again by the fill stage
   * - Change stage
     - 135 s, 3.5 GB, 8 threads

Timing and checks
-----------------

``signoff run signoff/mpatx_eco.toml --only slack,electrical`` on the ECO's final DEF:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - 1.0.1 (r11)
     - 1.1 ECO (r12)
   * - Setup, func, mbist and capture at SS
     - +10.6 ps
     - +8.5 ps
   * - Setup, same modes at TT and FF
     - +97.6 ps, +144.3 ps
     - +97.4 ps, +144.0 ps
   * - Setup, shift at SS
     - +643.6 ps
     - +640.8 ps
   * - Hold, every mode at FF, SS and TT
     - +8.7, +34.8, +20.0 ps
     - +8.7, +32.9, +20.0 ps
   * - Electrical
     - 37 of 37
     - 37 of 37

Other checks on the ECO:

- sign-off ``bench`` on the patched copy: 16 of 16 items pass (twelve runs, 9.4 s of simulation).
  On the frozen RTL the runs ``config``, ``retransmit`` and ``resend_disabled`` fail, as they
  must.
- ``make eco-signoff-own``: the shift simulation passes all 24 chains of the ECO's final netlist,
  the reset X check passes on the patched RTL, hold buffers are 1.58% of cell area, SLVT 8.53% of
  cells, and the shift-mode drop is VDD 0.18% and VSS 0.26%.
- Both Murphi models pass with the patches (19,512,284 and 5,578,340 states).

Not run: the whole sign-off of the ECO (equivalence, gate simulation, coverage, mutants,
crossings, drop, power, DRC and LVS among its checks), the hand-off views of the ECO's database,
and a clean-checkout ``make signoff`` of both levels. The patched bench takes about 17 minutes to
compile in the sign-off's simulator, against about 8 for 1.0.1's, so the ECO's bench and mutants
are not yet among the CI steps. Drop and power of the ECO are therefore not measured here.
