r09: release 1.0, clean build and sign-off
==========================================

``make signoff`` ran in a fresh clone of commit 0caf5eb at eight threads: it built every stage
from an empty folder, ran the project's own checks and the shift-mode drop script, and then the
whole sign-off (``signoff run signoff/mpatx.toml -j 8``). Release 1.0 is commit 6efaf78, which
keeps that commit's RTL (7cf22e2), flow and constraints. The commits between them change the
sign-off configuration's crossing entry (c836df6), ``make signoff`` so that it records
(fbfcace), the bench's reset pulses, the flow gate's constraint check and the open items
(cf7af92), and documents and records. Paths through an SRAM and the workload's power rest on the
typical-only SRAM views with 2.5 mW on each SRAM, so those figures are estimates.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 59,904 synthesized, 77,762 placed (711 port buffers), 83,441 after routing and repair,
       14,781 um2
   * - Utilization over the L
     - 56.6% at the floorplan, 59.64% after placement
   * - Routed repair
     - setup +3.0 ps before, +8.7 ps after one round; hold +9.4 ps; no router marker
   * - Hold buffers
     - 3,886 cells, 1.58% of the cell area (``make metrics``)
   * - SLVT cells
     - 8.21% of 83,441
   * - Port-register skew, flow's own measure
     - 23.0 ps at SS and 16.9 ps at FF, against 32 ps
   * - Scan
     - 24 chains of 994 to 995 flops (0.10%), 220 lockup latches; the 13 TAP registers with an
       asynchronous reset stay outside the chains, since no scan flop of the kit has one. The
       shift simulation of the final netlist passes all 24 chains
   * - ``scan_en`` in shift
     - reaches its last SE pin (``u_mbist.g_row[2].row_word[38]``) 1,080 ps after it changes at
       the port, with +766 ps of setup slack at SS
   * - Equivalence of the final netlist
     - EQUIVALENT, 20.7 s (``make equivalence``)
   * - Static drop in scan shift, 25% toggle, 250 MHz (own estimate)
     - VDD 0.17%, VSS 0.24% against 3%, at 13.98 mW

The flow's gate (``make flow-gate``) passed 38 checks; the four constrained rows for the unread
``s_axis_tkeep`` stay open in the project's list.

Sign-off
--------
The run took 8,525 s with the build and the project's checks, and ended ``SIGNOFF FAIL``: 26
checks passed, six had nothing to judge (lock, with no locked copy beside the clone; frozen,
antenna, rebuilt, levels, faults), and two failed::

  FAIL  crossings    13 of 14 items passed, 682 s
  PASS  electrical   37 of 37 items passed, 2941 s
  PASS  slack        84 of 84 items passed, 2954 s
  PASS  ir           2 of 2 items passed, 3344 s
  PASS  mutants      2 of 2 items passed, 4022 s
  PASS  clocks       32 of 32 items passed, 5576 s
  FAIL  record       16 of 20 items passed, 0 s

``crossings``: "in mode shift, u_mbist.background[0] takes u_tap.control with no select, enable or
clock gate that follows from a listed synchroniser out of tck". With ``scan_en`` timed in shift,
the search follows the functional paths there, and the static entry for the TAP's BIST control
named capture alone. It now names shift too (c836df6), and ``signoff run --only crossings`` on
this layout then passed 14 of 14. ``record``: ``make signoff`` ran without ``--record``, so
``runs/signoff.csv`` held r07's figures (timed endpoints 220,660 against 195,190, exceptions 14
against 11, and the new figure ``multicycles``); the target now records.

Sign-off figures: setup +10.6 ps at SS (func, mbist, capture), +643.6 ps in shift; hold +8.7 ps
at FF; static drop VDD 1.42% at ``clkbuf_7_9__f_clk`` and VSS 1.63% at
``clkbuf_leaf_3__025233_`` against 2.4% (r07: 2.60% and 3.30%); throughput 400.0 Gb/s, latency 16
cycles; coverage 99.5% of lines and 96.4% of branches; mutants 29 of 30 (two equivalent) and 19 of
20.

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
     - +1023.7
     - +1240.3
     - +34.8
     - +20.0
     - +8.7

Workload power by group over the workload run (estimate, typical corner, 2.5 mW on each SRAM):

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - clock
     - 18.1
   * - sequential
     - 25.9
   * - combinational
     - 15.7
   * - macro
     - 67.0
   * - leakage
     - 2.7
   * - total
     - 126.8


Worst paths, from the reports of sign-offs ``slack`` (five paths per path group and corner, the five worst of them per mode):

func, setup:

.. list-table::
   :header-rows: 1
   :widths: 10 8 41 41

   * - Slack
     - Corner
     - Startpoint
     - Endpoint
   * - 10.6 ps
     - SS
     - ``rtx_slot[0]``
     - ``u_snapshot_store.cmd_select[7]$_DFF_P_``
   * - 10.7 ps
     - SS
     - ``m_axis_tready``
     - ``u_datapath.u_output_stage.g_group[7].u_skid_gate.u_icg``
   * - 11.4 ps
     - SS
     - ``rtx_valid``
     - ``u_snapshot_store.cancelled$_DFF_P_``
   * - 11.8 ps
     - SS
     - ``m_axis_tready``
     - ``u_datapath.u_output_stage.g_group[9].u_skid_gate.u_icg``
   * - 12.2 ps
     - SS
     - ``m_axis_tready``
     - ``u_datapath.u_output_stage.g_group[0].u_skid_gate.u_icg``

func, hold:

.. list-table::
   :header-rows: 1
   :widths: 10 8 41 41

   * - Slack
     - Corner
     - Startpoint
     - Endpoint
   * - 8.7 ps
     - FF
     - ``u_snapshot_store.g_bank[15].u_sram.rdata[21]$_DFF_P_``
     - ``u_snapshot_store.g_bank[15].u_sram.rdata[50]$_DFF_P_``
   * - 9.1 ps
     - FF
     - ``u_snapshot_store.g_bank[4].u_sram.sel_q_data[2]$_DFF_P_``
     - ``u_snapshot_store.g_bank[4].u_sram.sel_q_data[3]$_DFF_P_``
   * - 10.3 ps
     - FF
     - ``u_snapshot_store.g_bank[13].u_sram.data_q[51]$_DFF_P_``
     - ``u_snapshot_store.g_bank[13].u_sram.data_q[35]$_DFF_P_``
   * - 10.5 ps
     - FF
     - ``u_snapshot_store.g_bank[15].u_sram.expect_read[17]$_DFF_P_``
     - ``u_snapshot_store.g_bank[15].u_sram.expect_read[29]$_DFF_P_``
   * - 10.9 ps
     - FF
     - ``u_snapshot_store.g_bank[7].u_sram.data_q[34]$_DFF_P_``
     - ``u_snapshot_store.g_bank[7].u_sram.data_q[46]$_DFF_P_``

mbist, setup:

.. list-table::
   :header-rows: 1
   :widths: 10 8 41 41

   * - Slack
     - Corner
     - Startpoint
     - Endpoint
   * - 10.6 ps
     - SS
     - ``rtx_slot[0]``
     - ``u_snapshot_store.cmd_select[7]$_DFF_P_``
   * - 10.7 ps
     - SS
     - ``m_axis_tready``
     - ``u_datapath.u_output_stage.g_group[7].u_skid_gate.u_icg``
   * - 11.4 ps
     - SS
     - ``rtx_valid``
     - ``u_snapshot_store.cancelled$_DFF_P_``
   * - 11.8 ps
     - SS
     - ``m_axis_tready``
     - ``u_datapath.u_output_stage.g_group[9].u_skid_gate.u_icg``
   * - 12.2 ps
     - SS
     - ``m_axis_tready``
     - ``u_datapath.u_output_stage.g_group[0].u_skid_gate.u_icg``

mbist, hold:

.. list-table::
   :header-rows: 1
   :widths: 10 8 41 41

   * - Slack
     - Corner
     - Startpoint
     - Endpoint
   * - 8.7 ps
     - FF
     - ``u_snapshot_store.g_bank[15].u_sram.rdata[21]$_DFF_P_``
     - ``u_snapshot_store.g_bank[15].u_sram.rdata[50]$_DFF_P_``
   * - 10.3 ps
     - FF
     - ``u_snapshot_store.g_bank[13].u_sram.data_q[51]$_DFF_P_``
     - ``u_snapshot_store.g_bank[13].u_sram.data_q[35]$_DFF_P_``
   * - 10.5 ps
     - FF
     - ``u_snapshot_store.g_bank[15].u_sram.expect_read[17]$_DFF_P_``
     - ``u_snapshot_store.g_bank[15].u_sram.expect_read[29]$_DFF_P_``
   * - 10.9 ps
     - FF
     - ``u_snapshot_store.g_bank[7].u_sram.data_q[34]$_DFF_P_``
     - ``u_snapshot_store.g_bank[7].u_sram.data_q[46]$_DFF_P_``
   * - 11.0 ps
     - FF
     - ``u_snapshot_store.g_bank[13].u_sram.expect_read[57]$_DFF_P_``
     - ``u_snapshot_store.g_bank[13].u_sram.expect_read[58]$_DFF_P_``

capture, setup:

.. list-table::
   :header-rows: 1
   :widths: 10 8 41 41

   * - Slack
     - Corner
     - Startpoint
     - Endpoint
   * - 10.6 ps
     - SS
     - ``rtx_slot[0]``
     - ``u_snapshot_store.cmd_select[7]$_DFF_P_``
   * - 10.7 ps
     - SS
     - ``m_axis_tready``
     - ``u_datapath.u_output_stage.g_group[7].u_skid_gate.u_icg``
   * - 11.4 ps
     - SS
     - ``rtx_valid``
     - ``u_snapshot_store.cancelled$_DFF_P_``
   * - 11.8 ps
     - SS
     - ``m_axis_tready``
     - ``u_datapath.u_output_stage.g_group[9].u_skid_gate.u_icg``
   * - 12.2 ps
     - SS
     - ``m_axis_tready``
     - ``u_datapath.u_output_stage.g_group[0].u_skid_gate.u_icg``

capture, hold:

.. list-table::
   :header-rows: 1
   :widths: 10 8 41 41

   * - Slack
     - Corner
     - Startpoint
     - Endpoint
   * - 8.7 ps
     - FF
     - ``u_snapshot_store.g_bank[15].u_sram.rdata[21]$_DFF_P_``
     - ``u_snapshot_store.g_bank[15].u_sram.rdata[50]$_DFF_P_``
   * - 9.1 ps
     - FF
     - ``u_snapshot_store.g_bank[4].u_sram.sel_q_data[2]$_DFF_P_``
     - ``u_snapshot_store.g_bank[4].u_sram.sel_q_data[3]$_DFF_P_``
   * - 10.3 ps
     - FF
     - ``u_snapshot_store.g_bank[13].u_sram.data_q[51]$_DFF_P_``
     - ``u_snapshot_store.g_bank[13].u_sram.data_q[35]$_DFF_P_``
   * - 10.5 ps
     - FF
     - ``u_snapshot_store.g_bank[15].u_sram.expect_read[17]$_DFF_P_``
     - ``u_snapshot_store.g_bank[15].u_sram.expect_read[29]$_DFF_P_``
   * - 10.9 ps
     - FF
     - ``u_snapshot_store.g_bank[7].u_sram.data_q[34]$_DFF_P_``
     - ``u_snapshot_store.g_bank[7].u_sram.data_q[46]$_DFF_P_``

shift, setup:

.. list-table::
   :header-rows: 1
   :widths: 10 8 41 41

   * - Slack
     - Corner
     - Startpoint
     - Endpoint
   * - 643.6 ps
     - SS
     - ``scan_en``
     - ``u_context_banks.u_beat4_gate.u_icg``
   * - 645.4 ps
     - SS
     - ``scan_en``
     - ``u_context_banks.u_beat2_gate.u_icg``
   * - 645.5 ps
     - SS
     - ``scan_en``
     - ``u_context_banks.u_beat3_gate.u_icg``
   * - 662.9 ps
     - SS
     - ``scan_en``
     - ``u_snapshot_store.g_bank[1].u_sram.u_macro_gate.u_icg``
   * - 674.5 ps
     - SS
     - ``scan_en``
     - ``u_input_stage.u_head_gate.u_icg``

shift, hold:

.. list-table::
   :header-rows: 1
   :widths: 10 8 41 41

   * - Slack
     - Corner
     - Startpoint
     - Endpoint
   * - 8.7 ps
     - FF
     - ``u_snapshot_store.g_bank[15].u_sram.rdata[21]$_DFF_P_``
     - ``u_snapshot_store.g_bank[15].u_sram.rdata[50]$_DFF_P_``
   * - 9.1 ps
     - FF
     - ``u_snapshot_store.g_bank[4].u_sram.sel_q_data[2]$_DFF_P_``
     - ``u_snapshot_store.g_bank[4].u_sram.sel_q_data[3]$_DFF_P_``
   * - 10.3 ps
     - FF
     - ``u_snapshot_store.g_bank[13].u_sram.data_q[51]$_DFF_P_``
     - ``u_snapshot_store.g_bank[13].u_sram.data_q[35]$_DFF_P_``
   * - 10.5 ps
     - FF
     - ``u_snapshot_store.g_bank[15].u_sram.expect_read[17]$_DFF_P_``
     - ``u_snapshot_store.g_bank[15].u_sram.expect_read[29]$_DFF_P_``
   * - 10.9 ps
     - FF
     - ``u_snapshot_store.g_bank[7].u_sram.data_q[34]$_DFF_P_``
     - ``u_snapshot_store.g_bank[7].u_sram.data_q[46]$_DFF_P_``

Mutants
-------

The bench now catches two of r07's four survivors: the response queue's second FIFO with
``nonempty_next`` stuck at 0 (``+test=config``: a refusal held among single drop responses
waits while 16 drops leave) and the record buffer's ``merge`` reset with bit 1 inverted
(``+test=retransmit``: a lost held write leaves an old record that a command refuses). Each was
applied by hand to a copy of the RTL and failed its run, in the simulator and in Verilator,
while the RTL passed every run.

Two cannot be seen at the ports, by these arguments:

- The record buffer's bank compare of entry 6 with ``probe_conn[0]`` stuck at 1 matters only
  while entry 6 is valid, which needs seven writes held at once. A record write needs a first
  beat three cycles earlier, which the almost-full flag and ``bist_active`` then allow. Outside
  BIST a command holds its bank for at most two cycles, and commands come at least eight cycles
  apart, which caps the buffer at four entries; around a BIST start the blind-read limit caps it
  at six. A probe in a scratch copy saw at most six valid entries in every run.
- The drop counter's ``low_full`` with its reset stuck at 0 differs from the RTL only in the
  first cycle of a reset: in the second, ``low_byte`` and ``drop_event`` are 0 and it loads 0.
  The interface requires ``rst_n`` low for at least four ``clk`` cycles, which gives three
  cycles of reset, so the state at the end of reset is the same. With a one-cycle pulse a
  scratch bench read ``DROP_COUNT`` 0x101 against 1. Some pulses of the bench's reset run last
  two or three cycles, shorter than the interface allows; that is a weakness of the bench
  (the bench holds every pulse for four cycles or more since cf7af92).

DRC windows
-----------

Sign-off's ``drc`` judges 128 of the die's 638 windows. On the release layout the whole run
drew its own 128, and ``signoff run --only drc --seed 2`` and ``--seed 3`` (each with its own
folder) drew 128 more each. All three passed: no marker outside the rule classes that stock
blocks break too (109,638 such markers in 14 rules in the whole run's windows, and 106,000 and
104,658 in 16 rules in the two seeds', which lie in 263 and 259 squares of 10 um, 320 together). The SRAMs are black boxes taken as their LEF pins.

Views
-----

``make views`` built every view from the release layout in 239 s, and ``make views-check`` read
each back in 1,336 s, and each of its three bad cases failed::

  views-check: GDS top cell mpatx, 286 cells, 289.440 by 217.080 um
  views-check: abstract outline on M1: (0.000,0.000) (289.440,0.000) (289.440,108.540) (144.720,108.540) (144.720,217.080) (0.000,217.080) um
  views-check: abstract pins: 747 (745 signal, VDD and VSS on M9), the netlist's ports
  views-check: model func slow: 745 pins, linked in views_top, clk 640 ps, m_axis_tvalid budget 288 ps, slack 202.8 ps
  views-check: netlist func slow: m_axis_tvalid slack 109.2 ps, worst setup 10.7 ps, hold 25.4 ps
  views-check: netlist shift slow: m_axis_tvalid slack 1957.2 ps, worst setup 638.6 ps, hold 25.4 ps
