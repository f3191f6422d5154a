Registered boundary
===================

The revision registers every slice port on both sides, carries the slice
interfaces' flow control by credits, reads the links straight from the return
buffer and sizes the spine's buffers to its scan budget (Specification, Slice
boundary and Scan; Design review, Review of the registered boundary). These
runs took it through synthesis, the benches and the first layouts.

Spine storage against the rate
------------------------------

The top testbench's sustained workload (24,000 strip-ordered 32-bit indices,
south ports always ready) was run at several ring and pool sizes, with the
spine's flops counted by a synthesis of ``vru_spine`` alone (SRAMs as black
boxes, so the counts are estimates).

.. list-table::
   :header-rows: 1

   * - ring rows R
     - pool beats P
     - cycles a batch, each slice
     - indices a cycle
     - spine flops
   * - 20
     - 8
     - 44.00
     - 8.73
     - 7,468
   * - 24
     - 8
     - 36.00
     - 10.67
     - 7,916
   * - 24
     - 6
     - 36.00
     - 10.67
     - 7,646
   * - 24
     - 5
     - 43.21
     - 8.89
     - 7,511
   * - 24
     - 4
     - 54.00
     - 7.11
     - 7,376

A ring shorter than a batch makes the drain wait for the batch's last rows,
which come over the credit loop only once the drain has freed rows, about 11
cycles a batch. A pool entry returns for its next grant six cycles after it
was granted, so six entries keep one ``vret`` grant a cycle going. One grant a
cycle is four vertices a cycle, which sets 36 cycles a batch for 34 vertices.
R = 24 and P = 6 were taken, and the flow's synthesis of the whole top
(``top-trial-10``) gives the spine 7,645 flops and 43,412 cells, against
13,678 and 45,672 before.

Function
--------

``signoff run --only lock,design,bench,mutants,coverage`` passes on both
levels (``fn-slice``, ``fn-top``). The slice bench gives 24.00 cycles a batch on
the strip-ordered list, 25.08 with the spine's partial group beats, 38.67 on
random distinct indices and 28.67 on all-new batches, and a conflict-free
code leaves 7 cycles after the link transfer of its code beat's last position
(8 with partial first beats, the limit). The unit gives 36.00 cycles a batch
on every slice and 10.67 indices a cycle. ``make model`` passes with the
credit rules (Formal models), and the four-state reset simulation passes.

``slice-trial-6``: the slice with boundary registers
----------------------------------------------------

The slice (115.668 x 89.64 um, ``THREADS=4``) first had every boundary
register moved onto its pin after global placement. Global routing then
stopped with congestion (GRT-0116) in a band 4 um wide along the pin edge.

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   violation type: Horizontal congestion
   	srcs: ... net:link_data[29] net:link_data[31] net:link_data[67] ...
   	comment: capacity:16 usage:17 overflow:1
   	bbox = (3.4200, 3.9900) - (3.9900, 4.5600) on Layer -

The registers are now drawn only to within 7 um of their pins, along the line
to where the placer put them (``flow/boundary.tcl``), and the floorplan check
holds them within 10 um. The run then routed without overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice-trial-6``
   * - setup WNS at SS, global route after repair
     - -106.1 ps
   * - setup WNS at SS, final
     - -9.65 ps (13 endpoints, staging code registers)
   * - hold WNS at FF, final
     - 0
   * - slew
     - 16 pins of one buffer net, up to 337.8 ps (320 allowed)
   * - routed utilization
     - 55.64%
   * - clk insertion at SS, skew at SS, TT, FF
     - 292.1 ps, 64.2, 55.3 and 50.7 ps
   * - boundary registers (floorplan check)
     - 334 pins, each register within 10 um

The eco's repair had read +5.4 ps where the routed result was -9.65 ps, so
the slice's eco margins were raised to 20 ps and 15% (``flow/vru_slice/config.tcl``).

The insertion delay rose from 229.6 ps (``slice-route-5``) to 292.1 ps
because the slice's port registers run on the free clock, so the tree divides
ahead of the slice's clock gate and puts two buffers in front of it. Three tree trials on the placement of
``slice-route-6`` changed nothing that mattered (placement estimates at SS,
with the driving cell):

.. list-table::
   :header-rows: 1

   * - tree
     - earliest (ps)
     - latest (ps)
   * - as built
     - 299.4
     - 335.8
   * - tree buffers moved to within 10 um of their sinks
     - 297.6
     - 345.6
   * - sink clusters of 20 within 30 um
     - 299.4
     - 333.5
   * - both
     - 297.6
     - 339.6

The split of the 595 ps between the levels was therefore moved to 300 ps in
the slice and 220 ps in the top (Specification, Clock tree).

``top-trial-10``: the top placed on the trial slice
---------------------------------------------------

The top (309.496 x 193.44 um, 1.60 to 1, spine 76 um, ``THREADS=4``) was
placed on ``slice-trial-6``'s views to see the spine's chains and density
before the real slice was done.

.. code-block:: text

   chain 0 scan_in[0] -> scan_out[0] flops 1902
   chain 1 scan_in[1] -> scan_out[1] flops 1902
   chain 2 scan_in[2] -> scan_out[2] flops 1940
   chain 3 scan_in[3] -> scan_out[3] flops 1901
   top utilization 84.8%, no target; standard cells take 6461 um2, 53.6% of the 12052 um2 of rows

The floorplan check found each slice's ``link_ready``, ``sret_valid`` and
``vret_valid`` taken in the spine through a gate: the capture flops had a
synchronous reset, which synthesis puts in front of the D pin as an AND.
They now take the pin straight and are qualified by a registered reset, as in
the slice, and the placement was made again.

.. code-block:: text

   FLOORPLAN PASS: 1220 boundary pins join registers alone, each within 20 um where it joins four or fewer (128 outputs unread)

The 128 unread outputs are the slot fields of ``vret_data`` and bit 7 of each
slot code, which the spine does not keep. Setup after placement was -36.1 ps,
at the drain's output gate enable and the vertex launch, whose sources (the
rings and the first vertex entries) now stand beside the slices' pins.

``top-route-10``: the top on ``slice-route-6``
-----------------------------------------------

The top was built from its sources on ``slice-route-6``'s views at
``THREADS=12`` (309.496 x 193.44 um, spine 76 um). Its detailed route had
not finished when this record was written, so it has no routed database, eco,
sign-off or flat timing yet.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
   * - placement
     - -36.8
     - -501.9
     - -33.4 (ideal clocks)
   * - clock tree, before repair
     - -284.4
     - -20,734.5
     - -105.0
   * - clock tree, after repair
     - -111.7
     - -787.1
     - 0
   * - global route, before repair
     - -155.0
     - -3,842.1
     - -33.0
   * - global route, after repair
     - -87.0
     - -4,473.7
     - -3.6

``runs/vru_place.png`` is drawn from this run's placement (``make picture
LEVEL=vru``). Global routing had no overflow (M3 45.2% used, M7 12.7%). The detailed
router went from 54,086 violations to 27,533, 27,429, 19,464, 17,914 and
17,360 in its first six rounds, about ten minutes a round. The report after
the sixth round puts them in two places:

.. list-table::
   :header-rows: 1

   * - region (20 um squares)
     - violations
   * - south edge of the spine, x 120 to 180 um, y 0 to 20 um
     - 9,808
   * - return buffer at the north end, x 120 to 180 um, y 160 to 193 um
     - 7,537
   * - elsewhere
     - 15

About 43% are end-of-line keep-out and 29% shorts. The south edge holds the
spine's 526 southern pins (``vtx_*``, ``conn_*`` and scan) in the 76 um
between the slices, where the 100 um spine had spread them over 100 um, and
the north end holds the 582 L2 pins over the eight register files and their
pin channels. Narrowing the spine to reach 1.6 to 1 has crowded both pin
fields. The next run must either spread the southern and northern pins onto
M7 beyond the spine's span or widen the spine again and list the ratio in
the pending rows with this cause.

.. code-block:: text

   u_spine.u_drain.conn_sent[5]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1538.57 1625.60  -87.03 (VIOLATED)
   u_spine.u_command.g_entry[3].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1177.81 1252.61  -74.80 (VIOLATED)
   u_spine.u_drain.conn_data[55]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1459.73 1532.58  -72.85 (VIOLATED)
   u_spine.g_reader[3].u_reader.u_link_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1294.18 1360.27  -66.09 (VIOLATED)

Three causes stand out in the reports, and they are the next work.

* The tree builder balanced the spine's registers to the slices' registers,
  292 ps inside the slice, with 122 delay buffers in chains of up to twelve.
  Most chains end on clock gates with small branches behind them: the 96
  row gates of the connectivity rings (28 flops each), the link register
  gates and the first vertex entries' gates. With the slice pins reached at
  205.6 ps, the spine's registers came to up to 673.1 ps (placement estimate
  with the driving cell), over the 595 ps of the clock tree limit, before
  the eco's clock balance.
* Port budgets count from the register nearest the mean arrival, clocked at
  575.2 ps here, while the
  clock gates of the command queue and the link registers sit near the root
  at about 294 ps. An input that reaches a gate's enable (``draw_valid``
  through the queue's write enables) therefore loses the difference, and the
  gates' 86 ps of enable setup besides.
* The drain reads the connectivity rings, which now stand beside the slices'
  pins, across the spine to its output register at the south end, and
  ``conn_ready`` reaches the drain's sent counts through five levels of logic
  and a hold buffer of 132 ps.
