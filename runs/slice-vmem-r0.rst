Slice: vector memory turned to face the logic
=============================================

Run ``slice-vmem-r0`` (``make route-slice slice-views slice-gds``, logs in ``build/slice/*.log``) differs from
``slice-base`` in one floorplan setting. The vector memory (``u_vmem.u_ram.u_ram``, ``fakeram_256x64``) in the
north-east corner was placed MY. The kit's memories have every pin on their west edge in R0, so MY turned the
pins east, against the die edge, 0.45 um from the core boundary. The strip kept free for its hold buffers lay
east of the pins as well, outside the outline: a trial stream of the routed DEF showed that strip's blockage at
x = 131.6 to 135.6 um, beyond the 130.03 um edge. The floorplan's own comment asked for pins facing west toward
the formatter, so the memory is now placed R0, with the same corner and the same vertical order of its pins.

The same run also writes the routed checkpoint ahead of extraction (which drops the router's patches) and
takes the slice's sources from ``designs/apg_slice.json``. Neither changes the netlist: synthesis gave the
same 13,213 cells and 1,673.7 um2.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, after routing)
     - slice-base
     - slice-vmem-r0
   * - setup WNS
     - 39.6 ps
     - 72.5 ps
   * - setup TNS
     - 0.0 ps
     - 0.0 ps
   * - hold worst slack
     - 13.3 ps
     - 14.5 ps
   * - standard cells (no taps)
     - 15,626 cells, 2,066.5 um2
     - 15,751 cells, 2,086.2 um2
   * - SLVT share
     - 5.1 %
     - 7.4 %
   * - utilization (plan's definition)
     - 62.6 %
     - 62.8 %
   * - router violations
     - 0
     - 0

In both runs the worst setup path starts at the ``rst_n`` port (333 ps of input budget) and fans out to the
registers: it ends at ``u_sreg.rdata_q3[0]`` before and at ``u_cmp.read_q[34]`` after. The 33 ps gained
therefore come from a different placement of the reset's fanout, not from the memory's own paths, and are
taken as placement variation rather than a designed gain. Repair used 365 more SLVT cells; the share stays
far under the 25 % limit. Global routing ended with no overflow, though the
first routes overflowed 1,278 tracks on 1,119 gcell edges before the extra iterations. Not checked in this run:
sign-off's timing at the fast corner and with its own extraction.
