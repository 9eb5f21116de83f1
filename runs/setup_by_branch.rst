Setup misses by clock branch (runs F1 and F2)
=============================================

Sign-off's slack check of run F1 misses setup at SS by up to 141.3 ps on 1,398 endpoints. Its
report names the paths but not how much of each miss the clock tree's skew makes. The script
``scripts/clock_branch_slack.tcl`` (``make clock-branches``) reads a routed database with one
extraction at the slow corner and groups the flops by their branch of the clock tree: the output
of their clock gate, or the clock port for the flops that no gate clocks. For each branch it
gives the flops' mean clock arrival and the worst setup and hold slack of the paths that end at
the branch's flops (``in``) and of those that start from them (``out``). With ``IDEAL=1`` the
same table is made with ideal clocks, so that the slack is that of the logic and the wires
alone. It reads the slow corner only: its hold figures are not the fast corner's, and it is an
analysis, not a check. Given a database or extraction that does not exist, it stops with an
error and a non-zero exit (seen with ``CHECK_ODB=/nonexistent.odb``).

Run on F1's ``final.odb`` and ``final.spef`` (the ECO route stage's extraction; sign-off's
``SS.spef`` of F1 differs from it only in its date line) with the script of ``f517b6f``, 29,418
flops in 265 branches, about three minutes and 5 GB each:

.. list-table:: Worst branches, tree clocks (propagated)
   :header-rows: 1

   * - Branch (clock gate)
     - Flops
     - Mean clock (ps)
     - Setup in (ps)
     - Setup out (ps)
     - Flops failing
   * - ``u_bank_picker.control_gate``
     - 393
     - 488.0
     - -141.3
     - -113.4
     - 156
   * - ``u_bank_picker.output_gate``
     - 472
     - 488.5
     - -139.0
     - -111.7
     - 218
   * - ``u_drain.output_gate``
     - 532
     - 461.0
     - -130.3
     - +221.9
     - 532
   * - ``u_routing_unit.stage_gate[0]``
     - 256
     - 472.7
     - -111.7
     - -42.4
     - 106
   * - ``u_bank_picker.entry[3].entry_gate`` (worst of 24 entries)
     - 68
     - 517.2
     - -91.3
     - -61.7
     - 18

.. list-table:: The same branches, ideal clocks
   :header-rows: 1

   * - Branch (clock gate)
     - Setup in (ps)
     - Setup out (ps)
     - Flops failing
   * - ``u_bank_picker.control_gate``
     - -107.4
     - -110.7
     - 127
   * - ``u_bank_picker.output_gate``
     - -63.3
     - -23.1
     - 71
   * - ``u_drain.output_gate``
     - -17.9
     - +172.2
     - 21
   * - ``u_routing_unit.stage_gate[0]``
     - -23.1
     - +11.3
     - 22
   * - ``u_bank_picker.entry[15].entry_gate`` (worst of 24 entries)
     - -110.7
     - +31.5
     - 24
   * - ``u_staging_writer.select_gate``
     - -134.3
     - +190.6
     - 36

In all, 1,455 flops miss setup at their data input with the tree's clocks and 642 with ideal
clocks.

What the tables show
--------------------

* The pick loop misses with any tree. With ideal clocks, paths into the picker's control flops
  (``pending[]`` to ``blocked[]``, -106.8 ps) and into its window entries (``row_free`` to
  ``entry[15].depend[14]``, -110.7 ps) still miss by about 110 ps, and the control branch misses
  in both directions (-107.4 ps in, -110.7 ps out), so no clock offset between the picker's
  branches can close the loop. Both ideal paths carry long wires: on the ``row_free`` path five
  buffers on two nets take 338 of its 1,057 ps, and on the ``blocked[]`` path one buffer of
  fanout 21 takes 116 ps. The
  picker's flops spread over about 300 by 100 um of the 423 by 220 um die (F1's DEF).
* The tree adds about 30 ps to the pick loop (-141.3 against -107.4 ps) and most of the other
  misses. ``u_drain.output_gate`` is clocked about 116 ps before the register that
  ``at_mean_arrival`` names for the ``drain_ready`` budget: its 532 flops miss by up to 130.3 ps
  with the tree and 17.9 ps without. The routing unit's first stage (clocked 93 ps before the
  picker's output registers that feed it) goes from -111.7 to -23.1 ps.
* ``u_staging_writer.select_gate``'s ideal -134.3 ps starts at ``u_reset_core.second_stage``,
  whose clock the tree stage leads by 250 ps on purpose (Clock tree of the full design). With
  the tree's clocks the branch's worst path starts at ``drain_ready`` instead (-54.6 ps), so the
  ideal figure overstates this branch.

What follows for the open setup item: a balanced tree would take most misses outside the picker
to within about 25 ps, but the picker's loop needs a change of its own, in its logic or in its
placement, worth about 110 ps at SS. Neither was tried here; both change the RTL or the flow
before the tree and need a new run from synthesis or placement.

Run F2
------

The same script on F2's ``final.odb`` and ``final.spef`` (the hold round on F1, routed again in
full; Routing of the full design, run F2), run beside F2's sign-off checks:

.. list-table::
   :header-rows: 1

   * - Branch (clock gate)
     - Mean clock (ps)
     - Setup in, tree (ps)
     - Setup out, tree (ps)
     - Setup in, ideal (ps)
     - Setup out, ideal (ps)
   * - ``u_bank_picker.output_gate``
     - 489.5
     - -195.8
     - -99.5
     - -77.8
     - -9.0
   * - ``u_bank_picker.control_gate``
     - 526.9
     - -181.9
     - -195.8
     - -122.9
     - -122.9
   * - ``u_bank_picker.entry[14].entry_gate``
     - 525.5
     - -145.6
     - -39.7
     - -108.9
     - +58.4
   * - ``u_drain.output_gate``
     - 461.9
     - -121.5
     - +241.1
     - -1.6
     - +184.1

With the tree's clocks 1,499 flops miss setup at their data input (F1: 1,455), and with ideal
clocks 604 (F1: 642). The loop's own miss grew from about 110 to 123 ps with the new route, and
the control branch's mean clock moved from 488.0 to 526.9 ps, since the full route also routed
the clock nets again; the tree's part of the worst miss grew from about 34 to 73 ps.

Run V1
------

On V1's ``signoff.odb`` (F2's route after the threshold voltage stage) with F2's
``final.spef``, since no wire moved:

.. list-table::
   :header-rows: 1

   * - Branch
     - Mean clock (ps)
     - Setup in, tree (ps)
     - Setup out, tree (ps)
     - Setup in, ideal (ps)
     - Setup out, ideal (ps)
   * - ``u_bank_picker.output_gate``
     - 489.5
     - -152.1
     - +2.9
     - -72.0
     - +61.4
   * - ``u_bank_picker.control_gate``
     - 526.9
     - -146.9
     - -152.1
     - -86.7
     - -86.7
   * - ``u_drain.output_gate``
     - 461.9
     - -122.0
     - +241.1
     - -2.2
     - +184.1

With the tree's clocks 834 flops miss setup at their data input (F2: 1,499), and with ideal
clocks 192 (F2: 604). The swaps took about 36 ps off the loop's own miss (122.9 to 86.7 ps); the
clock means are F2's, since no cell of the tree changed. The drain's output branch still loses
about 120 ps to its early clock against the ``drain_ready`` budget.
