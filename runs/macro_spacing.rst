Macro pairs and global-route capacity
=====================================

Run 3 was the first detailed route. It ended with 10 router violations, and the router's checker on the routed
database counted 4,074 more among fixed shapes.

::

   violation type: Metal Spacing  srcs: inst:u_front.u_ext0.u_ram inst:u_front.u_ext1.u_ram
       bbox = (45.3940, 2.1600) - (45.4140, 86.1600) on Layer M4
   violation type: Metal Spacing  srcs: net:VSS inst:u_front.u_ext1.u_ram
       bbox = (45.3460, 2.1600) - (45.4140, 2.2560) on Layer M4

Every marker lay where two macro pairs stood back to back. The floorplan placed each pair at the next site after
the previous one, 0.02 um away, and the M4 supply pins and obstruction of one macro came within the wide-metal
spacing (0.072 um) of the other. Pairs now stand 0.54 um apart, and the pin channels narrowed from 9.77 to
9.20 um. Run 4 and later routes end with no router violation.

Global-route capacity was judged on the clock-tree database before this route.

.. list-table::
   :header-rows: 1

   * - Layer adjustment
     - Gcell edges over capacity
     - Worst gcell (of what detailed routing fills with ease)
   * - none
     - 0
     - 118%, 3% of the die over 100%
   * - 0.25 on M2 alone
     - 7
     - 116%
   * - 0.15 M2, 0.1 M3
     - 7
     - 119%
   * - 0.4 M2 to 0.05 M7
     - 100
     - 117%
   * - 0.7 M2 to 0.15 M7
     - 61,255
     - 105%

Demand was 27% of M4, 22% of M3, 19% of M6 and 13 to 15% of M2, M5 and M7. Reserved capacity only moved the
overflow onto the few gcells at macro pins and in the lane array, so the layers keep their full capacity, and
detailed routing has closed on every run since.
