First top floorplan
===================

The top was placed on the views of the placed partition, with the die
sized from the partition's abstract. With the partition at 136.4 x 118.8
um (monitor-2), the die is 604.4 x 300.2 um (ratio 2.01): two rows of four
partitions, channels of 11.8 um between columns and 10.3 um between rows,
and a south strip of 47.5 um.

The south edge holds 40 um kept free for stepping B, the 648 tap pins in
symbol-major order at 0.576 um pitch, and the 66 result pins at the east
end. The other 161 pins are on the west edge.

.. list-table::
   :header-rows: 1

   * -
     - top-1
     - top-2
   * - partition views
     - monitor-1
     - monitor-2
   * - die (um)
     - 638.9 x 315.4
     - 604.4 x 300.2
   * - WNS / TNS / hold (ps)
     - +83.3 / 0 / +24.4
     - +47.9 / 0 / +23.6
   * - tap stage 1 setup slack
     - +302.7
     - +312.5
   * - farthest tap stage 1 flop from its pin
     - 14.8 um
     - 15.4 um
   * - result registers, mean x
     - 0.467 of the width
     - 0.467 of the width
   * - static IR, VDD / VSS
     - 1.51% / 1.93%
     - 2.16% / 1.02%

The tap's stage 1 keeps more than the 85 ps that stepping B's higher
input delay takes. From the placed report of top-2::

    port -> u_result_stream     45 endpoints, worst 76.3 ps
    u_result_stream -> port     23 endpoints, worst 77.6 ps
    tap stage 1: worst setup slack 312.5 ps, of which the next stepping takes 85

IR estimate
-----------

Each partition counts 90 mW, an estimate from its placed netlist at TT
with default activity and its eight SRAMs at 3 mW each; the top counts
19 mW. Sources are three points on each M9 strap under every 16 um pad,
VDD and VSS bumps at 40 um pitch each. VDD drops 2.16% against the top's
share of 2.4%.

The IR run warns that the partitions' supply pins are not joined to the
top grid by any wire or via (PSM-9101 on each of the eight instances), and
takes them as joined to their nearest metal. The figure is therefore an
estimate that leaves out the via stacks to the partitions, and the
joining of the M7 straps to the partitions' M6 pins is open.
