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
