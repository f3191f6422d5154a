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

Not run
-------

The top was not laid out again on a new slice, and no sign-off, routed check,
flat timing or scan shift ran on either level for this record.
