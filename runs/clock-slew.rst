Clock pin slew at TT
====================

Both levels were built with ``make`` from a clean checkout of the commit
ahead of this record, at the thread counts of the recorded runs. The slice
came out as ``slice-route-8`` had and gave SIGNOFF PASS again, with setup
+6.1 ps and hold +7.5 ps. The top (``top-route-19``, eco ``top-eco-19a``)
differs from ``top-route-18``, whose databases were built stage by stage.

The same commit, built from a clean checkout on two other machines, failed
the sign-off command's clocks check at TT in both modes:

.. code-block:: text

   vru:clocks:slew/func/TT: 61.636 ps (at most 60), u_spine.u_command.g_entry[3].fields[26]$_DFF_P_/CLK; 6 of 7653 pins over

On this machine ``top-eco-19a`` passes that check. The sign-off command's
timer reads the worst register clock pin at 57.1 ps at TT
(``u_spine.u_command.g_entry[3].fields[8]``), and ``fields[26]`` at 56.3 ps.
Eleven pins lie above 55 ps, all of them in the command queue. The failure
was not reproduced, and what differs between the builds is not known. The
margin of 2.9 ps is thin, so the cause below was traced and two mends were
tried. Neither is part of the flow. ``signoff/pending`` holds no row for the
clock pin slew, since nothing fails under such a row on this machine and the
sign-off command rejects a row that covers no failure.

Cause
-----

Each command entry's clock gate drives its eight leaf buffers directly, as
the tree stage's trim leaves every gated branch of up to twelve leaves (Run
records, Registered boundary). The leaves lie up to 160 um apart, so the
gate's output net slews at about 150 ps at TT and runs close to the 320 ps limit of the leaf
inputs at SS. The leaf ``clkbuf_3_7_0`` of an entry serves 15 registers, 13 of
them in one group and two 57 um to the south, and the tree stage placed it
midway between the groups. Its wire to the larger group gives those pins most
of their slew. The eco repairs at SS and FF and reads no clock pin at TT. The
flow's extraction gives the same slews as the sign-off command's timer here.

On ``top-route-19`` a BUFx24 in place of the BUFx12 took the worst pin of
entry 1 from 56.9 to 53.2 ps on the unchanged wires, and an ICGx8DC in place
of the ICGx4 a further 1.4 ps.

Mends tried
-----------

Both were a last eco round on ``top-eco-19a`` that read every register clock
pin at TT on extracted parasitics and routed only the nets that it changed.
Taking the reported 61.6 ps against the 56.1 ps that the flow's extraction
reads at ``fields[26]`` as an offset, the round aimed 10 ps under the limit.

``top-eco-19b`` split each leaf that sizing left over 50 ps at the widest gap
between its pins. The leaves of entries 0, 1 and 3 each gave their two far
registers to a new BUFx12 fed from the gate, and the clock pins passed at TT.
The new branches lengthened the gates' output nets, and three other items
failed:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst clkbuf_3_0_0_u_spine.u_command.g_entry[0].gated_clk/A 0.3705 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.082039 ns (at most 0.05), u_spine.u_command.g_entry[0].fields[58]$_DFF_P_/CLK at 0.5465, mean 0.4644; 39 of 1466 port registers over
   fail hold/func/FF: -0.013 ns (at least 0), draw_data[5] to u_spine.u_command.g_entry[0].fields[5]$_DFF_P_/D; 60 of 16632 endpoints miss

``top-eco-19c`` sized only. It gave entry 3's leaf ``clkbuf_3_6_0`` a BUFx16f
and the leaves ``clkbuf_3_7_0`` of entries 0, 1 and 3 a BUFx24, which read
51.0 to 53.5 ps on the old wires. Routed, the larger cells loaded the gates'
nets further and the clock pins came out slower:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst clkbuf_3_3_0_u_spine.u_command.g_entry[3].gated_clk/A 0.3343 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.050084 ns (at most 0.05), u_spine.u_command.g_entry[3].fields[3]$_DFF_P_/CLK at 0.5145, mean 0.4644; 3 of 1466 port registers over
   fail slew/func/TT: 62.055 ps (at most 60), u_spine.u_command.g_entry[1].fields[20]$_DFF_P_/CLK; 12 of 7653 pins over

Results
-------

Sign-off of each final database, built at ``THREADS=14``. The sign-off of ``top-eco-19b`` and ``top-eco-19c`` was stopped once the
checks above had reported, so their DRC, mutants and later checks were not
run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-eco-19a``
     - ``top-eco-19b``
     - ``top-eco-19c``
   * - worst register clock pin slew at TT (60 ps)
     - 57.1 ps
     - under 60 ps
     - 62.1 ps, 12 of 7653 pins over
   * - leaf input slew at SS (320 ps)
     - under 320 ps
     - 370.5 ps, 4 pins over
     - 334.3 ps, 4 pins over
   * - port skew at SS (50 ps)
     - 38.4 ps
     - 82.0 ps, 39 registers over
     - 50.1 ps, 3 registers over
   * - setup WNS at SS
     - -8.8 ps (2 endpoints)
     - -9.1 ps
     - -9.6 ps
   * - hold WNS at FF
     - -8.3 ps (25 endpoints)
     - -13.0 ps (60 endpoints)
     - -8.3 ps (25 endpoints)
   * - verdict
     - SIGNOFF OPEN (28 pass, slack pending)
     - stopped after the clocks check
     - stopped after the clocks check

Next step
---------

The mend belongs in the tree stage. A gate whose leaves lie that far apart
needs a buffer level of its own between the gate and the leaves, or a leaf
placed among its registers, and the gate's output net must stay clear of the
320 ps input limit at SS. That changes every later stage of the top, and was
not run.
