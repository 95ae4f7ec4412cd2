r10: sign-off of the release build
==================================

Commit cf7af92 was cloned into an empty folder with an empty build folder. ``make final
signoff-own`` built every stage, ran the project's own checks and the shift-mode drop script,
and ``make signoff`` then ran the whole sign-off with ``--record`` (``signoff run
signoff/mpatx.toml -j 8 --record``), with the locked limits beside the clone. Commit cf7af92
changes the bench's reset pulses and the flow gate's constraint check against r09's 0caf5eb. The
RTL (7cf22e2), flow and constraints are the same, and the final DEF is byte for byte r09's. Paths
through an SRAM and the workload's power rest on the typical-only SRAM views with 2.5 mW on each
SRAM, so those figures are estimates.

The run ended ``SIGNOFF PASS``::

  SIGNOFF PASS mpatx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  N/A   record       19 figures were written to runs/signoff.csv, not compared

``record`` wrote the figures that ``runs/signoff.csv`` now holds. The build and own checks took
2,944 s and ``make signoff`` 7,212 s, which repeats the own checks and the shift-mode drop
(about 25 minutes) before the sign-off run of about 95 minutes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 59,904 synthesized, 77,762 placed, 83,441 after routing and repair, 14,781 um2
   * - Utilization over the L
     - 56.6% at the floorplan (``make check-floorplan``)
   * - Flow timing, own extraction
     - setup +8.7 ps (func, mbist, capture), +629.8 ps in shift; hold +9.4 ps
   * - Flow gate (``make flow-gate``)
     - 42 of 42 checks pass, with nothing listed as open. The constraint check takes out only the
       32 ``s_axis_tkeep`` inputs that the sign-off configuration allows as unread
   * - Equivalence of the final netlist (``make equivalence``)
     - EQUIVALENT, 22.1 s
   * - Hold buffers, SLVT (``make metrics``)
     - 3,886 cells, 1.58% of the cell area; SLVT 8.21% of 83,441 cells
   * - Port-register skew, flow's own measure
     - 23.0 ps at SS and 16.9 ps at FF, against 32 ps
   * - Scan (``make scan-check``)
     - 24 chains of 994 to 995 flops, 220 lockup latches; the shift simulation of the final
       netlist passes all 24
   * - Static drop in scan shift, 25% toggle (``make shift-ir``, own estimate)
     - VDD 0.17%, VSS 0.24% against 3%
   * - Views (``make views views-check``)
     - built and read back in 1,711 s, beside the sign-off run; each of the three bad cases
       failed

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - lock, design, size, structure
     - pass (2, 14, 2 and 7 items)
   * - bench, coverage, mutants, gatesim
     - pass: 15 runs, 400.0 Gb/s and 16 cycles of latency in ``test=workload``; 99.5% of lines
       and 96.4% of branches; 29 of 30 mutants (two equivalent) and 19 of 20 of the control
       draw; 22 of 22 gate-level runs
   * - equiv, rtl, crossings
     - pass (6, 7 and 14 items). ``rtl`` leaves 905 of 74,466 compare points to 20,000 random
       cycles, as in r09
   * - placement, macros, grid, routing, lvs
     - pass (4, 7, 7, 5 and 7 items)
   * - power, ir
     - 126.8 mW (estimate); VDD 1.42% (9.92 mV at ``clkbuf_7_9__f_clk``), VSS 1.63% (11.4 mV at
       ``clkbuf_leaf_3__025233_``), against 2.4%
   * - drc
     - pass on 128 of the 638 windows; 109,638 markers in 14 rules that stock blocks break too
   * - corners, parasitics, slack, clocks, electrical
     - pass (17, 3, 84, 32 and 37 items)
   * - sdc, constrained, exceptions, goals
     - pass (39, 33, 3 and 2 items)
   * - frozen, antenna, rebuilt, levels, faults, record
     - N/A: nothing frozen, no antenna rules in the kit, no committed view listed, no hardened
       block, no fault listed, and the run recorded

Setup and hold slack by mode and corner (ps, sign-off ``slack``, extracted, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.6
     - +97.6
     - +144.3
     - +34.8
     - +20.0
     - +8.7
   * - mbist
     - +10.6
     - +97.6
     - +144.3
     - +34.8
     - +20.0
     - +8.7
   * - capture
     - +10.6
     - +97.6
     - +144.3
     - +34.8
     - +20.0
     - +8.7
   * - shift
     - +643.6
     - +1,023.7
     - +1,240.3
     - +34.8
     - +20.0
     - +8.7

Workload power by group (estimate, typical corner, 2.5 mW on each SRAM): clock 18.1 mW,
sequential 25.9 mW, combinational 15.7 mW, macros 67.0 mW, leakage 2.7 mW, 126.8 mW in all.
Every figure above equals r09's.

Worst paths, from the reports of sign-off's ``slack`` (the five worst per mode, one line per
startpoint and endpoint):

func, setup::

   10.6 ps SS  rtx_slot[0] -> u_snapshot_store.cmd_select[7]$_DFF_P_
   10.7 ps SS  m_axis_tready -> u_datapath.u_output_stage.g_group[7].u_skid_gate.u_icg
   11.4 ps SS  rtx_valid -> u_snapshot_store.cancelled$_DFF_P_
   11.8 ps SS  m_axis_tready -> u_datapath.u_output_stage.g_group[9].u_skid_gate.u_icg
   12.2 ps SS  m_axis_tready -> u_datapath.u_output_stage.g_group[0].u_skid_gate.u_icg

func, hold::

   8.7 ps FF  u_snapshot_store.g_bank[15].u_sram.rdata[21]$_DFF_P_ -> u_snapshot_store.g_bank[15].u_sram.rdata[50]$_DFF_P_
   9.1 ps FF  u_snapshot_store.g_bank[4].u_sram.sel_q_data[2]$_DFF_P_ -> u_snapshot_store.g_bank[4].u_sram.sel_q_data[3]$_DFF_P_
   10.3 ps FF  u_snapshot_store.g_bank[13].u_sram.data_q[51]$_DFF_P_ -> u_snapshot_store.g_bank[13].u_sram.data_q[35]$_DFF_P_
   10.5 ps FF  u_snapshot_store.g_bank[15].u_sram.expect_read[17]$_DFF_P_ -> u_snapshot_store.g_bank[15].u_sram.expect_read[29]$_DFF_P_
   10.9 ps FF  u_snapshot_store.g_bank[7].u_sram.data_q[34]$_DFF_P_ -> u_snapshot_store.g_bank[7].u_sram.data_q[46]$_DFF_P_

mbist, setup::

   10.6 ps SS  rtx_slot[0] -> u_snapshot_store.cmd_select[7]$_DFF_P_
   10.7 ps SS  m_axis_tready -> u_datapath.u_output_stage.g_group[7].u_skid_gate.u_icg
   11.4 ps SS  rtx_valid -> u_snapshot_store.cancelled$_DFF_P_
   11.8 ps SS  m_axis_tready -> u_datapath.u_output_stage.g_group[9].u_skid_gate.u_icg
   12.2 ps SS  m_axis_tready -> u_datapath.u_output_stage.g_group[0].u_skid_gate.u_icg

mbist, hold::

   8.7 ps FF  u_snapshot_store.g_bank[15].u_sram.rdata[21]$_DFF_P_ -> u_snapshot_store.g_bank[15].u_sram.rdata[50]$_DFF_P_
   10.3 ps FF  u_snapshot_store.g_bank[13].u_sram.data_q[51]$_DFF_P_ -> u_snapshot_store.g_bank[13].u_sram.data_q[35]$_DFF_P_
   10.5 ps FF  u_snapshot_store.g_bank[15].u_sram.expect_read[17]$_DFF_P_ -> u_snapshot_store.g_bank[15].u_sram.expect_read[29]$_DFF_P_
   10.9 ps FF  u_snapshot_store.g_bank[7].u_sram.data_q[34]$_DFF_P_ -> u_snapshot_store.g_bank[7].u_sram.data_q[46]$_DFF_P_
   11.0 ps FF  u_snapshot_store.g_bank[13].u_sram.expect_read[57]$_DFF_P_ -> u_snapshot_store.g_bank[13].u_sram.expect_read[58]$_DFF_P_

capture, setup::

   10.6 ps SS  rtx_slot[0] -> u_snapshot_store.cmd_select[7]$_DFF_P_
   10.7 ps SS  m_axis_tready -> u_datapath.u_output_stage.g_group[7].u_skid_gate.u_icg
   11.4 ps SS  rtx_valid -> u_snapshot_store.cancelled$_DFF_P_
   11.8 ps SS  m_axis_tready -> u_datapath.u_output_stage.g_group[9].u_skid_gate.u_icg
   12.2 ps SS  m_axis_tready -> u_datapath.u_output_stage.g_group[0].u_skid_gate.u_icg

capture, hold::

   8.7 ps FF  u_snapshot_store.g_bank[15].u_sram.rdata[21]$_DFF_P_ -> u_snapshot_store.g_bank[15].u_sram.rdata[50]$_DFF_P_
   9.1 ps FF  u_snapshot_store.g_bank[4].u_sram.sel_q_data[2]$_DFF_P_ -> u_snapshot_store.g_bank[4].u_sram.sel_q_data[3]$_DFF_P_
   10.3 ps FF  u_snapshot_store.g_bank[13].u_sram.data_q[51]$_DFF_P_ -> u_snapshot_store.g_bank[13].u_sram.data_q[35]$_DFF_P_
   10.5 ps FF  u_snapshot_store.g_bank[15].u_sram.expect_read[17]$_DFF_P_ -> u_snapshot_store.g_bank[15].u_sram.expect_read[29]$_DFF_P_
   10.9 ps FF  u_snapshot_store.g_bank[7].u_sram.data_q[34]$_DFF_P_ -> u_snapshot_store.g_bank[7].u_sram.data_q[46]$_DFF_P_

shift, setup::

   643.6 ps SS  scan_en -> u_context_banks.u_beat4_gate.u_icg
   645.4 ps SS  scan_en -> u_context_banks.u_beat2_gate.u_icg
   645.5 ps SS  scan_en -> u_context_banks.u_beat3_gate.u_icg
   662.9 ps SS  scan_en -> u_snapshot_store.g_bank[1].u_sram.u_macro_gate.u_icg
   674.5 ps SS  scan_en -> u_input_stage.u_head_gate.u_icg

shift, hold::

   8.7 ps FF  u_snapshot_store.g_bank[15].u_sram.rdata[21]$_DFF_P_ -> u_snapshot_store.g_bank[15].u_sram.rdata[50]$_DFF_P_
   9.1 ps FF  u_snapshot_store.g_bank[4].u_sram.sel_q_data[2]$_DFF_P_ -> u_snapshot_store.g_bank[4].u_sram.sel_q_data[3]$_DFF_P_
   10.3 ps FF  u_snapshot_store.g_bank[13].u_sram.data_q[51]$_DFF_P_ -> u_snapshot_store.g_bank[13].u_sram.data_q[35]$_DFF_P_
   10.5 ps FF  u_snapshot_store.g_bank[15].u_sram.expect_read[17]$_DFF_P_ -> u_snapshot_store.g_bank[15].u_sram.expect_read[29]$_DFF_P_
   10.9 ps FF  u_snapshot_store.g_bank[7].u_sram.data_q[34]$_DFF_P_ -> u_snapshot_store.g_bank[7].u_sram.data_q[46]$_DFF_P_


Bench
-----

The reset run now holds ``rst_n`` low for 4.5 to 8.5 cycles, and ``pulse_reset`` fails a pulse
shorter than the four cycles that the specification's Core reset section asks for. With the old
hold counts the run fails with two such errors (pulses of 2.52 and 3.60 cycles). All fifteen
bench items pass in this run, and the two survivors are r09's: mutant 29, the record buffer's bank
compare of entry 6, and mutant 104, the drop counter's ``low_full`` reset, which a reset of four
cycles or more makes equal to the RTL. r09's record gives the arguments.

CI
--

``.ci/run`` of commit fbfcace ran whole in a fresh clone with an empty HOME: 3,308 s of wall
time (55 min), 13.7 GB of peak memory, and ``ci: 4 of 4 steps passed``.

Release run
-----------

The records above were committed as 6efaf78. In the same clone, pulled to that commit, ``make
final`` found every stage's inputs unchanged, and ``signoff run signoff/mpatx.toml --release -j
8`` then ran every check again on the same build, in 5,839 s::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mpatx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared the run's figures with the ``runs/signoff.csv`` that r10 wrote, and every
other figure equals r10's. Release 1.0 is commit 6efaf78.

Not run
-------

The DRC seeds 2 and 3 were not drawn again: the layout is r09's, and r09 records them.
