saltation-pa floorplan
======================

The floorplan follows the pins. The probes enter on the left side (banks 6 and
7), the SDRAM sits on the right side (banks 2 and 3) and the USB bridge on the
top right (bank 1), so the main path runs from left to right across the die.
The LFE5U-85F has a grid of 126 columns by 95 rows of tiles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Intended region
     - Reason
   * - probe capture cells, crossbar, 16 serial lanes, queue write sides
     - left third, columns 2 to 42
     - beside the probe pins in banks 6 and 7; the crossbar reaches every probe
   * - parallel-port decoder, trigger input and their queues
     - top left and bottom left
     - beside their pins in banks 0 and 8
   * - queue read sides, ordered merge
     - left of centre, columns 40 to 55
     - short paths from the 18 queue heads
   * - 16 window match engines, hit chain, hit collector, trigger unit
     - centre, two columns of eight engines between columns 50 and 100
     - the chain runs down one column and up the other; the broadcast reaches
       both through its per-group and per-engine registers
   * - record path pipeline, record FIFO, SDRAM controller, ring, PHY
     - right edge, columns 100 to 125
     - beside the SDRAM pins; the record path crosses the die in pipeline
       registers
   * - register file, host link, usb bridge, link FIFOs
     - top right
     - beside the bridge pins in bank 1
   * - PLLs
     - PLL sites chosen by the placer
     - the oscillator enters on a primary clock pin in bank 0

No region constraints are applied. nextpnr's static placer places the design
from the pin locations alone, and its placement does not follow the regions
above (runs/2026-12-21-route, runs/2026-12-21-timing). The lanes fill the
left half and the top rows, the engines the lower right quarter, and the
merge, broadcast, register file and loader share the centre, where router2's
congestion is highest. Region constraints have not been tried. HeAP, the
other analytic placer, stopped in legalization on this design.
The pipeline stages of the broadcast (three) and of the record path (four)
are set from the out-of-context timing of the units. Each run of ``make place``
and ``make pnr`` writes a placement picture beside its report, one colour per
top-level unit.
