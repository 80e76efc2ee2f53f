Global route
============

The first global route, with the capacity of met1 to met4 cut by 45%, 35%, 10% and 10%, ended with nine gcell
edges over the adjusted capacity, one or two tracks each. All lay in the AHB gap of the south row or at its
mouth, between x = 1,331 and 1,373 um, where the AHB bus runs up through the 100 um gap and turns east into the
band. Usage over the die was 21%, so the fault is local. More rounds against congestion changed nothing, and the
router stopped after six with the same nine edges.

Cutting less off met2, which carries most of the vertical wires through the gap, brought the count down but
moved the last track about the mouth. A partial placement blockage over the band beyond the mouth, held to 35%,
failed legalization instead, because taps stand under it and the legalizer takes such a blockage as hard. Giving
met3 and met4 their whole capacity cleared the route, and every later repair kept it clear.

.. list-table:: Overflow left after global route and repair, timing-driven
   :header-rows: 1

   * - met1, met2, met3, met4 held back
     - gcell edges over capacity
   * - 45%, 35%, 10%, 10%
     - 9, then 5 to 6 after repair
   * - 45%, 25%, 10%, 10%
     - 6, then 1
   * - 45%, 25%, 5%, 10%
     - 2
   * - 45%, 25%, 5%, 5%
     - 2
   * - 45%, 20%, 5%, 5%
     - 2
   * - 40%, 25%, 0, 0
     - 0

The last setting is in ``config.mk``. Usage fell from 20.9% to 18.0% of the adjusted capacity. The detailed
route that followed ended with no violation after four rounds, in 4 s, so the closer tracks of met3 and met4
cost nothing there. The make target now stops when the router reports overflow or leaves a congestion report.

::

    grt_slow.txt   setup_wns_ns 0.671   hold_worst_ns 0.472
    grt_fast.txt   setup_wns_ns 5.353   hold_worst_ns 0.153
    grt_shift_fast.txt                  hold_worst_ns 0.153

Moving the AHB pins or the logic of the gap, and a wider gap, were not tried.
