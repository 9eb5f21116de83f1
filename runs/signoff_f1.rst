Sign-off checks of run F1
=========================

Run F1 is the ECO stage's repair of D1 (run D1E's ``eco.odb``) routed again in full by the ECO
route stage of ``71c97b1`` (Routing of the full design, run F1), with the frozen RTL of ``ae7cc16``. Its
GDS was written by ``scripts/write_gds.py``. ``signoff run signoff/kadina.toml --only
slack,electrical,routing,lvs,drc`` (eleven jobs, 61 minutes) judged it and ended ``SIGNOFF
FAIL``: slack and electrical are open on their pending rows, and routing, drc and lvs failed
only because their pending rows no longer had a miss under them. Those three rows are removed.
A second partial run, ``signoff run signoff/kadina.toml --only clocks`` (two jobs, 81
minutes), judged the same database beside it and ended ``SIGNOFF PARTIAL`` with clocks open.
Power, IR drop and the other checks were not run on F1.

Layout
------

::

    FAIL  routing      5 of 6 items passed, 3673 s
            fail pending/*: nothing fails under the pending row kadina:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  drc          3 of 4 items passed, 1012 s
            fail pending/*: nothing fails under the pending row kadina:drc: remove the row
            note: the deck ran on 198 of the die's 989 windows; --seed draws others
            note: 131370 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  lvs          7 of 8 items passed, 460 s
            fail pending/*: nothing fails under the pending row kadina:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Routing: no wire outside the die, none of 190,609 signal nets open, no rule marker, no short,
nothing above M7; 1,988,038 um of wire and 2,341,743 vias. DRC: no wire, via, pin or cell of
the database missing from the GDS, and the deck's 258 rules passed on its default sample of 198
of the die's 989 windows; the other windows were not run. LVS: wells, device layers, the labels
of all 1,307 ports, no short and no open among 190,611 nets. Both checks read the macros as
black boxes with their LEF pins.

Timing
------

::

    OPEN  slack        31 of 39 items passed, 2568 s
            fail setup/func/SS: -0.14128 ns, u_bank_picker.bank_of_a[125]$_DFF_P_/QN to u_bank_picker.blocked[83]$_SDFF_PP0_/D; 1398 of 61245 endpoints miss, by 58.76 ns in all
            fail hold/func/SS: -0.060176 ns, u_bank_picker.older[192]$_SDFFE_PP0P_/QN to u_bank_picker.entry[1].row[1]$_DFF_P_/SI; 41 of 61245 endpoints miss, by 0.4561 ns in all
            fail setup/func/TT: -0.00317 ns, drain_ready to u_drain.drain_data[110]$_DFFE_PP_/D; 6 of 61245 endpoints miss, by 0.01385 ns in all
            fail hold/func/TT: -0.054263 ns, (the same path); 193 of 61245 endpoints miss, by 1.415 ns in all
            fail hold/func/FF: -0.051644 ns, (the same path); 620 of 61245 endpoints miss, by 4.5 ns in all
            fail hold/shift/SS, TT, FF: the same figures as in the func mode

Passed: setup at FF in the func mode (+40.0 ps, ``drain_ready`` to ``u_drain.drain_data[24]``),
setup in the shift mode at all three corners (+164.4 ps at SS), recovery (+918.3 ps at SS), the
output paths (setup +33.0 ps at SS to ``scan_out[14]``, hold +29.5 ps at FF), pulse width and
minimum period at all corners. The paths through the macros are estimates, since their timing
views are typical only.

Against D1 before the ECO (setup -230.2 ps and hold -125.1 ps at SS, -116.3 ps at FF, in the
route stage's timing), the ECO gained 89 ps of setup and about 65 ps of hold. Setup still
misses in the pick loop, whose launch clock arrives late (Routing of the full design, run D1). Every
listed hold miss ends on a scan input (SI): the ECO's hold repair met them on its estimate, which
had no wires on the nets it touched, and the full route then lengthened them.

Electrical
----------

::

    OPEN  electrical   1 of 13 items passed, 2566 s
            fail slew/func/SS: 346 pins over; worst _188763_/B 0.5859 ns (at most 0.32), _188653_/B 0.557 ns
            fail capacitance/func/SS: 1 pins over; worst _179036_/Y 26.56 fF (at most 23.04)
            fail slew/func/TT: 80 pins over; worst _188763_/B 0.5355 ns
            fail slew/func/FF: 81 pins over; worst _188763_/B 0.5102 ns
            fail capacitance/func/FF: 2 pins over; worst _179036_/Y 26.67 fF, _178515_/Y 24.04 fF
            (the shift mode gives the same figures)
            pass port_buffers: 0 ports meet logic with no buffer or pad between

The ECO's port buffers closed the port item (R12 had seven ports on logic). Slew misses rose
from R12's 259, 128 and 143 pins: the repair of slew and capacitance ran on D1's extraction,
and the new route changed the wires it had judged.

Clocks
------

::

    OPEN  clocks       14 of 16 items passed, 4838 s
            fail port_skew/func/SS/clk_core: 0.073415 ns (at most 0.05), u_bank_picker.bank_of_a[13]$_DFF_P_/CLK at 0.5378, mean 0.4644; 8 of 1276 port registers over
            fail port_skew/func/TT/clk_core: 0.056287 ns (at most 0.05), u_bank_picker.bank_of_a[13]$_DFF_P_/CLK at 0.4047, mean 0.3484; 1 of 1276 port registers over

Passed: the tree in both modes (29,430 clock pins), clock slew at TT (worst 40.9 ps at
``u_bank_picker.entry[5].row[2]``, none of 29,418 pins over 60 ps), the port skew of ``clk_reg``
(11.7 ps at SS against 250 ps), that of ``clk_core`` at FF (46.4 ps) and every port skew of the
shift mode (at most 500 ps). The tree is R12's C10, whose port skew read 61.2 ps at SS; the full
route of F1 rerouted its nets too, and the late register moved from
``u_record_ingest.lane1_valid`` to ``u_bank_picker.bank_of_a[13]``.

Own checks
----------

Run on F1's final database and netlist after the sign-off run:

- ``make check-scan``: ``SCAN PASS 16 chains, 29412 flops, lengths 83 to 1956, 3932 bits
  checked in 2084 cycles``.
- ``make check-slvt``: ``SLVT PASS 4.51% of 190550 cells (limit 28%)``; R10 had 3.10%, and the
  ECO's setup repair swapped 2,582 cells to SLVT.
- ``make check-clock``: ``CLOCK PASS 2 clocks reported, utilization 55%`` (49,740 um2 of cells
  and macros, 4,633 clock tree buffers); insertion of ``clk_core`` 253.9 to 621.9 ps (368.0 ps,
  the gated branches against the free ones, as on the C10 tree), ``clk_reg`` 127.1 to 162.8 ps.
- ``make check-power`` (new simulations of the idle and sustained workloads on F1's netlist,
  sign-off's parasitics of this run): ``POWER PASS at TT: idle 5.51 mW, sustained 45.72 mW,
  ratio 12.1% (cap 15%)``; beside it, ``at SS, not judged: idle 7.81 mW, sustained 40.24 mW,
  ratio 19.4% (over the cap)``. The largest idle shares at TT are the picker's entry clocks of
  its open row (1.291 mW), the tree's balancing delay buffers on ``clk_core`` (1.087 mW), the
  tree of ``clk_core`` (0.746 mW) and the picker's registers (0.705 mW); leakage is 0.433 mW.
  Simulation took 510 s and the four power reports 162 s.

Next round
----------

Run F2 repeats the ECO stage on F1's route with hold repair only (``ECO_SETUP=0``, no hold
margin): its repair inserted 136 buffers on 166 nets for slew and capacitance and 529 hold
buffers, and read hold +11.1 ps at SS and 0.0 ps at FF before routing, with setup unchanged
(-141.3 ps); 1,350 nets lost or lacked wires. Its route and sign-off checks are recorded in
Routing of the full design, run F2, and Sign-off checks of run F2.
