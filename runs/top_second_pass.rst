Second layout pass of the top
=============================

The top was laid out again on the views of the lane's third pass (``make
place-top stitch-top cts-top route-top final-top`` with ``NUM_CORES=8``;
the stages as committed at 066cfab) and signed off with ``signoff run
signoff/ahm_top.toml -j 6`` at 066cfab. Each change below answers a miss of
the first whole run ("First sign-off run of the top").

Causes and fixes
----------------

Static drop on VDD (16.8%). The drop map put every failing cell on the
spine's outermost rows, at y = 150.93 and 180.09 um, where one rail read
0.58 V against 0.70 V on the next. The grid keeps its vias 0.54 um off the
lanes, and the row rail on that line got none, so its cells were fed along
the rail from the channels. The spine's rows now keep one row height more off
the lanes (``cut_rows -halo_width_y 0.81``).

Slew (94 pins, worst 827 ps). The worst nets were the top's scan nets: a
BUFx24 that repair placed beside a lane drove 570 um to another lane's
``scan_in``, and chain 16 ended 400 um from ``scan_out[16]``. The chains now
run out from their pins and back (every other clock net on the way out, the
rest on the way back), each scan port gets a buffer at its pin, and repair
keeps wires under 150 um with 15 ps of slew margin at global route.

Router markers (2, M7 spacing at ``pclk``). Pins on neighbouring M7 tracks.
The pins now keep to M3 and M5; two tracks apart they did not fit the
central channel.

The lanes' clock pins. A global route of the earlier tree showed the root's
204 um spans at 150 ps against 95 ps estimated, because the router took the
trunk and H-tree to M4 and M5::

   clk_root clk_root guides M1 4 M2 4 M3 4 M4 23 M5 8

Holding only the tree to M6 and M7 is not possible, since the router counts
every net of the clock network as a clock net, and with all 967 held there it
did not converge in ten minutes. Clock nets now keep to M5 and above, which
leaves M6 to the horizontal spans, and the trunk and the root's spans each
carry a repeater. Trimming early leaves to the lanes' arrival at global route
was tried: it inserted 655 delay buffers on the earlier lane views, and the
repair that follows then stopped on EST-0104 (inconsistent parasitics), even
after a full new routing, so it is not used. The tree builder no longer adds
dummy loads, which had slowed the reset synchroniser's leaf by about 100 ps
once routed.

Functional constraints of the scan ports. The locked limits now give the
scan ports budgets in ``shift`` only. A setup exception to ``scan_out`` in
``func`` left the scan inputs with delays that no budget allows (the check
``sdc`` below); with the paths from ``scan_in`` false in ``func``,
``signoff run signoff/ahm_top.toml --only sdc,constrained,exceptions``
passes at cf080df.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - first run (41c5a1b)
     - this run (066cfab)
   * - lanes' clock pins from the ``clk`` pin
     - 267 to 277 ps (placement estimate)
     - 295 ps at global route
   * - setup
     - -31.4 ps (21 endpoints), -43.6 ps on outputs
     - passes
   * - hold, FF
     - -6.6 ps
     - -3.3 ps (21 endpoints, column queue gate enables)
   * - hold, SS
     - -15.0 ps
     - passes
   * - pins over the slew limit
     - 94, worst 827 ps
     - 5, worst 344 ps
   * - port skew
     - 98.6 ps
     - 103.8 ps (reset synchroniser)
   * - static drop VDD / VSS
     - 16.8% / 0.91%
     - 5.58% / 7.55%
   * - ``rtl``
     - 65 of 101 outputs differ
     - passes (12 of 24,343 points on random cycles)
   * - router markers
     - 2
     - 0 (38 min, 12.3 GB)
   * - global route overflow
     - 0
     - 0 (M2 18.0%, M4 18.0%, M6 12.0%)
   * - cells, final
     - 24,519 (synthesis)
     - 27,768; 12.9% of the rows placed, 14.0% final
   * - SLVT share
     - 0.47%
     - 0.15%

Flat timing (``make flat-timing`` on these databases) gives an insertion
delay of 537 to 679 ps at SS and 141.5 ps of skew, in both modes. The latest
pin is the clk reset synchroniser, which placement puts by the ``rst_n`` pin
at the south edge, 150 um from the spine and its tree.

Open
----

The static drop now peaks at the lanes' own supply nodes (about 50 mV on
VSS). The lanes' M6 pins and the top's vias onto them are as before (4,562
M6 to M7 vias on VSS in both passes), so the cause is not known yet. The port
skew and the latest flat arrival both come from the reset synchroniser's
place. The top's registers arrive up to 100 ps apart at global route, which
only a tree built on routed parasitics, or one that is balanced both ways,
will remove.
