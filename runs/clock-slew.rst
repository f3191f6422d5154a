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
margin of 2.9 ps is thin, so the cause below was traced. Two mends in a last
eco round were tried and not kept. The mend that the flow now holds is in
the tree stage (``top-route-20``, eco ``top-eco-20a``), and takes the worst
register clock pin to 35.3 ps at TT.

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

Mend in the tree stage
----------------------

The tree stage now shares a flattened gate's registers out again among its
leaves (``flow/clock_trim.tcl``). Each register goes to the nearest leaf of
its gate with room for it (at most 16 registers), the registers with the
largest gap between their nearest and second-nearest leaf first, and each
leaf moves to the middle of its registers, until no register moves. The
flattened gates become ICGx5 in place of ICGx4, since the regrouped leaves
of the command queue loaded each gate's output net further.

Trials on ``top-route-19``'s tree (placement estimate, the command queue's
four gates only) chose the gate cell:

.. list-table::
   :header-rows: 1

   * - command queue gates
     - worst register clock pin at TT
     - worst leaf input at SS
     - gate enable setup slack at SS
   * - ICGx4, leaves as built (``top-route-19``)
     - 46.5 ps
     - 222.9 ps
     - +18.0 to +25.6 ps
   * - ICGx4, regrouped
     - 21.4 ps
     - 238.9 ps
     - +14.3 to +21.3 ps
   * - ICGx5, regrouped
     - 20.9 ps
     - 212.4 ps
     - +14.1 to +20.9 ps
   * - ICGx5p33DC, regrouped
     - 20.8 ps
     - 203.2 ps
     - -15.7 to -4.3 ps
   * - ICGx8DC, regrouped
     - 20.2 ps
     - 171.7 ps
     - -18.1 to -6.1 ps

The DC gates cost 20 to 30 ps of enable setup, where ``draw_valid`` already
missed by 8.8 ps in ``top-eco-19a``. On ``top-route-20``'s own tree the worst
gated register clock pin reads 20.7 ps at TT on the placement estimate, and
the command queue's leaf inputs 208.9 ps at SS.

The regroup moved 63 to 72 registers among the eight leaves of each command
entry, in four to six rounds, and a few registers in most of the other 100
flattened gates, each of which has two leaves:

.. code-block:: text

   clock trim: u_spine.u_command.g_entry\[0\].u_gate.u_icg, 72 register moves among 8 leaves in 6 rounds, 0 leaves removed
   clock trim: u_spine.u_command.g_entry\[3\].u_gate.u_icg, 63 register moves among 8 leaves in 4 rounds, 0 leaves removed

Timing after the tree was close to ``top-route-19``'s (setup -12.7 against
-12.0 ps at SS). At global route after repair setup read -55.1 ps, on the
return buffer's read addresses behind a reader's position register of fanout
15, against -27.3 ps in ``top-route-19``. Global routing had no overflow and
the detailed route reached 0 violations. The eco's first round started from
-63.3 ps on extracted parasitics (-65.3 in ``top-eco-19a``), and its second
round from -32.1 ps and +2.3 ps of hold, which threshold swaps took to
+5.0 ps of setup.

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
     - ``top-eco-20a``
   * - worst register clock pin slew at TT (60 ps)
     - 57.1 ps
     - under 60 ps
     - 62.1 ps, 12 of 7653 pins over
     - 35.3 ps (``u_spine.u_command.ready_q``)
   * - worst input slew at SS (320 ps)
     - 301.7 ps
     - 370.5 ps, 4 pins over
     - 334.3 ps, 4 pins over
     - 310.3 ps (a logic input)
   * - port skew at SS (50 ps)
     - 38.4 ps
     - 82.0 ps, 39 registers over
     - 50.1 ps, 3 registers over
     - 39.8 ps
   * - setup WNS at SS
     - -8.8 ps (2 endpoints)
     - -9.1 ps
     - -9.6 ps
     - +5.0 ps
   * - hold WNS at FF
     - -8.3 ps (25 endpoints)
     - -13.0 ps (60 endpoints)
     - -8.3 ps (25 endpoints)
     - +2.3 ps
   * - verdict
     - SIGNOFF OPEN (28 pass, slack pending)
     - stopped after the clocks check
     - stopped after the clocks check
     - SIGNOFF PASS (29 checks), after the first run failed on ``levels`` alone

The sign-off run of ``top-eco-20a`` gave SIGNOFF FAIL on the ``levels``
check alone, with every other check passing. The slice's own sign-off run
(SIGNOFF PASS, 28 checks) was made at the same time, and the top's
``levels`` check read the slice's report folder while that run had emptied
it:

.. code-block:: text

   fail vru_slice: no run of its own has judged this GDS; see 'signoff help levels'

Run again on the same databases once the slice's report stood, the top gave
SIGNOFF PASS with the same figures:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of ``top-eco-20a`` with ``slice-route-8`` meets setup (+0.5 ps
at SS) and hold (+24.8, +14.4 and +2.3 ps at SS, TT and FF), with a clk
spread of 81.1 ps at SS and the latest register at 533.5 ps. It still fails
the mean arrival at the port registers (461.1 ps at SS against the 545 ps of
the integration notes) and the slice port budgets, which wait for the
rebudget. Both stand in ``signoff/pending``.

.. code-block:: text

   FLAT PASS: SS: setup WNS 0.5 ps, TNS 0.0 ps
   FLAT PASS: FF: hold WNS 2.3 ps, TNS 0.0 ps
   FLAT PASS: SS: clk arrival spread 81.1 ps, at most 100 ps
   FLAT FAIL: SS: mean clk arrival 461.1 ps at 1459 port registers, 545 ps expected within 30 ps

What differs between this machine's build of the earlier commit and the two
reported builds is still not known. The register clock pins now have 24.7 ps
of margin at TT on this build.
