Targets against measured results
================================

The figures come from a clean checkout of commit d29a4d7 built and checked by
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` (runs ``build/signoff/{apg_slice,evora_apg,apg_slice_eco,
evora_apg_eco}`` and the own checks of both designs; ``runs/releases.rst``, "The top laid out anew"). They are the
ECO's, the design handed off. Where the ECO left a figure as the base had it, the base's run gives the same figure,
and the base's own figures stand beside. The README's targets table gives the main figure of each row, and this
table keeps every row in full.

.. list-table::
   :header-rows: 1

   * - target (requirements)
     - measured
     - run
     - state
   * - 1.2 GHz at SS 0.63 V 100 C with 5% OCV, slice
     - sign-off (extracted, both modes, SS/TT/FF): setup +20.5 ps, hold +5.5 ps (base +22.1, +5.3); routed: setup
       +21.0 ps, hold +8.4 ps, before and after the ECO
     - slice sign-off; ``build/eco/slice/7_eco.rpt``
     - met
   * - 1.2 GHz at SS with OCV, top
     - sign-off (extracted, three modes, SS/TT/FF): setup +13.4 ps, hold +3.4 ps (FF, test modes, ``fail_ready`` to
       the fail link's output registers), base alike; routed: setup +14.0 ps, hold +4.5 ps, 0 router violations
     - top sign-off; ``build/eco/top/8_eco.rpt``
     - met
   * - Scan shift and stuck-at capture at 100 MHz on ``tclk``, both levels (the limits' ``tclk`` modes)
     - sign-off (extracted, SS/TT/FF, shift and capture with the functional mode): slice hold +5.5 ps (FF; base
       +5.3); top hold +3.4 ps (FF); flat: setup +765.9 ps (SS), hold +3.8 ps (FF; base +3.9); capture as shift
     - the sign-off runs; ``make clock-flat``, ``make clock-flat-eco``; ``runs/capture.rst``
     - met
   * - Flat timing across both levels with extracted parasitics, PLL pins included
     - functional: setup +1.8 ps at SS (``fail_ready`` to ``u_fmerge.u_out.main_data_q[85]``; base +1.6), hold +8.4
       ps at FF; shift and capture: setup +765.9 ps at SS, hold +3.8 ps at FF (base +3.9)
     - ``make own-checks-eco``, ``runs/flat-timing.rst`` (base)
     - met
   * - PLL CFG/EN setup 120 ps and hold 40 ps to REFCLK, in flat timing
     - slack: setup +9584.7 ps (SS), hold +24.3 ps (FF); CLKOUT load 1.29 fF (SS) and 1.39 fF (FF) (at most 15)
     - ``make clock-flat``
     - met
   * - Clock insertion from the PLL output at most 650 ps, skew at most 120 ps across all slices and the spine
     - flat over both levels: insertion 483.1 ps (SS, late) and 299.6 ps (FF); skew with the 5% OCV derate and the
       common path's pessimism removed 94.3 ps (SS) and 75.2 ps (FF); nominal 40.7 and 47.8 ps; the ECO leaves the
       trees as they are (``runs/top-clock-ocv.rst``)
     - ``make clock-flat``
     - met
   * - PHY ports 290 ps, fail link 415 ps, AXI4-Lite 750 ps
     - constrained from the top's mean pclk arrival; met in both modes at every corner; each PHY row's and the
       fail-memory block's insertion and window in ``doc/integration.rst``
     - top sign-off (slack, clocks, sdc); ``make clock-flat``
     - met
   * - Partition budgets that hold in both orientations
     - the slice's SDC follows the table (``make budgets-sdc``); all eight copies (four R0, four MX) within the
       budgets in three modes at SS and FF in the flat timing, least margin 0.7 ps (an input's slew against the
       budget's BUFx4, FF); the top's hold repair is bounded by the PHY inputs' budget
     - ``make budgets``, ``doc/budgets.rst``, ``runs/budgets.rst``
     - met
   * - Sequencer next-instruction loop in one cycle, microcode read included
     - +61.2 ps on the routed base slice (bank 0 read to bank 1 address); the ECO touches no net of it
     - ``build/slice/7_route.loop.rpt``
     - met
   * - Read data at the PHY port to the branch: at most 4 cycles
     - 4
     - both benches, ``FIGURE fail_to_branch_cycles``
     - met
   * - 512 bits checked per cycle on 32 DUTs
     - 64 a slice, 512 at the top
     - benches, ``FIGURE checked_bits_per_cycle``
     - met
   * - One instruction a cycle
     - 0 bubbles
     - benches, ``FIGURE seq_bubbles``
     - met
   * - Static IR at most 2% on VDD and VDDPLL (0.6% slice, 1.4% top)
     - at 0.7 V, as sign-off solves (memories at view plus estimate): slice VDD 0.56%, VSS 0.54%; top VDD 0.95%,
       VSS 0.78%, VDDPLL 0.52%; flat over both levels with the specification's memory and PLL load: VDD 1.238%,
       VSS 0.963%, VDDPLL 0.925% (worst VDD cell: a clock buffer of the fail link's output registers)
     - sign-off runs; ``make ir-flat``
     - met
   * - The same at the slow corner (0.63 V, slow Liberty power, the specification's memory and PLL load)
     - flat: VDD 1.235%, VSS 1.060%, VDDPLL 1.141%; worst slice point split 0.235% top + 0.637% slice (VDD),
       0.202% + 0.608% (VSS)
     - ``make ir-flat-ss``, ``runs/top-ir.rst``
     - met
   * - Slice utilization 62%
     - 62.7% (routed; the plan's definition; 2,085.3 um2 of cells, spares included)
     - ``make utilization-slice``
     - met
   * - Plain channels between slices at most 12 um
     - 10.368 um, all six
     - ``make channels-top``
     - met
   * - SLVT at most 25% of cells a level
     - slice 6.5%, top 2.4%
     - ``make vt-slice vt-top``
     - met
   * - Outline 4.5:1, fixed at RTL freeze
     - die 1,080 x 240.03 um (259,232 um2), slice 130.032 x 90.72 um (11,796.5 um2); both held as sign-off goals
     - sign-off goals
     - frozen at 881fe14
   * - PLL keep-out clean, no signal over the PLL, VDDPLL apart from VDD
     - sign-off grid, macros and routing pass; VDDPLL has its own bumps and straps
     - top sign-off
     - met
   * - Metal-only change (requirements' sign-off section)
     - frozen: 0 cells added, removed, resized or moved, clock tree, pins and outline unchanged at both levels; 26
       nets rerouted in the slice, 4 at the top; masks M1 to M6 (slice) and M1 to M7 (top) change
     - ECO sign-off (frozen), ``runs/eco.rst``
     - met
   * - Cells, about 270,000 as placed (estimate)
     - 145,852 standard cells (slice 15,757 x 8, top 19,796), spares included
     - ``build/slice/7_route.rpt``, ``build/top/8_eco.rpt``
     - ``N_SLICES`` = 8
