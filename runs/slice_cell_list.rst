Slice placement: cells that the flow's list bars
================================================

After the setup repair was added, the layout check found two of the sixteen scan
chains broken:

.. code-block:: text

   FAIL: chain from scan_in[13] ends at net _01010_, which reaches 0 scan inputs and 0 scan outputs after 363 flops
   FAIL: chain from scan_in[14] ends at net _00286_, which reaches 0 scan inputs and 0 scan outputs after 406 flops

The chains themselves were whole. The repair had put a ``CKINVDCx20`` and an
``INVxp67`` into them, and the check followed only cells named BUF, INV and HB.
The second cell should not have been there at all: the placed slice held 2,683
``INVxp33`` and many other small xp cells, which the flow's cell list bars. Two
stock steps size cells without setting that list, the floorplan step (1,012
``INVxp33`` after it) and the setup repair after placement (2,683).

The floorplan hook and the hook before the setup repair now apply the flow's
cell list, and the check also follows clock inverters. The only xp cells left
are the HB hold buffers, which the list allows on purpose.

=====================================  ========  ========
Figure                                 Before    After
=====================================  ========  ========
``INVxp33`` in the placed slice        2,683     0
Whole scan chains found by the check   14        16
Setup WNS at SS (ps)                   +23.9     +6.8
Cells, without taps                    51,387    50,992
=====================================  ========  ========
