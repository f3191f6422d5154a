Top routing
===========

Runs ``top-route-1`` to ``top-route-3``: ``make final LEVEL=vru`` on the
top placed against the views of a routed slice, with the slices kept on the
clock tree and the eight return-buffer register files hung on the register
tree as in the slice.

Clock tree
----------

The tree builder reads each slice's insertion delay from the clock tree
path of its view (176.9 to 224.7 ps at SS) and balances the spine's
registers against the slices' registers. It puts the slices' clock pins at
about 266 ps at SS and the spine's registers at 483 to 593 ps. The spine's
clock gates (link-buffer entries, slot rows, vertex-queue entries, return
buffer) split its registers into about 250 gated branches, and between
neighbouring registers on different branches the arrivals differ by up to
about 60 ps at FF.

.. code-block:: text

   top-route-3, 6_cts_pre_repair  wns max -153.15  wns min -65.82  FF violating endpoints 4659
   [INFO RSZ-0046] Found 10518 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1040 hold buffers.
   hold repair stopped at 2% new buffers
   top-route-3, 6_cts             wns max -0.18    wns min -43.77  FF violating endpoints 4518

Most of the hold misses are scan paths from one register's output to the
next register's scan input across two gated branches (for example
``u_spine.g_link[2].u_link.g_entry[19].value[3]`` at -43.8 ps). In
``top-route-1`` the hold repair was bounded at 10% new buffers, added 5,198
buffers and still left -60.7 ps. The hold misses are a fault of the spine's
tree, to be mended there (gated branches balanced against each other, or
the gates cloned nearer their registers), not by buffers, so the repair is
now bounded at 2%.

Routing
-------

In ``top-route-1`` (capacity derate 0.25 on every layer, as in the slice) the
global router ran 50 rounds, took the non-default rule off a clock net, and
began 50 more without removing its overflow, and was stopped. In
``top-route-2`` (derate 0.10, hold repair at 2%) it had not converged after
12 rounds and was stopped. Before that, the first attempt stopped at pin
access (DRT-0073) on the clock pins of the two flipped slices, whose M4 pins
stood 4 nm off the top's tracks; the floorplan now puts M4 pins exactly on
track and leaves M6 pins 8 nm off, which a trial pin access accepted.

The cause was the clock tree's non-default rule (double spacing on every
clock net). Once its rounds were spent, the router took the rule off one
clock net and began its rounds again, and the spine has 2,494 clock nets.
``top-route-3`` takes the rule off every clock net before global routing,
and lets both routers run through any overflow with 20 rounds each. Its
global route has no overflow after four extra rounds, in 50 s:

.. code-block:: text

   M3              723612        352185           48.67%             0 /  0 /  0
   M7              434919         19269            4.43%             0 /  0 /  0
   Total          3139357        969794           30.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 681998 um
   7_grt_pre_repair   wns max -26.03   wns min -48.85
   final |  5 | 22 |  8 |  0 |  4 | +0.0% | -21.222 | ... | u_slice_ne/sret_ready
   [INFO RSZ-0032] Inserted 1061 hold buffers.
   hold repair stopped at 2% new buffers
