r14: release 1.2, spare cells and decap cells on the routed database of release 1.1
====================================================================================

Release 1.2 adds a spare-cell fabric and the kit's decap cells to the final database of release
1.1 (``make spare-final``, stages in ``build/mpatx_spare``). The stages ran on this machine with 8
threads, and ``signoff run signoff/mpatx_spare.toml --record`` then judged the result. Paths
through an SRAM rest on the typical-only SRAM views, so the timing, power and drop figures are
estimates there.

The stages
----------

The plan (``scripts/spare_plan.py``, 20 s) reads the release 1.1 DEF, puts 88 cluster sites on a
diagonal lattice of 15 um and places each cluster's 17 cells in the nearest free sites. The spare
stage (``flow/spare.tcl``, 15 s) takes out the filler, locks every start cell, places the spare and
tie cells, connects the 279 tie nets and routes them. The decap plan (``scripts/decap_plan.py``,
30 s) tiles the gaps left, and the decap stage (``flow/decap.tcl``, 3 s) places the cells and runs
the router's rule check, which found nothing to take out. The fill stage and the GDS stream are
those of the other releases.

The first tries of the spare stage failed twice, as its counts and the router's report showed.
Unlocked, the start cells were legalized by the edit session once the filler was out, and 3,670 of
them moved (``cells_moved 3670``). Locked after the session opened, they had already moved, and
the router left 31 markers where their wires met the new cells' pins on M1. The stage now takes
the filler out, locks every start cell and only then opens the session, and nothing moves. The
filler is taken out first because the removal leaves locked filler in place.

First plan and the rule that replaced it
-----------------------------------------

The first plan added clusters while a register lay more than 21 um from a cluster's centre: 94
clusters, 20.9 um worst. Its layout (commit 12dab01) ended **SIGNOFF PASS** with 29 checks. The
spare-fabric check then measured 25.1 um from one register to the furthest cell of its nearest
cluster, and it had counted the falling-edge scan flop (``SDFLx1``) as no register. The plan now
adds a cluster, its cells as near the register as the free sites allow, while any register lies
more than 24 um from every cell of every cluster, and registers are all ``SDF*``, ``DFF*`` and
``DLL*`` cells. That gave 93 clusters, one fewer, and the layout below.

Spare fabric
------------

From ``make spare-check`` (its report in ``build/mpatx_spare/spare_check/spare_check.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
   * - Clusters (lattice, added)
     - 93 (88, 5)
   * - Spare cells, tie cells
     - 1,302, 279
   * - Spare area
     - 192.5 um2, 1.300% of release 1.1's 14,810.8 um2
   * - Registers, worst distance to a cluster's centre
     - 24,109, 21.6 um (limit 25)
   * - Worst distance to every cell of one cluster
     - 23.7 um (limit 25)
   * - Widest cluster spread
     - 9.7 um (cluster c092, in the SRAM channel at x = 62 to 74 um)
   * - Spare inputs on a tie of their own cluster
     - 2,883 of 2,883
   * - Spare outputs open
     - 1,302 of 1,302

Three bad copies of the DEF each fail on their own item: with cluster c047 taken out ("92 clusters
in the DEF, the plan lists 93", and the distance limit), with ``spare_c005_inv1_0/A`` taken off its
tie, and with ``spare_c010_sdfh_0/CLK`` moved onto a clock net. The picture
``runs/r14_spare_clusters.png`` (``make spare-picture``) shows the clusters in red over the
registers in blue and the macros in grey.

.. image:: r14_spare_clusters.png
   :width: 600

Decap cells
-----------

The decap plan tiles each gap from its west end with the largest of ``DECAPx10``, ``x6``, ``x4``,
``x2`` and ``x1`` whose M1 clears the routed M1 (the V1 landings on the cells' pins) by 36 nm, in
the flavour of the cell west of the gap. No site was refused for the routed M1, since every V1
landing lies inside a cell. The remainder is every gap of fewer than four sites, the width of
``DECAPx1``, and the last one to three sites of longer gaps, and it holds filler. The arms part at
x = 144.72 um, the western arm holding the macros.

.. list-table::
   :header-rows: 1

   * - Arm
     - Free sites
     - Decap cells
     - Decap sites
     - Share
     - Decap area
     - Filler sites (gaps under four sites)
   * - western
     - 493,025
     - 29,968
     - 465,674
     - 94.5%
     - 6,789.5 um2
     - 27,351
   * - southern
     - 618,753
     - 35,672
     - 593,398
     - 95.9%
     - 8,651.7 um2
     - 25,355

Of the decap sites, 490,768 lie within 2 um of a clock buffer or clock gate and 111,890 more in the
box of the shifter's registers. The kit gives the decap cells no Liberty view, so their
capacitance and leakage are in none of the figures below.

Before and after
----------------

Release 1.1 from its release run on commit 2eb9f0c, release 1.2 from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Placed cells (no fill, decap or tap)
     - 83,834
     - 85,415 (1,581 spare and tie cells added)
   * - Cell area
     - 14,810.8 um2
     - 15,003.4 um2
   * - Decap cells
     - none
     - 65,640, 15,441.2 um2
   * - Setup, func, mbist and capture, at SS / TT / FF
     - +8.5 / +97.4 / +144.0 ps
     - +8.5 / +97.4 / +143.5 ps
   * - Setup, shift, at SS / TT / FF
     - +640.8 / +1,022.9 / +1,239.6 ps
     - +641.9 / +1,023.0 / +1,239.1 ps
   * - Hold, every mode, at SS / TT / FF
     - +32.9 / +20.0 / +8.7 ps
     - +34.0 / +20.0 / +8.7 ps
   * - Port-register skew of ``clk``, func, at SS / FF
     - 21.8 / 16.5 ps
     - 22.1 / 16.6 ps
   * - Drop, VDD / VSS (estimate)
     - 1.42% / 1.63%
     - 1.42% / 1.63%
   * - Power (estimate), of which leakage
     - 126.90 mW, 2.709 mW
     - 126.90 mW, 2.709 mW
   * - Signal wire, vias
     - 862,714 um, 930,680
     - 864,220 um, 937,439
   * - Cells moved, resized, removed
     - 0, 0, 7 (from release 1.0.1)
     - 0, 0, 0
   * - Nets of the start rerouted
     - 1,204
     - 644, and 279 new tie nets

The 644 nets are those that the router moved to reach the tie cells' outputs and the spare inputs
on M1; the setup and hold changes of up to 1.1 ps come from them.

Sign-off
--------

``signoff run signoff/mpatx_spare.toml -j 8 --record`` on the layout of commit 8ec1499 ended
**SIGNOFF PASS** with 29 checks passed. Antenna, rebuilt, levels, faults and record had nothing to
judge (record because the run wrote the figures to ``runs/signoff.csv``).

::

    PASS  structure    7 of 7 items passed, 95 s
    PASS  frozen       8 of 8 items passed, 317 s
            note: clock_tree: frozen.except allows 279 changes
            note: logic: frozen.except allows 186 changes
    PASS  slack        84 of 84 items passed, 699 s
    PASS  routing      5 of 5 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 1878 s
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
            note: 110464 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 1581, with no bound
            note: nets_rerouted = 644, with no bound
    SIGNOFF PASS mpatx_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` kept ports, pins, pin order, outline, placement, clock tree and logic, each with 0
changes beyond ``spare_*``. The 279 clock-tree changes it allowed are the clock pins of the 186
spare flops and 93 spare clock gates, on tie nets, and the 186 logic changes are the spare flops.
``structure`` raised no item for the spare cells, so no ``[[allow]]`` names them. ``equiv`` proved
24,113 of 24,113 next states against the patched RTL's synthesized netlist, ``lvs`` found no open
or short on 86,423 nets, and ``bench``, ``coverage`` (99.5% lines, 96.4% branches) and
``mutants`` (29 of 30 and 19 of 20, the survivors of r13) are those of release 1.1's RTL.

Release run and CI
------------------

``signoff run signoff/mpatx_spare.toml --release -j 8`` on commit defceec, which records this run,
ended **SIGNOFF PASS** with 30 checks passed, ``record`` 21 of 21 among them. Of its 133 figures
only the simulator's run time differs from the recorded run's.

``.ci/run`` in a fresh clone of commit 4d4b34f, with HOME unset, passed 6 of 6 steps in 30 min
28 s, the new ``ci-spare`` among them, while the release run shared the machine for its last
17 minutes. Its build from an empty folder gave the same final DEF of release 1.2, byte for byte,
as the one signed off here (and the same one of release 1.1). The commits after 4d4b34f change
only documents and records.

``make signoff`` in a clean checkout of commit defceec, with an empty build folder, HOME unset and
8 threads, ran from 08:10 to 08:55 (45 minutes) and exited 0. It rebuilt release 1.0.1 from its
RTL, the release 1.1 ECO and the release 1.2 stages, ran ``make spare-signoff-own`` (all passed)
and the equivalence proof (exit 0), and ended **SIGNOFF PASS** with 29 checks passed. Its final
DEFs of releases 1.0.1 and 1.2 equal those signed off here, byte for byte, and of its 133 figures
only the simulator's run time differs.

Clock tree of release 1.1
-------------------------

The release 1.1 change had kept no ``clock_tree`` in its ``[frozen]`` table. A copy of
``signoff/mpatx_eco.toml`` with ``clock_tree`` added to ``keep``, run with ``--only frozen``
against the release 1.0.1 DEF, passed 7 of 7 items with ``clock_tree: 0 changes``: the clock tree
of release 1.1 is that of release 1.0.1, cells, places and sinks.

Other checks
------------

- ``make spare-signoff-own`` passed: the shift simulation of all 24 chains of the final netlist,
  the scan report with its 186 spare flops on no chain, the reset X check of the patched RTL
  (408 cycles), hold buffers at 1.56% of the cell area (3,886 buffers, none added), SLVT cells at
  8.37% of 85,415, the shift-mode drop at 14.0 mW (VDD 0.18%, VSS 0.26%), and ``make
  spare-check``.
- ``make spare-equivalence`` proved the final netlist equal to the patched RTL: ``Verdict:
  EQUIVALENT (exit 0)`` in 18.0 s. ``make spare-equivalence-bad``, the same netlist against the
  release 1.0.1 RTL, ended ``NOT-EQUIVALENT (exit 1)`` in 107 s, as it must.
- ``make spare-views`` built the hand-off views of the final layout and read each back, and each
  of its three bad cases failed.
- ``drc`` alone with seeds 2 and 3 (``signoff run signoff/mpatx_spare.toml --only drc --seed N``)
  judged 128 other windows each of the die's 638 and passed (3 of 3 items), with 106,841 and
  105,793 markers in 16 rules that stock blocks break too left unjudged.

Not run
-------

- No metal-only change was tried on the fabric, so the way to use a spare flop (its clock on a
  leaf of the tree, then timing again) rests on the integration notes alone.
- The decap cells' capacitance and leakage are in no figure, since the kit has no Liberty view of
  them.
- The spare-fabric check does not judge the level each input is tied to, and takes the scan
  chains from placement; the spare flops' SI, SE and CLK pins on tie nets keep them off every
  chain.
