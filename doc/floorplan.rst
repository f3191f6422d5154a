Floorplan
=========

The unit is two slices high and two slices wide, with the spine running
north to south between the slices' pin edges. The floorplan is built by
``flow/vru/floorplan.tcl`` from the slice's abstract, so every figure below
follows the abstract's size, 115.668 x 89.64 um. Positions are in um from the
die's lower-left corner, as the floorplan of ``top-trial-10`` placed them.

Outline
-------

The core is the four slices, the spine and the channel between the north and
south slices. The die adds a margin of 1.08 um (four rows) on every side, so
that the top's straps end inside the core and leave the edge clear for the
signal pins.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - core width
     - 2 x 115.668 + 76 (spine)
     - 307.336, 307.314 on the site grid
   * - core height
     - 2 x 89.64 + 12 (channel)
     - 191.28, 191.16 in whole rows
   * - die
     - core and 2 x 1.08
     - 309.496 x 193.44, 59,869 um2
   * - aspect ratio
     - 309.496 / 193.44
     - 1.60

The spine is 76 um wide, which makes the die 1.6 times as wide as it is high
and keeps it under the limit of 60,000 um2 (Specification, Unit size). The
spine's standard cells take 6,461 um2 after placement, 53.6% of the
12,052 um2 of rows that the spine and both channels offer once the slices,
the return buffer and the keep-out are taken off the core (``top-trial-10``,
placed on the views of ``slice-trial-6``).

Global placement may not use the channels beyond a band of 5.4 um along each
spine edge (soft blockages, which legalisation and repair buffers still use).
With the channels open, the placer of ``top-route-6`` spread about 5,600 spine
cells along the channels' whole length, with registers up to 87 um from the
spine, and the tree builder found no room for leaf buffers beside them, so 20
clock pins had up to 112 ps of slew at TT.

Slices
------

Each slice stands with its pin edge against the spine, so that the four
links meet near the middle of the spine. The slice's pins alternate between
M4 and M6 every 0.096 um from its lower-left corner.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower-left corner
     - pins between y
   * - ``u_slice_nw``
     - MY
     - 1.080, 102.528
     - 104.7 and 138.2
   * - ``u_slice_ne``
     - R0
     - 192.726, 102.528
     - 104.7 and 138.2
   * - ``u_slice_sw``
     - R180
     - 1.080, 1.200
     - 55.2 and 88.7
   * - ``u_slice_se``
     - MX
     - 192.726, 1.200
     - 55.2 and 88.7

A slice's lower edge is chosen so that its pins fall on the top's M4 and M6
tracks. Both levels lay their M6 tracks at an offset of 12 nm, the offset of
M4, in place of the kit's 16 nm. The north pair then stands on a multiple of
0.192 um, the common pitch of both layers, and the mirrored south pair on
another position of that period, and every pin of all four slices is exactly
on track. With the kit's offsets no position put both layers of a mirrored
slice on track, and the south pair's M6 pins stood 8 nm off, where the
detailed router left about 2,300 violations (``top-route-3``). The channel
between the pairs is 102.528 - 90.840 = 11.69 um high.

The registers on the slice ports are held to the distances given in
Specification, Floorplan. After global placement ``flow/boundary.tcl`` draws
each of them to within 6 um of its pin in the slice and 7 um at the top,
along the line to where the placer put it, and the floorplan check
(``scripts/check_floorplan.tcl``) measures them at both levels. Legalisation
moves some of them by up to 3.5 um more, which at 7 um took three slice
registers past 10 um (``slice-trial-7``). The first attempt of ``slice-trial-6`` moved them onto
the pins themselves, which packed about 330 registers into a band 4 um wide
along the pin edge, and global routing stopped there with congestion.

At the top the registers and buffers on the unit's own ports are drawn to
within 20 um instead (``boundary_port_reach``), and the placement stage gives
each of those cells two sites of room on either side while it legalises
(``boundary_padding``). At 7 um the 512 beat registers of the return buffer,
their port buffers and the hold buffers of later stages filled the north
ends of the register files' two pin channels to 98 to 100% of their rows, and
every detailed route left its last markers there (Run records, The beat
registers' channels). The floorplan check holds the slice pins' registers to
20 um at the top and does not measure the unit's own ports.

Keep-out
--------

The process and thermal monitor keep-out is 25 x 30 um, centred on the spine
axis (x = 154.737) at 50 um above the core's south edge, 51.08 um above the
die's. It spans x 142.237 to 167.237 and y 36.08 to 66.08, and lies in the
south half of the spine between the south slices' pin groups, level with
their lowest 11 um. It is a routing obstruction on M1 to M6 and a hard
placement blockage. Each layer's obstruction is widened outwards to that
layer's nearest tracks, at most one pitch (x 142.236 to 167.244 on M5 and
M6). When its edges stood between tracks, nine of the last ten detailed-route
violations of ``top-route-5`` were on the east edge. The placement blockage
has a halo of 1.08 um (20 sites, four rows), so that cells, their pin vias
and the rails' ends keep clear of the obstruction, and spans x 141.157 to
168.317 and y 35.0 to 67.16. The rows
through it are cut at its edges, because the tap insertion cuts rows only at
macros. M7 and the top's M7 to M9 straps cross it.

Return buffer
-------------

The eight ``fakeregfile_64x64`` stand at the north end of the spine, next to
the L2 pins, in two rows of four columns. They are taken in the order of their
instance names, the first four in the upper row. Their pins are on their left
edge in R0, so the MY column of each pair faces the R0 column across a pin
channel of about 18.0 um (17.99 um in the west pair and 18.05 um in the east
pair, after each column is snapped to the site grid), and the pairs stand
back to back 2.17 um apart. The outer columns stand 2.16 um from the west
slices and 2.17 um from the east ones.

.. list-table::
   :header-rows: 1

   * - column
     - orientation
     - x
   * - 0 and 4
     - MY
     - 118.908
   * - 1 and 5
     - R0
     - 145.260
   * - 2 and 6
     - MY
     - 155.790
   * - 3 and 7
     - R0
     - 182.196

The upper row stands at y = 164.208 and the lower row at 135.648, 0.56 um
apart. Both heights put every SRAM pin on an M4 track. The lower row ends
2.6 um below the top of the north slices' pin groups, so those pins reach the
spine on M6 over the outer columns.

Pins
----

Pins are placed by the pin placer within a region of each edge, 0.5 um
inside the spine or channel at each end, on separate tracks. The count of
tracks is taken over that region on both layers.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - region
     - layers
     - pins
     - tracks
     - used
   * - north
     - ``l2_rdata`` of columns 0, 1, 4 and 5
     - x 127.77 to 144.76
     - M5, M7
     - 256
     - 354 + 265
     - 41%
   * - north
     - ``l2_rdata`` of columns 2, 3, 6 and 7
     - x 164.65 to 181.70
     - M5, M7
     - 256
     - 356 + 266
     - 41%
   * - north
     - other ``l2_*``, ``clk``, ``rst_n``
     - x 117.25 to 192.23
     - M5, M7
     - 70
     - 1,562 + 1,172
     - 3%
   * - west
     - ``draw_*``, ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - y 91.34 to 102.03
     - M4, M6
     - 203
     - 223 + 168
     - 52%
   * - south
     - ``vtx_*``, ``conn_*``, ``scan_*``
     - x 117.25 to 192.23
     - M5, M7
     - 526
     - 1,562 + 1,172
     - 19%

The east edge has no pins. A port that matches none of these patterns stops
the floorplan.

A line of the return buffer is striped over its eight register files, 64 bits
to a file, so each ``l2_rdata`` bit enters above the pin channel that its file
faces. Left to the pin placer over the whole spine, the bits of column 4 and
about half of columns 1 and 5 came in above the east channel, which then held
390 of the 512 beat registers and most of their hold buffers (``top-route-8``).

Pins are placed twice, by ``flow/vru/pins.tcl``. The floorplan places them
before any cell is placed, so that the grid and the timing checks have them.
Placement places them again after global placement and the scan stitching,
within the same regions, next to the cells that they serve. Placing them
again took the worst setup slack of ``top-place-1`` from -10.7 ps to -0.4 ps.

Power grid
----------

The grid is one mesh from M1 to M9, fed on its M9 straps, which are the
unit's supply pins. The straps of M1 to M6 stop 1 um short of every slice.
Above the slices and the return buffer's register files the grid has macro
grids of its own, which replace the core straps of the same layer over the
macro and its halo.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a pair
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails of the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - spine straps, and 2.0 over each SRAM to meet its M4 rails, with a VDD
       strap on the SRAM's centre line
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - spine straps
   * - M7
     - vertical
     - 0.544, a VDD and a VSS strap 0.1 apart
     - 10.8 over the spine, 5.4 over the slices
     - mesh, the join to the slices' M6 straps, and one pair on each SRAM's
       centre line
   * - M8
     - horizontal
     - 1.6, 1.1 apart
     - 5.4
     - mesh, VDD over the slices' VDD straps
   * - M9
     - vertical
     - 1.6, 1.06 apart
     - about 11.3
     - mesh and supply pins, with a pair astride each slice's centre line

Over the spine the M7 pairs cover 12% of the M7 tracks (10% under a strap).
Over the slices, which no top signal crosses on M7, the pairs stand every
5.4 um with one pair astride the slice's centre line. M7 then covers 26% of the
tracks there. The M9 pitch is the distance between the west and east slice
centres divided into whole steps of about 11 um, so that a pair stands astride
both centre lines. The drop analysis of the sign-off takes each slice's current
in at the centres of its M6 strap pins and each SRAM's current at its centre,
which is why the straps on those centre lines matter. The real current of a
slice is spread over its cells, and the 5.4 um pairs feed every part of it.

The vias from M6 to M7 are arrays of 0.078 um cut pitch and those from M8 to
M9 of 0.114 um. The generator's default arrays stand 34 nm apart on V6, where
the deck wants 45 nm, and break the V8 enclosure on the wide straps. The deck
wants 1 um between the long edges of M8 straps, more than the LEF's 0.5 um.
M8 and M9 have no resistance in the platform, so a drop analysis in the flow
needs a ``set_layer_rc`` for both first. The static drop at the top is limited
to 2% of the supply, on top of the slice's own 1%.

.. list-table:: Static drop at the top, sign-off ``ir`` on the routed
   ``top-route-6`` database with its grid rebuilt (``--only power,ir``)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst node
   * - M7 at 10.8, M8 and M9 at 21.6 (``top-route-6`` as routed)
     - 4.66%
     - 4.42%
     - slice centres
   * - present grid
     - 1.02%
     - 1.04%
     - return buffer SRAM centres
   * - present grid, ``top-route-9`` as routed
     - 1.02%
     - 1.02%
     - return buffer SRAM centres

The last row is the sign-off run on ``top-route-9``, recorded in Run records,
Top routing. Both runs were made on the earlier outline of 322.264 x
184.8 um, and the drop on the present outline has not been analysed.

Constraints
-----------

The top has one constraint file for each mode, ``constraints/vru.func.sdc``
and ``constraints/vru.shift.sdc``, in ps and fF. They name ports and leaf
library cells only, since the sign-off reads them on the flat layout. The flow
reads the functional file with the scan controls left free (``scan_controls_free``
in ``flow/vru/config.tcl``), so that the enable net, which reaches every scan
flop, is buffered and the shift paths are repaired too. Its timing reports
hold the controls at 0, as the sign-off does.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - ``clk``
     - 1,000 ps (``func``), 10,000 ps (``shift``)
     - the memory fabric clock, and the tester's shift clock
   * - ``cfg_clk``
     - 5,000 ps (``func``), 10,000 ps (``shift``)
     - the register port clock, and the tester's shift clock
   * - uncertainty
     - 30 ps setup, 8 ps hold
     - the specification's
   * - derate
     - 5% early and late on cells and nets, 10% on the register files
     - on-chip variation, doubled where only a typical view exists
   * - input driver
     - ``BUFx4_ASAP7_75t_R`` on every input, clocks included
     - a neighbour's port register behind its buffer
   * - output load
     - 4 fF
     - a port register's input (0.6 fF) behind about 20 um of wire
   * - ``l2_*``
     - 550 ps
     - the specification's
   * - ``draw_*``
     - 400 ps
     - the specification's
   * - ``vtx_*``, ``conn_*``
     - 450 ps, ready inputs included
     - the specification's
   * - ``reg_*``
     - 2,000 ps on ``cfg_clk``
     - the specification's
   * - ``scan_in``, ``scan_out``
     - 2,500 ps (``shift``), 450 ps (``func``)
     - the specification's in shift, and in functional mode the southern budget so that no exception is needed
   * - ``scan_enable``, ``scan_mode``
     - 0 (``func``), 1 (``shift``)
     - case analysis of the mode
   * - crossing between ``clk`` and ``cfg_clk``
     - 1,000 ps, no hold check (``func``)
     - the handshake is synchronised and the request's fields and the read data are held in registers, so they must only settle within one ``clk`` period
   * - ``rst_n``, ``cfg_rst_n``
     - 1,000 ps (``func``), 10,000 ps (``shift``), no hold check
     - asserted asynchronously and sampled by a reset synchroniser, and ``rst_n`` also masks ``l2_arvalid`` through one gate

Every minimum port delay is 0. In shift mode the two clocks run in phase and
are timed as one synchronous pair, and the functional ports keep their
functional budgets, so that every endpoint stays constrained. The slice's
timing model is read as given, and the global derate applies to its arcs as
to any cell.

The port budgets count from the mean clock arrival at the unit's registers
(``at_mean_arrival``), in both modes and at every corner. Before the clock
tree that is the edge at the clock pin. After it, a reference register near
the mean arrival carries the delays, and the file is read again after the
tree is built. The tree is expected to give a mean arrival of 545 ps at the
slow corner (Specification, Port budgets), and the Integration document makes
that arrival a requirement on the neighbouring registers.

Placed result
-------------

The figures below are from ``top-trial-10``, the top placed with 4 threads on
the views of ``slice-trial-6`` (Run records, Registered boundary). They rest
on the typical-only SRAM Liberty, so the timing figures are estimates. Clocks
are ideal.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spine after synthesis
     - 43,412 cells, of which 7,645 flops, and 7,419 um2 with the eight SRAMs
   * - spine's standard cells after placement
     - 6,461 um2, 53.6% of 12,052 um2 of rows
   * - utilization, slices and SRAMs counted as macros, taps excluded
     - 84.8%
   * - worst setup slack (SS)
     - -36.1 ps
   * - boundary pins (floorplan check)
     - 1,220 joining registers alone, each within 20 um where it joins four
       or fewer, and 128 slice outputs unread

The failing setup paths end at the drain's output gate enable and at the
vertex launch. Their sources, the connectivity rings and the first vertex
entries, stand beside the slices' pins. The unread slice outputs are the slot
fields of ``vret_data`` and bit 7 of each slot code, which the spine does not
keep.

Scan chains
~~~~~~~~~~~

The chains of ``top-trial-10`` and ``slice-trial-6``:

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - flops each
   * - 0, 1, 3
     - spine
     - 1,902, 1,902, 1,901
   * - 2
     - spine
     - 1,940 (1,902 ``clk`` flops with the 38 ``cfg_clk`` flops inside,
       between two lockup latches)
   * - 4k+4 to 4k+7
     - slice k
     - 1,170, 1,170, 1,170, 1,168

The 38 ``cfg_clk`` flops join chain 2 where it passes nearest them. A
``DLLx1_ASAP7_75t_R`` lockup latch on the launching flop's clock stands at
each change of clock, and the chain starts and ends on ``clk`` flops.

Open
~~~~

* The top has been placed on the trial slice's views, not on those of the
  routed ``slice-route-6``, which has the same outline.
* Setup after placement misses by 36.1 ps.
* The expected mean clock arrival is an estimate at TT and FF, and at SS it
  is the tree's budget, not a measurement.
* Nothing after placement has been run at the top on the present outline: no
  clock tree, routing, extraction, flat timing across both levels or drop
  analysis.
