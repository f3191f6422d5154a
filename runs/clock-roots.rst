Clock roots and L2 hold cells
=============================

Three causes of the misses of ``slice-route-7`` and ``top-eco-17a`` were
traced and mended in the flow, and both levels were laid out again with the
mends.

Causes and mends
----------------

The slice's only clock gate stands at its centre, and the tree builder put
the root buffer of ``clk`` beside it, 97 um from the pin. The pin's driver
therefore drove that wire alone, and the gated tree started 45 ps after the
register tree. With ``clock_root_at_port`` (``flow/vru_slice/cts.tcl``) the
tree stage moves the root buffer beside the pin after the tree is built.

At the top one ``cfg_clk`` leaf buffer took five read data registers at
x = 22 um and two registers at x = 166 um, because the tree builder shares
sinks out among its leaves by count. That leaf's pins gave the 75.7 ps of
slew at TT. With ``clock_nearest_leaf`` each ``cfg_clk`` sink moves to the
nearest leaf of its depth, and a leaf left empty is removed.

The beat registers behind ``l2_rdata`` are clocked 41 to 53 ps after the
mean arrival at FF, and the HB4xp67 port buffer gave 43.5 ps where its load
is short. The register files' write data keep only 19.8 ps of hold above the
files' 50, so the beat registers cannot move earlier. Each input now gets an
HB3xp67 behind its port buffer. The inputs keep over 170 ps of setup slack
at SS in ``top-eco-17a``.

``slice-route-8``
-----------------

The slice from ``slice-route-7``'s placement with the root buffer at the pin
(``THREADS=8``). The tree stage moved ``clkbuf_0_clk`` 96.2 um.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice-route-7``
     - ``slice-route-8``
   * - clk network latency at SS after the tree, placement estimate
     - 479.7 to 563.0 ps
     - 457.8 to 540.3 ps
   * - setup WNS, global route before / after repair
     - -69.9 / -111.5 ps
     - -68.4 / -72.4 ps
   * - hold WNS at FF, global route after repair
     - -2.6 ps
     - 0
   * - detailed route markers
     - 0
     - 0
   * - eco first round, repair estimate
     - -71.8 to +20.3 ps
     - -73.3 to +21.0 ps

The eco's first round resized 77 cells and added 3 hold buffers. Made on the
routed database itself, its trial moves had taken the wires off 481 nets of
cells that stayed as they were (33 of them clock nets), so 743 nets were
routed again. The detailed route met DRT-1231 on ``u_staging.code[528]/SE``,
a cell that the eco had not touched, held 1,191 violations when it stopped,
and, routed again in the same session after the blocked cell's nets lost
their wires, stood at 1,192 from its 20th to its 44th round (mostly shorts
and end-of-line keep-outs on M2 to M4). It was stopped.

The slice now repairs by difference, as the top does, so the fresh copy of
the routed database lost the wires of 39 nets only. The route met DRT-1231 on
the same pin again::

    [ERROR DRT-1231] Pin u_staging.code\[528\]$_DFFE_PP_/SE does not have access point
    pin without access point on u_staging.code[528]$_DFFE_PP_, the nets of 1 cells routed again

A second route in that session started from the stopped route's 93
violations and stood at 93 from its 5th to its 33rd round, and was stopped.
With the route started again in a new session after the stop
(``flow/eco_difference.tcl``), the pin was reached, and the route went 281,
14, 2 and 0 violations in four rounds. The first round's routed result
missed setup by 0.35 ps at SS on one endpoint, and the second round swapped
the threshold of two cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice-route-7``
     - ``slice-route-8``
   * - setup WNS at SS, sign-off
     - -19.4 ps
     - +6.1 ps
   * - hold WNS, sign-off
     - +5.3 ps
     - +7.5 ps
   * - clk insertion at SS, routed check (share 300 ps)
     - 309.3 ps
     - 281.5 ps
   * - clk skew at SS, routed check
     - 68.5 ps
     - 49.9 ps

The first sign-off run failed only because the pending list still named the
slice's setup miss. With that row and the insertion row taken out, the
slice was signed off again (Results, below).

Top trial on ``top-route-17``'s placement
------------------------------------------

The tree and route stages ran on ``top-route-17``'s placement with
``slice-route-7``'s views (6 threads), to judge the ``cfg_clk`` and hold
mends before a full run. The tree stage moved seven ``cfg_clk`` sinks and
removed one leaf. Every ``cfg_clk`` leaf then spans at most 10 um (12, 19
and 14 sinks). The route was stopped after global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-17``
     - trial
   * - hold at FF after the tree's repair
     - -13.4 ps, 254 endpoints
     - 0
   * - setup WNS after the tree's repair
     - -16.5 ps
     - -16.5 ps
   * - global route, before repair: setup / hold WNS
     - -45.8 / -33.2 ps (543 endpoints)
     - -30.2 / -11.9 ps (95 endpoints)
   * - global route overflow, usage
     - 0, 27.8%
     - 0, 28.3%

``top-route-18`` and ``top-eco-18a``
------------------------------------

The top on ``slice-route-8`` with both top mends (placement at
``THREADS=8``, tree, route and eco at ``THREADS=14``). The tree stage moved
seven ``cfg_clk`` sinks to their nearest leaf and removed one leaf, as in
the trial.

Its tree stage first stopped in the clock balance, on the first arrival read
after the late step had moved a leaf buffer's input up its chain::

    clock balance: clkbuf_leaf_142_clk_regs moved from clknet_4_2__leaf_clk_regs to clknet_3_1_0_clk_regs ...
    [ERROR EST-0104] inconsistent parasitics state

The step now estimates the placement parasitics again after each move.
The eco then stopped ahead of its hold repair::

    port buffers made HB4xp67_ASAP7_75t_R: 59
    [ERROR ODB-0440] Attempt to connect iterm hold_port_cell_input8516/A to a null net

Its setup repair had resized 57 of the second hold cells and two port
buffers to plain buffers. The port buffer step made all 59 of them HB4xp67,
and the second cell step, which knew its own cells by their master, put a
new cell behind a port buffer whose load it had just moved, on a net that was
gone. The port buffer step now passes over the second cells, and a second
cell of another master is swapped back to HB3xp67. The tree and route stages
took the same steps with that change, so the eco was run again on the same
route::

    port buffers made HB4xp67_ASAP7_75t_R: 2
    second hold cells made HB3xp67_ASAP7_75t_R again: 57
    [INFO RSZ-0032] Inserted 120 hold buffers.
    repair by difference: 143 cells added, 1234 changed, 0 removed (180965 filler cells out), ...

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-17``, ``top-eco-17a``
     - ``top-route-18``, ``top-eco-18a``
   * - setup / hold WNS after the tree's repair
     - -16.5 / -13.4 ps (254 endpoints at FF)
     - -12.0 ps / 0
   * - global route before repair: setup / hold WNS
     - -45.8 / -33.2 ps (543 endpoints)
     - -47.0 / -0.5 ps (1 endpoint)
   * - global route after repair: setup WNS
     - -46.1 ps
     - -51.6 ps
   * - overflow, usage
     - 0, 27.8%
     - 0, 28.5%
   * - route stage markers after 20 rounds
     - 1
     - 12
   * - extracted ahead of the eco: setup / hold WNS
     - -70.0 / -17.3 ps
     - -80.6 / +1.5 ps
   * - eco's first round, repair estimate: setup / hold WNS
     - -12.2 / -11.2 ps
     - -39.3 / +10.0 ps

The full reroute went from 33,288 violations to 8,656, 8,110, 920, 459 and
0 after 19 rounds. The second round found setup at -28.8 ps and hold at
-2.0 ps on the routed result and swapped the threshold of 24 cells. The
figures against the two previous layouts, by their sign-off runs, routed
checks and flat timing:

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice-route-6``, ``top-eco-15a``
     - ``slice-route-7``, ``top-eco-17a``
     - ``slice-route-8``, ``top-eco-18a``
   * - slice sign-off
     - SIGNOFF PASS, setup +16.8 ps
     - SIGNOFF OPEN, setup -19.4 ps
     - SIGNOFF PASS, setup +6.1 ps, hold +7.5 ps
   * - slice clk insertion at SS
     - 291.6 ps
     - 309.3 ps
     - 281.5 ps
   * - top setup at SS, sign-off
     - not compared
     - -9.5 ps
     - +4.4 ps
   * - top hold, sign-off
     - -9.3 ps at FF (105), -2.2 ps at TT (2)
     - -20.0 ps at FF (324), -13.9 at TT, -9.1 at SS
     - -2.0 ps at FF (2), none at TT or SS
   * - clock-pin slew at TT (limit 60 ps)
     - within
     - 75.7 ps on 7 ``cfg_clk`` pins
     - 57.1 ps at the worst pin
   * - port skew
     - not compared
     - 38.5 ps
     - 36.0 ps
   * - flat setup at SS
     - -25.4 ps
     - -32.7 ps
     - -1.8 ps
   * - flat clock spread at SS
     - not compared
     - 115.3 ps
     - 80.9 ps

The two hold misses are scan paths between the field registers of one
command entry (``fields[12]`` to ``fields[40]`` and ``fields[8]`` to
``fields[19]``), at -2.0 and -1.8 ps. The eco's first round left them at
+10 ps on its estimate, and its full reroute moved them. The second round
swaps thresholds alone and does not repair hold. Flat timing's setup miss is
``draw_valid`` into the enable of ``g_entry[3]``'s clock gate at -1.8 ps,
and its hold at FF the same two paths.

The top's routed check gives 483.6 ps of clk insertion at SS and 0% SLVT.
The floorplan check and the scan shift simulation (20 of 20 chains) pass on
both final databases. The pictures ``runs/vru_route_18.png`` and
``runs/vru_slice_route_8.png`` are drawn from the final databases by
``scripts/layout_image.tcl``.

Not run
-------

The two hold misses were not repaired by an eco on the routed database, and
the top's sign-off was not run again after the stale ``cfg_clk`` slew row
was taken out of the pending list. The slice ports were not rebudgeted.
``make signoff`` was not run as one run from a clean checkout, and CI was
not run from a clean clone for this record.
