Evora-APG interface
===================

This document gives what is seen at the ports and registers of the two levels, ``apg_slice`` and ``evora_apg``,
fully enough to verify them. Field layouts, the pipeline and the generator's behaviour are in the specification.
Where two requests can meet on one register or resource, the last section gives the outcome.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``pclk``
     - in
     - 1
     - slice clock, pin at the centre of the inner edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the spine's reset pipeline
   * - ``phy_ce_n``, ``phy_cle``, ``phy_ale``, ``phy_we_n``, ``phy_re_n``, ``phy_wp_n``
     - out
     - 2 each
     - NAND control, bit *b* = beat *b*, shared by the four DUTs
   * - ``phy_dq_out``
     - out
     - 16
     - DQ, beat *b* in bits 8\ *b* + 7 : 8\ *b*
   * - ``phy_dq_oe``
     - out
     - 1
     - DQ output enable
   * - ``phy_strobe``
     - out
     - 1
     - compare strobe (the vector's ``cmp``)
   * - ``phy_dq_in``
     - in
     - 64
     - read data of four DUTs, two beats, x8
   * - ``phy_clk``
     - out
     - 1
     - the slice's clock forwarded to its PHY row, pin at the centre of the outer edge, from the slice's clock root
       ahead of its tree; never gated, ``tclk`` in test mode
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - configuration request
   * - ``cfg_rsp``, ``cfg_rsp_err``, ``cfg_rsp_rdata``
     - out
     - 1, 1, 32
     - configuration response
   * - ``fail_valid``, ``fail_data``
     - out
     - 1, 128
     - fail record stream
   * - ``fail_ready``
     - in
     - 1
     - fail record stream
   * - ``ctl_start``, ``ctl_stop``
     - in
     - 1 each
     - lockstep start and stop pulses
   * - ``ctl_slice_id``
     - in
     - 3
     - slice number, strapped at the top
   * - ``ctl_phy_idle``
     - in
     - 1
     - asynchronous clamp of the PHY outputs to the idle vector and of ``fail_valid``; asserted only as part of a
       reset that the slice's ``rst_n`` follows, and released on pclk
   * - ``ctl_busy``, ``ctl_fail``
     - out
     - 1 each
     - ``STATUS.busy`` and the sticky fail flag
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains; the outputs are 0 in the RTL and the chains are stitched in the layout

All ports but ``phy_*`` are on the inner (spine) edge. Every ``phy_*`` output but ``phy_clk`` comes from a register
at the pin and every ``phy_dq_in`` bit goes straight into one. While ``ctl_phy_idle`` is 1, every ``phy_*`` output
but ``phy_clk`` shows the idle vector, asynchronously, whatever pclk does. The top holds ``ctl_phy_idle`` at 1 in reset,
while pclk is not ready, and whenever ``test_mode`` is 1. ``phy_clk`` follows ``pclk`` at every edge.

Configuration bus
~~~~~~~~~~~~~~~~~

A request is valid in a cycle with ``cfg_req`` = 1. The slice answers every request, in order, exactly four cycles
later: a request valid in cycle *c* gets ``cfg_rsp`` = 1 in cycle *c* + 4, with ``cfg_rsp_err`` = 1 if refused and
the read data in ``cfg_rsp_rdata`` (0 for a write). Requests may come in every cycle. A write takes effect at edge
*c* + 2, and a memory lane write (staging or the word itself) at edge *c* + 1. A refused request changes
nothing. Every read sees every earlier write.

Slice registers
---------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0xA9C50000 + id
     - identification and ``ctl_slice_id``
   * - 0x0001
     - ``STATUS``
     - RO
     - 0
     - 0 busy, 1 done, 2 stopped, 3 overflow, 4 underflow, 5 sticky fail, 6 log overflow
   * - 0x0002
     - ``STATUS_CLR``
     - WO
     -
     - a 1 in bit *n* clears ``STATUS`` bit *n* (*n* = 1 to 6)
   * - 0x0003
     - ``START_PC``
     - RW
     - 0
     - 8:0
   * - 0x0004
     - ``FLAGS``
     - RW
     - 0
     - 3:0 software flags
   * - 0x0005
     - ``DUT_EN``
     - RW
     - 0xF
     - 3:0
   * - 0x0006
     - ``DUT_FAILED``
     - RO
     - 0
     - 3:0
   * - 0x0007
     - ``CMP_DELAY``
     - RW
     - 2
     - 4:0, values below 2 refused
   * - 0x0008
     - ``CMP_MASK``
     - RW
     - 0
     - 15:0
   * - 0x0009
     - ``LFSR_TAPS``
     - RW
     - 0x80200003
     - 31:0
   * - 0x000A
     - ``LFSR_SEED``
     - RW
     - 1
     - 31:0
   * - 0x000B
     - ``DG_BACKGROUND``
     - RW
     - 0
     - 7:0
   * - 0x000C to 0x000E
     - ``INV_MASK_COL``, ``_ROW``, ``_BLK``
     - RW
     - 0
     - 15:0, 15:0, 11:0
   * - 0x0010 to 0x0015
     - ``ROW_BASE``, ``ROW_STEP``, ``COL_BASE``, ``COL_STEP``, ``BLK_BASE``, ``BLK_STEP``
     - RW
     - 0
     - 15:0 (block 11:0)
   * - 0x0018 to 0x001B
     - ``FAIL_COUNT0`` to ``FAIL_COUNT3``
     - RO, write clears
     - 0
     - 31:0, the compares in which the DUT failed (metal revision 1: failed while enabled)
   * - 0x001C
     - ``CMP_CYCLES``
     - RO, write clears
     - 0
     - 31:0
   * - 0x001D
     - ``ISSUE_COUNT``
     - RO
     - 0
     - 31:0
   * - 0x001E
     - ``RUN_CYCLES``
     - RO
     - 0
     - 31:0
   * - 0x001F
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - 15:0
   * - 0x0040 + *p*
     - ``SCRAMBLE``\ *p*, *p* = 0 to 43
     - RW
     - ``sel_a`` = *p*
     - 5:0 ``sel_a``, 13:8 ``sel_b``, 16 ``xor_en``; a select above 43 is refused
   * - 0x1000 + 4\ *w* + *l*
     - microcode word *w* (0 to 511), lane *l*
     - RW, refused while busy
     -
     - bits 32\ *l* + 31 : 32\ *l*; lanes 0 to 2 are held in a staging register and a lane 3 write writes the whole word
   * - 0x1800 + 2\ *v* + *l*
     - vector word *v* (0 to 255), lane *l*
     - RW, refused while busy
     -
     - lane 0 is held and a lane 1 write writes the word

A read of a memory lane reads the memory word and returns that lane. Any other address, a write to a read-only
register and a read of ``STATUS_CLR`` are refused. Unused bits read as 0. A ``SCRAMBLE`` write with either select
above 43 is refused, whether or not ``xor_en`` is set, and a ``CMP_DELAY`` write is judged on bits 4:0.

``STATUS`` bits 1 to 6 are set by events and cleared by ``STATUS_CLR``. A start clears ``done`` and ``stopped``
only, so ``overflow`` and ``underflow`` stay until cleared. ``ISSUE_COUNT`` and ``RUN_CYCLES`` saturate at
2\ :sup:`32` - 1.

Ports of ``evora_apg``
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``phy_<n|s><p>_*``
     - out, in
     - the slice's PHY ports; north slice of pair *p* (0 at the west end) is ``n``\ *p*, south ``s``\ *p*
   * - ``phy_<n|s><p>_clk``
     - out
     - that slice's forwarded clock, for its PHY row; its arrival is given below, its insertion and window in the
       integration notes
   * - ``fail_valid``, ``fail_data[127:0]``, ``fail_ready``
     - out, out, in
     - merged fail records to the fail-memory block
   * - ``s_axi_*``
     - 
     - AXI4-Lite slave, 32-bit data, 22-bit address: ``awvalid``, ``awready``, ``awaddr``, ``wvalid``, ``wready``,
       ``wdata``, ``wstrb``, ``bvalid``, ``bready``, ``bresp``, ``arvalid``, ``arready``, ``araddr``, ``rvalid``,
       ``rready``, ``rdata``, ``rresp``
   * - ``aclk``, ``refclk``, ``tclk``
     - in
     - clocks
   * - ``rst_n``
     - in
     - asynchronous reset, active low
   * - ``test_mode``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, in, in, out
     - test controls and 36 scan chains (slice *s* chain *c* is 4\ *s* + *c*; 32 to 34 spine pclk, 35 spine aclk)
   * - ``pclk_out``
     - out
     - pclk forwarded at the west end to the pin ASIC's clock network, for the fail-memory block

Slice *s* has ``ctl_slice_id`` = *s* with *s* = 2\ *p* for the north slice of pair *p* and 2\ *p* + 1 for the south.

Forwarded clocks
~~~~~~~~~~~~~~~~

Every PHY budget counts from the top's mean pclk arrival as the top's constraints read it (sign-off's mean arrival at
the registers). The PHY row behind ``phy_<n|s><p>_clk`` receives the clock before that mean, by the figure below, and
must add that much insertion behind the port with its own clock network, so that its registers clock at the mean and
the 290 ps budgets hold as stated. The integration notes give each PHY row that insertion with its window (the range
its network may take while every PHY port of its copy still meets setup and hold) at SS and at FF. ``pclk_out``
arrives before the mean as well, and the fail-memory block's network adds the insertion given behind it. The table
is written by ``scripts/clock_table.py``.

.. forwarded-clock-arrivals

.. list-table::
   :header-rows: 1

   * - port
     - slice
     - arrival at SS
     - against the top's mean at SS
     - against its slice's mean at SS
     - arrival at FF
     - against the top's mean at FF
     - against its slice's mean at FF
   * - ``phy_n0_clk``
     - gen_slice[0]
     - 386.2 ps
     - -46.4 ps
     - -56.9 ps
     - 223.8 ps
     - -31.5 ps
     - -39.1 ps
   * - ``phy_s0_clk``
     - gen_slice[1]
     - 385.8 ps
     - -46.8 ps
     - -56.9 ps
     - 223.4 ps
     - -31.9 ps
     - -39.1 ps
   * - ``phy_n1_clk``
     - gen_slice[2]
     - 385.2 ps
     - -47.4 ps
     - -57.0 ps
     - 223.2 ps
     - -32.1 ps
     - -39.1 ps
   * - ``phy_s1_clk``
     - gen_slice[3]
     - 385.3 ps
     - -47.3 ps
     - -57.1 ps
     - 223.3 ps
     - -32.0 ps
     - -39.2 ps
   * - ``phy_n2_clk``
     - gen_slice[4]
     - 387.6 ps
     - -45.0 ps
     - -57.0 ps
     - 219.4 ps
     - -35.9 ps
     - -39.1 ps
   * - ``phy_s2_clk``
     - gen_slice[5]
     - 387.5 ps
     - -45.1 ps
     - -57.1 ps
     - 219.4 ps
     - -35.9 ps
     - -39.2 ps
   * - ``phy_n3_clk``
     - gen_slice[6]
     - 389.4 ps
     - -43.2 ps
     - -56.9 ps
     - 220.4 ps
     - -34.9 ps
     - -39.1 ps
   * - ``phy_s3_clk``
     - gen_slice[7]
     - 389.5 ps
     - -43.1 ps
     - -57.0 ps
     - 220.6 ps
     - -34.7 ps
     - -39.1 ps
   * - ``pclk_out``
     - (spine)
     - 318.9 ps
     - -113.7 ps
     - no slice
     - 197.5 ps
     - -57.8 ps
     - no slice



Arrivals are rising-edge latencies from the PLL's CLKOUT pin without the on-chip-variation derates; the top's mean as
the constraints read it is 432.6 ps at SS and 255.3 ps at FF. Each forwarded clock leaves its slice from the slice's
clock root, ahead of the slice's tree: the slice's own buffer beside its pclk pin, the wire across the slice and the
top's port buffer. The top's ECO stage balances the two halves of the trunk within 10 ps on the extracted wires.
The figures come from ``make clock-flat-eco`` (``build/eco/checks/clock_flat_func_ss.log`` and
``clock_flat_func_ff.log``) on the layouts of metal revision 1 that ``make signoff`` builds from commit d29a4d7.

AXI4-Lite map
-------------

Byte address bits 17:2 are the register address and bits 21:18 the target: 0 to 7 a slice, 8 every slice
(broadcast), 15 the spine's registers; 9 to 14 are refused. Spine addresses other than 0 to 7 are refused, and
unused bits of the spine registers read as 0. Bits 1:0 are ignored. A write with ``wstrb`` other
than 0xF is refused. Refusals answer SLVERR (``2'b10``). One request is handled at a time (see the last section).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - content
   * - 0x0000
     - ``ID``
     - aclk
     - 0xA9C51000 + ``N_SLICES``; metal revision 1 reads 0xA9C51100 + ``N_SLICES`` (bits 11:8 the revision)
   * - 0x0001
     - ``PLL_CFG``
     - aclk
     - 15:0 PLL configuration, passed to the PLL's CFG pins (7:0 feedback divider, 11:8 reference divider, 15:12
       without a function in the PLL's data); a write is refused while ``PLL_CTL.en`` is 1 or not yet seen at the PLL
   * - 0x0002
     - ``PLL_CTL``
     - aclk
     - 0 ``en``; a write is refused while the previous value is not yet seen at the PLL
   * - 0x0003
     - ``PLL_STATUS``
     - aclk
     - 0 LOCK, 1 ``en`` as seen at the PLL, 2 pclk ready
   * - 0x0004
     - ``SLICE_EN``
     - pclk
     - 7:0 slices that take start and stop (reset 0xFF)
   * - 0x0005
     - ``START``
     - pclk
     - writing bit 0 = 1 starts every enabled slice in the same cycle
   * - 0x0006
     - ``STOP``
     - pclk
     - writing bit 0 = 1 stops every enabled slice in the same cycle
   * - 0x0007
     - ``SLICE_STATUS``
     - pclk
     - 7:0 ``ctl_busy``, 15:8 ``ctl_fail`` of each slice

A request for the pclk domain (a slice, the broadcast target, or spine registers 4 to 7) is refused at once while
pclk is not ready, and answered SLVERR if no response arrives within 256 aclk cycles; the late response is then
discarded by its sequence tag. A broadcast write goes to all eight slices, whatever ``SLICE_EN`` holds, and returns
one response, SLVERR if any slice refused. A broadcast read is refused. Every slice answers at the same latency at the
west end, so responses return in request order.

Further rules:

- ``PLL_CFG`` and ``PLL_CTL`` reset to 0. A write to ``ID`` or ``PLL_STATUS``, a read of ``START`` or ``STOP`` and a
  write to ``SLICE_STATUS`` are refused.
- With ``N_SLICES`` = 4, ``SLICE_EN`` has four bits (reset 0xF) and targets 4 to 7 are refused; the PHY ports of
  pairs 2 and 3 hold the idle vector and their clocks stay low.
- The register bus takes 2 x ``N_SLICES``/2 + 5 pclk cycles from the west end to a slice and back (13 at eight
  slices). A start or stop reaches every slice through ``N_SLICES``/2 + 1 registers. The pulse can reach the slices
  after the write's response; a later request still acts after it. A fail record from a slice in
  column *c* (1 to 4, west to east) reaches ``fail_data`` *c* + 2 edges after the slice pin.
- In test mode pclk ready rises when the pclk reset pipeline releases, so the pclk domain is reachable through
  ``tclk``; the idle clamps release two tclk edges after ``rst_n`` rises. ``PLL_STATUS`` then reads 4 (LOCK and
  ``en`` 0). A ``PLL_CTL`` write of 1 in test mode is never seen at the PLL, so later ``PLL_CTL`` and ``PLL_CFG``
  writes are refused until the next reset.
- A request that timed out is never executed later if the timeout came with a loss of LOCK. If pclk stops while LOCK
  stays high (a PLL fault), a timed-out request can still be executed when pclk resumes.

Metal revision 1
----------------

Metal revision 1, made on the spare cells by a metal-only ECO, differs from the base at two registers. The
specification's section of that name gives the cycle rules.

.. list-table::
   :header-rows: 1

   * - register
     - revision 0 (base)
     - revision 1
   * - slice ``FAIL_COUNT0`` to ``FAIL_COUNT3``
     - count every compare in which the DUT failed
     - count the compares in which the DUT failed while its ``DUT_EN`` bit was set; a DUT taken out keeps its count
       and counts on once enabled again
   * - spine ``ID``
     - 0xA9C51000 + ``N_SLICES``
     - 0xA9C51100 + ``N_SLICES``, bits 11:8 the metal revision

Every other port and register behaves as in the base. The revision's benches are the base's with
``eco/tb.patch`` applied, in the copy that ``make eco-src`` writes; their runs are named below as for the base.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or resource. The last column names the
testbench run that shows it, as level/run of ``tb/run.sh`` (``top/bus`` is ``tb/run.sh top bus``); a dash means
that no run drives the two requests into the same cycle, so the row rests on the RTL alone.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
     - run
   * - AXI read and write both waiting, to one register
     - the write is taken first, so the read returns the new value
     - ``top/bus``
   * - AXI write address and write data in different cycles
     - each channel holds its half; the write is taken once both are held, and a read that comes meanwhile is taken
       and answered first
     - ``top/bus``
   * - any two AXI requests (read or write, per-slice or broadcast)
     - never meet in the design: the next request is taken only once the last response has been given, so they act
       in the order taken, and a broadcast and a per-slice write to one register leave the value of the later one
     - ``top/bus``
   * - broadcast write, refused by some slices (a memory write while they run)
     - the slices that accept it are written; one response, SLVERR
     - ``top/bus``
   * - pclk-bound request and a pclk reset (lost LOCK, PLL ``en`` low)
     - refused at once while pclk is not ready; one in flight is answered for itself or with SLVERR, and is never
       executed later
     - ``top/relock``, ``top/resets``
   * - AXI request and ``rst_n``
     - not taken while the aclk reset lasts; a request waiting on the port is taken once it ends and answered for
       itself
     - ``top/resets``
   * - request and the end of a reset (``rst_n``, lost LOCK, PLL ``en`` low)
     - a request taken in the first cycle of pclk ready is answered for itself (a slice register reads its reset
       value); a START taken then starts every slice in one cycle
     - ``top/resets``
   * - ``PLL_CTL`` or ``PLL_CFG`` write and an ``en`` change still on its way to the PLL
     - the write is refused; ``PLL_CFG`` is also refused while ``en`` is 1
     - ``top/pll``
   * - START and a busy slice
     - the start is ignored; the running program goes on
     - ``top/bus``
   * - STOP and a slice that issues nothing (idle, or in the busy cycles after its last issue)
     - ignored, ``STATUS`` is unchanged
     - ``top/bus``
   * - ``ctl_start`` and ``ctl_stop`` sampled at one edge
     - the stop is ignored; at the top they can't meet, since START and STOP are separate requests
     - \-
   * - microcode or vector memory access and a run
     - refused while ``busy``, which is 1 from the cycle after the edge that samples ``ctl_start``, so an access
       sampled at that edge is refused and never meets the capture of ``START_PC``
     - ``slice/regs``, ``top/bus``
   * - memory lane writes of two words interleaved
     - the staged lanes (microcode 0 to 2, vector 0) are one register for all words, so a last-lane write writes
       its word from the lanes written last, whatever word they were written for; a read returns the memory word,
       not the staged lanes
     - \-
   * - setting register write and a run
     - not refused; the write takes effect at edge *c* + 2, and each stage reads it at its own edge of the Slice
       pipeline table, so an instruction in flight takes the new value in its stages after edge *c* + 2
       (``START_PC`` is read only at a start). ``CMP_DELAY`` moves the read pointer of the delay line from edge
       *c* + 3, so compares around the change can be skipped or repeated: write it while idle
     - \-
   * - slice register read directly behind a write to it
     - the read sees the new value
     - ``slice/regs``
   * - host ``FLAGS`` write and an instruction's ``flag_set`` or ``flag_clr`` in one cycle
     - the instruction's set and clear win for the bits they name, the host's value is taken for the others
     - ``slice/regs``
   * - ``STATUS`` event (including the sticky fail) and ``STATUS_CLR`` or ``clr_sticky`` in one cycle
     - the bit stays set
     - ``slice/regs`` (sticky fail)
   * - write to a count register (``FAIL_COUNT``\ *n*, ``CMP_CYCLES``, ``DROP_COUNT``) and an increment in one
       cycle
     - the count is 0
     - \- (metal revision 1: ``slice/dut_count`` for ``FAIL_COUNT3``)
   * - host ``DUT_EN`` write and an instruction's ``dut_drop`` in one cycle
     - the write is applied, then the drop clears the failed DUTs on top of it
     - ``slice/regs``
   * - metal revision 1: a DUT's fail and the edge that changes its ``DUT_EN`` (``dut_drop`` or a host write) in
       one cycle
     - the fail counts: the enable of the compare cycle decides, before the edge's update, as for the FAIL condition
       and the record
     - ``slice/dut_count``, ``slice/regs`` (revision 1 benches)
   * - new fail record and the drain of the fail buffer (one single-port memory)
     - the new record wins: the buffer is read only in cycles without one. A new record goes straight to the
       output buffer when that has room, ahead of older records still in the fail buffer, so one slice's records
       leave in a free order, which the sequence number does not sort
     - ``top/fail_branch``, ``slice/flog_backpressure``
   * - new fail record and a full fail buffer
     - the record is dropped, counted in ``DROP_COUNT`` and sets ``STATUS.log_overflow``. With ``fail_ready`` held
       low the records kept are the first ones made; with ``fail_ready`` toggling, a later record can still go out
       when the output buffer has room again
     - ``top/fail_branch``, ``slice/regs``
   * - fail records of several slices on the link
     - the order between slices is free (round robin, each slice an equal share when all are busy); each slice's
       records keep the order in which its slice sent them
     - ``top/dut_disable``
