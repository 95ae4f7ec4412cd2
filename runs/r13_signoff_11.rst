r13: sign-off of release 1.0.1 and the release 1.1 ECO from a clean checkout
==============================================================================

``make signoff`` ran in a clean checkout of commit 7f9b5e8, with an empty build folder and 8
threads, from 23:31 to 01:10 (98 minutes). It rebuilt release 1.0.1 from its RTL to GDS, ran the project's
own checks on it, built the release 1.1 ECO on its routed database, ran the own checks on that,
and then both whole sign-offs with ``--record``. Both ended ``SIGNOFF PASS``, and the command exited 0. Paths through an SRAM rest on the
typical-only SRAM views, so the timing, power and drop figures are estimates there.

Bench build time
----------------

The simulator inlined every test task into the bench's one ``initial`` process, which then
compiled as a single C++ coroutine of 9.4 MB in the patched bench. Each test now runs in an
``initial`` process of its own, started by the test's number, and the C++ compiler gets functions
of under 1 MB. Every run prints the same lines as before, on the 1.0.1 bench and on the patched
one (all twelve logs compared, apart from the line of the simulator's ``$finish``).

.. list-table::
   :header-rows: 1

   * - Bench, sign-off's simulator options
     - Before (commit 1fedfd2)
     - After (commit 2ae4ecf)
   * - 1.0.1, C++ build at four jobs
     - 261 s
     - 20 s
   * - 1.1 patched, C++ build at four jobs
     - about 10 minutes (sign-off ``bench`` 642 s in all)
     - 29 s (sign-off ``bench`` 152 s in all, with another sign-off run beside it)

The ECO's ``lock,design,bench,mutants`` therefore joined CI as the step ``ci-eco``.

New bench cases
---------------

``+test=resend_disabled`` gained the cases of design review rows R5-3 and R5-4, written from the
interface by another author than the RTL's:

- a resend whose first beat is accepted from four cycles before ``bist_active`` rises to the
  second cycle of the run, one with ``err_rsp_enable`` at 0, two multi-beat resends whose last
  beat comes in the cycle before the run, and a resend held in the input stage when the run
  starts. Those accepted one cycle before the run or later must be dropped with ``ST_DISABLED``,
  those earlier framed; after the run a second resend and a command show that neither the entry
  nor the record is left, and a new FPDU is framed and resent;
- five rounds of 20 new segments to one bank followed at once by six resends of that bank, with a
  teardown inside the burst or ``tx_enable`` at 0 between, and ``err_rsp_enable`` at 0 and 1.

All twelve runs pass on the patched RTL (8.4 s of simulation together). With ``rtx_disabled``
tied to 0, or with ``fr_rtx`` loaded without the enable term, ``config``, ``retransmit`` and
``resend_disabled`` fail, and each new case fails on its own except where the fault cannot show:
the burst round with both connections enabled, and for the second fault every case with
``err_rsp_enable`` at 0, since only the response shows it.

Hand mutants of the ECO's lines
-------------------------------

Sign-off draws its mutants over the whole RTL, so the ECO's few lines may get none. Each line that
``eco/rtl.patch`` adds or changes was therefore also mutated by hand in a copy of the patched
source, and the patched bench was built and run on each copy with sign-off's simulator options.
Every mutant was caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs that fail
   * - ``in_ctx`` without ``in_rtx`` (no context read for a resend)
     - backpressure, config, pipeline, random (both seeds), resend_disabled, retransmit
   * - ``rtx_disabled`` tied to 0
     - config, resend_disabled, retransmit
   * - ``rtx_miss`` without ``~disabled``
     - config, resend_disabled, retransmit
   * - ``fr_rtx`` loaded with ``op3_rtx`` alone
     - config, resend_disabled, retransmit
   * - ``rsp_valid`` for a disabled resend without ``err_rsp_enable``
     - resend_disabled
   * - ``rsp_code`` condition ``op3_seg`` alone
     - config, resend_disabled, retransmit
   * - ``rsp_status`` condition ``op3_seg`` alone
     - config, resend_disabled, retransmit
   * - ``VERSION`` revision 0x01
     - config
   * - ``disabled`` without ``~tx_enable``
     - config, resend_disabled

Equivalence of the ECO
----------------------

``make eco-equivalence`` proves the ECO's final netlist, scan stitched and with ``scan_en`` held
at 0, equal to the patched RTL, with the ECO's own synthesis stages as hints: equivalent, 15.3 s,
1.3 GB. Its bad case, ``make eco-equivalence-bad``, proves the same netlist against the frozen RTL
and must fail: not equivalent, 92.4 s. Both ran on the working copy's build, whose ECO final DEF
and netlist are byte for byte those of this run; ``make signoff`` and CI run the proof from
commit 03beb12 on, after this run had started.

Reproducibility
---------------

On this machine, which replaced the one of r11 and r12, the final DEF of release 1.0.1 came out
byte for byte as in r11 (sha256 ``e0c7c7fb5bc55649...``). The ECO's final DEF and netlist came out
byte for byte the same in the clean checkout and in the working copy, and the two GDS files
differ only in date fields (1,148 bytes of 161,754,640).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Nothing to judge
   * - Release 1.0.1, ``signoff/mpatx.toml``
     - ``SIGNOFF PASS``, 40.6 minutes
     - 28
     - frozen, antenna, rebuilt, levels, faults, record
   * - Release 1.1, ``signoff/mpatx_eco.toml``
     - ``SIGNOFF PASS``, 41.6 minutes
     - 29 (frozen 6 of 6, goals 3 of 3)
     - antenna, rebuilt, levels, faults, record

``record`` wrote the figures of each level to ``runs/signoff.csv``: those of ``mpatx`` equal the
rows already there, and the 19 of ``mpatx_eco`` are new. The excerpt of the ECO's run::

    PASS  frozen       6 of 6 items passed, 303 s
            note: placement: frozen.except allows 7 changes
    PASS  bench        16 of 16 items passed, 145 s
    PASS  gatesim      24 of 24 items passed, 870 s
    PASS  mutants      2 of 2 items passed, 1752 s
            note: survivor 29 (all): ...mpatx_record_buffer.sv:186: u_snapshot_store.probe_conn[0] stuck at 1 ...
            note: survivor 103 (control): ...mpatx_event_counter.sv:42: rst stuck at 0 ... u_drop_count.low_full
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mpatx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release run
~~~~~~~~~~~

``signoff run signoff/mpatx_eco.toml --release`` on commit 2eb9f0c, which adds the recorded
figures, in the same clean checkout and build (01:12 to 01:56) gave::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mpatx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its 133 figures equal those of the run above but one, the simulator's run time (8.2 s against
10.7 s). Release 1.1 is therefore commit 2eb9f0c.

The two mutant survivors are those of release 1.0.1 (r09's 29 and 104; the draw numbers the
second 103 here), with the proofs of r09 that the ports cannot show them.

Before and after the ECO
------------------------

Sign-off figures of the two levels in this run. Func, mbist and capture have the same worst paths
at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Setup, func, mbist and capture at SS, TT, FF
     - +10.6, +97.6, +144.3 ps
     - +8.5, +97.4, +144.0 ps
   * - Setup, shift at SS, TT, FF
     - +643.6, +1,023.7, +1,240.3 ps
     - +640.8, +1,022.9, +1,239.6 ps
   * - Hold, every mode at SS, TT, FF
     - +34.8, +20.0, +8.7 ps
     - +32.9, +20.0, +8.7 ps
   * - Port-register skew of ``clk`` at SS and FF (32 ps allowed)
     - 21.7, 16.4 ps
     - 21.8, 16.5 ps
   * - Drop, VDD and VSS, workload (2.4% allowed), estimate
     - 1.42% (9.92 mV), 1.63% (11.4 mV)
     - 1.42% (9.94 mV), 1.63% (11.4 mV)
   * - Drop in scan shift, VDD and VSS (3% allowed), own estimate
     - 0.18%, 0.26%
     - 0.18%, 0.26%
   * - Power, workload at TT, estimate
     - 126.8 mW (SRAMs 67.0 mW)
     - 126.9 mW (SRAMs 67.0 mW)
   * - Cells placed, cell area
     - 83,441, 14,781 um2
     - 83,834, 14,811 um2
   * - Cells added, resized, moved, removed; nets rerouted
     -
     - 400, 0, 0, 7; 1,204
   * - Hold-buffer share, SLVT share
     - 1.58%, 8.21%
     - 1.58%, 8.53%
   * - Coverage, lines and branches
     - 99.5%, 96.4%
     - 99.5%, 96.4%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Bench items
     - 15 of 15 (eleven runs)
     - 16 of 16 (twelve runs)

The ECO took 2.1 ps from the worst setup path, which now runs from ``op2_len`` of the context
banks into the retransmit queue's ``lk_phase``, through the resend's new context read; the flow's
own extraction reads +2.6 ps there. Hold did not change at the fast corner, which binds.

Own checks of both levels in the same run: floorplan, scan report and the shift simulation of all
24 chains, the reset X check, the hold-buffer and SLVT shares and the bump feed points on 1.0.1;
the shift simulation (24 passed, no SRAM clock edge or request in shift), the reset X check on
the patched RTL, the shares and the shift-mode drop on the ECO. All passed. The ECO's gate-level
BIST runs gave the run times of r09 (2,829, 5,389, 7,949 and 10,509 cycles to open for one to
four backgrounds), the failing run's fail map 0x04000 and address 0x5B, and 261 cycles after an
abort by ``trst_n``.

Hand-off views of the ECO
-------------------------

``make eco-views`` built the views of release 1.1 from the working copy's build (the same final
DEF and netlist) in ``build/mpatx_eco/views`` and read each back: GDS top cell and size, the
abstract's L outline and 747 pins, both supply nets on 580,104 pins, the twelve timing models
linked in a test top, and the netlist with parasitics and constraints at each corner in a session
of its own (worst setup +4.9 ps at the slow corner and hold +9.4 ps at the fast corner in that
read-back). Each bad case failed.

CI
--

``.ci/run`` in a fresh clone of commit 04b875e, with HOME unset, passed all five steps in 25
minutes 14 seconds on this machine (8 threads), the ECO's ``ci-eco`` step and its build and proof
in ``ci-flow`` among them. The two source sign-offs took about 4 minutes each, mutants 209 s for
1.0.1 and 194 s for the ECO::

    ci: 5 of 5 steps passed
    real    25m13.679s

Not run
-------

- No other DRC seed was run on the ECO's layout.
- The interface's row on a command accepted after ``OP_SETUP``, ``OP_TEARDOWN`` or
  ``OP_DISCARD`` of its connection gives no bound on "later". Read with the specification's
  Command timing section the bound is two cycles after the packet's first beat, when that beat
  is not held in the input stage; for a held beat the documents give none, and the bench has no
  case of it.
- Design review row R5-1 (a resend of a closed connection before its command) still has no bench
  case, since either outcome is allowed.
