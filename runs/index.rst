Runs
====

Each run below was made from the commit that precedes its record, at
``THREADS=4`` unless its record names another count. Timing is at the slow corner in ``func`` mode with scan flops,
clock gates, 5% OCV and 30 ps setup uncertainty, and hold at the fast corner.
Before the clock tree, clocks are ideal and hold is given for information
only. Every timing figure rests in part on the typical-only SRAM views and is
an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``slice-synth-hb8``
     - slice, 8 banks
     - synthesis
     -
     -
     -
     -
     -
     - 5,006
     - Hash bank count
   * - ``slice-synth-hb4``
     - slice, 4 banks
     - synthesis
     -
     -
     -
     -
     -
     - 4,108
     - Hash bank count
   * - ``slice-place-1``
     - slice
     - placement
     - +0.7
     - 0
     - -11.4
     - not routed
     - not routed
     - 4,552
     - Placement of both levels
   * - ``slice-route-1``
     - slice
     - routed, GDS
     - -46.7
     - -531
     - -11.6
     - 0
     - 0
     - 4,731
     - Slice routing
   * - ``slice-route-2``
     - slice
     - routed, eco, GDS, SIGNOFF PASS
     - +7.3
     - 0
     - +5.6
     - 0
     - 0
     - 5,041
     - Slice routing
   * - ``slice-route-3``
     - slice, M6 on the M4 offset
     - routed, eco, GDS, sign-off FAIL (one open net, IR)
     - +5.8
     - 0
     - +10.3
     - 0
     - 0
     - 5,021
     - Slice routing
   * - ``slice-route-4``
     - slice, clean rebuild
     - routed, eco, GDS, SIGNOFF PASS
     - +0.2
     - 0
     - +16.2
     - 0
     - 0
     - 4,983
     - Slice routing
   * - ``slice-route-5``
     - slice, a tie cell for each constant output
     - routed, eco, GDS, SIGNOFF PASS
     - +0.4
     - 0
     - +15.9
     - 0
     - 0
     - 4,983
     - Slice routing
   * - ``top-route-1``
     - top
     - global route stopped (no convergence)
     -
     -
     - -60.7 (after tree)
     - not removed
     - not routed
     -
     - Top routing
   * - ``top-route-2``
     - top
     - global route stopped (no convergence)
     -
     -
     - -43.8 (after tree)
     - not removed
     - not routed
     -
     - Top routing
   * - ``top-route-3``
     - top
     - routed with violations, GDS
     - -43.2
     - -1,063
     - -37.0
     - 0
     - 10,758
     - 48,979
     - Top routing
   * - ``top-route-4``
     - top
     - detailed route stopped after two rounds
     - -127.1 (global route)
     - -4,236
     - -4.4 (global route)
     - 0
     - 37,522
     - 49,222 (after tree)
     - Top routing
   * - ``top-route-5``
     - top
     - detailed route, stopped after 43 rounds
     - -18.7 (global route)
     - -243
     - -38.1 (global route)
     - 141
     - 10 (43rd round)
     -
     - Top routing
   * - ``top-route-6``
     - top
     - routed clean, GDS (eco off)
     - -53.9
     - -3,091
     - -38.6
     - 0
     - 0
     - 48,989
     - Top routing
   * - ``top-cts-7a``
     - top, hold buffers freed
     - tree, on ``top-route-6``'s placement
     - -19.7
     - -66
     - 0.0
     - not routed
     - not routed
     - 49,041
     - Top routing
   * - ``top-cts-7b``
     - top, channels closed
     - tree, global route, two detailed rounds
     - -41.1
     - -162
     - 0.0
     - 0
     - 12,730 (stopped)
     - 48,988
     - Top routing
   * - ``top-cts-7c``
     - top, 104-um spine, channels closed
     - tree
     - -48.3
     - -175
     - 0.0
     - not routed
     - not routed
     - 49,247
     - Top routing
   * - ``top-cts-7d``
     - top, 20-um band
     - placement (stopped)
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - Top routing
   * - ``top-eco-7a``
     - top, eco on ``top-route-6``
     - eco repair, detailed route (ended)
     - -5.5
     - 
     - 
     - 
     - 
     - 
     - Top routing
   * - ``top-route-7``
     - top
     - detailed route, stopped after round 8
     - -39.0 (global route)
     - -729
     - -6.9
     - 0
     - 1,701
     - 48,988
     - Top routing
   * - ``top-route-8``
     - top, 100-um spine
     - detailed route, stopped after round 9
     - -47.0 (global route)
     - -557
     - 0.0
     - 0
     - 3,649
     - 49,252
     - Top routing
   * - ``top-cts-8a``
     - top, register files clocked a level up
     - tree, on ``top-route-8``'s placement
     - -8.8
     - -24
     - 0.0
     - not routed
     - not routed
     - 49,238
     - Top routing
   * - ``top-cts-9a``
     - top, tree buffers moved, files clocked ahead
     - tree, on ``top-route-8``'s placement, 6 threads
     - -23.7
     - -107
     - 0.0
     - not routed
     - not routed
     - 49,240
     - Top routing
   * - ``top-cts-9b``
     - top, ``l2_rdata`` pins by channel, files clocked ahead
     - tree, 6 threads
     - -37.5
     - -38
     - 0.0
     - not routed
     - not routed
     - 49,199
     - Top routing
   * - ``top-cts-9c``
     - top, all three tree-stage fixes
     - tree, 6 threads
     - 0.0
     - 0
     - 0.0
     - not routed
     - not routed
     - 49,174
     - Top routing
   * - ``top-route-9``
     - top, 100-um spine, 12 threads
     - GDS, eco off
     - -101.1 (sign-off)
     - -3,344
     - -24.6
     - 0
     - 0
     - 49,195
     - Top routing
   * - ``top-route-9``
     - top, threshold-swap eco
     - GDS, sign-off
     - -21.7 (sign-off)
     - -526
     - -24.6
     - 0
     - 0
     - 49,195
     - Top routing
   * - ``top-eco-9a``
     - top, eco by difference, incremental route
     - eco, 782 violations
     - -21.8 (sign-off)
     -
     - +5.3
     - 0
     - 782
     - 49,207
     - Top routing
   * - ``top-eco-9b``
     - top, eco by difference, every net routed again
     - GDS, sign-off
     - -13.0 (sign-off)
     - -60
     - -3.1
     - 0
     - 0
     - 49,206
     - Top routing
   * - ``top-eco-9c``
     - top, eco by difference, wider margins
     - GDS, sign-off
     - -6.1 (sign-off)
     - -20
     - +6.6
     - 0
     - 0
     - 49,300
     - Top routing
   * - ``top-eco-9d``
     - top, eco with buffering and cloning in the setup repair
     - eco repair, stopped in its route
     - -0.7 (eco estimate)
     -
     - +15.0 (eco estimate)
     -
     -
     -
     - Top routing
   * - ``top-eco-9e``
     - top, eco with the clock balance ahead of the repairs
     - GDS, sign-off
     - -2.7 (sign-off)
     - -3
     - +2.8
     - 0
     - 0
     - 49,281
     - Top routing
   * - ``top-touchup-9e``
     - top, touch-up of ``top-eco-9e`` with an incremental route
     - detailed route, failed
     - +7.9 (repair estimate)
     -
     - +5.8 (repair estimate)
     - 0
     - 136
     -
     - Top routing
   * - ``top-eco-9f``
     - top, clock balance, setup by sizing alone
     - GDS, sign-off
     - +12.2 (sign-off)
     - 0
     - +2.5
     - 0
     - 0
     - 49,281
     - Top routing
   * - ``top-place-0``
     - top, 70-um spine
     - placement, failed
     -
     -
     -
     -
     -
     -
     - Placement of both levels
   * - ``top-place-1``
     - top, 90-um spine
     - placement
     - -0.4
     - -0.4
     - -4.2
     - not routed
     - not routed
     - 48,335
     - Placement of both levels
   * - ``top-place-2``
     - top, 90-um spine
     - placement
     - -3.2
     - -3.2
     - -4.8
     - not routed
     - not routed
     - 48,330
     - Placement of both levels
   * - ``slice-trial-6``
     - slice, boundary registers
     - final (``THREADS=4``)
     - -9.7
     - -37.6
     - 0
     - 0
     - 0
     - 10,368
     - Registered boundary
   * - ``slice-route-6``
     - slice, boundary registers
     - final and sign-off (``THREADS=8``, two eco rounds)
     - +16.8
     - 0
     - +5.1
     - 0
     - 0
     - 10,368
     - Registered boundary
   * - ``top-trial-10``
     - top, 76-um spine, on ``slice-trial-6``
     - placement (``THREADS=4``)
     - -36.1
     - -439.2
     - -33.6
     - not routed
     - not routed
     - 59,869
     - Registered boundary
   * - ``top-route-10``
     - top, 76-um spine, on ``slice-route-6``
     - detailed route, stopped after six rounds (``THREADS=12``)
     - -87.0
     - -4,473.7
     - -3.6
     - 0
     - 17,360 after six rounds
     - 59,869
     - Registered boundary
   * - ``top-route-11a``
     - top, pins four tracks apart, tree trimmed
     - detailed route, stopped after seven rounds (``THREADS=8``)
     - -40.6
     - -1,546.7
     - -8.4
     - 0
     - 7,516 after seven rounds
     - 59,869
     - Registered boundary
   * - ``top-route-11b``
     - top, beat registers clocked earlier
     - clock tree, stopped (``THREADS=12``)
     - -4.0
     - -4.1
     - -1.9
     - not routed
     - not routed
     - 59,869
     - Registered boundary
   * - ``top-route-11c``
     - top, ``l2_rdata`` held from hold repair
     - detailed route, stopped after seven rounds (``THREADS=12``)
     - -44.9
     - -2,520.9
     - -66.4 (both corners in one session)
     - 0
     - 3,510 after seven rounds
     - 59,869
     - Registered boundary
   * - ``top-route-11``
     - top, ``l2_rdata`` port buffers as hold cells
     - detailed route (placement at ``THREADS=8``, tree and route at ``THREADS=12``)
     - -41.8 (global route)
     - -1,634.9
     - -11.3 (both corners in one session)
     - 0
     - 0 after 45 rounds
     - 59,869
     - Registered boundary
   * - ``top-eco-11a``
     - top, eco by difference on ``top-route-11``
     - eco's detailed route, stopped after eleven rounds (``THREADS=12``)
     - -9.2 (repair estimate; -91.2 before)
     - -9,413.6 (before)
     - -13.3 (both corners in one session)
     - 0
     - 2,057 after eleven rounds
     - 59,869
     - Registered boundary
   * - ``top-eco-11b``
     - top, as ``top-eco-11a`` without the clock balance, hold margin 10 ps
     - eco's detailed route, ended by a session stop after eight rounds (``THREADS=12``)
     - -8.9 (repair estimate)
     -
     - -13.3 (both corners in one session)
     - 0
     - 433 after eight rounds
     - 59,869
     - Registered boundary
   * - ``top-route-12``
     - top, as ``top-route-11`` on a new machine, detailed router stopped after 20 rounds
     - detailed route (placement at ``THREADS=8``, tree and route at ``THREADS=12``)
     - -41.4 (global route)
     - -1,605.0
     - -12.2 (both corners in one session)
     - 0
     - 39 after 21 rounds
     - 59,869
     - A new machine
   * - ``top-eco-12a``
     - top, eco by difference on ``top-route-12``, touched nets routed again
     - route of the touched nets, ended by a session stop (``THREADS=12``)
     - -9.2 (repair estimate)
     -
     - -11.4 (repair estimate)
     - 0
     - not known
     - 59,869
     - A new machine
   * - ``top-route-13``
     - top, as ``top-route-12`` at 14 threads
     - detailed route (placement at ``THREADS=8``, tree and route at ``THREADS=14``)
     - -41.2 (global route)
     - -1,531.6
     - -11.3 (both corners in one session)
     - 0
     - 17 after 21 rounds
     - 59,869
     - A third build
   * - ``top-eco-13a``
     - top, eco by difference on ``top-route-13``, early clock branches padded
     - route of the touched nets, stopped (``THREADS=14``)
     - -7.9 (repair estimate; -89.0 before)
     -
     - -10.1 (repair estimate)
     - 0
     - not routed
     - 59,869
     - A third build
   * - ``top-eco-13b``
     - top, as ``top-eco-13a`` with stronger drivers on slow tree nets
     - route of the touched nets, stopped after ten rounds (``THREADS=14``)
     - -5.3 (repair estimate; -89.0 before)
     -
     - -11.2 (repair estimate)
     - 0
     - 7,294 after ten rounds
     - 59,869
     - A third build
   * - ``top-route-14``
     - top, as ``top-route-13`` with the stronger tree drivers in the tree stage
     - global route, stopped (``THREADS=14``)
     - -39.4 (global route)
     - -1,557.7
     - -33.4 (both corners in one session)
     - 0
     - not routed
     - 59,869
     - A third build
   * - ``top-eco-13c``
     - top, as ``top-eco-13b`` with every signal net routed again
     - first marker round, stopped (``THREADS=14``)
     - -5.3 (repair estimate; -89.0 before)
     -
     - -11.2 (repair estimate)
     - 0
     - 20 after 20 rounds; 536 in the marker round
     - 59,869
     - The beat registers' channels
   * - ``top-route-15``
     - top, port cells drawn to 20 um with two sites of padding
     - detailed route (placement at ``THREADS=8``, tree and route at ``THREADS=14``)
     - -64.5 (global route)
     - -1,482.1
     - -37.9 (both corners in one session)
     - 0
     - 0 after 8 rounds
     - 59,869
     - The beat registers' channels
   * - ``top-eco-15a``
     - top, eco by difference on ``top-route-15``, every signal net routed again, threshold swaps in a second round
     - sign-off, all checks but slack and clocks pass (``THREADS=14``)
     - -15.7 (sign-off; -116.1 before the eco)
     - -15.7
     - -9.3 (sign-off, FF)
     - 0
     - 0 after 9 rounds
     - 59,869
     - The beat registers' channels
   * - ``top-route-16``
     - top, as ``top-route-15`` with a driver for the register files' clock buffers
     - global route, stopped (``THREADS=14``)
     - -53.8 (global route)
     - -1,409.4
     - -19.9 (both corners in one session)
     - 0
     - not routed
     - 59,869
     - The beat registers' channels
   * - ``slice-trial-7``
     - slice, release term and clock latency
     - final (``THREADS=8``), not kept
     -
     -
     -
     - 0
     - 0
     - 10,368
     - Release order, resets and the slice's clock latency
   * - ``slice-route-7``
     - slice, as ``slice-trial-7`` with boundary registers drawn to 6 um
     - final and sign-off (``THREADS=8``, two eco rounds)
     - -19.4
     - -19.4
     - +5.3
     - 0
     - 0
     - 10,368
     - Release order, resets and the slice's clock latency
   * - ``top-route-17``
     - top, the spine's reset mends, on ``slice-route-7``
     - route (``THREADS=14``, placement at 8)
     - -46.1 (global route)
     - -1,450.6
     - -35.3 (both corners in one session)
     - 0
     - 1 marker
     - 59,869
     - Release order, resets and the slice's clock latency
   * - ``top-eco-17a``
     - top, eco on ``top-route-17``
     - final and sign-off (``THREADS=14``, two eco rounds)
     - -9.5
     - -14.7
     - -20.0
     - 0
     - 0
     - 59,869
     - Release order, resets and the slice's clock latency
   * - ``slice-route-8``
     - slice, root clock buffer at the pin
     - final and sign-off (``THREADS=8``, two eco rounds by difference, the first eco attempt stopped at 1,192 violations)
     - +6.1
     - 0
     - +7.5
     - 0
     - 0
     - 10,368
     - Clock roots and L2 hold cells
   * - ``top-route-18``
     - top, ``cfg_clk`` sinks on their nearest leaf and a second L2 hold cell, on ``slice-route-8``
     - route (``THREADS=14``, placement at 8)
     - -51.6 (global route)
     - -1,722.8
     - 0 (both corners in one session)
     - 0
     - 12 markers
     - 59,869
     - Clock roots and L2 hold cells
   * - ``top-eco-18a``
     - top, eco on ``top-route-18``
     - final and sign-off (``THREADS=14``, two eco rounds)
     - +4.4
     - 0
     - -2.0
     - 0
     - 0
     - 59,869
     - Clock roots and L2 hold cells
   * - ``top-route-19``
     - top, ``make`` from a clean checkout, on the slice again built as ``slice-route-8`` (SIGNOFF PASS)
     - route (``THREADS=14``, placement at 8)
     - -27.3 (global route)
     - -1,501.8
     - 0
     - 0
     - 15 markers
     - 59,869
     - Clock pin slew at TT
   * - ``top-eco-19a``
     - top, eco on ``top-route-19`` (two rounds), as a clean checkout's ``make`` gives it
     - final and sign-off (``THREADS=14``, two eco rounds)
     - -8.8
     - -16.4
     - -8.3
     - 0
     - 0
     - 59,869
     - Clock pin slew at TT
   * - ``top-eco-19b``
     - top, a clock slew round with split leaves on ``top-eco-19a``, not kept
     - final and sign-off up to the clocks check (``THREADS=14``)
     - -9.1
     -
     - -13.0
     - 0
     - 0
     - 59,869
     - Clock pin slew at TT
   * - ``top-eco-19c``
     - top, a clock slew round by sizing on ``top-eco-19a``, not kept
     - final and sign-off up to the clocks check (``THREADS=14``)
     - -9.6
     -
     - -8.3
     - 0
     - 0
     - 59,869
     - Clock pin slew at TT
   * - ``top-route-20``
     - top, a flattened gate's registers regrouped among its leaves and ICGx5 gates in the tree stage, on ``slice-route-8``
     - route (``THREADS=14``, placement at 8)
     - -55.1 (global route)
     - -1,491.6
     - 0
     - 0
     - 0
     - 59,869
     - Clock pin slew at TT
   * - ``top-eco-20a``
     - top, eco on ``top-route-20`` (two rounds)
     - final and sign-off (``THREADS=14``, two eco rounds)
     - +5.0
     - 0
     - +2.3
     - 0
     - 0
     - 59,869
     - Clock pin slew at TT

The top's area counts the four slices at their full outline (39,431 um2 with
the return buffer's eight SRAMs).

Bench runs that decided something are recorded in Spine throughput, and the
scan shift runs in Scan shift. ``slice-place-1`` and ``top-place-2`` were
repeated after the stitching fix of Scan shift with the same figures. The
sign-off command's own reports are kept under ``build/signoff`` and are not
committed.

.. toctree::
   :maxdepth: 1

   hash-banks
   spine-throughput
   placement
   scan-shift
   slice-route
   top-route
   boundary
   release-and-resets
   clock-roots
   clock-slew
