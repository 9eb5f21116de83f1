Sign-off checks of run V1
=========================

Run V1 is F2's routed database with threshold voltage swaps only (Routing of the full design,
run V1): 4,757 cells to SLVT on the failing setup paths at SS, 23 drivers of slew misses to
SLVT, 21 of the swapped cells back to LVT where hold got worse, no wire moved. The stage is
``flow/eco_vt.tcl`` of ``059ae72``, the RTL the frozen ``ae7cc16``. Its GDS was written from
``signoff.def`` by ``scripts/write_gds.py``. As for F1 and F2, two partial sign-off runs judged it
side by side: ``signoff run signoff/kadina.toml --only slack,electrical,routing,lvs,drc`` (eleven
jobs) and ``--only clocks`` (two jobs), in a work tree of ``059ae72``, whose pending list is
F2's. Sign-off's power, IR drop and other checks were not run on V1.

The first run ended ``SIGNOFF PARTIAL`` (not signed off) after 60 minutes: routing, drc and lvs
passed, slack and electrical are open.

Layout
------

::

    PASS  routing      5 of 5 items passed, 3614 s
    PASS  drc          3 of 3 items passed, 1002 s
            note: the deck ran on 198 of the die's 989 windows; --seed draws others
            note: 130901 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 1633 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Routing reads F2's figures exactly (1,981,758 um of wire, 2,331,066 vias, none of 191,274 signal
nets open, no marker, no short), as the stage's own check had found: the swaps moved no wire.
DRC found no missing shape and no cell that differs between the GDS and the database, and the
deck's 258 rules passed on the default sample of 198 of 989 windows; the other windows were not
run. LVS found no short or open among 191,276 nets and every port label in place.

Timing
------

::

    OPEN  slack        32 of 39 items passed, 2452 s
            fail setup/func/SS: -0.15213 ns, u_bank_picker.pending[22]$_SDFF_PP0_/QN to u_bank_picker.out_valid[14]$_SDFF_PP0_/D; 627 of 61245 endpoints miss, by 27.84 ns in all
            fail hold/func/SS: -0.019903 ns, u_bank_picker.entry[16].size[1]$_DFF_P_/QN to u_bank_picker.entry[18].size[1]$_DFF_P_/SI; 8 of 61245 endpoints miss, by 0.05146 ns in all
            fail hold/func/TT: -0.02585 ns, u_bank_picker.entry[9].depend[15]$_DFF_P_/QN to u_bank_picker.blocked[5]$_SDFF_PP0_/SI; 66 of 61245 endpoints miss, by 0.4783 ns in all
            fail hold/func/FF: -0.040447 ns, (the same path); 372 of 61245 endpoints miss, by 2.568 ns in all
            fail hold/shift/SS, TT, FF: the same figures as in the func mode

Against F2, setup at SS gained 43.7 ps (-195.8 to -152.1 ps), and the failing endpoints fell from
1,426 to 627 and their total from 73.38 to 27.84 ns; the stage's own extraction had given the
same worst slack. The worst path starts again at ``u_bank_picker.pending[22]`` and now ends at
``out_valid[14]`` and ``blocked[]``. Setup passed at TT (+11.7 ps, ``drain_ready`` to
``u_drain.drain_data[110]``) and FF (+55.3 ps), and in the shift mode at all three corners.
Hold is F2's at SS and FF and lost one endpoint at TT (65 to 66) and three at FF (369 to 372),
with the same worst figures: swaps cannot add delay, and a hold buffer moves wires.

Electrical
----------

::

    OPEN  electrical   1 of 13 items passed, 2450 s
            fail slew/func/SS: 18 pins over; worst u_benes.data_stage[1].data[38]$_DFF_P_/D 0.3374 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _180707_/Y 26.24 fF (at most 23.04)
            fail slew/func/TT: 12 pins over; worst _150920_/A1 0.3291 ns
            fail capacitance/func/TT: 1 pins over; worst _180707_/Y 26.29 fF
            fail slew/func/FF: 18 pins over; worst _150920_/A1 0.3364 ns
            fail capacitance/func/FF: 1 pins over; worst _180707_/Y 26.35 fF
            (the shift mode gives the same figures)
            pass port_buffers: 0 ports meet logic with no buffer or pad between

The slew misses at SS fell from 90 to 18 pins and the worst from 354 to 337 ps; TT went from 14
to 12 pins and FF stayed at 18. The drivers left are SLVT already (Routing of the full design,
run V1).

Clocks
------

The second run (``--only clocks``, 79 minutes) ended ``SIGNOFF PARTIAL`` with clocks open:

::

    OPEN  clocks       13 of 16 items passed, 4740 s
            fail port_skew/func/SS/clk_core: 0.084773 ns (at most 0.05), u_bank_picker.owned[3]$_DFF_P_/CLK at 0.5518, mean 0.467; 5 of 1276 port registers over
            fail port_skew/func/TT/clk_core: 0.080976 ns (at most 0.05), u_bank_picker.owned[3]$_DFF_P_/CLK at 0.4317, mean 0.3508; 2 of 1276 port registers over
            fail port_skew/func/FF/clk_core: 0.078729 ns (at most 0.05), u_bank_picker.owned[3]$_DFF_P_/CLK at 0.3633, mean 0.2846; 2 of 1276 port registers over

Passed: the tree in both modes (29,430 clock pins), clock slew at TT (worst 40.8 ps, none of
29,418 pins over 60 ps), the port skew of ``clk_reg`` (11.6 ps at SS against 250 ps) and every
port skew of the shift mode. The figures are F2's within 0.04 ps, since no cell of the tree was
swapped. A first start of this run, beside a CI run and the power check, ended after 73 minutes
when the disk filled (``OSError: [Errno 28]`` while writing its report) and was run again alone
once old run folders had been removed; the first CI run of ``8e5d47c`` failed the same way.

Own checks
----------

Run on V1's ``signoff.odb`` and ``signoff.v`` beside the sign-off runs:

- ``make check-scan``: ``SCAN PASS 16 chains, 29412 flops, lengths 83 to 1956, 3932 bits
  checked in 2084 cycles``.
- ``make check-slvt``: ``SLVT PASS 7.05% of 191215 cells (limit 28%)`` (F2: 4.57%).
- ``make check-power`` with sign-off's parasitics of V1: ``POWER PASS at TT: idle 5.57 mW,
  sustained 45.84 mW, ratio 12.2% (cap 15%)``; beside it, ``at SS, not judged: idle 8.21 mW,
  sustained 40.74 mW, ratio 20.2% (over the cap)``. Leakage at TT rose from 0.435 to 0.503 mW
  with the swaps; the largest idle shares are again the picker's entry clocks (1.283 mW) and the
  tree's balancing delay buffers on ``clk_core`` (1.089 mW).
- ``make clock-branches`` on ``signoff.odb`` and F2's ``final.spef`` (the same wires): with the
  tree's clocks the worst branches are ``u_bank_picker.output_gate`` (-152.1 ps in) and
  ``control_gate`` (-146.9 ps in, -152.1 ps out), then ``u_drain.output_gate`` (-122.0 ps in,
  530 failing flops); with ideal clocks the picker's control branch misses by 86.7 ps in and out
  (F2: 122.9 ps) and the drain's output branch by 2.2 ps. The ideal table's worst branch,
  ``u_staging_writer.select_gate`` (-109.5 ps), starts at the reset synchronizer's second stage,
  which the tree clocks 250 ps early on purpose, as in F1 and F2.
- ``make check-clock`` was not run again, since it estimates wires from placement and the swaps
  added no cell to the tree.
