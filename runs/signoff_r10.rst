Sign-off checks of run R10
==========================

Run R10 is the routed layout of the B8 tree: the scan database of W6 (frozen RTL of
``ae7cc16``), the clock tree stage of ``0ab76b0`` with ``SETUP_ARGS="-repair_tns 0 -max_passes
20"`` and the 5 ps hold margin (run B8), and the route stage of ``eaccc7f`` from R9's global
route (slew repaired before it, 0.35 of M2 held back), with the router stopped after its first
iteration (``DETAILED_ONLY=1 DROUTE_END_ITER=0``, 14 threads). Fill, the database, the DEF, the
netlist and the GDS followed as in W6.

Only part of sign-off ran on it, because a whole run takes over two hours:

::

    signoff run signoff/kadina.toml --only slack,clocks,electrical,power --out build/signoff_r10 -j 12

A run with ``--only`` is no sign-off; its figures compare the repaired tree with W6.

Timing
------

Worst slack and the count of failing endpoints (of 61,245) in mode ``func``, against the whole
run W6. Mode ``shift`` has the same hold figures and no setup miss:

.. list-table::
   :header-rows: 1

   * - Check
     - R10
     - W6
   * - setup at SS
     - -174.1 ps, 1,366 endpoints, TNS -77,379 ps
     - -169.5 ps, 1,570 endpoints, TNS -91,061 ps
   * - setup at TT
     - -19.5 ps, 28 endpoints (``drain_ready`` to ``u_drain.drain_data[]``)
     - -1.5 ps, 10 endpoints
   * - hold at SS
     - -107.8 ps, 1,221 endpoints, TNS -29,570 ps
     - -146.4 ps, 8,505 endpoints, TNS -274,696 ps
   * - hold at TT
     - -105.2 ps, 1,893 endpoints
     - -116.9 ps, 10,755 endpoints
   * - hold at FF
     - -102.6 ps, 3,245 endpoints, TNS -52,427 ps
     - -100.7 ps, 14,632 endpoints, TNS -294,247 ps

The route stage's own extraction read the same worst figures at SS and FF (-174.1, -107.8 and
-102.6 ps).

Setup at SS misses mainly on the drain's data register behind ``drain_ready`` (336 endpoints,
-108 ps) and on the bank picker's pick loop (``row_free`` and ``stage2_valid`` to
``entry[].depend[]``, 165 and 153 endpoints; ``bank_of_a[]`` to ``blocked[]``, -174 ps). The
tree's setup repair had brought the worst to -32.1 ps on placement estimates, so the estimates
under-read the routed pick loop by about 140 ps.

Hold misses at SS, by start and end:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Path
   * - 256 and 256
     - -44.5, -43.0
     - record lane ports to ``u_record_ingest.lane1_data[]`` and ``lane0_data[]``
   * - 240
     - -72.1
     - scan shift inside ``u_staging_writer.buffer_data[]``
   * - 80
     - -90.2
     - ``idx_slot[]`` to ``u_index_expander.stage0_slot[]``
   * - 79
     - -20.8
     - ``u_benes.net_data[]`` to ``u_staging_writer.buffer_data[]``
   * - 37
     - -44.1
     - staging write data to the writer's scan inputs

At FF the network's output into the staging writer leads (713 endpoints, -34 ps), then the
writer's scan shift (489), the record lane ports (256 and 256) and the staging macros' write data
(222, -34 ps). The worst endpoint at every corner is a scan input of
``u_index_expander.stage1_warp[]``, whose flops are the tree's latest.

Electrical
----------

.. list-table::
   :header-rows: 1

   * - Check
     - R10
     - W6
   * - slew over 320 ps at SS
     - 190 pins, worst 429 ps (``place26289/A``)
     - 161 pins, worst 380 ps
   * - slew over 320 ps at TT
     - 58 pins, worst 370 ps
     - 74 pins
   * - slew over 320 ps at FF
     - 84 pins, worst 379 ps (clock gate ``SE`` pins of ``u_staging_writer.line_buffer[]``)
     - 88 pins, worst 386 ps
   * - capacitance
     - 4 outputs, worst 25.1 fF against 23.0 fF
     - 1 output, 23.9 fF

The slew repair before the global route found 31 nets on placement estimates with its 20% margin,
and the routed layout still has more pins over the limit than W6 at SS. The placement estimates
miss these nets' routed length, as they miss the pick loop's. The clock gates' ``SE`` pins hang
on the scan enable tree that the scan stage builds in clusters of twelve, and repair leaves
that tree's long nets alone in every corner.

Clocks
------

The split of long clock leaves holds at sign-off: at TT no flop clock pin is over 60 ps, the
worst being 39.1 ps (``u_staging_writer.buffer_data[3258]``), against 534 pins up to 185 ps in
W6. Port skew now fails in mode ``func``: 215.9 ps at SS against 50 ps (133 of 1,277 port
registers over), 161.8 ps at TT (111) and 131.2 ps at FF (1). The worst is the core reset
synchronizer's second stage, which counts as a port register and which the tree stage now clocks
about 250 ps ahead of the flops' mean on purpose (at 254 ps against a mean of 470 ps at SS).
W6 passed port skew at 45.8 ps. Which other registers are over the bar was not read in this
session. The early clock for the synchronizer therefore needs either a listed
``[[timing.offset]]`` case with its reason or a smaller lead; neither is made yet.

Power
-----

The power check passes its four items. Sign-off's power at TT with the macros' own figures is
137.9 mW (W6 136.3 mW), an estimate as in W6.

The project's idle power check (``make check-power CHECK_SPEF=build/signoff_r10/parasitics/SS.spef``)
built its bench and ran both activities, then stopped in OpenROAD's ``read_vcd`` on the idle
activity (``check_power.tcl`` line 25, ``stoll``), so it fails on R10. The cause was not found in
the session; the W6 figure (18.4%) stays the last measured one.

Own checks
----------

``make check-slvt``: pass, 3.10% of 186,076 cells. ``make check-clock``: pass, ``clk_core``
insertion 253.9 to 621.9 ps at SS on placement estimates, ``clk_reg`` 127.1 to 162.8 ps,
utilization 54%, 4,638 of the builder's ``clkbuf`` buffers (the 540 leaf buffers and the
builder's delay buffers are not in that count). ``make check-scan``: pass on R10's netlist,
16 chains, 29,412 flops, 3,932 bits in 2,084 cycles.
