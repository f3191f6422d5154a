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

``top-route-11a``: pins apart and the tree trimmed
--------------------------------------------------

The top was built again on ``slice-route-6`` at ``THREADS=8`` with three
changes from the causes above.

* The north and south pins are placed a second time, four tracks apart,
  after the west pins are placed on adjacent tracks and held. The 526
  southern pins now cover 116 to 180 um in place of 140 to 164 um, and each
  half of the L2 data covers its two register files and their channel
  (35 um) in place of the channel alone (12 um).
* After the tree builder, each delay chain loses buffers, nearest the root
  first, while the latest register below it arrives after 525 ps at SS and
  the earliest stays after 445 ps (``flow/clock_trim.tcl``). The slices'
  registers arrive at about 434 to 505 ps, so this window keeps the spread
  across both levels near 100 ps.
* A gated branch of up to twelve leaf buffers is driven by its gate alone,
  which becomes ``ICGx4_ASAP7_75t_L``, so that the gate's enable is checked
  closer to the registers that launch it. The clock balance of the eco then
  runs once on the placement estimate.

.. code-block:: text

   clock trim: 104 gated branches flattened
   clock trim: 29 delay buffers out, clk sinks now at 450.4 to 571.8 ps
   clock balance: clk after, 449.2 to 546.8 ps without the changed nets' wires; 3 gates changed, 1 inputs moved, 0 buffers put in

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-route-10`` setup WNS / TNS at SS (ps)
     - ``top-route-11a`` setup WNS / TNS at SS (ps)
     - ``top-route-10`` hold WNS at FF (ps)
     - ``top-route-11a`` hold WNS at FF (ps)
   * - clock tree, before repair
     - -284.4 / -20,734.5
     - -170.8 / -9,779.2
     - -105.0
     - -72.8
   * - clock tree, after repair
     - -111.7 / -787.1
     - -11.5 / -26.5
     - 0
     - -5.9
   * - global route, before repair
     - -155.0 / -3,842.1
     - -58.3 / -2,171.5
     - -33.0
     - -24.5
   * - global route, after repair
     - -87.0 / -4,473.7
     - -40.6 / -1,546.7
     - -3.6
     - -8.4

Global routing had no overflow (M3 45.5%, M7 6.9%). The detailed router went
from 45,688 violations to 17,310, 17,008, 8,916, 8,059, 7,747 and 7,516 in
seven rounds of 9 to 16 minutes and was stopped. The report after the fifth
round has 7,747 markers: 6 at the south edge (9,808 in ``top-route-10``)
and all but 35 of the rest in the two register-file pin channels between
y = 172 and 188 um. That band holds 598 hold buffers on ``l2_rdata``, each
in front of a beat register's D pin, and the cells there fill 69 to 78% of
the channel, against about 40% lower down.

The beat registers were clocked at 505.7 to 516.4 ps at SS after the tree
(placement estimate), after the spine's mean of 497.0 ps, and at FF about
25 ps after the point from which the inputs' minimum delay counts.

.. code-block:: text

   l2_rdata[190] -> u_spine.u_return.beat_data[190], FF, placement estimate after the tree
    54.4  328.6 v hold11771/Y (HB4xp67_ASAP7_75t_R)
         297.1 ^ u_spine.u_return.beat_data[190]$_DFF_P_/CLK
          43.5   slack (MET), about -11 ps without the hold buffer

The fix moves the beat gate's clock input up its chain of tree buffers while
its branch's latest register is after 470 ps at SS and its earliest stays
after 445 ps (``clock_trim_early_gates``). On ``top-route-11a``'s tree this
moves it up two buffers, and the branch lands at 467.2 to 478.0 ps.

``top-route-11b``: the beat registers earlier
---------------------------------------------

With the beat gate moved up two buffers (branch at 469.9 to 480.0 ps at SS),
the tree stage met setup to -4.0 ps and hold to -1.9 ps after repair, but
its hold repair still put a hold buffer on every one of the 512 ``l2_rdata``
paths, and the top of both pin channels held as many hold buffers as before.
The run was stopped after the tree.

The flow times SS and FF in one session. There the inputs' minimum delay
counts from a register that the mean-arrival procedure of the sign-off
command's SDC library picks for both corners together, and on this tree
that point lay 43 ps earlier at FF than in a session of FF alone, which is
how sign-off times hold.

.. code-block:: text

   l2_rdata[190] -> u_spine.u_return.beat_data[190], FF, after the tree, hold buffer in place
   SS and FF in one session: input external delay from 242.6 ps, slack 27.7 ps
   FF alone:                 input external delay from 285.2 ps, slack 70.3 ps
   hold buffer hold12430 (HB4xp67_ASAP7_75t_R): 46.9 ps

Without the hold buffer the path keeps about +23 ps at FF alone. The nets
from ``l2_rdata`` to the beat registers are therefore held from hold repair
in the tree, route and eco stages (``flow/hold_ports.tcl``), and the
sign-off command times them.

``top-route-11c``: the register files' write data
-------------------------------------------------

With the ``l2_rdata`` nets held from hold repair and the beat gate moved up
two buffers, the tree and global route left no hold buffer on ``l2_rdata``,
and at FF timed alone the beat registers kept +23.4 ps of hold at global
route. The detailed router went from 41,899 violations to 13,688, 12,948,
4,779, 3,875, 3,616 and 3,510 in seven rounds of about 14 minutes, and the
report after the fifth round still put 3,595 of its 3,616 markers in the
same band of both pin channels (y = 176 to 188 um).

That band now held 703 hold buffers on the register files' write data. The
beat registers, clocked 36 ps earlier, now launched 60 ps ahead of the files'
write clock at FF, and the files need 50 ps of hold.

.. code-block:: text

   u_spine.u_return.beat_data[233] -> g_column[3] wdata_in[41], FF alone, global route
    0.6  248.7 ^ u_spine.u_return.beat_data[233]$_DFF_P_/CLK
   68.1  308.6 ^ macro_clock_buffer_8/Y (BUFx12_ASAP7_75t_L), the file's write clock
   43.4, 46.6    hold11619, hold11618 (HB4xp67_ASAP7_75t_R) on the write data
   50.0          library hold time of wdata_in

The beat registers cannot move earlier than the files' write clock allows,
and the l2_rdata inputs need their hold delay before them. The run was
stopped, the beat gate's move was taken out of the tree stage, and the
``l2_rdata`` port buffers become ``HB4xp67_ASAP7_75t_R`` before hold repair
(``hold_port_cell``), which gives those paths about 25 ps more at FF without
adding a cell to the channels.

``top-route-11``: hold delay in the port buffers
------------------------------------------------

The top was built from ``top-route-11a``'s placement (``THREADS=8``) with the
tree and the route at ``THREADS=12``. The tree stage trims the same 29 delay
buffers and flattens the same 104 gated branches as in ``top-route-11a``, and
the beat registers stay where the tree builder puts them. Before hold repair
the 512 ``l2_rdata`` port buffers become ``HB4xp67_ASAP7_75t_R``, and the
nets from those ports to the beat registers are held from hold repair in
every stage.

.. code-block:: text

   clock balance: clk after, 449.2 to 546.8 ps without the changed nets' wires; 3 gates changed, 1 inputs moved, 0 buffers put in
   port buffers made HB4xp67_ASAP7_75t_R: 512
   held from hold repair: 1024 nets from l2_rdata[*]

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps), SS and FF in one session
     - hold buffers put in
   * - clock tree, after repair
     - -11.4 / -25.9
     - -8.1 (141 endpoints)
     - 162
   * - global route, before repair
     - -45.4 / -1,625.2
     - -23.0
     -
   * - global route, after repair
     - -41.8 / -1,634.9
     - -11.3 (262 endpoints)
     - 51

Global routing had no overflow (M3 45.4%, M7 5.5%). The hold misses left
after the global-route repair are mostly the held ``l2_rdata`` paths, which
this session times against the point that both corners share. Timed at FF
alone after the global route of the first attempt at this run, the beat
registers kept +23.4 ps. The setup misses are the link readers' data
registers (-41.8 ps at the worst of 27), the return buffer's read addresses
(30 endpoints), its line-filled flags and the drain's connectivity outputs.

The first attempt at this run followed only buffers from the held ports, so
it stopped at the port buffers once they were hold cells, and the
global-route repair put 475 hold buffers on the nets behind them. It was
stopped, and the held chains now follow hold cells as well.

The detailed router went from 39,522 violations to 11,317, 10,313, 2,278,
1,474, 1,189, 1,089, 910, 646, 620, 445, 248, 233, 208, 96, 67, 67, 72, 29,
20, 20 and 5 in its first 22 rounds, far faster than either earlier attempt
(7,516 and 3,510 after seven rounds). The report after the fifth round has
1,189 markers, 1,096 of them in the top 13 um of the two pin channels and the
rest along the west channel and the south edge. The run was ended by a session stop in
its 31st round and made again from its tree database at the same thread
count, which repeated it round for round. It stayed at 5 until the 31st
round, then came to 3 in the 32nd, 1 in the 43rd and 0 in the 45th, in 2 h 14 min for the stage
(23.5 GB). The five markers that stood longest were M3 spacing and one short
between signal wires and the power grid's M3 via pads among the return
buffer's beat registers (x 136 and 174 um, y 183 to 186 um), on nets of the
hold buffers and port buffers there. Each round that searched the stubborn tiles took 2
to 12 minutes in the end.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5.     (31st round)
   [INFO DRT-0199]   Number of violations = 3.     (32nd to 42nd rounds)
   [INFO DRT-0199]   Number of violations = 1.     (43rd and 44th rounds)
   [INFO DRT-0199]   Number of violations = 0.     (45th round)
   router markers 0
   route 8056.91 s 23493388 kB

``top-eco-11a``: eco on the routed top, stopped
-----------------------------------------------

The eco by difference ran on ``top-route-11``'s routed database at
``THREADS=12``, with the margins of ``top-eco-9c`` (20 ps setup, 15 ps hold,
10% slew) and the clock balance in the window of 440 to 530 ps. On the
extracted parasitics the database read as follows.

.. code-block:: text

   extracted worst slack: setup -91.2 ps, hold -16.7 ps, slew misses 71
   max SS violating endpoints 375, TNS -9,413.6 ps; min FF violating endpoints 229
   clock balance: clk before, 442.0 to 560.9 ps
   clock balance: clk after, 440.7 to 554.6 ps without the changed nets' wires; 0 gates changed, 25 inputs moved, 3 buffers put in
   [INFO RSZ-0051] Resized 1105 instances: 301 up, 0 up match, 0 down, 804 VT
   [INFO RSZ-0032] Inserted 856 hold buffers.
   after the repairs on this copy: setup -9.2 ps, hold -13.3 ps, slew misses 0 (changed nets estimated)
   repair by difference: 884 cells added, 2238 changed, 0 removed, 2734 nets to route again

The worst setup paths run from the core reset's second stage to the drain's
connectivity registers (-91.2 ps) and into the link readers' data registers
(-88.1 ps). On the first, the launching register is clocked at 553.7 ps and
the capturing one, behind the drain's output gate, at 417.0 ps (SS, early
derate). The slew misses were on the scan enable nets of the vertex queues.

Every net was then routed again. The detailed router went from 36,603
violations to 12,518, 12,171, 4,722, 3,596, 3,366, 3,188, 3,080, 2,949, 2,472
and 2,057 in eleven rounds and two hours, against 646 after nine rounds in the
route stage, and was stopped. Of the 856 new hold buffers, 775 stood in the
return buffer's area (x 118 to 192 um, above y 135 um), 551 of them behind a
beat register's output, with beat registers' and command entries' scan inputs
as their loads.

The cause was read on the routed database with the eco's own session. At a
hold margin of 15 ps the repair takes in 1,292 endpoints, against 229 below
0 ps, and with the scan controls free the count below 0 ps is the same, so the
buffers come from the margin on scan paths that already pass. The clock
balance added 26 scan paths below 0 ps (10 before, 36 after, worst -47.9 ps
with the changed nets estimated), because it moved leaf buffers of those
registers 40 to 88 ps earlier.

The next eco (``top-eco-11b``) runs without the clock balance and with a hold
margin of 10 ps, which still covers the 8.1 ps by which the full reroute moved
hold in ``top-eco-9b``. Its router stops after 40 rounds, and the markers left
are routed again, with the nets of the cells around each one, in up to three
rounds of 20 (``flow/eco_tail.tcl``).


``top-eco-11b``: eco without the clock balance, at 10 ps of hold margin
-----------------------------------------------------------------------

The same routed database read the same before the repairs. With no clock
balance and a hold margin of 10 ps, the repair took in 515 hold endpoints and
put in 68 hold buffers, against 856 in ``top-eco-11a``.

.. code-block:: text

   [INFO RSZ-0051] Resized 1178 instances: 298 up, 0 up match, 0 down, 880 VT
   [INFO RSZ-0046] Found 515 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 68 hold buffers.
   after the repairs on this copy: setup -8.9 ps, hold -13.3 ps, slew misses 0 (changed nets estimated)
   repair by difference: 93 cells added, 1525 changed, 0 removed, 1091 nets to route again (998 had wires)

The hold figure is that of the held ``l2_rdata`` paths in a session with both
corners. Every net was then routed again. The detailed router went from
34,593 violations to 9,860, 9,408, 1,914, 953, 668, 506 and 433 in its first
eight rounds (route stage: 910 after eight, ``top-eco-11a``: 2,949 after
nine). The session's stop ended it there, and the build folder did not
survive to the next session.

Flat timing on the route stage's database
-----------------------------------------

To see the boundary before the eco ended, ``make flat-timing`` was run on the
route stage's database of ``top-route-11`` (written out by the final stage in
a folder of its own, no eco) with ``slice-route-6``. These figures are not the
rebudget's: that needs the closed top.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup WNS
     - -94.2 ps (TNS -9,895.3)
     -
     -
   * - hold WNS
     - +1.8 ps
     - -1.8 ps
     - -16.7 ps
   * - ``clk`` arrival, top's registers (late)
     - 442.0 to 560.9 ps
     - 330.3 to 432.2 ps
     - 268.0 to 361.3 ps
   * - ``clk`` arrival, slices' registers (late)
     - 481.5 to 558.7 ps
     - 358.1 to 423.8 ps
     - 290.2 to 350.0 ps
   * - spread, at most 100 ps
     - 118.9 ps
     - 101.8 ps
     - 93.3 ps
   * - mean arrival at the unit's port registers
     - 466.7 ps
     - 346.0 ps
     - 279.9 ps

The paths through the slice pins have room on both sides: the worst setup
slack through an input pin of any instance is +140.6 ps and through an output
pin +151.4 ps, and the worst hold slack through a pin is +52.2 ps at SS and
+33.6 ps at TT. The port table still puts slice pins over the first budget
(400 ps maximum, 20 and 0 ps minimum). ``rst_n`` arrives 407.4 ps after the
slice's mean at SS, the scan ports 650.7 ps (``scan_in``) and 592.8 ps
(``scan_out``) in ``func``, and on the outputs the spine's capturing registers
need the slice's data to change no earlier than 3.0 to 48.5 ps after the
slice's mean (``link_ready`` the most), which a minimum output delay of 0 ps
does not allow. Between the worst actual and the slice side's limit there
are 272 ps or more on the latest delay of every functional port (115.5 and
142.9 ps on ``scan_in`` and ``scan_out``), and 6.8 ps (``vret_data``), 25.1 ps
(``link_data``) and 43.6 ps or more on the earliest (1.4 ps on ``scan_in``). A
rebudget from these figures would leave room on both sides of every port,
little of it on the earliest delay of ``vret_data`` and ``scan_in``.

``runs/vru_route_11.png`` is drawn from the same database
(``scripts/layout_image.tcl`` at a width of 1,800 pixels, scaled to 900).

``scan_mode`` was reported as untimed because the slice does not read it. The
check now lists an input that has no load inside the slice as not timed.

A new machine
-------------

The next session had a new machine and an empty build folder, so both levels
were built again from the committed files.

``slice-route-6`` was built again at ``THREADS=8`` and repeated: the sign-off
command gives SIGNOFF PASS (29 checks, setup +16.8 ps, hold +5.1 ps), the
routed-level check gives an insertion delay of 227.9 to 291.6 ps at SS and a
skew of 63.7, 54.9 and 50.3 ps at SS, TT and FF, the scan shift passes on the
four chains of 1,168 to 1,170 flops, and the hand-off check annotates 33,711
of 33,768 nets at each corner. Its stages took 79 minutes here (route 2,931 s,
eco 1,271 s).

``top-route-12``: the route stage stopped after 20 rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built from its sources on that slice with ``top-route-11``'s
settings, placement at ``THREADS=8`` and the rest at ``THREADS=12``, except
that the route stage's detailed router now stops after 20 rounds
(``flow/vru/route.tcl``). It did not repeat ``top-route-11`` exactly: the
figures below differ from that run's by 0.1 to 0.6 ps and by a few endpoints
from the tree stage on. The cause was not looked into; ``top-route-11`` was
made from a tree database of an earlier session.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps), SS and FF in one session
   * - clock tree, after repair
     - -11.5 / -26.5
     - -8.1 (138 endpoints)
   * - global route, before repair
     - -45.8 / -1,631.5
     - -23.0
   * - global route, after repair
     - -41.4 / -1,605.0
     - -12.2 (316 endpoints)

Global routing had no overflow (M3 45.4%). On this machine the detailed
router took 16, 17, 14 and 9 minutes for its first four rounds, against about
ten before, and went from 40,258 violations to 11,044, 10,138, 2,194, 1,284,
940, 679, 675, 577, 468, 258, 150, 112, 102, 80, 77, 77, 78, 43, 42 and 39 in
its 21 rounds (``top-route-11``: 20 after the same count). The antenna check
found nothing, and the stage took 2 h 2 min (23.1 GB).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39.
   router markers 39
   WARNING: 39 routing violations remain, see build/vru/reports/7_route_drc.rpt
   route 7341.20 s 23131652 kB

A full reroute of every net in the eco would take about as long, so the eco
now routes again only the nets that its repair touched, starting from the
other nets' wires, and clears the markers that stand (the route stage's among
them) in up to four marker rounds (``flow/eco_tail.tcl``), each of which takes
the wires off the nets of every cell within 2 um of a marker.

``top-eco-12a``: eco by difference, touched nets routed again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the extracted parasitics of ``top-route-12`` the eco read the following
before its repairs, and then repaired with the margins of ``top-eco-11b``.

.. code-block:: text

   extracted worst slack: setup -89.7 ps, hold -21.8 ps, slew misses 71
   max SS violating endpoints 394; min FF violating endpoints 227
   [INFO RSZ-0051] Resized 1351 instances: 320 up, 0 up match, 0 down, 1031 VT
   [INFO RSZ-0046] Found 574 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 131 hold buffers.
   after the repairs on this copy: setup -9.2 ps, hold -11.4 ps, slew misses 0 (changed nets estimated)
   repair by difference: 158 cells added, 1707 changed, 0 removed (182221 filler cells out), 49443 nets compared, 1335 nets to route again (1177 had wires)

The first attempt stopped as its route session began, since the second
round's setting in ``flow/vru/eco.tcl`` read a variable that only the repair
session has. It was fixed and the eco made again, with the same repair.

The session's stop ended this run in its route of the touched nets, and the
build folder did not survive to the next session, so its result is not known.

The setup misses before the repair are where ``top-route-11`` had them, and
their cause is in the tree. The spine's free registers hang on the register
tree (``clk_regs``), which seven delay buffers put behind the root, while the
gated branches hang below clock gates on the other tree (``clk``). After
routing the free registers arrive at about 560 ps at SS, while the drain's
output gate and the link readers' gates clock their registers at 415 to
441 ps, so a path from a free register into such a branch loses 120 to 145 ps
of the cycle:

.. code-block:: text

   u_spine.u_core_reset.stage2 -> u_spine.u_drain.conn_data[23], SS, extracted, before the repair
   560.3  ^ u_spine.u_core_reset.stage2$_DFF_P_/CLK      (delaybuf_107 to 113, clkbuf_leaf_92_clk_regs)
  1463.0  v u_spine.u_drain.conn_data[23]$_SDFF_PN0_/D   (903 ps of logic behind the core reset)
  1415.0  ^ u_spine.u_drain.conn_data[23]$_SDFF_PN0_/CLK (clkbuf_leaf_26_clk, u_drain.u_output_gate, 76 ps of branch)
   -89.7  slack
   u_spine.g_reader[2].u_reader.read_size[1] -> link_data[32]: launch 562.2, capture 440.6, slack -89.4

The register tree's level from ``clkbuf_2_3_0_clk_regs`` to
``clkbuf_3_7_0_clk_regs`` alone takes 91.6 ps on its routed wire, and the
tree stage's window (445 to 525 ps on placement estimates) did not allow for
that. The same gap is the 118.9 ps spread of ``top-route-11``'s flat timing.
A tree with fewer delay buffers ahead of the register tree, set from the
routed arrivals rather than the placement estimate, would take most of it
away, at the cost of another route of the top.

A third build
-------------

The next session again had an empty build folder, on a faster machine, and
built both levels from the committed files.

The slice repeated ``slice-route-6`` exactly: SIGNOFF PASS (28 checks, setup
+16.8 ps, hold +5.1 ps), the routed-level check passes with a skew of 50.3 ps
at FF, the scan shift passes on the four chains of 1,168 flops, and the
hand-off check annotates 33,711 of 33,768 nets. Its stages took 63 minutes
(route 2,602 s, eco 797 s).

``top-route-13``: as ``top-route-12`` at 14 threads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built with placement at ``THREADS=8`` and the rest at
``THREADS=14``, since the slice no longer needed cores by then. ``make
signoff`` now builds the top at 14 (``TOP_THREADS``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps), SS and FF in one session
   * - clock tree, after repair
     - -11.4 / -25.9
     - -8.1 (141 endpoints)
   * - global route, before repair
     - -44.3 / -1,639.4
     - -23.0
   * - global route, after repair
     - -41.2 / -1,531.6
     - -11.3 (245 endpoints)

Global routing had no overflow (M3 45.5%). The detailed router went from
40,079 violations to 11,013, 10,482, 2,187, 1,324, 996, 677, 641, 572, 483,
268, 217, 141, 79, 40, 25, 17, 18, 17, 17 and 17 in its 21 rounds, and the
stage took 83 minutes (24.3 GB).

.. code-block:: text

   router markers 17
   route 4963.44 s 24324268 kB

The register files' clock load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the extracted parasitics of ``top-route-13`` the eco read setup -89.0 ps
(363 endpoints), hold -16.5 ps and 85 slew misses before its repairs. The
clock paths of the worst endpoints, with the tree expanded, showed where the
register tree loses its time. The tree stage hangs the 16 clock buffers of
the return buffer's register files on the nets that arrive within its
advance of their nearest flop's leaf, and all 16 chose the same level-2 net
of the register tree. With 18 loads that net carries 51.5 fF and slews at
65.9 ps, so each of the two level-3 buffers behind it takes 85.7 ps, against
32 to 36 ps for the other level-3 buffers.

.. code-block:: text

   u_spine.g_reader[0].u_reader.read_size[1], launch clock at SS, extracted
       fanout  cap   slew  delay   time
     2   16.1   27.5   36.3  332.2 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    18   51.5   65.9   52.4  384.5 ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     2   10.0   24.8   85.7  470.2 ^ clkbuf_3_7_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     8   22.7   35.3   39.2  509.5 ^ clkbuf_4_14_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     4    5.0   17.2   44.0  553.5 ^ clkbuf_leaf_94_clk_regs/Y (BUFx8_ASAP7_75t_L)

This is the 91.6 ps level of ``top-eco-12a``. Its cause is the load of the
register files' clock buffers, not the length of the wire. 234 registers of
the register tree arrive after 540 ps at SS; which of them lie below that
net was not counted. The worst
endpoint itself is a different case. ``u_drain.conn_data[119]`` is
launched at 490.7 ps from another quarter of the register tree and captured
at 415.3 ps (early, with the derate) below the drain's output gate, through
958 ps of logic.

The first eco on this route (``top-eco-13a``) put four buffers ahead of
register-file clock buffers, one ahead of a register-tree branch and one
ahead of the whole gated tree (``clkbuf_0_clk``), all of which arrived before
460 ps, and repaired to an estimate of -7.9 ps setup and -10.1 ps hold with
102 hold buffers. It was stopped in its route of the touched nets, and the
eco now first gives the strongest buffer (``BUFx24_ASAP7_75t_L``) to every
tree buffer whose output slews over 50 ps at SS, then pads the branches that
arrive before 445 ps up to 545 ps (``flow/vru/eco.tcl``).

``top-eco-13b``: stronger tree drivers and early pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   extracted worst slack: setup -89.0 ps, hold -16.5 ps, slew misses 85
   clock balance: clkbuf_2_3_0_clk_regs from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L, output slew 65.9 ps, now 39.1 ps
   clock balance: clkbuf_4_4_0_clk_regs from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L, output slew 61.7 ps, now 31.6 ps
   clock balance: clkbuf_leaf_0_clk from BUFx8_ASAP7_75t_L to BUFx24_ASAP7_75t_L, output slew 81.2 ps, now 41.7 ps
   clock balance: clkbuf_leaf_3_clk from BUFx8_ASAP7_75t_L to BUFx24_ASAP7_75t_L, output slew 54.3 ps, now 28.5 ps
   clock balance: clk after, 446.4 to 555.0 ps without the changed nets' wires; 0 gates changed, 0 inputs moved, 4 buffers put in
   [INFO RSZ-0051] Resized 1148 instances: 303 up, 0 up match, 0 down, 845 VT
   [INFO RSZ-0032] Inserted 62 hold buffers.
   after the repairs on this copy: setup -5.3 ps, hold -11.2 ps, slew misses 0 (changed nets estimated)
   repair by difference: 90 cells added, 1459 changed, 0 removed (182221 filler cells out), 49375 nets compared, 1099 nets to route again (1009 had wires)

The drivers did not move the worst endpoint, whose launch is not below the
slow net, and the repair's first figure was -89.0 ps again. The repair ended
at -5.3 ps on an enable of the command queue's clock gates, against -7.9 ps
in ``top-eco-13a``, and took 62 hold buffers in place of 102. The balance
reads late arrivals with the derate, so the drain's output gate, captured at
415.3 ps early, reads about 459 ps late and was not padded.

The detailed route of the touched nets stopped twice before its first round
on a pin without an access point (DRT-1231, two row-code registers of
``g_slots[3]``), and each time the blocked cell's nets lost their wires and the
route began again.

The route of the touched nets then did not converge. It went from 16,052
violations after its first round to 8,243, 7,984, 7,468, 7,392, 7,358,
7,343, 7,332, 7,325 and 7,294, most of them shorts and end-of-line keep-outs
on M2 to M5, and it was stopped after ten rounds.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1007     67    910     11    641     23    382      0    149      0     49
   eolKeepOut           0   1377      0    573      0    593      0    186      0     63      0      6

The incremental route of ``top-eco-9a`` stalled in the same way (782
markers), while the full reroute of ``top-eco-11b`` came down to 433 in
eight rounds. On this machine the route stage's 21 rounds took 63 minutes at
14 threads, so the eco again routes every signal net (``eco_reroute_all``).

``top-route-14``: the stronger drivers in the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same drivers step was then tried in the tree stage, so that every repair
after it sees the faster register tree. On ``top-route-13``'s tree the
placement estimate already shows the four slow nets that the eco found on the
extracted parasitics:

.. code-block:: text

   SLEW clkbuf_2_3_0_clk_regs        out slew 58.8 arrival 390.9
   SLEW clkbuf_4_4_0_clk_regs        out slew 50.6 arrival 459.4
   SLEW clkbuf_leaf_0_clk            out slew 80.2 arrival 242.8
   SLEW clkbuf_leaf_3_clk            out slew 53.5 arrival 229.7

Run ahead of the tree stage's repairs (``top-cts-14a``), the step changed
three drivers but not ``clkbuf_2_3_0_clk_regs``, whose slew then read under
50 ps; the cause was not found. Run at the end of the stage, after the
repairs, it changed all four, and the route stage was judged at global route
and stopped there.

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-route-13`` setup WNS / TNS at SS (ps)
     - ``top-route-14`` setup WNS / TNS at SS (ps)
     - ``top-route-13`` hold WNS at FF (ps)
     - ``top-route-14`` hold WNS at FF (ps)
   * - clock tree, after repair
     - -11.4 / -25.9
     - -15.0 / -40.9
     - -8.1 (141 endpoints)
     - -6.8 (118 endpoints)
   * - global route, before repair
     - -44.3 / -1,639.4
     - -60.9 / -3,031.0
     - -23.0
     - -31.9 (581 endpoints)
   * - global route, after repair
     - -41.2 / -1,531.6
     - -39.4 / -1,557.7
     - -11.3 (245 endpoints)
     - -33.4 (515 endpoints)

Setup gained 1.8 ps, but hold at the return buffer's beat registers fell to
-33.4 ps. Their ``l2_rdata`` inputs are held from hold repair, so that no
hold buffer goes into the register files' pin channels, and the input delays
count from the port registers' mean arrival, which the faster quarter of the
register tree took earlier. The change was not kept in the tree stage.

The eco's full reroute has not been run on this route. The worst endpoint
before the repair, ``u_drain.conn_data[119]``, is not changed by the drivers. Its 958 ps of
logic from a slot row's read pointer, captured below the drain's output gate,
is open.
