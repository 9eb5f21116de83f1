Placement of the full design
============================

Run P1 placed the synthesis of run S2 with timing-driven global placement. After 48 minutes it was
still in the placer's timing repair (54,300 of 181,543 pins done), so it was stopped. At that rate
the stage would take well over two hours, which rules it out for CI and for judging ideas.

Run P2 placed the synthesis of ``da587fc`` for wire length and routability, then ran
``repair_design`` and detailed placement (34 minutes with eight threads). The floorplan check
and ``signoff run --early`` pass on it:

::

    PASS utilization            0.490 (planned 0.44 to 0.62)
    PASS macro_orientation      12 macros in order, pairs MY R0 facing their channels
    PASS macro_keepout          no cell within 2.0 um of a macro
    PASS port_sides             1305 ports on their planned side and layer
    PASS routing_layers         signals end at M7, M8 and M9 carry VDD and VSS only
    SKIP scan_chains            no scan flops in this database, chains are stitched after global placement

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL kadina (not signed off): 5 passed

Timing
------

Setup at SS misses by 2,272 ps (TNS -2,953,030 ps, hold -13.6 ps before any hold repair). The
worst paths start and end in the bank picker's window control registers
(``u_bank_picker.control_clk``) and run through about 50 cells, among them a chain of MAJ cells
(an adder or comparator carry) and several high-fanout INV and NOR cells with 150 to 270 ps of
slew:

::

    _265881_/QN (DFFHQNx1)           65.4   picker control register
    _302559_/Y (MAJx2)              297.3
    _303094_/Y (NOR2x1)             539.1   fanout 3, slew 263
    _212886_/Y (NOR2x1)            1427.2   slew 273
    _213612_/Y (INVx1)             1903.6   fanout 8, slew 250
    _217343_/Y (OA211x2)           2888.6
    _265788_/D (DFFHQNx1)          3222.5   required 950.1, slack -2272.4

The synthesis map already gave the picker 1,110 ps at window 24 and 1,102 ps at window 16 before
wires, so the picker is the unit to restructure: its window update, free count and eligibility
chains must be pipelined or rewritten before placement can come near the period. No fix was made
in this session. The routing unit's completion stage, which was 3.2 ns in its first form, mapped
at 661 ps after the picker began to supply the filled positions.

What was not checked: hold repair, the clock tree, routing and the fast corner.
