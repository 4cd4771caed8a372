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

Block RAM placement
-------------------

The 208 block RAM sites lie in four rows of 52, at tile rows 22, 46, 70 and
82. Every block RAM is fixed to a site before placement, because the static
placer, left to itself, spreads the RAMs of one unit across the die, and the
128-bit queue words and engine table buses then cross the die with them. On
seed 4 of 16ee97c the four RAMs of a lane queue or the six of an engine
spanned a median of about 70 tiles (runs/2026-12-21-router).
constraints/block_ram_plan.tsv gives each unit a row and a first site, and
scripts/place_block_rams.py sets the sites of the unit's RAMs in consecutive
order (``make pack``, ``make place`` and ``make pnr`` read its output). The
logic then gathers around its RAMs, and no region constraints are applied to
it.

.. list-table::
   :header-rows: 1

   * - Row
     - Sites 0 to 15
     - Sites 16 to 21
     - Sites 22 to 45
     - Sites 46 to 51
   * - 22
     - queues of lanes 0 to 3
     - free
     - engines 0 to 3
     - ring readout FIFO, link FIFOs, register read-back copy
   * - 46
     - queues of lanes 4 to 7
     - parallel-port and trigger-input queues
     - engines 4 to 7
     - record FIFO (site 46), the ring writer's group buffer (site 51, x = 120,
       beside the DQ pins in rows 50 to 83)
   * - 70
     - queues of lanes 8 to 11
     - LIN length tables (site 16)
     - engines 8 to 11
     - hit buffer
   * - 82
     - queues of lanes 12 to 15
     - free
     - engines 12 to 15
     - descriptor RAMs of the pattern loader

The pipeline stages of the broadcast (three) and of the record path (four)
are set from the out-of-context timing of the units. Each run of ``make place``
and ``make pnr`` writes a placement picture beside its report, one colour per
top-level unit.
