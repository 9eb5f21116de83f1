Sign-off checks of run F2
=========================

Run F2 is a hold-only ECO round on F1's route (``ECO_SETUP=0``, no hold margin: 136 buffers on
166 nets for slew and capacitance, 529 hold buffers), routed again in full by the ECO route stage
of ``71c97b1`` (Routing of the full design, run F2), with the frozen RTL of ``ae7cc16``. Its GDS
was written by ``scripts/write_gds.py``. As for F1, two partial sign-off runs judged it side by
side: ``signoff run signoff/kadina.toml --only slack,electrical,routing,lvs,drc`` (eleven jobs)
and ``--only clocks`` (two jobs), in a work tree of ``8c45b33``, whose pending list is F1's.
Sign-off's power, IR drop and other checks were not run on F2.

The first run ended ``SIGNOFF PARTIAL`` (not signed off) after 62 minutes: routing, drc and lvs
passed, slack and electrical are open.

Layout
------

::

    PASS  routing      5 of 5 items passed, 3703 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 1100 s
            note: the deck ran on 198 of the die's 989 windows; --seed draws others
            note: 130901 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 918 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Routing: no wire outside the die, none of 191,274 signal nets open, no rule marker, no short,
nothing above M7; 1,981,758 um of wire and 2,331,066 vias. DRC: no wire, via, pin or cell of
the database missing from the GDS, and the deck's 258 rules passed on its default sample of 198
of the die's 989 windows; the other windows were not run. LVS: wells, device layers, the labels
of all 1,307 ports, no short and no open among 191,276 nets. Both checks read the macros as
black boxes with their LEF pins.

Timing
------

::

    OPEN  slack        32 of 39 items passed, 2538 s
            fail setup/func/SS: -0.19581 ns, u_bank_picker.pending[22]$_SDFF_PP0_/QN to u_bank_picker.in_dest[38]$_DFF_P_/D; 1426 of 61245 endpoints miss, by 73.38 ns in all
            fail hold/func/SS: -0.019903 ns, u_bank_picker.entry[16].size[1]$_DFF_P_/QN to u_bank_picker.entry[18].size[1]$_DFF_P_/SI; 8 of 61245 endpoints miss, by 0.05146 ns in all
            fail hold/func/TT: -0.02585 ns, u_bank_picker.entry[9].depend[15]$_DFF_P_/QN to u_bank_picker.blocked[5]$_SDFF_PP0_/SI; 65 of 61245 endpoints miss, by 0.4568 ns in all
            fail hold/func/FF: -0.040447 ns, (the same path); 369 of 61245 endpoints miss, by 2.54 ns in all
            fail hold/shift/SS, TT, FF: the same figures as in the func mode

Passed: setup at TT (+12.2 ps, ``drain_ready`` to ``u_drain.drain_data[110]``; F1 missed it by
3.2 ps) and FF (+55.8 ps), setup in the shift mode at all three corners (+151.3 ps at SS),
recovery (+916.8 ps at SS), the output paths (setup +42.5 ps at SS to ``scan_out[14]``, hold
+28.8 ps at FF), pulse width and minimum period at all corners. The paths through the macros are
estimates, since their timing views are typical only.

Against F1, the hold round took the hold misses from 41, 193 and 620 endpoints (SS, TT, FF) to
8, 65 and 369, and the worst from -60.2, -54.3 and -51.6 ps to -19.9, -25.9 and -40.4 ps; every
miss is still on a scan input (SI). Its estimate before routing had met hold at every corner:
the new route changed the wires it had judged, as in F1. Setup at SS, which the round left
alone, lost 54.5 ps (-141.3 to -195.8 ps; 1,398 to 1,426 endpoints), all in the pick loop, from
the new route of the picker's nets and clock nets (Setup misses by clock branch; Routing of the
full design, run F2).

Electrical
----------

::

    OPEN  electrical   1 of 13 items passed, 2535 s
            fail slew/func/SS: 90 pins over; worst u_benes.data_stage[3].data[499]$_DFF_P_/D 0.3535 ns (at most 0.32), place22491/A 0.3509 ns
            fail capacitance/func/SS: 1 pins over; worst _180707_/Y 26.24 fF (at most 23.04)
            fail slew/func/TT: 14 pins over; worst _150920_/A1 0.3316 ns
            fail capacitance/func/TT: 1 pins over; worst _180707_/Y 26.29 fF
            fail slew/func/FF: 18 pins over; worst _150920_/A1 0.3375 ns
            fail capacitance/func/FF: 1 pins over; worst _180707_/Y 26.35 fF
            (the shift mode gives the same figures)
            pass port_buffers: 0 ports meet logic with no buffer or pad between

The round's repair of slew and capacitance took the slew misses from 346, 80 and 81 pins (F1) to
90, 14 and 18, and the worst from 586 to 354 ps at SS. One output is still over its capacitance
limit at every corner, a different one from F1's.

Clocks
------

The second run (``--only clocks``, 84 minutes) ended ``SIGNOFF PARTIAL`` with clocks open:

::

    OPEN  clocks       13 of 16 items passed, 5013 s
            fail port_skew/func/SS/clk_core: 0.084738 ns (at most 0.05), u_bank_picker.owned[3]$_DFF_P_/CLK at 0.5518, mean 0.467; 5 of 1276 port registers over
            fail port_skew/func/TT/clk_core: 0.080944 ns (at most 0.05), u_bank_picker.owned[3]$_DFF_P_/CLK at 0.4317, mean 0.3508; 2 of 1276 port registers over
            fail port_skew/func/FF/clk_core: 0.078702 ns (at most 0.05), u_bank_picker.owned[3]$_DFF_P_/CLK at 0.3633, mean 0.2846; 2 of 1276 port registers over

Passed: the tree in both modes (29,430 clock pins), clock slew at TT (worst 40.8 ps at
``u_bank_picker.entry[18].size[1]``, none of 29,418 pins over 60 ps), the port skew of
``clk_reg`` (11.6 ps at SS against 250 ps) and every port skew of the shift mode (at most
500 ps). The port skew of ``clk_core`` grew against F1 (73.4, 56.3 and 46.4 ps at SS, TT and
FF) and now fails at FF too; the late register is ``u_bank_picker.owned[3]``, 85 ps after the
mean at SS. The ECO round added no cell to the tree, so the change comes from the clock nets'
new route.

Own checks
----------

Run on F2's final database and netlist beside the sign-off runs:

- ``make check-scan``: ``SCAN PASS 16 chains, 29412 flops, lengths 83 to 1956, 3932 bits
  checked in 2084 cycles``.
- ``make check-slvt``: ``SLVT PASS 4.57% of 191215 cells (limit 28%)`` (F1: 4.51%).
- ``make check-clock``: ``CLOCK PASS 2 clocks reported, utilization 55%`` (49,805 um2 of cells
  and macros, 4,633 clock tree buffers). Its insertion figures (``clk_core`` 253.9 to 621.9 ps)
  equal F1's to the tenth of a picosecond, because the check estimates wires from placement and
  the ECO round added no cell to the tree; it does not read the routed clock wires.
- ``make check-power`` (new simulations of the idle and sustained workloads on F2's netlist,
  sign-off's parasitics of this run): ``POWER PASS at TT: idle 5.50 mW, sustained 45.67 mW, ratio
  12.0% (cap 15%)``; beside it, ``at SS, not judged: idle 7.81 mW, sustained 40.21 mW, ratio
  19.4% (over the cap)``. The largest idle shares at TT are again the picker's entry clocks
  (1.283 mW) and the tree's balancing delay buffers on ``clk_core`` (1.089 mW); leakage is
  0.435 mW. Simulation took 549 s and the four power reports 179 s.
- ``make clock-branches`` (Setup misses by clock branch) on F2's ``final.odb`` and
  ``final.spef``: with the tree's clocks 1,499 flops miss setup at their data input (F1: 1,455),
  the worst ``u_bank_picker.output_gate``'s (-195.8 ps) and ``control_gate``'s (-181.9 ps in,
  -195.8 ps out); with ideal clocks 604 miss (F1: 642), the worst the picker's control branch at
  -122.9 ps in and out (F1: -107.4 and -110.7 ps). The new route made the picker's loop about
  15 ps slower in its logic and wires, and the control branch's mean clock moved from 488.0 to
  526.9 ps, since the clock nets were routed again too.
