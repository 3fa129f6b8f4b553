Brassica-VOQ integration notes
==============================

The top level ``voq_writer`` is placed in the chip as one hard block with
its two partitions (four ``voq_slice`` and one ``voq_classifier``) inside
it. It routes signals on M1 to M7 and takes its supply from the chip's grid
on its M7 straps. Measured figures name the run that produced them. They
come from the first layout pass (runs ``layout_1`` for the slice and
``layout_2`` for the classifier and the top) where a table has no closure
pass column, and from the closure pass runs that they name otherwise. Timing and power rest on the SRAMs' typical-only
views, so they are estimates.

Outline
-------

The outlines are derived by ``floorplan/floorplan.py`` from each level's
synthesized netlist (*Floorplan, power grid and scan*). Every outline is a
rectangle with its origin at the lower left corner.

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - die, first pass as routed (um)
     - core, first pass (um)
     - die, closure pass plan (um)
     - die, closure pass as routed (um)
   * - ``voq_writer``
     - 225.216 x 420.096 (``layout_2``)
     - 223.020 x 417.690
     - 228.288 x 424.128
     - 227.712 x 424.128 (``layout_9`` to ``layout_12``)
   * - ``voq_slice``
     - 97.038 x 151.776 (``layout_1``)
     - 96.174 x 150.660
     - 100.548 x 151.776
     - 100.764 x 151.776 (``layout_8``)
   * - ``voq_classifier``
     - 206.064 x 87.264 (``layout_2``)
     - 205.200 x 86.130
     - 126.252 x 91.296
     - 126.252 x 91.296 (``layout_9``)

The closure pass's outlines come from the same script on the current RTL;
the last column is read from the routed top's partition instances. In the
top, the classifier sits at (90.240, 166.464) um, the slices at x = 3.072
and 115.776 um and y = 2.688 and 269.760 um, with 12 um channels between
the rows and between the slices. The hand-off LEF of each level gives the
size and every pin of the revision that it was built from. The pin
positions below are still those of the first pass.

Pins
----

Pins of the west and east edges are on M4 and M6, and pins of the north and
south edges on M5 and M7. The positions below are those of ``layout_2``,
measured from the die's lower left corner. The closure pass keeps every port on its
edge and moves the ``ig_``, ``bm_`` and ``pb_wr_`` pins to the height of the
classifier's own pins.

.. list-table:: Pin edges of the top (``layout_2``)
   :header-rows: 1

   * - ports
     - edge
     - layers (pins)
     - span along the edge (um)
   * - ``clk``
     - west
     - M4 (1)
     - 256.9
   * - ``rst_n``
     - west
     - M6 (1)
     - 262.9
   * - ``ig_``
     - west
     - M4 (765), M6 (395)
     - 167.6 to 252.6
   * - ``bm_``
     - east
     - M4 (44), M6 (20)
     - 167.6 to 232.3
   * - ``pb_wr_``
     - east
     - M4 (833), M6 (435)
     - 168.8 to 252.6
   * - ``pb_link_``
     - east
     - M4 (276), M6 (188)
     - 4.0 to 416.2, beside each slice row
   * - ``fs_``
     - north
     - M5 (99), M7 (67)
     - 81.2 to 140.8
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_``, ``ring_out_``
     - south
     - M5 (9), M7 (11)
     - 108.3 to 140.2
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - M5 (8), M7 (8)
     - 81.8 to 106.7

The ports and their meaning are given in the interface manual (*Brassica-VOQ
interface*, *Top ports*).

Clocks
------

The chip delivers ``clk`` to the top's ``clk`` pin. Every flop and SRAM of
every level must see its clock 480 to 580 ps after that pin at SS, so the
block's sinks can be balanced with the pipelines and the buffer manager
around it. The top brings ``clk`` to each partition's pin at 518 ps less the
partition's own mean insertion and delays its own registers to the same
centre.

.. list-table:: Clock arrival at SS, from the top's ``clk`` pin
   :header-rows: 1

   * - point
     - planned
     - first pass
     - closure pass
   * - every flop and SRAM of every level
     - 480 to 580 ps (the plan aims the midpoint of early and late arrival at
       470 to 565 ps)
     - 335.3 to 746.8 ps, flat (``layout_2``), not met
     - 424.7 to 560.8 ps flat on the top's second ECO round with the
       signed-off partitions (``layout_10``): within 595 ps, skew 136.1 ps
       against 100 ps, not met
   * - the top's own registers, mean
     - 518 ps
     - 584 ps at sign-off (``signoff_layout_2``), 628.1 ps flat
     - not measured alone
   * - each slice's ``clk`` pin
     - 518 ps less the slice's mean insertion (245.8 ps in ``layout_1``)
     - the slices' sinks at 492.3 to 558.6 ps flat
     - the slice's routed mean insertion is 240.2 ps (its view, ``layout_8``)
   * - the classifier's ``clk`` pin
     - 518 ps less its mean insertion (352.8 ps in ``layout_2``)
     - its sinks at 335.3 to 732.8 ps flat
     - the classifier's routed mean insertion is 316.4 ps (its view,
       ``layout_9``); its sinks spread from 424.7 ps (lane 0's mid
       registers) to 560.8 ps (its map memories) flat

The port budgets of the specification count from the mean arrival of the
clock at the top's own registers, not from the pin. An ``ig_`` input, for
example, may arrive up to 450 ps after the clock edge at that mean, so the
chip's registers on these paths must be clocked in step with the block's.

``ring_clk`` enters on the south edge and clocks the ring node alone. It is
asynchronous to ``clk``, so it needs no balance with it, and the ``ring_``
budget of 2.0 ns counts from the mean arrival of ``ring_clk`` at the ring
node's registers. In shift mode both clocks run at 100 MHz.

Resets
------

Both resets are active low and may be asserted and released at any time,
asynchronously to their clocks. Each level takes them through its own
synchronizer. ``rst_n`` is shared with the core-clock
neighbours (the ingress pipelines, the buffer manager, the packet buffer and
the fabric scheduler), because their credits restart together. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - recovery after release
   * - ``rst_n``
     - 32 ``clk`` cycles
     - the 128-cycle state sweep of every slice, then the enqueue credit
       returns and the request credits loaded
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - four ``ring_clk`` cycles before the ring master's first frame
       (interface manual, *Resets*)

The map survives a reset and is undefined after power-up, so every map word
must be written over the ring before traffic starts. The reset behaviour in
full is given in the specification (*Resets*).

Power
-----

The top's supply pins are its M7 straps (0.544 um wide at a 21.6 um pitch),
and the chip's upper grid lands on them over the whole die. The top feeds
each partition through V6 onto the partition's M6 straps. The static drop
limit of 2.5% of the supply on each rail is shared between the levels,
because their drops add. Each partition may drop 1.0% (7.0 mV at 0.7 V) from
its M6 pins and the top 1.5% (10.5 mV) from its M7 pins, so the block's
limit is counted from the top's M7 pins.

.. list-table:: Current on each rail (VDD, VSS) at 0.7 V, the top's workload
   :header-rows: 1

   * - source
     - power
     - current per rail
   * - the levels' own sign-off runs, 4 x 61.7 + 30.5 + 9.5 mW (``signoff_voq_slice``, ``signoff_layout_2``)
     - 287.0 mW
     - 410 mA
   * - the top's first sign-off run, with the partitions' power on its grid (``signoff_layout_2``)
     - 256.5 mW
     - 366 mA

The top's recorded run counted only its own cells (9.5 mW), and which load
its share of the drop is judged with is still open. The closure pass will
give new figures. The top routes nothing above M7, and its SPEF was
extracted with nothing above it, so chip wiring over the block is not in the
block's parasitics.

Scan
----

The top has seven chains, one for each partition on ``clk`` and one for
each of its own clocks. In shift mode ``scan_en`` and ``scan_mode`` are both
1, each clock runs at 100 MHz, and the scan ports are timed at 40% of the
10 ns period. ``scan_mode`` also bypasses the reset synchronizers, so the
tester controls both resets directly; it holds both high (inactive) for the
whole shift and drives them only in capture, with ``scan_en`` low. The
``shift`` SDCs state this by case analysis on ``rst_n`` and ``ring_rst_n``,
and the scan shift simulation (``scripts/scan_shift.py``) shifts with both
held high. The ``func`` SDCs hold ``scan_mode`` at 0, so the paths from both
resets through the bypass, which the tester drives in capture, are timed in
neither mode. Every flop is an ``SDFHx*`` with only
a ``QN`` output, and the lengths and inversions below are traced through the
routed netlists of the first pass (``layout_1`` for the slices, ``layout_2``
for the rest).

.. list-table:: Scan chains (first pass)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 3, ``u_slice0`` to ``u_slice3``
     - ``clk``
     - 5,276 each
     - true
   * - 4, ``u_classifier``
     - ``clk``
     - 4,982
     - true
   * - 5, the top's own
     - ``clk``
     - 2,264
     - true
   * - 6, the ring node
     - ``ring_clk``
     - 129
     - inverted

That is 28,479 flops in all. The closure pass adds the SLVT spare flops to
every chain, so its lengths will differ.

Views
-----

``make handoff`` builds the views of every level from its final database
into ``build/handoff/REVISION/LEVEL/`` (``HANDOFF_REVISION`` is ``a0`` by
default, and ``HANDOFF_FLOW`` names the flow's build folder). The views are
built and never committed. The target was run on the first pass's databases
to test it, and the views of the closure pass are built the same way.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - the final GDS, the top's with the partitions' GDS merged in
   * - ``LEVEL.lef``
     - the abstract, with pins, supply pins and obstructions of every
       layer used
   * - ``LEVEL.v``
     - the final netlist, without fill and tap cells; the top instantiates
       the partitions by module name
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics, each extracted in a session of its own corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode as sign-off reads them, written out
       against the layout's mean clock arrival

Each timing model is written in a session that holds that corner alone,
from the flow's final constraints without a driving cell on the clock
ports. Its arcs include the block's own clock insertion at that corner, so
a chip analysis reads one corner's model per session (SS for setup and
hold, FF for hold) and never mixes corners of one level. The kit has one set of
extraction rules, so the three SPEF files hold the same parasitics and each
corner's delays come from its Liberty alone. The kit's layer resistances
for estimates stop at M7, which no level exceeds. The mode SDC files are
for analysis of the block's own netlist and SPEF, and they name internal
clock pins as references, so they do not apply to the abstract.

Stepping B1
-----------

B1 is a metal-only respin of A0's routed databases using spare cells, and
its ports, latencies and register addresses are those of A0. Its views are
built by the same target with ``HANDOFF_REVISION=b1`` and B1's database
paths, and ``scripts/layer_compare.py`` must show that B1's GDS differs from
A0's only in metal and via layers. Two rules change, as given in the
interface manual.

.. list-table::
   :header-rows: 1

   * - rule
     - A0
     - B1
   * - request credits that a slice must hold to request a queue
     - 1 for every class
     - 2 for classes 0 to 5, 1 for classes 6 and 7
   * - ``CLS_STATUS[0]``
     - reads 0
     - set by a packet start whose map entry has bit 31 clear, cleared by a
       write to ``CLS_STATUS`` unless a start sets it in the same cycle, and
       by ``rst_n``

B1's fabric scheduler keeps each slice's last request credit for classes 6
and 7. No port, timing budget or reset length changes. The new flops are
spare scan flops that already sit on A0's clock leaves and scan chains, so
the chains keep their count and lengths.
