Integration
===========

Itaipu-VRU is delivered as one hard block ``vru`` of 309.496 x 193.44 um
(59,869 um2). Its four slices stand in the corners, NE in R0, NW in MY, SE
in MX and SW in R180, with their pin edges on the 76 um spine that runs north
to south through the middle. It needs two clocks, two resets, an
AXI4 read port to the L2 and a source of draw commands, and it gives the
vertices and the connectivity of every draw on its south edge. The ports and
their protocols are specified in the Interface document. This page gives what
the block assumes of its surroundings and what it hands over.

Clocks
------

``clk`` is the memory fabric clock at 1.0 GHz, the same clock as the L2. The
L2 read port is therefore synchronous to the unit and has no synchroniser, so
the L2 side of that port must be clocked by the same clock network.
``cfg_clk`` runs at 200 MHz and is asynchronous to ``clk``. It clocks only the
register port, whose handshake is synchronised inside the unit. In ``shift``
mode the tester drives both pins at 100 MHz.

``clk`` enters on the north edge beside the L2 pins and ``cfg_clk`` on the
west edge. The unit's own tree runs from the ``clk`` pin to every register
and SRAM in at most 595 ps at the slow corner (Specification, Clock tree).

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are active low, may be asserted asynchronously and are released
synchronously inside the unit. ``rst_n`` must be held low for at least 16
``clk`` cycles and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles, with the
clock running. They may be asserted together or in either order.

``rst_n`` is also the reset of the L2 interface, as AXI4 requires. Reads that
are outstanding when it is asserted are cancelled on both sides, so the L2
must be reset by the same signal and must drop every beat of a burst issued
before the reset. A beat of such a burst that arrives after the reset would be
taken as data of the next draw.

``draw_ready``, ``l2_rready``, ``vtx_valid`` and ``conn_valid`` keep their
values for the first two ``clk`` cycles of ``rst_n`` and are 0 from the
third, and ``reg_ack`` does the same on ``cfg_clk`` with ``cfg_rst_n``
(Interface, Resets). ``l2_arvalid`` is the exception and is 0 whenever
``rst_n`` is low. No port accepts a transfer while the logic behind it is in
reset. What a reset of one domain alone does to a register request is given
in the Interface document (Resets).

Port timing
-----------

Every port budget in the Specification (Port budgets) is the share of the
cycle given to the logic outside the unit, counted from the mean clock
arrival at the unit's registers, not from the ``clk`` pin. A budget counted
from the pin could not be met, because the unit's tree delays its registers
by about 520 ps. The unit's own port registers are balanced to within 30 ps
of the mean arrival (Specification, Clock tree).

The neighbouring registers that launch into the unit or capture from it must
therefore be clocked at the unit's mean arrival of ``clk``, measured from the
same edge at the unit's ``clk`` pin, within 30 ps at every corner. The
arrival is expected as follows.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival after the ``clk`` pin
     - basis
   * - SS
     - 545 ps
     - the tree's budget of 520 ps and 25 ps for the driving cell
   * - TT
     - 408 ps
     - estimate, scaled from SS by the kit's buffer delays
   * - FF
     - 335 ps
     - estimate, scaled from SS by the kit's buffer delays

The SS figure is the tree's budget and the TT and FF figures are estimates.
The latest routed unit (``top-eco-20a`` with ``slice-route-8``, flat timing)
gives 461.1, 342.8 and 277.9 ps at the port registers, 83.9, 65.2 and
57.1 ps earlier than the table. That unit meets setup and hold in flat
timing, but the slice ports have not yet been rebudgeted from it, and the
table stands until the rebudget replaces it.

The budgets hold as written where the neighbours are clocked at that mean
arrival. A neighbour whose clock latency differs from it by an amount D moves
D from one side of the budget to the other.

* A neighbour clocked D later must fit its paths into the unit within the
  budget less D, and gains D on its paths from the unit.
* A neighbour clocked D earlier gains D on its paths into the unit and must
  fit its paths from the unit within the budget less D.

The minimum delay is 0 at every port, so the unit is hold-clean for an input
that changes at the mean arrival or later, and its outputs may change from
the mean arrival onward. A neighbour that launches D earlier must therefore
have at least D of delay on its own path into the unit, and a neighbour that
captures D later needs D plus its own hold time on its path from the unit.
A neighbour outside the 30 ps tolerance at any corner needs the ports to be
budgeted again.

The register port (``reg_*``) counts in the same way from the mean arrival of
``cfg_clk`` at the unit's registers, which the routed unit's timing will
give, and the requester's registers follow the same rule for D.

The block assumes ``BUFx4_ASAP7_75t_R`` driving every input, ``clk`` and
``cfg_clk`` included, and a load of 4 fF on every output. A weaker driver or
a heavier load must be timed again against the delivered views.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
   * - L2 read, AXI4
     - ``l2_ar*``, ``l2_r*``, ``clk``, ``rst_n``
     - north, within the spine's 76 um
   * - draw command
     - ``draw_valid``, ``draw_ready``, ``draw_data``
     - west, within the 11.69 um channel between NW and SW
   * - register port
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - west, within the same channel
   * - vertex launch
     - ``vtx_valid``, ``vtx_ready``, ``vtx_data``
     - south, within the spine's 76 um
   * - connectivity
     - ``conn_valid``, ``conn_ready``, ``conn_data``
     - south, within the spine's 76 um
   * - scan
     - ``scan_enable``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south, within the spine's 76 um

The west pins are on M4 and M6 and the north and south pins on M5 and M7. The
unit uses M1 to M7 for signals and M8 and M9 for its grid, so the chip routes
no signals over it.

L2 read port
------------

The unit issues only AXI4 reads, as INCR bursts of 1 to 8 beats of 64 bytes
within an aligned 512-byte block, on one ID and in order. It holds
``l2_rready`` at 1 whenever it is out of reset and issues a burst only when it
has room for all its beats, so the L2 never sees back-pressure on the read
data channel. A beat with SLVERR or DECERR is used as zeros and counted.

The return buffer covers a read latency of about 50 cycles at the unit's full
rate with 32-bit indices, about 130 with 16-bit and about 300 with 8-bit
indices (Specification, Return buffer and L2 latency). A longer L2 latency
lowers the unit's rate in proportion. These figures are derived, not
measured.

Power
-----

The unit's supply pins are the M9 straps of its top grid, 1.6 um wide in VDD
and VSS pairs about 11.1 um apart, with M8 straps every 5.4 um below. Its
static IR drop is at most 3% on each rail from those pins, 2% in the top and
1% in the slices, so the chip's grid must deliver the supply at those pins
with its own drop on top. The unit's power is taken with 1.5 mW for each 32x46
SRAM, 3 mW for each 128x64 and 2 mW for each 64x64, 64 mW of SRAM in all, and
with the standard cells' activity from the top testbench's sustained workload.
The SRAM figures are assumptions that the power analysis uses in place of the
macros' own typical-only views.

Scan
----

The unit has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains 0 to 3 are the spine's and chains 4k+4 to 4k+7 are slice k's (0 = NW,
1 = NE, 2 = SW, 3 = SE). Each must hold under 2,000 flops. The slices'
chains hold 1,168 to 1,170 flops and the spine's four 1,901 to 1,946, as
traced and shifted on the final databases (``slice-route-8``,
``top-eco-20a``). In ``shift`` mode
``scan_enable`` and ``scan_mode`` are 1 and both clocks run at 100 MHz, with
a budget of 2.5 ns on the scan pins. While ``scan_mode`` is 1 the reset pins
reach the registers directly, so the tester controls both resets. In
functional operation ``scan_enable`` and ``scan_mode`` must be tied to 0.

Hand-off views
--------------

The Makefile builds every view from the checkout.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed unit with its slices and macros
   * - LEF
     - the abstract, with its pins, its routing obstructions up to M7 and its
       supply pins on M8 and M9
   * - Liberty
     - a timing model for each corner, each written in a session with that
       corner alone
   * - netlist
     - the final Verilog netlist of the top and of the slice
   * - SPEF
     - the extracted parasitics of each level for each corner
   * - SDC
     - the constraints of the top for ``func`` and ``shift``, and the slice's
       constraint set with its rebudget record
   * - pin order
     - the order of the slice's pins along its spine edge

The Liberty views leave out the driving cell on ``clk``, because the tool
that writes them would count it into every arc. The integrator adds the
chip's own clock driver once.

What the block does not do
--------------------------

* It has no ECC or parity on its SRAMs or on the L2 data. An error response
  turns a beat into zeros and is counted in ``ERROR_COUNT``.
* It does not translate addresses. The base in ``draw_data`` is issued on
  ``l2_araddr`` as it is, aligned down to its 64-byte line.
* It never writes memory and has no AXI4 write channels.
* It uses one AXI4 ID and expects its beats in order.
* It does not check indices against a vertex count or a buffer size.
* It does not reuse vertices across batches. A vertex used by two batches is
  sent once in each.
* It raises no interrupt. Completion and errors are read from ``STATUS``,
  ``DRAW_COUNT`` and ``ERROR_COUNT`` on the register port.
* It has no memory BIST. The SRAMs are reached only through the logic around
  them.
* It does not gate its own power or generate clocks.
