Slice power grid: supply pins
=============================

The first layout check of the placed slice failed on its supply pins. The grid
is defined with pins on M6 only, yet the grid builder had also made pin shapes
of every M1 and M2 rail end and of the M5 strap ends on the core edge:

.. code-block:: text

   2_4_floorplan_pdn.odb  VSS pin shapes: M5 96, M6 189, M2 378, M1 378
   FAIL: supply pin VSS on M1, not M6

Pins on the lower layers at the slice's edge would invite the top to join the
supply from the side, through the rows. A hook after the grid
(``flow/common/supply_pins.tcl``) now keeps the shapes on ``SUPPLY_PIN_LAYER``
alone and fails if none is left:

.. code-block:: text

   [INFO FLW-0941] supply pins: 378 shapes kept on M6, 1704 on other layers removed
   PASS: 533 signal pins on their edges and layers, 2 supply pins on M6

Whether the top's M7 straps join these M6 pins, and the grid's static drop,
are not checked yet.
