Idle power: where it goes
=========================

The idle cap (standard-cell power with the clocks running and the ports quiet at most 15% of the
power of the sustained workload) failed on R10 at 19.3%: 7.63 mW idle against 39.50 mW
sustained. ``make check-power`` now splits the idle figure: it asks OpenSTA for each cell's
power on the idle activity (``report_power -instances``) and sums it by clock root for the
tree's buffers, by unit for the other cells, and separately for the tree's balancing delay
buffers and the tree stage's leaf and macro clock buffers. It fails when that report holds no
cell row.

Breakdown of R10
----------------

The per-cell report (the ``report_power -instances`` command that the check now issues) was
made in OpenROAD with one thread from R10's routed database, the slow-corner parasitics of R10's
sign-off checks and the idle activity that the R10 check had simulated (the same three inputs as
the 19.3% figure), and grouped by the check's breakdown code. The whole check then ran again on
the same three inputs (``scripts/check_power.py`` with ``--idle-vcd`` and ``--sustained-vcd``,
so without a new simulation) and printed the same 19.3% and the same shares, in 221 s of power
analysis:

.. list-table::
   :header-rows: 1

   * - Share of idle standard-cell power
     - mW
   * - leakage of all cells
     - 3.446
   * - clock tree of the picker's entry clocks (``u_bank_picker.entry[*].entry_clk``)
     - 1.024
   * - balancing delay buffers on ``clk_core`` (119 cells)
     - 0.906
   * - clock tree of ``clk_core`` above the gates and the macros
     - 0.637
   * - cells of ``u_bank_picker`` (registers of the open row's entries)
     - 0.588
   * - clock tree of ``clk_core_regs`` (registers without a gate)
     - 0.276
   * - leaf buffers of the tree stage
     - 0.259
   * - macro clock buffers
     - 0.160
   * - other cells
     - 0.290
   * - total
     - 7.632 (dynamic 4.187, leakage 3.446)

The 15% cap on 39.50 mW is 5.93 mW, so idle has to lose 1.70 mW. Leakage (3.45 mW) is 58% of
that budget on its own.

- The picker keeps the entry gates of one window row open while idle. Each entry's gate opens
  on ``row_open`` of its row, a registered superset of the write (the picker's comment says
  why: ``record_valid`` arrives late). The tail row stays open whenever the window has a free
  row, which in idle is always, so the eight entries of row 0 and their clock tree toggle every
  cycle: 1.61 mW with their registers, 21% of the idle figure. An enable that is still a
  registered superset of the write but closes when no record can arrive within a cycle would
  remove most of it. That is an RTL change to the picker and needs the whole flow again; it is
  not made.
- The tree builder balances the gated branches against the free ones with delay buffers on the
  root, ahead of the gates, where they toggle in every cycle: 0.91 mW. Delay on the gated side
  of each gate would toggle only when the gate is open. Not tried.
- Leakage: the netlist is mapped to LVT cells first, with SLVT only on the few paths that need it
  (3.10% of cells). Regular-threshold cells off the critical paths would cut leakage, but the
  synthesis rule is LVT first; not tried.

The run and the figures come from the idle activity of the R10 check (``make check-power
CHECK_SPEF=build/signoff_r10/parasitics/SS.spef``); no later database was broken down when this
record was written.

The corner
----------

The check read the flow's slow-corner views (SS, 0.63 V, 100 C) for both workloads, because it
loaded the cell libraries that the flow loads. Sign-off measures power at the typical corner
(TT): its power check reports the peak workload there, and the full-load power report comes
from that check. In the kit's views leakage at SS is about nine times that at TT (a NAND2xp5 in
LVT: 4,134 pW against 467 pW, its default leakage), so at SS leakage is 45% of the
idle figure and the ratio says more about the temperature than about the clock gating. The
check now reads each workload at both corners, judges the cap at TT and prints the SS ratio
beside it.

The TT views were read by hand with ``scripts/check_power.tcl`` (``CORNER=TT``, one workload
at a time, one thread) on the same R10 inputs as the figures above:

.. list-table::
   :header-rows: 1

   * - Workload at TT
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Standard cells (mW)
     - Leakage in it (mW)
   * - idle
     - 0.924
     - 0.261
     - 4.358
     - 5.543
     - 0.394
   * - sustained
     - 14.505
     - 17.201
     - 13.349
     - 45.055
     - 0.346

Idle is 12.3% of sustained at TT, within the 15% cap; at SS the same inputs give 19.3%, over it.
The SS figure stays a listed weakness: a hot part idles at about a fifth of its sustained
power. The fixes above (the picker's entry gates, delay on the gated side of the gates, and
regular-threshold cells off the critical paths) would lower both.

On run F1 the whole check (new simulations of both workloads on F1's netlist, sign-off's
parasitics of F1) printed 12.1% at TT (5.51 mW idle, 45.72 mW sustained), which passes, and
19.4% at SS (7.81 mW against 40.24 mW) beside it (Sign-off checks of run F1, Own checks).
