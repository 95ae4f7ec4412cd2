==============================================================
r08: port buffers, channel straps, scan_en timing and skew
==============================================================

The whole sign-off of r07 left the static drop (VDD 2.60%, VSS 3.30% against 2.4%) and the port
buffers (30 ports) open, and the flow's own port-skew gate read 33.0 ps against 32 ps. Trial
builds (``c1``, ``c2``, ``c2`` rebuilt and ``c3``) took the fixes through the flow at eight
threads from RTL 7cf22e2, and clean builds in a fresh clone followed. The slack figures are the
flow's own. The drop figures are the project's own estimate (``scripts/shift_ir.tcl`` with
``IR_MODE=func``), which read 2.33% and 2.59% on the r07 layout where sign-off read 2.60% and
3.30%, so they are estimates.

Causes
------

Drop. The r07 sign-off put every point over 2.4% in the three channels between the SRAM columns,
at clock buffers (``clkbuf_leaf_165_clk`` and ``clkbuf_leaf_166_clk`` stacked on one VDD rail
at x = 72.47 um, ``clkbuf_0__025210_`` with two more buffers on one VSS rail at x = 117.9 um).
Rebuilt from sign-off's ``ir/VSS.current.csv``, the worst VSS path ran 4.2 um along the M2 rail
to the one VSS via stack of its channel row, which carried 297 uA. About three quarters of the
drop lay in that rail and stack, the rest in M5 to M8. The channels' rows end 1.08 um short of
the macros, where the taps' halo stops them, and the straps of the regular 5.4 um pitch that fall
in those halos meet no rail, so the eastern channel had a single VSS stack per row.

Port buffers. The 30 ports of r07 were ``m_axis_tready``, ``m_axis_tvalid``, ``s_axis_tdata``
bits 50, 76, 99 and 162, and the 24 ``scan_out`` ports behind their ``scan_mode`` gates. The
placement stage took out all buffers before its repair, and the repairs did not put one back on
those nets. Their paths had room for a buffer (sign-off's extraction of r07, functional and
capture modes):

.. list-table::
   :header-rows: 1

   * - Port
     - Slack
     - Cells between pin and register
     - Register
     - Distance
   * - ``m_axis_tready``
     - 29.0 ps
     - NOR2x2, AND2x6, BUFx6f
     - skid clock gate of the output stage
     - 68 um
   * - ``m_axis_tvalid``
     - 114.8 ps
     - the reset flop's buffers and inverters, AND2x2
     - ``u_reset_sync.rst``
     - 200 um
   * - ``s_axis_tdata`` 50, 76, 99, 162
     - 55.3 to 65.6 ps
     - OA21x2 or hold buffers
     - ``u_input_stage.head_data``, ``skid_data``
     - 39 to 109 um
   * - ``scan_out`` 0 to 23
     - 114.7 to 161.2 ps
     - a buffer or two, AND2x2
     - the last flop of each chain
     - 10 to 51 um

Port skew. The four registers over the flow's limit were ``u_input_stage.packet_user`` bits on
one late leaf of the tree, within 24 ps of the mean at the tree stage and 33.0 ps after routing.

scan_en. ``scan_en`` was held by case analysis in all four modes. Timed in shift on the r07
layout, the two SE pins on the root of its tree missed hold by 61 ps and the falling-edge TDO
register missed setup by 544 ps from the 50% budget.

Fixes
-----

- Every signal port gets a ``BUFx4f`` of its own at its pin after placement, with
  ``dont_touch``, so the repairs keep it: 711 ports. The 32 ``s_axis_tkeep`` inputs, which
  reach no cell, have none.
- Each channel gets M5 straps of both nets over its rows until no rail point lies more than 2 um
  from its own net: 13 straps. The first version counted straps in the halos as covering the
  rail ends; the committed one counts only straps over the rows (1965b6c).
- In shift, ``scan_en`` is timed from its budget to every SE pin and test enable, with a
  multicycle path to the TDO register, and the shift-mode hold repairs may add delay inside its
  tree.
- After the tree is built, port registers more than 20 ps from the mean move to a nearby leaf
  of their own tree or gated branch (seven on ``c2``: six input-stage flags and the BIST word
  registers behind their gate).
- The route stage repairs setup again on the failing paths after its hold repairs, and the
  routed repair changes only the cells of failing paths, in up to three rounds.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Build
     - What it had
     - What it showed
   * - c1
     - port buffers, channel straps (halo straps counted), ``scan_en`` timed in shift, the
       port-register move in the routed repair
     - drop estimate VDD 1.27%, VSS 1.55% (from 2.33% and 2.59%); every port buffered (33 input
       ports with the hold repair's delay buffers ahead of their port buffer). Setup -23.6 ps at
       global route after the hold repairs, +1.4 ps routed; then the routed repair, sizing all
       cells together, resized 14,876 cells, rerouted 4,570 nets and ended at -24.9 ps. The
       shift-mode hold repair could not mend the two SE pins on the ``scan_en`` root (-71.8 ps),
       because the tree was kept from repairs, and added 1,033 buffers. The routed move put
       gated BIST registers on an ungated leaf, which would have changed their function: the
       move went to the tree stage and keeps each register on its own gated branch.
   * - c2
     - the ``scan_en`` tree opened to the shift-mode hold repairs, the port-register move after
       the tree, the routed repair on failing paths alone
     - the hold repairs at global route (2,506 and 743 buffers) took setup from +15.2 ps to
       -39.2 ps at an SRAM's write data, below the route stage's gate of -32 ps, so it did not
       route
   * - c2 rebuilt
     - a setup repair on failing paths after the hold repairs at global route
     - -3.0 ps at global route; routed +9.0 ps, then the routed repair's hold buffers -0.3 ps. A
       second round of the routed repair, run on that route, gave +4.9 ps setup and +10.5 ps
       hold. Port skew 31.7 ps at SS and 21.4 ps at FF against 32 ps. Shift setup +255.8 ps with
       ``scan_en`` timed, hold +10.5 ps. Drop estimate VDD 1.18%, VSS 1.68%, the worst VSS point
       at the west end of the eastern channel's rows, 3.6 um from the nearest strap over its rows

   * - c3 (1965b6c)
     - straps counted only over the rows, rounds of the routed repair up to 1 ps
     - one router marker: M5 spacing between the ``scan_in[5]`` pin on the north edge and the new
       VSS strap of the western channel. Routed setup +0.3 ps, the routed repair's hold buffers
       -12.2 ps, its second round +2.7 ps. The straps now keep 0.25 um from the north edge's M5
       pins (e431693); with the pins kept clear the search for room was too short, and the grid
       stage stopped in the next clean build (fixed in 870d7f8)
   * - clean build of 870d7f8
     - the channel straps clear of the pins, rounds up to 4 ps
     - routed setup +0.8 ps after four rounds, each stuck at ``scan_in`` into
       ``u_mbist.word[44]/SI`` behind the hold buffers that the zero minimum delay needs. The
       floorplan check traced one chain through a CKINVDC inverter and stopped. The setup check
       from ``scan_in`` outside shift is false since d78d673 (row R4-5 of the design review),
       and the trace follows clock inverters
   * - clean build of d78d673
     - the ``scan_in`` exception
     - flow gate passed: setup +14.0 ps in func, mbist and capture at SS, +592.7 ps in shift,
       hold +6.4 ps at FF, port skew 29.6 ps at SS and 21.1 ps at FF, no router marker; the
       project's own checks passed and the final netlist proved equivalent (25 s). Sign-off's
       ``structure`` then failed: the output ports had moved to their buffers' new nets, and the
       netlist writer gave the old net, which kept the port's name, the port as well, so it found
       344 loops through the output buffers (and the hold buffers on them) and nets whose drivers
       could fight. The run was stopped. Each port now keeps its own net (0caf5eb)

The build of commit 0caf5eb from a clean checkout and its whole sign-off are run r09.
