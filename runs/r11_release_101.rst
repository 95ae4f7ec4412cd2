r11: release 1.0.1, corrections on the release layout
=====================================================

Release 1.0.1 is commit 2cb83f8. It changes the power-grid script, the comments of the flow
scripts, the shift-mode drop script's tool, the bench and the documents, and keeps the RTL
(7cf22e2) and constraints of release 1.0. The flow was built with ``make final`` from an empty
build folder at the 1.0.1 changes (8 threads), and a clone of release 1.0's commit was built the
same way beside it for the comparison below.

Bump straps
-----------

``flow/pdn.tcl`` of release 1.0 asked for five 1.6 um straps on M8 and on M9 under each 16 um
bump pad, 3.6 um apart, and the power-grid DEF held three, at the pad's centre and 7.2 um to
either side. The grid generator's log gives no message for the two it leaves out. Scratch runs on
the floorplan database, each with a first M9 strap at 5.3 um and a second of the same net at a
varied distance, showed the cause: the generator keeps a second strap of its own net on the layer
only where the gap between the two exceeds 2.0 um. The M8 and M9 spacing table asks for 1.0 um at
this width, so the drop is the generator's own rule, not the kit's.

.. list-table::
   :header-rows: 1

   * - Second strap at
     - Gap
     - Built
   * - 7.9 um
     - 1.0 um
     - no
   * - 8.9 um
     - 2.0 um
     - no
   * - 9.0 um
     - 2.1 um
     - yes
   * - 9.1, 9.2, 9.3, 9.9, 10.9 um
     - 2.2 to 4.0 um
     - yes

Five straps with gaps over 2.0 um need 16.4 um, more than the pad, and the drop at the release
(VDD 1.42%, VSS 1.63% against 2.4%, run r10) does not call for more straps. The script now asks
for the three that the grid holds. The result, against release 1.0 built from the same empty
folder:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0 and 1.0.1
   * - ``pdn/pdn.def``, ``route/route.def``, ``eco/eco.def``, ``final/mpatx.def``, ``final/final.v``
     - byte for byte the same (sha256 ``e0c7c7fb5bc55649...`` for the final DEF)
   * - ``final/mpatx.gds``
     - 17,376,877 records each, the same apart from the date fields of the library and structure
       headers

The drop per rail is therefore that of release 1.0: VDD 1.42% and VSS 1.63% in the workload
(sign-off ``ir``, estimate), and the same in the release run below.

Shift-mode drop on the layout tool
----------------------------------

``make shift-ir`` ran ``scripts/shift_ir.tcl`` on OpenROAD, which the tools table reserves for
pictures. It now runs on the layout tool through ``run_layout``, and the tool ran it without a
change to the script. The figures differ slightly from OpenROAD's on the same layout:

.. list-table::
   :header-rows: 1

   * - Rail
     - OpenROAD (r10)
     - Layout tool (r11)
   * - VDD
     - 0.17%
     - 0.18% (1.25 mV at ``clkbuf_7_9__f_clk``)
   * - VSS
     - 0.24%
     - 0.26% (1.79 mV at ``load_slew30461``)
   * - Power at 25% toggle
     - 14.0 mW
     - 13.87 mW

The bad case fed from one corner still fails.

Bench case R3-5
---------------

``+test=retransmit`` now offers a retransmit command and an ``OP_SETUP``, ``OP_TEARDOWN`` or
``OP_DISCARD`` of its connection with the packet's first beat 0 to 8 cycles after the command, 27
points in all, and checks that the resend then finds no entry, that an entry of another
connection in the same banks stays, and that the queue takes three more commands beside it. All
27 pass on the frozen RTL. With the cancel taken out of a copy of the RTL, the cases fail at gaps
0 to 4. The run grew from 14,918 to 18,572 cycles, and the eleven runs took 11.6 s together.
The six-cycle command decision (record-write buffer nearly full) was not forced at any point, and
a command accepted after the packet, whose outcome is free, is not tested.

Mutants after the change: 29 of 30 (two equivalent) and 19 of 20, with survivors 29 and 104 as
before (886 s at four threads). No drawn mutant lies in the cancel logic, so the score says
nothing about the new cases.

Release run
-----------

``signoff run signoff/mpatx.toml --release -j 8`` ran on a clone of commit 2cb83f8, against the
build above (whose final DEF is release 1.0's), from 18:53 to 20:21 (about 89 minutes, with other
work on the machine)::

  SIGNOFF PASS mpatx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       21 of 21 items passed, 0 s
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed

Every recorded figure is within its bar of ``runs/signoff.csv`` (``record`` 21 of 21), and the
figures equal r10's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11 (release run on 2cb83f8)
   * - Setup at SS (func, mbist, capture)
     - +10.6 ps
     - +10.6 ps
   * - Setup in shift at SS
     - +643.6 ps
     - +643.6 ps
   * - Hold at FF, every mode
     - +8.7 ps
     - +8.7 ps
   * - Worst drop (VSS), estimate
     - 1.63%
     - 1.63% (11.4 mV)
   * - Power in the workload, estimate
     - 126.8 mW
     - 126.8 mW
   * - Coverage, lines and branches
     - 99.5%, 96.4%
     - 99.5%, 96.4%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC
     - pass
     - pass, no marker beyond the 14 stock rules

Not run for this release: a whole ``make signoff`` from a clean clone, since the layout is
byte for byte release 1.0's, whose clean-clone sign-off is r10. ``make views`` was not run again.
