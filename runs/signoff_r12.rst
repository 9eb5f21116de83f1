Sign-off checks of run R12
==========================

Run R12 is the C10 clock tree routed through the detailed router's first three iterations
(routing record, run R12), with the flow of commit ``35f440c`` and the frozen RTL of
``ae7cc16``. Two partial sign-off runs judged its final database, side by side, and both ended
``SIGNOFF PARTIAL``:

- ``signoff run signoff/kadina.toml --only slack,electrical`` (six jobs, 33 minutes);
- ``signoff run signoff/kadina.toml --only routing`` (eight jobs, 36 minutes).

A third partial run, ``signoff run signoff/kadina.toml --only clocks`` (one job, 1 hour 43
minutes), judged the same database later, the first clocks check since the reset synchronizer's
second stage was listed as a register clocked apart. It also ended ``SIGNOFF PARTIAL``. The
power, drc, lvs and the other checks were not run on R12.

Routing
-------

No open among 186,126 signal nets, no wire outside the die, nothing above M7. The check counted
11,418 rule markers in 29 rules and 1,051 shorts in its own trace (W6, after one iteration:
64,060 markers and 10,190 shorts):

::

    Lef58EolKeepOut        M2 4,749   M3 576   M4 835   M5 54   M6 3
    Lef58SpacingEndOfLine  M2 1,133   M3 163   M4 192   M5 9    M6 1
    Metal_Spacing          M1 270     M2 228   M3 1,496 M4 169  M5 5   M6 1
    Short                  M2 622     M3 276   M4 204   M5 11
    Lef58CutSpacingTable   V3 264     V4 115   V5 25    V6 3
    Cut_Short              V2 6       V3 4     V4 2
    Corner_Spacing         M2 1       M3 1

Slack
-----

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - -229.9 on 1,225 endpoints
     - -123.4 on 1,086 endpoints
   * - func TT
     - +13.4
     - -119.1 on 2,053 endpoints
   * - func FF
     - +56.6
     - -114.6 on 3,268 endpoints
   * - shift SS, TT, FF
     - +152.9, +395.8, +528.7
     - as in func

The worst setup path is the pick loop, ``u_bank_picker.pending[22]`` to ``in_valid[14]``, whose
launch clock arrives late on a long branch net of the picker's gated clock (routing record, run
R12). Setup at TT now passes (R10: -19.5 ps). The worst hold paths are the scan inputs of
``u_index_expander.stage1_warp[]`` from ``u_staging_writer.chain_tag[]``, which the tree stage's
hold repair left. Against R10 (tree B8), setup at SS is 56 ps worse and the count of hold misses
at SS about the same.

Electrical
----------

259 pins over the 320 ps slew limit at SS (worst 487 ps at ``place26289/A``), 128 at TT, 143 at
FF; four outputs over their capacitance limit (25.5 fF against 23.0 fF); and seven ports meet
logic with no buffer between them (``idx_ready``, ``idx_valid``, ``rec0_ready``,
``rec1_ready``, ``reg_ack``, ``rst_core_n`` and ``rst_reg_n``, from the timing session's port
table). The last item failed in R10 too, where the R10 record left it out. The flow has no port
buffering step: the other ports gained a buffer from slew and timing repair, and these seven
drive or are driven by an AND2, a NOR2, an inverter or the reset synchronizers' pins directly
(C10's database read for five of them).

Clocks
------

13 of 16 items pass. The clock slew at TT passes (worst 49.9 ps at
``u_bank_picker.entry[20].depend[2]``, none of 29,418 pins over 60 ps), as does the port skew of
``clk_reg`` (11.6 ps at SS against 250 ps). The port skew of ``clk_core`` fails at every corner,
now by a few picoseconds and on a few registers (R10: 215.9 ps at SS on 133 registers):

.. list-table::
   :header-rows: 1

   * - Corner
     - Port skew of ``clk_core`` (limit 50 ps)
     - Registers over
     - Worst register
   * - SS
     - 61.2 ps
     - 8 of 1,276
     - ``u_record_ingest.lane1_valid`` (527.1 ps against a mean of 465.8 ps)
   * - TT
     - 54.0 ps
     - 2 of 1,276
     - ``u_bank_picker.owned[3]``
   * - FF
     - 52.8 ps
     - 2 of 1,276
     - ``u_bank_picker.owned[3]``

The check notes that one listed register is not held to the mean arrival: the reset
synchronizer's second stage, which the sign-off configuration lists as clocked apart, no longer
leads the list.
