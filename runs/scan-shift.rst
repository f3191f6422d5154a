Scan shift
==========

Runs ``scan-slice-1``, ``scan-top-1``, ``scan-slice-2`` and ``scan-top-2``:
``tests/scan/run.sh`` on the placed slice and top. The script writes each
level's netlist from its placed database, simulates it in Icarus with the
kit's cell models and the project's register-file models, shifts a
pseudo-random burst into every chain with ``scan_enable`` and ``scan_mode``
at 1 and both clocks at 100 MHz, and requires the burst to come out after
exactly the stitched length of the chain.

The first runs failed on chain 0 of every level:

.. code-block:: text

   chain 0 (slice) 947 flops expected: output unknown at the end, 64 of 257 bits intact, pattern not found at any delay, FAIL
   SCAN FAIL: 1 of 4 chains
   SCAN FAIL: 5 of 20 chains

When the stitching moves ``scan_out[0]`` from its tie cell to the chain's
last flop, the tie net keeps its other loads (the slot bits of ``vret_data``
that are always 0, and ``l2_araddr[5:0]`` at the top) and kept the port's
name. The netlist written from the database then tied the port low beside
the chain. The same fault made the sign-off command's structure and
equivalence checks fail on a trial routed slice. The stitching now renames
such a net. After re-placing both levels, with the same placement figures:

.. code-block:: text

   chain 0 (slice) 947 flops: output known after 947 clocks, pattern out after 947 clocks inverted, 257 of 257 bits intact, PASS
   chain 0 (spine) 3428 flops: output known after 3428 clocks, pattern out after 3428 clocks, 295 of 295 bits intact, PASS
   chain 19 (u_slice_se 3) 945 flops: output known after 945 clocks, pattern out after 945 clocks inverted, 2778 of 2778 bits intact, PASS
   SCAN PASS

.. list-table::
   :header-rows: 1

   * - level
     - chains passing, first run
     - chains passing, after the fix
     - run time
   * - slice
     - 3 of 4
     - 4 of 4
     - 11 s
   * - top
     - 15 of 20
     - 20 of 20, chain 2 through the lockup latch
     - 280 s

The self-test moves one SI connection in a copy of the slice netlist and
passes only when that chain fails. Not checked: capture, timing (zero delay,
ideal clocks), and the spine chains' length against the limit, which the
floorplan check reports as open.

Run ``scan-top-3`` (``make scan-sim LEVEL=vru`` on the placed database of
``top-route-6``) repeats the top after two changes: the flops behind each
clock gate run together in their chain, and the 38 ``cfg_clk`` flops sit
inside chain 2 between two lockup latches. All 20 chains shift at their
stitched lengths:

.. code-block:: text

   chain 0 (spine) 3410 flops: output known after 3410 clocks, pattern out after 3410 clocks, 295 of 295 bits intact, PASS
   chain 2 (spine) 3448 flops: output known after 3448 clocks, pattern out after 3448 clocks, 257 of 257 bits intact, PASS
   chain 19 (u_slice_se 3) 957 flops: output known after 957 clocks, pattern out after 957 clocks inverted, 2748 of 2748 bits intact, PASS
   SCAN PASS
