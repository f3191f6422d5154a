Release order, resets and the slice's clock latency
===================================================

Three logic defects were mended and laid out on both levels together: the
slice released a batch half that was not the oldest (Slice, Batch flow
control), ``l2_arvalid`` stayed high for two edges of ``rst_n`` low, and a
register request that ``cfg_rst_n`` dropped could still be performed with the
fields that the requester left on its pins (Interface, Resets). The slice
constraint set now gives ``clk`` its 220 ps source latency, and the scan shift
simulation and the chain trace read each level's final database. Each run
below was made at the commit that precedes its record, the slice at
``THREADS=8``, the top with placement at 8 and the rest at 14.

``slice-trial-7``: boundary registers past 10 um
------------------------------------------------

The slice with the new release term and the clock latency was built to its
views. Its placement put three boundary registers beyond the floorplan
check's 10 um, at both 8 threads and the 4 of CI:

.. code-block:: text

   FLOORPLAN FAIL: boundary register u_staging.sret_data\[14\]$_SDFFE_PN0P_ of sret_data[14] is 10.5 um from its pin, at most 10
   FLOORPLAN FAIL: boundary register u_staging.sret_data\[4\]$_SDFFE_PN0P_ of sret_data[4] is 10.0 um from its pin, at most 10
   FLOORPLAN FAIL: boundary register u_vertex.vret_data\[47\]$_SDFFE_PN0P_ of vret_data[47] is 10.1 um from its pin, at most 10

The placer draws those registers to 7 um of their pins and legalisation
moved these three by 3.0 to 3.5 um more. The slice now draws them to 6 um
(``boundary_reach`` in ``flow/vru_slice/config.tcl``), and both placements
pass. The trial's route and eco were not kept. Its views gave the slice's
registers 225.2 to 274.9 ps after the clock pin at SS, and its sign-off run,
stopped when the trial was set aside, had passed slack at every corner
(36 of 36 items).

``slice-route-7``
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - placement (ideal clocks)
     - 0 / 0
     - -11.7 (105 endpoints)
   * - tree
     - 0 / 0
     - 0
   * - global route, before repair
     - -69.9 / -3,271.7
     - -10.7
   * - global route, after repair
     - -111.5 / -2,008.5
     - -2.6
   * - eco, first round (repair estimate)
     - -71.8 to +20.3
     - 0
   * - eco, second round (repair estimate)
     - -15.8 to +20.8
     - 0
   * - final and sign-off
     - -19.4 / -19.4 (1 endpoint)
     - +4.9 or better

The route stage ended with no router marker in 2,154 s, the eco's two
rounds took 925 s, and the final utilization is 55.46%.

The sign-off command (``signoff run signoff/vru_slice.toml -j 2``) fails
slack alone. Setup misses at SS on one endpoint:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 818 s
     fail setup/func/SS: -0.019362 ns (at least 0), u_issue.head[1]$_SDFF_PN0_/QN to u_ports.link_ready$_SDFF_PN0_/D; 1 of 9849 endpoints miss

The launch register hangs on the clock gate's tree and the capture register
on the register tree, whose eight delay buffers start beside the ``clk`` pin.
The gate's root buffer stands at the slice's centre, 97 um from the pin, on
the same unbuffered ``clk`` net. In this route that net carries 25.2 fF, and
the clock reaches the root buffer 73.9 ps after the pin's edge with the
driving cell, against 29.0 ps to the first delay buffer:

.. code-block:: text

        2   25.2136    0.1102    0.0739    0.2939 ^ clk (in)
        1    2.4630    0.0165    0.0427    0.3366 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
   ...
        2   23.9914    0.1055    0.0290    1.2490 ^ clk (in)
        1    2.5749    0.0140    0.0334    1.2825 ^ delaybuf_0_clk/Y (BUFx16f_ASAP7_75t_L)

``slice-trial-7`` had the same cells in the same places, but its ``clk`` net
carried 19.0 fF and reached the root buffer in 11.9 ps against 32.6 ps here
(no derate, no driving cell). The register files' and the gated registers'
latest arrival therefore rose from 274.9 to 309.3 ps at SS, and the routed
check fails the slice's 300 ps share:

.. code-block:: text

   ROUTED FAIL: clk insertion 309.3 ps at SS, at most 300 ps allowed
   ROUTED PASS: clk skew 68.5 ps at SS, at most 100 ps allowed

The eco's second round estimated +20.8 ps for ``link_ready`` after four
resizes and nine pin swaps and the reroute of 41 nets, and the final
database reads -19.4 ps, as sign-off does. A trial of threshold swaps alone
in that round, which keeps every wire, changed eight cells and stopped at
-16.4 ps, because the path's cells are low threshold already and the flow
does not use the super-low flavour. It was not kept. The cure is a buffer on
the ``clk`` net ahead of the gate's root, or the gate nearer the pin, in the
tree stage; the slice and then the top must be built again for it, which
did not fit in this run. Both misses stand in ``signoff/pending``.

The other checks pass on the final database:

* sign-off: every check but slack, among them DRC, LVS, IR drop, clocks
  (port skew), equivalence, crossings, bench and mutants;
* routed check: utilization 55.46%, SLVT 0 of 33,247 cells, skew 68.5, 60.4
  and 55.8 ps at SS, TT and FF;
* floorplan check at ``8_final``: every item, 334 boundary pins within 10 um,
  chains of 1,170, 1,170, 1,170 and 1,168 flops as stitched;
* scan shift at ``8_final``: all four chains, and the self-test's chain 1 one
  flop short fails.

``top-route-17`` and ``top-eco-17a``: the top on ``slice-route-7``
------------------------------------------------------------------

The top with the spine's two reset mends was built from synthesis on
``slice-route-7``'s views, with the tree stage and the clock balance reading
the slice's registers 240.8 to 309.3 ps after its clock pin, as that view
gives. The register files' clock buffers hang on one ``BUFx24`` (commit
618175c), which had been judged at global route only.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - placement (ideal clocks)
     - -17.2 / -37.4
     - -25.5 (421 endpoints)
   * - tree, before its repair
     - -170.4 / -4,374.5
     - -70.8
   * - tree
     - -16.5 / -37.4
     - -13.4 (254)
   * - global route, before repair
     - -45.8 / -1,116.5
     - -33.2 (543)
   * - global route, after repair
     - -46.1 / -1,450.6
     - -35.3 (509)
   * - eco, extracted, before repair
     - -70.0
     - -17.3
   * - eco, first round (repair estimate)
     - -12.2 at ``u_vertex.launch_known``
     - -11.2 at ``beat_data[454]``
   * - eco, second round, extracted (threshold swaps on 3 cells)
     - -9.7
     - -18.8

The route stage left one marker on M6 after 18 rounds (3,570 s, 23.8 GB, with
the slice's sign-off beside it). The eco's clock balance found four leaf
buffers of the register tree slewing at 54.5 to 73.1 ps and made them
``BUFx24``, and put buffers ahead of three early branches:

.. code-block:: text

   clock balance: clk before, 442.3 to 532.2 ps, steps drivers, early
   clock balance: clk after, 448.8 to 538.1 ps without the changed nets' wires; 4 drivers changed, 0 gates changed, 0 inputs moved, 3 buffers put in
   after the repairs on this copy: setup -12.2 ps, hold -11.2 ps, slew misses 2 (changed nets estimated)
   repair by difference: 93 cells added, 705 changed, 0 removed (182701 filler cells out), 49001 nets compared, 660 nets to route again (567 had wires)

The full reroute went from 31,983 violations to 7,911, 6,846, 485, 131, 39,
3, 1, 1 and 0 in ten rounds (first round 3,026 s in all). The register
files' read data, which started ``top-eco-15a`` at -116.1 ps, no longer
lead: the worst before repair is again the ``vtx_ready`` input path into
``launch_known``.

The sign-off command (``signoff run signoff/vru.toml -j 10 --record``) gives
SIGNOFF OPEN: 26 checks pass, among them DRC, LVS, crossings (with the
register port's new qualified fields), equivalence, bench (all twelve runs),
IR drop (1.07%, 2% allowed), mutants (96.7%) and port skew (38.5 ps against
50, where ``top-eco-15a`` missed at 50.9). Slack and clocks fail on misses
listed in ``signoff/pending``, and levels on the slice's open slack:

.. code-block:: text

   fail setup/func/SS: -0.009493 ns (at least 0), vtx_ready to u_spine.u_vertex.launch_known$_SDFF_PN0_/D; 2 of 16639 endpoints miss
   fail hold/func/SS: -0.009136 ns (at least 0), l2_rdata[435] to u_spine.u_return.beat_data[435]$_DFF_P_/D; 17 of 16632 endpoints miss
   fail hold/func/TT: -0.013914 ns (at least 0), l2_rdata[435] to u_spine.u_return.beat_data[435]$_DFF_P_/D; 83 of 16632 endpoints miss
   fail hold/func/FF: -0.019953 ns (at least 0), l2_rdata[454] to u_spine.u_return.beat_data[454]$_DFF_P_/D; 324 of 16632 endpoints miss
   fail slew/func/TT: 75.668 ps (at most 60), u_spine.u_register_port.reg_rdata[5]$_SDFFE_PN0P_/CLK; 7 of 7653 pins over

Setup improved from -15.7 to -9.5 ps, and the six shift paths of the command
queue that missed hold in ``top-eco-15a`` pass. Every hold miss is now a beat
register behind ``l2_rdata``, whose nets hold repair leaves to their port
buffers, and there are more of them (324 at FF against 99), because the tree
clocks those registers later against the mean than before. The clock slew
miss is on the ``cfg_clk`` tree at the register port's read data registers;
its cause was not traced in this run. The ``rst_n`` to ``l2_arvalid`` path
has 270.9 ps of its 450 ps left at the eco's extraction.

Flat timing of ``top-eco-17a`` with ``slice-route-7`` (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS
     - -32.7 ps (``vtx_ready`` to ``launch_known``)
     -
     -
   * - hold WNS
     - +12.9 ps
     - +6.9 ps
     - +2.0 ps
   * - clk arrival spread (at most 100 ps)
     - 115.3 ps
     - 99.2 ps
     - 90.6 ps
   * - latest clk arrival (at most 595 ps at SS)
     - 565.1 ps
     - 
     - 
   * - mean arrival at the unit's port registers
     - 478.2 ps
     - 354.5 ps
     - 286.6 ps
   * - arrival at the slices' clock pins
     - 222.6 to 234.2 ps
     - 167.2 to 178.8 ps
     - 137.3 to 149.2 ps

Five setup paths miss at SS: ``vtx_ready`` into ``launch_known`` (-32.7 ps)
and ``launch_vertex`` (-28.4 ps), ``draw_valid`` into the clock gate of
command queue entry 1 (-16.3 ps), and ``link_ready`` inside the SW and SE
slices (-16.3 and -16.2 ps), the slice's own miss in those contexts. Every
path through a slice pin has slack (setup +109.5 ps, hold +18.5 ps at the
worst). The port budget check still fails the first budget on the minimum
delay of ``link_valid``, ``sret_ready``, ``vret_ready``, ``link_data`` and
``vret_data`` at FF and on the scan ports in ``func``, as on the unit before.

The latest arrival at the four slice clock pins is 234.2 ps at SS
(``u_slice_ne``), read at the nearest cell behind each pin, against the
220 ps of the slice constraint set. ``scripts/rebudget.sh`` writes the
latency's row (220 to 235 ps) and then stops on ``scan_in``, whose earliest
actual outside (-7.3 ps at FF) lies below the earliest that the slice can
take (-6.7 ps), so no rebudget was made. The unit must close first.

The top's own checks on ``top-eco-17a``'s final database pass:

* floorplan check at ``8_final``: every item, and all 20 chains at their
  stitched lengths (spine 1,901 to 1,946 flops);
* scan shift at ``8_final``: 20 of 20 chains, in 324 s of simulation;
* routed check: SLVT 0 of 46,981 cells, ``clk`` insertion 481.3 ps at SS
  within the top, ``cfg_clk`` 151.9 ps;
* hand-off check: every view read back;
* flat timing's self-test (``make flat-timing-test``): the good input runs to
  its end, and all four bad inputs are rejected, among them slice
  constraints without the clock latency (exit status 2).

The picture ``runs/vru_route_17.png`` is drawn from this run's GDS
(``klayout -b -r scripts/layout_picture.py -rd gds=build/vru/8_final.gds -rd
out=runs/vru_route_17.png -rd width=900``).

Next
----

* Slice: a buffer on the ``clk`` net ahead of the clock gate's root, or the
  gate nearer the pin, so that ``link_ready`` and the 300 ps insertion share
  close; then the top again on the new views.
* Top: the ``l2_rdata`` hold at the beat registers (hold buffers where the
  channels now have room, or a stronger hold cell), a later clock for
  ``launch_known``'s leaf, and the ``cfg_clk`` slew at the register port.
* Then the rebudget of the slice ports and of the clock latency, and the
  integration notes' arrivals.
