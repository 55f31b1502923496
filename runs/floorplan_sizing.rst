Floorplan sizing from the first synthesis
=========================================

The first synthesis of the full RTL at eight lanes gave 57,102 cells and 7,691 um2 of standard cells, of which 2,916 um2 are 10,000 flops (``make synth``, ``synth_stat.txt``). The plan had assumed about 36,000 cells and 5,500 um2, so the L of 272 um by 170 um that the plan derived could not hold the 53% start.

We first tried a box of 293.76 um by 183.6 um, sized from the synthesized area plus the scan swap and an estimate of the taps. The floorplan check on that database read:

.. code-block:: text

   utilization at start: 53.7% of the L, 45.1% of the box
   FAIL: starting utilization 53.7% of the L is over 53.0%

The tie cells from the floorplan stage, the timing repair there and 5,688 taps and endcaps came to about 1% more than the estimate. We grew the box by three sites of row height to 296.352 um by 185.22 um (5,488 sites by 686 rows), with the notch at x = 177.822 um and y = 111.24 um.

===============================  ===================  ===================
Figure                           293.76 x 183.6 um    296.352 x 185.22 um
===============================  ===================  ===================
Start utilization of the L       53.7%                52.7%
Start utilization of the box     45.1%                44.4%
Lane column pitch                11.21 um             11.41 um
Sliced registers                 2,996                2,996
Scan flops after the swap        9,864                10,000
===============================  ===================  ===================

The second column is from a later synthesis, after a change in ``hsu_merge`` that added 136 flops. Everything else in ``make check-floorplan`` passed on both.

.. image:: floorplan_sizing.png

The picture shows the floorplan database: macros in blue, the sliced registers of the eight lane columns in red, the M9 straps and the notch's blockage hatched.
