Sign-off checks of run R12
==========================

Run R12 is the C10 clock tree routed through the detailed router's first three iterations
(routing record, run R12), with the flow of commit ``35f440c`` and the frozen RTL of
``ae7cc16``. Two partial sign-off runs judged its final database, side by side, and both ended
``SIGNOFF PARTIAL``:

- ``signoff run signoff/kadina.toml --only slack,electrical`` (six jobs, 33 minutes);
- ``signoff run signoff/kadina.toml --only routing`` (eight jobs, 36 minutes).

The clocks, power, drc, lvs and the other checks were not run on R12.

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
