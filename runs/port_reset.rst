Port reset: the register reset at the record lanes and the index port
=====================================================================

Cause
-----

Up to ``ae7cc16`` the core bridge reset (``u_reset_bridge_core``, fed by ``rst_core_n &
rst_reg_n``) masked ``rec0_ready``, ``rec1_ready`` and ``idx_ready`` and the valid inputs in
front of the take logic, without a flop. It asserts asynchronously, so with ``rst_reg_n`` alone
the readies fell between edges. A sender that samples the readies through 300 ps of wire (the
constraints allow 450 ps outside the block on the index port) and sees ``rst_reg_n`` fall 100 ps
before an edge still counts the beat at that edge, while the block has already refused it. The
masked valids also drive the clock gate enables of the ingest lane registers and of expander
stage 0, which are clocked 150 to 250 ps ahead of their flops, so the gate and the valid flop
could disagree as well. ``rst_reg_n`` clears nothing behind these ports, so the beat was lost
or, for the index port, the four-beat framing slipped. The bench re-sampled the readies 2 ps
after a reset fell, which is a sender with no wire, and never saw it.

Fix
---

Commit ``4e3aab8`` takes ``rst_reg_n`` into ``clk_core`` through a two-flop synchronizer of
plain flops (``u_port_reset_sync``), whose output gates the next state of the ready flops of the
record lanes and the index port. The combinational masks on the readies, the valids and
``drain_valid`` now use the core reset alone, which clears the logic behind those ports. With
``rst_reg_n`` alone the readies fall at the third ``clk_core`` edge after it falls, and a beat
taken at the first two edges is processed. They still rise three edges after the later reset
rises. Synthesis gives 144,490 cells (143,911 without buffers) and 29,420 flops, 11 cells and the
two synchronizer flops more than W5.

The synchronizer's first stage takes ``rst_reg_n``, which has no input delay, at its D pin.
The flow's own check of ``check_setup`` stopped the floorplan stage on it:

::

    Warning: There is 1 unconstrained endpoint.
      u_port_reset_sync.meta$_SDFF_PP0_/D

``set_max_delay -ignore_clock_latency 1000`` from the reset ports bounds the path (961 ps of
slack in the synthesized netlist), and sign-off's constrained check passes it in an early run on
that netlist, with the note "timed by set_max_delay alone, with no port budget: rst_core_n,
rst_reg_n". The stage check now passes an endpoint that ``check_setup`` lists as unconstrained
only where ``report_checks`` times it in the path delay group, and it stops the stage when the
reset bound is removed from the SDC.

Tests
-----

``+test=reset`` gained two cases with a 300 ps ready path and ``rst_reg_n`` falling 100 ps before
a take edge (Verification, Top-level testbench). The bench's ready-under-reset check follows the
new rule.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ``ae7cc16``
     - RTL of ``4e3aab8``
   * - ``+test=reset`` (bench of ``4e3aab8``)
     - fails: "traffic not finished after 3000 edges (lanes 0/0, beats 0, warps in flight 1, next
       drain beat 0)"
     - passes: "24 index beats across the register reset, 6 warps drained", "slot 5 drained
       record B after the register reset"
   * - record case alone (``+test=reset_delay +case=2``)
     - fails: "drain warp 35 offset 0 word 0 is aaaaaaaa00000000, expected bbbbbbbb00000000"
     - passes
   * - ``+test=reset`` and ``+test=reset_min``, bench of ``21538bb``
     - pass
     - fail: "ready high under reset (rec0 1 rec1 1 idx 1)", the old rule
   * - the other ten runs
     - pass
     - pass, with the same figures (9.95 and 17.81 cycles a warp)

Run N1: the layout of ``4e3aab8``
---------------------------------

N1 takes ``4e3aab8`` from synthesis through the flow of ``e464eab`` by make, with 12 threads up
to the scan stage and 14 from the clock tree on. A synthesis of the committed tree in a fresh
folder gave the same netlist byte for byte. The floorplan holds the outline of the freeze
(423.4 by 220.4 um, 46.5% starting utilization).

.. list-table::
   :header-rows: 1

   * - Figure
     - W5 (``ae7cc16``)
     - N1 (``4e3aab8``)
   * - placed WNS, SS, before scan (ps)
     - -33.7
     - -60.6
   * - placed TNS (ps)
     - -5,397
     - -17,099.6
   * - instances after placement
     - 167,151
     - 167,378
   * - utilization after placement
     - 48.2%
     - 48.2%
   * - scan stage, functional WNS, SS (ps)
     - -0.2
     - -14.2
   * - scan stage, functional TNS (ps)
     - -0.4
     - -227.2
   * - scan stage time
     - 
     - 58 minutes (12 threads)
   * - chains
     - 15 of 1,955 or 1,956 flops, one of 83
     - 15 of 1,955 or 1,956 flops, one of 83
   * - after the clock tree stage, setup SS, WNS and TNS (ps)
     - -34.9, -3,350 (C10)
     - -39.7, -2,020
   * - after the clock tree stage, hold SS and FF (ps)
     - -48.5, -54.9 (C10)
     - -31.2, -47.9
   * - cell area after the clock tree stage
     - 49,272 um2 (C10)
     - 49,321 um2
   * - clock tree stage time
     - about 50 minutes (eight threads)
     - 37 minutes (14 threads)
   * - global route
     - no overflow, 2,314,290 um (K0)
     - no overflow, 2,308,435 um
   * - at the global route, setup SS, WNS and TNS (ps)
     - -234.8, -91,954 (R12, the same tree as D1 and K0)
     - -139.6, -61,261
   * - at the global route, hold SS and FF (ps)
     - -123.4, -113.9 (R12)
     - -85.8, -85.3

The worst placed path of N1 runs from ``u_bank_picker.pending[7]`` to
``u_bank_picker.row_open[2]``, in the pick loop that limits every run of the design. The
netlist differs from W5's by the two flops and 11 cells, the placement differs with it, and the
loop came out 27 ps worse. The scan stage's setup repair brought it to -14.2 ps on
``u_bank_picker.blocked[52]``, inside the placement target of -50 ps, in 58 minutes against
W3's 26 at four threads. Most of it went to repairing 722 endpoints from -110.5 ps once
the chains were stitched.

Sign-off's crossings, structure, equiv, rtl and gatesim checks were run on N1's placed database
before scan (``--only crossings,structure,equiv,rtl,gatesim`` from a worktree of ``e464eab``
whose ``signoff.odb`` is N1's ``place.odb``):

::

    FAIL  structure    5 of 7 items passed, 61 s
            fail constant_output: 16 constant outputs ... scan_out[0], ...
            fail unread_input: 16 unread inputs ... scan_in[0], ...
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  crossings    8 of 8 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 509 s
    PASS  rtl          7 of 7 items passed, 1391 s
            note: not a full proof: 7 of 91191 compare points rest on 20000 random cycles

The port reset synchronizer thus has the structure of the reset scheme, the bench with the new
cases passes on the synthesized and placed netlists, and the placed netlist matches the RTL of
``4e3aab8``. Structure failed only on the 16 scan inputs and outputs, which that database has not
yet stitched; it is to be run again on the routed one.

At the global route N1's worst path is again the pick loop (``u_bank_picker.pending[29]`` to
``in_dest[28]``, -139.6 ps), 95 ps better than R12's on the tree of the frozen RTL. Why the new
placement and tree gain there was not traced.

The detailed route runs with 14 threads and jemalloc. Its first start ended with the machine's
session in its third iteration, after 77,495 and 15,802 violations (D1 and K0: 76,034 and
14,764). It was started again from the global route (``DETAILED_ONLY=1 make route``) and
repeated those counts exactly, then converged in its eighth iteration:

::

    violations after each iteration: 77,495 15,802 13,224 476 20 2 2 0
    elapsed 3:53:58 at 14 threads, peak 47,835 MB (D1: 3:12 in the same eight iterations)
    total wire length 1,935,340 um (F2: 1,981,758 um)
    design area 49,327 um^2, 54% utilization

Its extraction at the end of the stage (the route stage's own summary, not sign-off's) reads:

::

    route slow setup_wns_ps -179.7 setup_tns_ps -55370.9 hold_wns_ps -92.7 hold_tns_ps -13648.2
    route fast setup_wns_ps 96.9  setup_tns_ps 0.0      hold_wns_ps -94.1 hold_tns_ps -52813.2

D1 read -230.2 ps of setup and -125.1 ps of hold at SS in the same place, on the tree of the
frozen RTL. The worst setup path is again the pick loop, ``u_bank_picker.pending[7]`` to
``u_bank_picker.in_valid[11]``.

The route was streamed to GDS as it stood (``klayout -zz -rd def_file=build/flow/routed.def -rd
gds_file=build/flow/routed.gds -r scripts/write_gds.py``), and sign-off was run on it from a
worktree of ``b1fb490`` (the flow and configuration of ``e464eab``) whose ``signoff.odb`` and
``signoff.gds`` are N1's ``routed.odb`` and that GDS: ``--only
slack,electrical,routing,lvs,drc,structure`` with 11 jobs, ``--only clocks`` with two, and
``--only equiv,gatesim,crossings`` with three, side by side with the ECO stage. This is the
layout before the ECO stages, so its slack and electrical figures are the ones that those stages
repair, and the layout checks say nothing of the route that the ECO route will make.

::

    PASS  structure    7 of 7 items passed, 107 s
    PASS  drc          3 of 3 items passed, 1578 s
            note: the deck ran on 198 of the die's 989 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 2109 s
    OPEN  electrical   0 of 13 items passed, 3431 s
            fail slew/func/SS: 54 pins over; worst _176190_/A 0.443 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst _178458_/Y 27.93 fF (at most 23.04)
            fail slew/func/TT: 32 pins over ...   fail slew/func/FF: 25 pins over ...
    OPEN  slack        32 of 39 items passed, 3435 s
            fail setup/func/SS: -0.17973 ns, u_bank_picker.pending[7] to
                 u_bank_picker.in_valid[11]; 791 of 61249 endpoints miss
            fail hold/func/SS: -0.092717 ns, u_staging_writer.buffer_data[4343] to
                 u_staging_writer.buffer_data[7660]/SI; 1127 endpoints miss
            fail hold/func/TT: -0.090311 ns; 2298 endpoints miss
            fail hold/func/FF: -0.094092 ns; 3958 endpoints miss (shift mode the same)
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  crossings    6 of 6 items passed, 210 s
            note: mode shift only shifts scan chains, and was not searched
    PASS  gatesim      24 of 24 items passed, 454 s

The first run's routing check then passed too (``PASS  routing  5 of 5 items passed, 5216 s``).
The clocks check had not ended when this record was written, and has no figure here.

Setup at TT and FF passes (worst +71.9 and +117.5 ps, against V1's +11.7 ps at TT). Sign-off's
setup and hold at SS equal the route stage's own extraction to the tenth of a picosecond.
Structure now passes with the chains stitched, the bench passes on the routed netlist, and that
netlist equals the synthesized one.

The ECO stage (``make build/flow/eco.odb``, 14 threads, 23 minutes) then repaired ``routed.odb``
on the route stage's extraction. Its summary, on its own estimate with the touched nets'
wires removed:

::

    before       slow setup_wns_ps -179.7 setup_tns_ps -55370.9 hold_wns_ps -92.7 hold_tns_ps -13648.2
    port_clocks  slow setup_wns_ps -179.7 setup_tns_ps -55322.4 hold_wns_ps -92.7 hold_tns_ps -13667.1
    repair_setup slow setup_wns_ps -98.3  setup_tns_ps -46571.5 hold_wns_ps -92.7 hold_tns_ps -13834.2
    repair_hold  slow setup_wns_ps -98.3  setup_tns_ps -46491.3 hold_wns_ps 5.1   hold_tns_ps 0.0
    repair_hold  fast setup_wns_ps 87.4   setup_tns_ps 0.0      hold_wns_ps 5.0   hold_tns_ps 0.0
    port registers: 1276, worst 83.4 ps from the mean arrival; 8 clock pins moved
    14 port buffers, 5,171 instances new, resized or moved, 10,273 nets touched

The ECO route (``make build/flow/final.odb``, 14 threads, jemalloc) was started from that
database in the next session of the machine. It removed the wires of every signal net (181,521)
and routed the design again, and converged in its eighth iteration:

::

    violations after each iteration: 79,121 15,232 12,847 512 21 4 4 0
    detailed route 3:36:48 at 14 threads, peak 47,811 MB; stage 3 hours 58 minutes
    total wire length 1,955,635 um (N1's route stage: 1,935,340 um)
    design area 49,852 um^2, 55% utilization
    eco slow setup_wns_ps -195.4 setup_tns_ps -52994.2 hold_wns_ps -23.9 hold_tns_ps -126.2
    eco fast setup_wns_ps 100.5 setup_tns_ps 0.0      hold_wns_ps -40.6 hold_tns_ps -4191.9

The ECO stage's estimate did not hold on the new wires. Setup at SS came out 97 ps worse than
the estimate (-98.3 ps) and 15.7 ps worse than the route before the ECO; hold improved from
-92.7 to -23.9 ps at SS and from -94.1 to -40.6 ps at FF, but did not meet, as in F2 and V1,
whose full routes also lengthened the repaired hold paths again. The threshold voltage stage
(``make build/flow/signoff.odb``, 6 minutes) then swapped 3,164 cells on failing setup paths and
21 drivers of slew misses to SLVT and reverted one for hold, with no wire moved:

::

    before   slow setup_wns_ps -195.4 setup_tns_ps -52994.2 hold_wns_ps -23.9 slew_violations 48
    vt_hold  slow setup_wns_ps -146.4 setup_tns_ps -19800.3 hold_wns_ps -23.9 slew_violations 25
    vt_hold  fast setup_wns_ps 101.4  setup_tns_ps 0.0      hold_wns_ps -40.6 hold_tns_ps -4193.1
    SLVT cells 13,453 (sign-off's cells, ``make check-slvt``: 13,454 of 191,776, 7.02%)

The worst setup path at SS is the pick loop again, into ``u_bank_picker.out_valid[1]``, and the
worst hold path at FF ends at the scan input of ``u_index_expander.stage1_warp[2]``. The GDS
(``make build/flow/signoff.gds``) took a minute.

Sign-off of the result
~~~~~~~~~~~~~~~~~~~~~~

Sign-off was run on N1's ``signoff.odb`` and ``signoff.gds`` from a worktree of ``6728371`` (the
flow and configuration of ``e464eab``), in runs side by side: ``--only
slack,electrical,routing,structure`` with seven jobs, ``--only clocks`` with two, ``--only
equiv,gatesim,crossings,rtl`` with three and ``--only drc,lvs`` with two; then ``--only power,ir`` with two.

::

    PASS  structure    7 of 7 items passed, 91 s
    PASS  routing      5 of 5 items passed, 5027 s
    PASS  drc          3 of 3 items passed, 5023 s
            note: the deck ran on 198 of the die's 989 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 572 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  crossings    6 of 6 items passed, 272 s
            note: mode shift only shifts scan chains, and was not searched
    PASS  gatesim      24 of 24 items passed, 555 s
    PASS  rtl          7 of 7 items passed, 1392 s
            note: not a full proof: 7 of 91191 compare points rest on 20000 random cycles
                  (u_bank_picker.row_open[0], ...)
    PASS  power        4 of 4 items passed, 843 s
            total: 138.8 mW on the run test=peak, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1833 s
            drop/VDD: 1.605 % (at most 2.4), 11.2 mV; drop/VSS: 1.73 %, 12.1 mV
    OPEN  electrical   1 of 13 items passed, 3350 s
            fail slew/func/SS: 13 pins over; worst wire3529/A 0.4159 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _179057_/Y 24.27 fF (at most 23.04)
            fail slew/func/TT: 11 pins over ...   fail slew/func/FF: 14 pins over ...
            fail capacitance/func/FF: 1 pins over; worst _179057_/Y 24.38 fF (shift mode the same)
    OPEN  slack        32 of 39 items passed, 3354 s
            fail setup/func/SS: -0.14639 ns, u_bank_picker.pending[22] to
                 u_bank_picker.out_valid[1]; 370 of 61249 endpoints miss, by 17.83 ns in all
            fail hold/func/SS: -0.023949 ns, u_benes.data_stage[3].data[113] to
                 u_benes.net_data[105]/SI; 57 endpoints miss
            fail hold/func/TT: -0.028098 ns, to u_bank_picker.entry[8].depend[19]/SI; 186 miss
            fail hold/func/FF: -0.04063 ns, u_index_expander.idx_ready to
                 u_index_expander.stage1_warp[2]/SI; 444 endpoints miss (shift mode the same)

Setup at TT and FF passes (worst +50.2 and +99.0 ps). Sign-off's setup and hold at SS and FF
equal the threshold voltage stage's own figures to the tenth of a picosecond. Against the route
before the ECO stages, setup at SS gained 33.3 ps (-179.7 to -146.4 ps) and the failing endpoints
fell from 791 to 370; hold at FF improved from -94.1 to -40.6 ps and its failing endpoints from
3,958 to 444, and the slew pins at SS from 54 to 13. What the ECO stage met on its estimate (hold
+5.1 ps at SS and +5.0 ps at FF) the full ECO route did not keep, as in F2 and V1 of the frozen
RTL; a further ECO round needs a route that keeps the wires it does not touch.

The clocks check had not ended when this record was written.

The project's own checks on the same database, from the main tree:

::

    make check-scan   SCAN PASS 16 chains, 29414 flops, lengths 83 to 1956, 3930 bits checked
                      in 2084 cycles; the chains match the scan stage's report
    make check-slvt   SLVT PASS 7.02% of 191776 cells (limit 28%)
    make check-power  POWER PASS at TT: idle 5.50 mW, sustained 45.83 mW, ratio 12.0% (cap 15%)
                      at SS, not judged: idle 8.15 mW, sustained 40.73 mW, ratio 20.0% (over the cap)

``make check-power`` read sign-off's typical-corner parasitics of this run
(``CHECK_SPEF`` set to them); it took 13 minutes to build its bench, 14 to simulate and 5 for power.
