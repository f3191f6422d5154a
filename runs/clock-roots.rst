Clock roots and L2 hold cells
=============================

Three causes of the misses of ``slice-route-7`` and ``top-eco-17a`` were
traced and mended in the flow. Neither level reached a final database with
the mends, so the sign-off figures of those two runs still stand. Each run
below was made at the commit that precedes this record.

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

The eco's first round resized 77 cells and added 3 hold buffers, and its
detailed route of the 271 touched nets met DRT-1231 on
``u_staging.code[528]/SE``. The route held 1,191 violations before the error
and, after the blocked cell's nets lost their wires, stood at 1,192 from its
20th to its 44th round (mostly shorts and end-of-line keep-outs on M2 to
M4). It was stopped. A repeat of the round to read the markers met the same
error and was not finished. The cause is not known, so the slice has no
final database, views or sign-off run with this mend.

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
