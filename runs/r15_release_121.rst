r15: release 1.2.1, a metal-only change on the spare fabric of release 1.2
==========================================================================

Release 1.2.1 adds the sticky drop flag ``CONTROL.drop_seen`` and reads revision 0x03 in
``VERSION``, and it makes the change in the metal layers of release 1.2 with spare cells. The RTL
change is ``metal/rtl.patch`` on the patched RTL of release 1.1. The stage ``flow/metal.tcl`` ran
on the final database of release 1.2 (``make metal-final``, build folder ``build/mpatx_metal``) on
this machine with 8 threads, and ``signoff run signoff/mpatx_metal.toml -j 8 --record`` then
judged the result. Paths through an SRAM rest on the typical-only SRAM views, so the timing, power
and drop figures are estimates there.

The mapping
-----------

The synthesized netlist of release 1.1 already holds every signal that the flag needs, so the
mapping taps existing nets and adds one register and five gates from cluster ``c054``, 9 um from
the register block, and one gate from ``c055``, next to the gate that merges the reply's bit 2:

- the clear term, ``write & is_control & write_data[2]``, is a NOR2 of the inverted enable of the
  two existing ``CONTROL`` bits (``_060978_``, which also carries the reset) and the inverted data
  bit (``beat3_data[34]``'s QN);
- the hold term is a NOR2 of the flag's QN and the clear term;
- the next state is ``~(rst | ~drop_event & ~hold)``, an AO21 between two inverters, from the
  buffered inverted drop event (``net18265``) and a buffered reset (``net16433``);
- the flag's QN and the inverted read select of ``CONTROL`` enter an OA21 in front of the
  OA331 that builds the reply's bit 2, on its C1 input;
- the revision's bit 8 needs no cell. The ECO of release 1.1 had moved the B input of the AND3 in
  the reply's bit 8 (``_068469_``) from the read select of ``VERSION`` to a tie cell, and the edit
  list moves it back to the buffered read select (``net17302``).

The register is ``spare_c054_sdfh_0``. It stores the flag itself, so its polarity matches the
synthesized register's. Its clock is the leaf ``clknet_leaf_141_clk``, which clocks ``tx_enable``,
``err_rsp_enable`` and the address decode of the register block: the flag must see every cycle,
so the cluster's spare clock gate would add only a stage of insertion delay. Its scan input takes
the net that fed ``err_rsp_enable``'s SI (``tx_enable``'s QN through a buffer), and
``err_rsp_enable``'s SI takes the flag's QN, so chain 6 passes through the flag between two flops
of the same leaf. Its SE pin joins the scan enable net of its neighbours (``net30218``).

``metal/edits.tsv`` lists the 26 pin moves. The stage checks each row against the database,
creates the seven ``metal_*`` nets, and fails if a pin is not on the net that the row names.

The stage
---------

The first runs stopped on the database's own guards, each in a second: a pin of a cell under
``dont_touch`` cannot be disconnected (ODB-0370), so the stage now sets ``dont_touch`` on every
cell only after the pins are moved, and the scan enable tree is itself under ``dont_touch``
(ODB-0373), so the stage lifts it on the one net for the one connection and sets it again. The
edit list first named the register ``err_rsp_enable`` with the netlist's leading backslash, which
the database does not use.

The run that stands took 22 s. Every cell, fillers and decap cells included, is locked before the
edit session opens, so nothing is placed. The changed nets are held to M2 to M7, timed on the
global routes, and routed in detail:

.. code-block:: text

   metal: release 1.2 layout, setup 2.6 ps, hold 9.3 ps
   metal: 26 pins moved, 7 spare cells used, 21 nets changed
   metal: global routes, overflow 0.0 edges 0 setup 2.62860107421875 hold 9.339324951171875 tns 0.0
   metal: routed, overflow 0.0 edges 0 violations 0 setup 2.62908935546875 hold 9.339309692382812 tns 0.0
   metal: after the change, setup 2.6 ps, hold 9.3 ps

(The stage's own extraction reads setup 6 ps below sign-off's, as in r14.) The router rerouted only
the 21 changed nets: the 14 nets that gained or lost a pin, the seven new ones, and the three tie
nets among the first that lost pins. It left 0 markers, 0 antenna faults, 0 opens
(``check_wiring``) and 0 nets without wire. ``make metal-final`` found no free site for fill and
changed nothing else. The final DEF is ``build/mpatx_metal/final/mpatx.def``, sha256
17f68fed4bb0... for the stage's DEF; running the stage again into a scratch folder gave the same
DEF and counts byte for byte.

Wire of the rerouted nets (``make metal-layers``, ``build/mpatx_metal/layers/metal_layers.txt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes added
     - Shapes removed
     - Wire before (um)
     - Wire after (um)
   * - V1
     - 32
     - 26
     -
     -
   * - M2
     - 53
     - 50
     - 20.54
     - 17.81
   * - V2
     - 37
     - 29
     -
     -
   * - M3
     - 56
     - 43
     - 27.41
     - 53.27
   * - V3
     - 23
     - 2
     -
     -
   * - M4
     - 16
     - 6
     - 49.14
     - 51.67
   * - V4
     - 13
     - 1
     -
     -
   * - M5
     - 12
     - 0
     - 8.49
     - 47.54
   * - V5
     - 6
     - 0
     -
     -
   * - M6
     - 3
     - 1
     - 11.04
     - 32.76
   * - V6
     - 3
     - 0
     -
     -
   * - M7
     - 2
     - 0
     - 0
     - 8.90

No M1 wire and nothing on V7 and above changed. The check's bad case, one M1 wire added to
``metal_drop_next`` in a copy of the DEF, fails with ``metal_drop_next: M1 added``.

The picture ``runs/r15_metal_change.png`` (``make metal-picture``) shows the window from x = 140 to
200 um and y = 73 to 104 um: the used cells in red, the other spare cells in orange, the rerouted
wires by layer (M2 blue, M3 green, M4 purple, M5 orange, M6 teal, M7 brown) and the vias in black.
The long wires are the clock leaf, which is drawn whole because it gained a sink, and the flag's
QN to ``c055``.

What the integration notes got wrong
------------------------------------

The first sign-off of the layout (``--only frozen`` among others) failed one item of ``frozen``:

.. code-block:: text

   FAIL  frozen       12 of 13 items passed, 160 s
           fail layer/M1: 14 changes: _001494_ (VIA12 new at 186.975 97.281), _032009_ (VIA12 new at
           187.137 97.317), _060978_ (VIA12 new at 158.193 97.551), eco_net (VIA12 gone from 180.603
           85.815), metal_control_read_2 (VIA12 new at 187.299 97.353) and 9 more

Each V1 via that the change adds or removes has its bottom enclosure on M1, and the check counts
it as an M1 change. The integration notes said that a metal-only change leaves M1 as it is, which
is wrong for those enclosures. They now say that the M1 mask changes by the V1 enclosures and that
no M1 wire changes, and ``[frozen] layers`` keeps V0, V7, M8, V8, M9, V9 and Pad, the layers that
the notes say the change leaves. ``make metal-layers`` stands in for the M1 wires.

Timing of the new paths
-----------------------

``make metal-paths`` reports, for each moved pin, the worst setup and hold path through it in
every mode at both corners, on the extracted final layout (``build/mpatx_metal/paths``). The
worst of them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func, mbist, capture
     - +125.5 ps, ``rst`` through ``spare_c054_nor2_0/A`` to ``spare_c054_sdfh_0/D``
     - +45.1 ps, ``spare_c054_sdfh_0/QN`` to ``err_rsp_enable/SI``
   * - shift
     - +891.9 ps, ``scan_en`` to ``spare_c054_sdfh_0/SE``
     - +45.1 ps, the same scan hop

The SE pin is held by case analysis outside shift, so it has no path there. Before detailed
routing, the stage timed the func-mode paths through every changed net on the global routes
(``edit/paths_global.txt``): none was negative, and the least was 35.0 ps of hold (34.3 ps after
routing), on an existing path that shares a tapped net (``beat3_data[34]`` to the scan input of
``beat3_data[32]``). Clock arrival at the new register and at
the other 22 sinks of its leaf (``edit/metal_skew.txt``):

.. list-table::
   :header-rows: 1

   * - Sink
     - Latest at SS
     - Earliest at FF
   * - ``spare_c054_sdfh_0``
     - 414.6 ps
     - 210.3 ps
   * - the other 22 sinks
     - 413.7 to 415.3 ps
     - 209.6 to 210.9 ps

So the new sink's skew against its neighbours is at most 0.9 ps at SS and 0.7 ps at FF.

Proofs, bench and own checks
----------------------------

- ``make metal-equivalence``: the synthesized netlist of the release 1.2.1 RTL against that RTL,
  EQUIVALENT in 13.4 s, and the final netlist against that synthesized netlist, EQUIVALENT in
  23.1 s. A proof of the final netlist straight against the RTL ended with no answer (exit 2,
  "no relation between the registers was found") in 100 to 150 s with the synthesis stages of
  release 1.1, those of release 1.2.1, both, or none, and also with the flag's register renamed to
  the RTL's name in a copy of the netlist. The layout netlist keeps the structure of release 1.1's
  synthesis, so neither set of stages guides that proof.
- ``make metal-equivalence-bad``: the final netlist against the synthesized netlist of release
  1.1 with registers paired by name ends with no proof (exit 2, unmatched registers: the flag has
  no partner) and names the reply's bit 8 of all six entries of the response queue
  (``entry_q[68]``) among 16 points listed as differing. A free search of the same pair, and of the
  synthesized netlist of release 1.2.1 against the release 1.1 RTL, ended with no answer.
- Bench (``metal/bench.patch``, ``metal/bench_order.patch``, ``metal/model.patch``): the
  ``drop_flag`` case covers a drop of a new segment for a disabled connection, for
  ``tx_enable = 0`` and for oversize, a drop with ``err_rsp_enable = 0``, a dropped resend and an
  unmatched one, write 1 clears, write 0 keeps, a drop in the cycle of a clearing write (a sweep of
  the write from 3 cycles before the drop to 8 after it, which sets the flag at offsets -3 to 1
  and clears it from 2), core reset, a BIST run, bits 31:3 after a write of all ones, the enables
  after each write, and the new ``VERSION``. The ``command_order`` case gives the bound of the
  interface's row on a command after ``OP_SETUP``, ``OP_TEARDOWN`` or ``OP_DISCARD`` (24 cases,
  held and not held, four offsets) and review row R5-1 (two cases, either outcome). Sign-off
  allows twelve bench runs, so ``metal/bench_runs.patch`` runs ``drop_flag`` after ``config`` and
  ``command_order`` after ``retransmit``. On the release 1.1 RTL ``drop_flag`` fails.
- ``make metal-mutants`` (6 min 16 s): every one of eleven hand mutants of the changed RTL lines
  fails ``drop_flag``, and all but ``clear_any_address``, ``clear_wins`` and ``reset_removed`` fail
  ``config`` too; the unchanged copy passes both.
- ``make metal-signoff-own`` passed: the chain list with the flag on chain 6 (24 chains, 994 to 995
  flops, 0.10%), the spare-fabric check with the used cells and its five bad cases, the layer
  check and its bad case, the shift simulation of all 24 chains of the final netlist (the same
  netlist with release 1.2's chain list fails on chain 6), the scan report (185 spare flops on no
  chain, one on a chain), the reset X check on the patched RTL, hold buffers 1.560%, SLVT 8.37% of
  85,415 cells, and the shift drop VDD 0.18%, VSS 0.26%.

Fabric left
-----------

From ``make metal-check`` (``build/mpatx_metal/metal_check/spare_check.txt``): 1,295 of the 1,302
spare cells are left, 14 in each of 91 clusters, 8 in ``c054`` (one flop, the clock gate, the
XOR2, the OA21, both NAND2, the INVx4 and the BUFx2) and 13 in ``c055`` (no OA21). By kind: 185
SDFHx1, 93 ICGx1, 93 XOR2x2, 92 OA21x2, 92 AO21x1, 186 NAND2x1, 184 NOR2x1, 93 INVx4, 93 BUFx2 and
184 INVx1. Every register still lies within 21.6 um of a cluster's centre.

Decap cells by threshold flavour
--------------------------------

Counted in the final DEF, which keeps the decap cells of release 1.2: 50,816 RVT (11,950.5 um2,
77.4% of the decap area), 10,651 LVT (2,573.9 um2, 16.7%) and 4,173 SLVT (916.8 um2, 5.9%), 65,640
in all. A decap cell takes the flavour of the cell west of its gap because each flavour has its
own threshold implant, and a cell of another flavour would leave implant slivers narrower than
the layer's minimum width at its edges. The kit gives the decap cells no Liberty view, so their
leakage, which is highest in the SLVT ones, and their capacitance are in no figure.

Sign-off
--------

``signoff run signoff/mpatx_metal.toml -j 8 --record`` (30 min 5 s):

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 158 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  bench        16 of 16 items passed, 481 s
   PASS  slack        84 of 84 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 1315 s
   PASS  equiv        6 of 6 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 1539 s
   PASS  rtl          7 of 7 items passed, 1615 s
   PASS  mutants      2 of 2 items passed, 1645 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpatx_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` kept ports, pins, pin order, outline, placement, base layers and the clock tree (the one
excepted change is the new sink) and the seven listed layers, and ``goals`` held cells added,
removed, moved and resized at 0 with ``nets_rerouted = 21``. ``gatesim`` ran every bench run, the
new cases in ``config`` and ``retransmit`` among them, on the synthesized and the final netlist
from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r14)
     - Release 1.2.1 (r15)
   * - Placed cells, cell area
     - 85,415, 15,003.4 um2
     - 85,415, 15,003.4 um2
   * - Spare cells used
     - none
     - 7 of 1,302
   * - Setup, func, mbist and capture, at SS / TT / FF
     - +8.5 / +97.4 / +143.5 ps
     - +8.4 / +97.4 / +144.1 ps
   * - Setup, shift, at SS / TT / FF
     - +641.9 / +1,023.0 / +1,239.1 ps
     - +640.9 / +1,022.9 / +1,239.7 ps
   * - Hold, every mode, at SS / TT / FF
     - +34.0 / +20.0 / +8.7 ps
     - +33.0 / +20.0 / +8.7 ps
   * - Port-register skew of ``clk``, func, at SS / FF
     - 22.1 / 16.6 ps
     - 22.1 / 16.6 ps
   * - Scan chains
     - 24 of 994 to 995 flops, 186 spare flops on none
     - 24 of 994 to 995 flops, the flag on chain 6, 185 spare flops on none
   * - Drop, VDD / VSS (estimate)
     - 1.42% / 1.63%
     - 1.42% / 1.63%
   * - Power (estimate), of which leakage
     - 126.90 mW, 2.709 mW
     - 126.91 mW, 2.709 mW
   * - Signal wire, vias
     - 864,220 um, 937,439
     - 864,350 um, 937,499
   * - Cells added, moved, resized, removed
     - 1,581, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets of the start rerouted
     - 644, and 279 new tie nets
     - 21, of which 7 new

The worst paths of the design are not those of the change. The 1 ps moves at the ports (setup in
shift, hold at SS) follow from the port budgets, which count from the register whose clock latency
is nearest the mean, and the new sink moved that mean.

``drc`` alone with seeds 2 and 3 (``signoff run signoff/mpatx_metal.toml --only drc --seed N``)
passed on 128 other windows each (592 s and 552 s), with 106,842 and 105,794 markers in 16 rules
that stock blocks break too left unjudged (106,841 and 105,793 on release 1.2). The default seed
left 110,469 such markers unjudged (110,464 on release 1.2). ``make metal-views`` built the
hand-off views of the final database and read each back, and its three bad cases failed as they
should (``views-check: pass``).

The release run, ``signoff run signoff/mpatx_metal.toml -j 8 --release`` on commit af9db0d,
the commit that records r15 (30 min 29 s), ended ``SIGNOFF PASS mpatx_metal: 30 passed``, with
``record`` passing 21 of 21 items: every recorded figure equals r15's.

Not run or open
---------------

- ``.ci/run`` in a fresh clone of commit a888387, with HOME unset, passed 7 of 7 steps in
  42 min 13 s, the new ``ci-metal`` among them, and its clean build gave the same final DEF of
  release 1.2.1 byte for byte (sha256 17f68fed4bb0...). A clean-checkout ``make signoff`` of
  release 1.2.1 was not run, for lack of time.
- The reference model leaves ``drop_seen`` unchecked for 32 cycles after a drop or a clearing
  write, where the interface lets the order be free; a drop held longer in the input stage with a
  read behind it could make the model report a false error. The set-over-clear priority is caught
  only by ``drop_flag``'s own offset check.
- ``command_order`` holds a first beat only for lack of credit. The bound under the other input
  stalls rests on the RTL's command timing and on probes outside the bench, where a response-queue
  stall showed the first port cue one cycle late, which is still safe.
- Two documentation faults found while the bound was derived were corrected: the interface's row
  on input stalls (the input stage takes one more beat after the credit runs out) and the
  specification's Retransmission section (a record write that leaves the buffer in a command's
  grant cycle delays the command by a cycle).
