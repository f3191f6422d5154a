Itaipu-VRU
==========

Itaipu-VRU is the index fetch and vertex reuse unit of one geometry front end
of a desktop GPU. It reads index buffers from the L2 over AXI4, unpacks 8-,
16- or 32-bit indices with primitive restart and deals them in batches of up
to 96 to four hardened slices, which remove repeated vertices with a hashed
table. The spine returns each batch's vertices and connectivity in order on
its south edge. The unit measures 309.5 x 193.4 um and holds 32 SRAMs and,
as placed, about 153,000 cells (``slice-route-6`` and ``top-trial-10``). It
is built for 1.0 GHz in the ASAP7 PDK.

.. toctree::
   :maxdepth: 2

   plan
   interface
   spine
   slice
   floorplan
   flow
   verification
   design_review
   integration
   pin_order
   flat_timing
