Evora-APG specification
=======================

Evora-APG is the pattern generator of a NAND flash tester's pin ASIC. It has eight slices. Each slice drives one
test site of four NAND packages in lockstep at 2,400 MT/s and compares their read data. The slices sit in mirrored
north and south pairs on either side of a spine that carries the PLL, the AXI4-Lite slave, the configuration and
microcode download bus, the lockstep start and the merge of the eight fail streams onto one 128-bit link.
It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C), so each pclk cycle carries one
two-beat vector.

This document is the specification from which the RTL, the reference model and the testbenches are written.
The ports, the registers and the bus protocols are given in the interface document.
The generator follows the structure described in *LVM and APG patterns in DRAM memory test*, Part 2.1
(sequencer with program counter, loop counters, conditional jumps and subroutines; X/Y/Z address generators with
an ALU; a data generator whose backgrounds are combined with the address) and Part 4.2 (stored vectors for reset,
mode-register and command sequences, interleaved with algorithmic cycles for the array).

Conventions
-----------

Edge *n* is the *n*-th rising edge of pclk. A signal is "sampled at edge *n*" when a register captures it at that
edge, and "valid in cycle *n*" when it is stable during the interval that ends at edge *n*. All slice logic runs on
pclk. Every register takes the synchronous active-low reset ``rst_n``, except the reset synchronizers in the spine.
Bit 0 is the least significant bit of every field. Register addresses are 32-bit word addresses on the
configuration bus.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - what it clocks
   * - pclk
     - at most 1.2 GHz (833.333 ps); lower PLL settings are allowed down to 50 MHz, at which a pclk request still
       returns within the 256-cycle timeout
     - ``apg_pll/CLKOUT`` through the test-clock mux at the PLL pin
     - the slices and all spine logic except the AXI4-Lite slave
   * - aclk
     - at most 600 MHz (1666.667 ps), at any ratio to pclk
     - ``aclk`` port, through the test-clock mux at the west end
     - the AXI4-Lite slave and the aclk halves of the crossings
   * - refclk
     - 100 MHz
     - ``refclk`` port
     - the PLL reference and the PLL interface registers only
   * - tclk
     - 100 MHz
     - ``tclk`` port
     - every scan register in shift and capture mode

There are three modes. In functional mode (``test_mode`` = 0) the clocks are as above. In the two test modes
(``test_mode`` = 1) both clock muxes select ``tclk`` at 100 MHz and the PLL enable is forced to 0: in shift mode
(``scan_en`` = 1) every register shifts along its scan chain, and in stuck-at capture mode (``scan_en`` = 0) every
scan register takes its functional input on the capture pulse that follows a load, and the clock gates follow their
functional enables. The tester holds ``refclk`` low in both test modes. Setup uncertainty is 25 ps (jitter included)
and hold uncertainty 8 ps on every clock.

Slice overview
--------------

A slice (partition ``apg_slice``) contains eight units, each in its own module.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``apg_seq``
     - sequencer: 512 x 128-bit microcode in two ``fakeram_256x128`` banks, one instruction issued every cycle
   * - ``apg_agen``
     - row, column and block registers with an ALU, then the logical-to-physical scramble
   * - ``apg_dgen``
     - data generator: backgrounds, LFSR and address-driven inversion
   * - ``apg_vmem``
     - 256 x 64-bit stored vector memory (``fakeram_256x64``)
   * - ``apg_fmt``
     - vector formatter and PHY output register with the idle clamp
   * - ``apg_cmp``
     - PHY input register, delay line (two ``fakeregfile_32x46``), compare under mask, per-DUT counts
   * - ``apg_flog``
     - fail logger: 128-bit fail records through a 256-entry buffer (``fakeram_256x128``) to the fail link
   * - ``apg_sreg``
     - slice registers, memory download and read-back, status

The slice knows its position only from ``ctl_slice_id``. The top instantiates the same ``apg_slice`` eight times
with no parameter override.

Slice pipeline
--------------

An instruction's program counter (PC) is captured by the microcode memories at edge *t*. The instruction is then
valid at the memory outputs in cycle *t* + 1 and is said to be issued in that cycle. The stages are:

.. list-table::
   :header-rows: 1

   * - edge
     - registered at that edge
   * - *t*
     - PC into both microcode banks (address bits 7:0), bank bit into the bank-select register
   * - *t* + 1
     - next PC, loop counters, return stack, flags; instruction fields into stage-2 registers; vector memory address
   * - *t* + 2
     - row, column and block registers after this instruction's ALU operation; stored vector word
   * - *t* + 3
     - physical address after the scramble; data word; LFSR
   * - *t* + 4
     - formatted vector (control, DQ, output enable, compare strobe), expected data, mask and record context
   * - *t* + 5
     - PHY output registers; the delay line is written with the expected data, mask, compare flag and context

An instruction's vector is therefore at the PHY outputs from edge *t* + 5 until edge *t* + 6.

For a vector with the compare flag set, its read data must be at ``phy_dq_in`` so that the PHY input register
samples it at edge *t* + 5 + *D*, where *D* is the ``CMP_DELAY`` register (2 to 31). The delay line is read at the
same edge, so the expected data and the read data meet in cycle *t* + 6 + *D*. The compare result is registered per
DUT at edge *t* + 6 + *D* (the reduce register), copied into the transport register beside the sequencer at edge
*t* + 7 + *D*, and the ``FAIL`` branch condition reads that register. If the read data is sampled at edge *u*, a
branch on it loads the target PC into the microcode memories at edge *u* + 3. Counting the sampling edge as the first,
that is four cycles from the PHY port to the branch (``fail_to_branch_cycles`` = 4).

Microinstruction
----------------

A microinstruction is 128 bits. Field positions are in ``apg_pkg``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``flow``
     - 0 NEXT, 1 JUMP, 2 CALL, 3 RETURN, 4 LOOP, 5 WAIT, 6 HALT; codes 7 to 15 act as NEXT
   * - 6:4
     - ``cond``
     - 0 ALWAYS, 1 to 4 FLAG0 to FLAG3, 5 STICKY, 6 FAIL, 7 ZERO (loop counter ``loop_idx`` is zero)
   * - 7
     - ``cond_inv``
     - inverts the selected condition
   * - 16:8
     - ``target``
     - branch target PC
   * - 18:17
     - ``loop_idx``
     - loop counter used by LOOP, by ``loop_load`` and by the ZERO condition
   * - 19
     - ``loop_load``
     - load counter ``loop_idx`` with ``count`` and its loop start with PC + 1
   * - 43:20
     - ``count``
     - loop count
   * - 46:44, 49:47, 52:50
     - ``row_op``, ``col_op``, ``blk_op``
     - address ALU operation of each register (table below)
   * - 68:53
     - ``imm``
     - immediate: ALU load value (the block register takes bits 11:0); own bytes of an algorithmic vector
   * - 71:69
     - ``dg_mode``
     - 0 SOLID, 1 CHECKER, 2 ROW_STRIPE, 3 COL_STRIPE, 4 LFSR; 5 to 7 act as SOLID
   * - 72
     - ``dg_inv``
     - inverts the data word
   * - 73
     - ``dg_ainv``
     - inverts the data word where the address parity (below) is 1
   * - 75:74
     - ``lfsr_op``
     - 0 hold, 1 step, 2 load the seed, 3 hold
   * - 76
     - ``vsel``
     - 1 takes the stored vector at ``vaddr``; 0 takes the algorithmic vector in bits 105:85
   * - 84:77
     - ``vaddr``
     - stored vector address
   * - 105:85
     - ``avec``
     - algorithmic vector, bits 20:0 of the vector format; its own bytes are ``imm[7:0]`` and ``imm[15:8]``
   * - 109:106
     - ``flag_set``
     - sets software flags
   * - 113:110
     - ``flag_clr``
     - clears software flags
   * - 114
     - ``clr_sticky``
     - clears the sticky fail flag
   * - 115
     - ``dut_drop``
     - clears the DUT enable of every DUT whose ``DUT_FAILED`` bit is set
   * - 127:116
     - reserved
     - written as 0, ignored

Sequencer
---------

Program flow
~~~~~~~~~~~~

The sequencer issues exactly one instruction in every cycle from the first instruction to the one that ends the
program. The next PC is chosen from PC + 1, the target, the loop start of ``loop_idx``, the top of the return stack,
or the current PC:

.. list-table::
   :header-rows: 1

   * - flow
     - condition true
     - condition false
   * - NEXT
     - PC + 1
     - PC + 1
   * - JUMP
     - target
     - PC + 1
   * - CALL
     - target, and PC + 1 is pushed
     - PC + 1
   * - RETURN
     - top of stack, popped
     - PC + 1
   * - LOOP
     - counter not zero: loop start, counter decremented; counter zero: PC + 1 (the condition is not used)
     -
   * - WAIT
     - PC + 1
     - PC (the instruction is issued again)
   * - HALT
     - the program ends after this instruction (the condition is not used)
     -

PC + 1 wraps from 511 to 0. A WAIT that is issued again repeats all of its actions (ALU, LFSR, flags and vector)
in every issue. A condition is evaluated on state registered before the instruction's issue cycle, so an
instruction's own flag, sticky or loop updates are seen from the next instruction on.

Loops
~~~~~

There are four 24-bit loop counters, each with a 9-bit loop start register. ``loop_load`` loads counter
``loop_idx`` with ``count`` and its loop start with the instruction's PC + 1. The loop body is the instructions from
the loop start to the LOOP instruction, both included, and it runs ``count`` + 1 times: a count of 0 runs it once,
1 twice and 16,777,215 runs it 16,777,216 times. A LOOP instruction finding its counter at zero falls through and
leaves the counter at zero, so a loop is reloaded by its ``loop_load`` before it runs again. Nested loops use
different counters, and a loop end may directly follow another (back-to-back loop ends) or be the only instruction of
its loop. ``loop_load`` in an instruction whose flow is LOOP on the same counter loads the counter and the LOOP then
sees the old value; programs should not do this. The zero state of each counter is held in a register, so the
condition select never waits for a 24-bit compare.

Return stack
~~~~~~~~~~~~

The return stack has eight entries. A taken CALL with eight entries in use is an overflow, and a taken RETURN on an
empty stack is an underflow. Either one is still issued (its vector goes out), then the program ends and
``STATUS.overflow`` or ``STATUS.underflow`` is set (``STATUS.done`` is not). The stack is emptied at each start.

Conditions and flags
~~~~~~~~~~~~~~~~~~~~

FLAG0 to FLAG3 are the software flags of the ``FLAGS`` register. An instruction's ``flag_set`` and ``flag_clr`` take
effect at the end of its issue cycle; where both name a bit, it is set. When an instruction and a host write to
``FLAGS`` meet in one cycle, the instruction's set and clear win for the bits they name and the host's value is taken
for the others.

STICKY is the sticky fail flag. It is set at the end of each cycle in which the transport register shows a fail of
an enabled DUT, so for read data sampled at edge *u* the instruction issued in cycle *u* + 4 sees it. It is cleared by ``clr_sticky``, by ``STATUS_CLR`` bit 5 and at each start. A fail and a clear in one cycle leave
it set.

FAIL is the transport register itself. For read data sampled at edge *u* it is loaded at edge *u* + 2, so the
instruction issued in cycle *u* + 3 branches on it.

ZERO is the zero state of counter ``loop_idx``.

Start, stop and end
~~~~~~~~~~~~~~~~~~~

While idle, the sequencer issues nothing and the formatter sends the idle vector. If ``ctl_start`` is sampled high
at edge *S* while the slice is not busy, the microcode memories capture ``START_PC`` at edge *S* + 1 and the first
instruction is issued in cycle *S* + 2. Its vector is at the PHY outputs from edge *S* + 6. A start also empties the
return stack, sets the loop counters and their loop starts to 0, sets the row, column and block registers to 0 and
the LFSR to ``LFSR_SEED``, clears the sticky fail flag, ``DUT_FAILED``, ``STATUS.done`` and ``STATUS.stopped``,
and clears ``ISSUE_COUNT``, ``RUN_CYCLES`` and the record sequence number. A start while busy is ignored.

The program ends after HALT, after an overflow or underflow, or after ``ctl_stop`` is sampled high at edge *P*, in
which case the last instruction is the one issued in cycle *P* + 1 and ``STATUS.stopped`` is set. HALT sets
``STATUS.done``. ``ISSUE_COUNT`` counts issued instructions and ``RUN_CYCLES`` the cycles from the first issue to
the last, both included, so a program without bubbles reads them equal (``seq_bubbles`` = ``RUN_CYCLES`` -
``ISSUE_COUNT`` = 0).

``STATUS.busy`` and ``ctl_busy`` are 1 from the start until 40 cycles after the last issue, which covers the
longest compare in flight (5 + 31 + 3 cycles): with the last issue in cycle *L*, busy is 0 from cycle *L* + 40, so a
start sampled at edge *L* + 40 is taken. Microcode and vector memory accesses are refused while busy. A run's
records can still leave after busy has fallen and after the next start, whose records are numbered from 0 again, so
a host that must keep runs apart lets the fail link drain before it starts the next.

Vector format
-------------

A stored vector is 64 bits. An algorithmic vector is bits 20:0 of the same format, taken from the instruction, with
its own bytes from ``imm``. Beat 0 goes out first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``ce_n``
     - CE#, beat 0 and beat 1
   * - 3:2
     - ``cle``
     - CLE
   * - 5:4
     - ``ale``
     - ALE
   * - 7:6
     - ``we_n``
     - WE#
   * - 9:8
     - ``re_n``
     - RE#
   * - 11:10
     - ``wp_n``
     - WP#
   * - 14:12
     - ``dqsrc0``
     - source of DQ beat 0 (table below)
   * - 17:15
     - ``dqsrc1``
     - source of DQ beat 1
   * - 18
     - ``dq_oe``
     - DQ output enable
   * - 19
     - ``cmp``
     - compare this vector's read data; also drives the PHY compare strobe
   * - 20
     - ``mask_en``
     - apply ``CMP_MASK`` to the compare
   * - 28:21
     - ``byte0``
     - own byte of beat 0
   * - 36:29
     - ``byte1``
     - own byte of beat 1
   * - 63:37
     - reserved
     - written as 0, ignored

DQ sources: 0 own byte, 1 physical column bits 7:0, 2 column bits 15:8, 3 row bits 7:0, 4 row bits 15:8,
5 block bits 7:0, 6 block bits 11:8 (upper four bits 0), 7 the data generator's byte of that beat. The address
sources let the five NAND address cycles carry the generated physical address. The DQ word of a vector is also its
expected read data, so a stored byte, an address byte or generated data can each be compared against.

The idle vector is CE#, WE# and RE# high, CLE, ALE and WP# low, DQ 0, output enable, strobe and compare 0. It is sent
in every cycle in which no instruction is issued.

Address generator
-----------------

The logical address is the block (12 bits), row (16) and column (16) registers, L = {block, row, column}, with the
column in bits 15:0. Each register takes one operation per instruction:

.. list-table::
   :header-rows: 1

   * - code
     - operation
   * - 0
     - hold
   * - 1
     - load ``imm`` (block: ``imm[11:0]``)
   * - 2
     - load the register's base (``ROW_BASE``, ``COL_BASE``, ``BLK_BASE``)
   * - 3
     - add the register's step (``ROW_STEP`` ...), modulo its width
   * - 4
     - subtract the step
   * - 5
     - increment
   * - 6
     - invert every bit
   * - 7
     - XOR with the step

An instruction's address is the registers' value after its own operation. The physical address P (44 bits, the same
layout as L) is P[p] = L[``sel_a``\ (p)] XOR (``xor_en``\ (p) AND L[``sel_b``\ (p)]), set by the 44 ``SCRAMBLE``
registers. After reset each physical bit takes its own logical bit. The scramble models the topology-aware mapping of
*LVM and APG patterns in DRAM memory test*, Part 1.3.

Data generator
--------------

The data word has two bytes, one a beat. Beat *b* belongs to logical column ``col`` + *b*. With the background byte
``DG_BACKGROUND`` = G:

.. list-table::
   :header-rows: 1

   * - mode
     - byte of beat *b*
   * - SOLID
     - G
   * - CHECKER
     - G XOR {8{row[0] XOR col[0] XOR *b*}}
   * - ROW_STRIPE
     - G XOR {8{row[0]}}
   * - COL_STRIPE
     - G XOR {8{col[0] XOR *b*}}
   * - LFSR
     - beat 0 LFSR bits 7:0, beat 1 bits 15:8

The LFSR is 32 bits, Galois form: a step shifts right by one and, when the bit shifted out is 1, XORs
``LFSR_TAPS`` into the result. The instruction's word uses the LFSR value after its own ``lfsr_op``. ``dg_inv``
inverts both bytes. ``dg_ainv`` inverts both bytes (one parity for both beats) where the parity of (L AND {``INV_MASK_BLK``, ``INV_MASK_ROW``,
``INV_MASK_COL``}) is 1; both together cancel. The inputs are the logical address of the same instruction.

Compare
-------

The read data ``phy_dq_in[63:0]`` holds DUT *d*, beat *b*, bit *i* at bit 16\ *d* + 8\ *b* + *i*. It is
captured in the PHY input register. The expected word E and mask M (``CMP_MASK`` if the vector's ``mask_en`` is set,
else 0) are the same for the four DUTs. A bit fails when the compare flag of its vector is set and
(read XOR E) AND NOT M is 1. A DUT fails when any of its 16 bits fails.

``DUT_EN`` (reset 0xF) gates each DUT into the FAIL condition, the sticky fail flag and the fail record. Each DUT's
32-bit saturating ``FAIL_COUNT`` counts the compares in which it failed, enabled or not (in the base; metal revision 1
counts only those in which it was enabled, see Metal revision 1), and ``DUT_FAILED`` records
which DUTs have failed since the last start. An instruction with ``dut_drop`` issued in cycle *t* + 1 clears
the enables at edge *t* + 2, from ``DUT_FAILED`` as it stands then. ``DUT_FAILED`` takes a fail of compare cycle *c*
at edge *c* + 1, as the counts do. ``CMP_CYCLES`` (32-bit, saturating) counts compares. A write to a count
register clears it, and a clear wins over an increment in the same cycle.

Fail records and the fail logger
--------------------------------

Each compare in which an enabled DUT failed makes one 128-bit record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - fail map, in the read data's bit order, with disabled DUTs' bits 0
   * - 107:64
     - physical address of the vector
   * - 116:108
     - PC of the vector's instruction
   * - 119:117
     - ``ctl_slice_id``
   * - 127:120
     - record sequence number, counting every record made since the start, dropped ones included

A new record goes to the output buffer if it has room, else into the fail buffer, else it is dropped. The output
buffer holds two records, and its room is judged from its registered occupancy, not from that cycle's
``fail_ready``, so the late ready input never steers the memory. A full fail buffer therefore drains at about two
records in three cycles. The fail
buffer is read into the output buffer only in cycles without a new record, so the single-port memory never needs a
read and a write in one cycle and a slice failing on every cycle loses no record while the link takes one a cycle.
Records therefore leave in a free order: a record can wait in the fail buffer while any number of later ones pass it, so the 8-bit sequence number does not sort them.
A dropped record sets ``STATUS.log_overflow`` and increments the saturating 16-bit ``DROP_COUNT``; fail counts stay
exact. The output is a valid/ready interface (``fail_valid``, ``fail_ready``, ``fail_data``) registered at the
slice pins: a record is transferred in each cycle in which both are 1, and ``fail_valid`` never falls before its
record is taken.

Spine
-----

Reset
~~~~~

``rst_n`` asserts asynchronously. Each clock domain has one reset synchronizer at the west end. A pulse that clears
the reset synchronizers resets every domain; the AXI4-Lite outputs take the reset at the first aclk edge after
``rst_n`` falls. The microcode and vector memories keep their words through every reset. In functional mode
the pclk reset is also asserted, asynchronously, while LOCK is low; it is released only after the synchronized LOCK
is high and pclk has run 16 cycles, then it reaches every slice through the same number of registers. pclk ready is
raised at the end of that pipeline and synchronized into aclk, and it falls when LOCK falls. ``ctl_phy_idle`` (and
the clamp of ``fail_valid``) is asserted asynchronously while the pclk reset is asserted and released on pclk, column
by column: each column's idle synchronizer is cleared from its western neighbour's, so no release path crosses the
die, and the clamps release 2, 4, 6 and 8 edges after the slice reset, column 0 first. With
``test_mode`` = 1 each domain's reset comes straight from ``rst_n`` and the PLL enable is forced to 0; ``rst_n``
must be asserted across every change of ``test_mode``. ``test_mode`` = 1 also holds every ``ctl_phy_idle`` at 1,
through an OR after the idle synchronizer. No scan register lies between ``test_mode`` and the clamp, so shift and
capture never reach a NAND package: every PHY control pin, DQ and its output enable show the idle vector for as long as
``test_mode`` is 1, while the PHY clocks run on ``tclk``.

A reset of one domain alone:

- aclk reset (``rst_n`` is the only source, so an aclk-only reset happens only through its synchronizer when aclk
  starts late): the AXI4-Lite ports accept nothing (``awready``, ``wready``, ``arready`` 0) and the aclk halves of the
  crossings are held empty.
- pclk reset through LOCK low: the slices stop, the PHY outputs take the idle vector at once, ``fail_valid`` is 0,
  pclk ready falls so every pclk-bound request is refused, and both halves of each crossing are emptied before pclk
  ready rises again. A request that was refused is never executed later.

PLL interface
~~~~~~~~~~~~~

``apg_pllif`` holds the only refclk registers, beside the PLL's west pins. ``en`` passes from its aclk register
through a two-flop refclk synchronizer. CFG is captured into refclk registers while the synchronized ``en`` is low.
The enable that the PLL sees, the synchronized ``en`` forced to 0 in test mode, returns to aclk through a
synchronizer, and ``PLL_STATUS.en`` shows it; writes of ``PLL_CFG`` and ``PLL_CTL`` are refused until it matches the
last ``en`` written, so a short low pulse on ``en`` can't be missed.

Fail merge
~~~~~~~~~~

The four east slices are merged east of the PLL into one stream that crosses it; the west merge takes that stream
with weight ``N_SLICES``/2 against each west slice's 1, round robin, so each slice gets an equal share when all are
busy. Every column has a register slice, and one more stands midway across the 264 um between the first column and
the west-end output register. That gap register slice's skid flag is its ready to column 0's node, which grants
column 0's slices their ``fail_ready`` in the same cycle, so the flag stands in column 0 and its loads in the gap
take a whole cycle. One record a cycle leaves at ``fail_*`` and none is lost under back-pressure. The
order of records from different slices is free.

Floorplan
---------

The SRAMs stand, because a FinFET SRAM can only be mirrored or turned by 180 degrees, never by 90. The
``fakeram_256x128`` is 16.72 x 84 um, so a slice is at least 90 um high. Its width follows from the utilization
target: core area = (standard cells after placement + 5,120 um2 of SRAM) / 0.62, where the standard cells include
taps, ties, clock and repair buffers and exclude fill and decap. The routed slice has 2,163 um2 of standard cells with
taps, so its die is 130.032 x 90.72 um with a core of 129.168 x 89.64 um (62.9% by this definition).

The slice is drawn as the north copy. Its outer (PHY) edge is the top edge and its inner (spine) edge the bottom
edge, with ``pclk`` at the centre of the inner edge. The memories stand in columns from west to east: the fail buffer,
the comparator's logic, the two delay-line register files against bank 0, bank 0 (R180), a 16 um channel for the
sequencer, bank 1 (MX) so that both banks' read-data pins face the channel, then the address and data generators,
the registers and, in the north-east corner, the vector memory. Along the inner edge the pins run, west to east, fail
link, scan and test, ``pclk``, ``rst_n``, ``ctl_*`` and ``cfg_*``. Along the outer edge the read-data inputs lie over
the comparator, the forwarded clock ``phy_clk`` at the centre over the sequencer's channel, and the outputs over the
formatter. Mirroring about x keeps that order, so the north and south copies present the same pin order to the spine
and to the PHY rows, and one netlist serves both.

The top's outline is set by the PHY rows at 4.5:1. Its height is two slices, a 50 um spine (the PLL's 30 um, two
8 um keep-outs and 4 um) and a 4.32 um port band at each PHY edge, since every switching port needs its own buffer:
240.03 um, so the die is 1,080 x 240.03 um. The four slice columns with three 10.368 um channels take 551 um and are
centred on the PLL at mid-spine. About 264 um at each end carries no slice; the west end holds the AXI4-Lite slave,
the crossings, the reset synchronizers and the fail-link output stage behind the west-edge ports. The fail-link output
stage and the AXI4-Lite slave's aclk registers, with the logic that serves only them, stand in two regions 16.2 um deep
right behind their own pins; the rest of the west end stands in a strip east of them. The PLL's keep-out
is a hard placement blockage and its LEF obstructs M1 to M7, so nothing is placed or routed over it. Partitions route
on M1 to M6 with their supply pins on M6, the top routes signals on M1 to M7, and M8 and M9 carry power only.

The outline is fixed at RTL freeze, as measured on the routed layouts of both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 1,080 x 240.03 um, 259,232 um2, 4.5:1
   * - slice
     - 130.032 x 90.72 um, 11,796.5 um2, utilization 62.9%
   * - channels between slices
     - 10.368 um
   * - slice array
     - 551 um long, centred on the PLL

The standing SRAMs cost nothing here: the slices came out small enough that 62% and 4.5:1 hold together, so no target
gives. Both levels' sign-off configurations hold their die area as a goal.

Clocking
--------

pclk comes from the PLL at mid-spine and must reach both ends of the slice array. The top builds its own balanced
trunk. Its root is the test-clock mux at the PLL's CLKOUT pin (the PLL drives at most 15 fF, so one cell), with
branches to a quarter and three quarters of the array and then to each column's centre. Each column tap feeds the
north and south slices' ``pclk`` pins, which lie at the centre of their inner edges so that both orientations share
it, and that column's spine registers. The spine registers are balanced to the slice's own latency from its timing
view, group by group; the fail link's output registers are a group of their own, apart from the rest of the west
end, so that they clock at the mean like every group. Each clock gate of the spine is moved beside its registers before the leaf trees are built, and afterwards
takes its clock further up its leaf tree until its registers come within 25 ps of the leaf's free registers,
because the tree builder does not balance a gated branch against a free one. The budget is 650 ps of insertion from CLKOUT (trunk
350, slice 250, margin 50) and 120 ps of skew over all slices and the spine. aclk has its own tree at the west end, where its mux stands.

In test mode ``tclk`` enters both muxes. From the west end it runs along the spine to the mux at the PLL on a line
of repeaters, and a second line brings it back west to the aclk mux beside the trunk's west branch, so that both
domains' registers at the west end see it through the same wire. Delay cells at the earlier mux's ``tclk`` input
then bring the aclk registers' mean arrival within 10 ps of the west end's pclk registers' at the slow corner. The
scan chains never cross between the two domains, but the capture pulse times every path between them.

The tree stage balances on wires estimated from the placement, which read the long trunk branches 20 to 40 ps
slower than they route. The top's ECO stage therefore balances the routed tree again on its extracted wires, with
delay buffers alone: the earlier quarter branch at its head until both halves' slice pins are within 10 ps, each
spine leaf against the middle of its slices' flops (the pins' mean plus the mean of the view's shortest and longest
clock tree path), and each clock gate whose registers come more than 10 ps before that middle.

Insertion and skew are measured flat across both levels, with each level's extracted parasitics and the 5%
on-chip-variation derate, at the slow and at the fast corner, one corner at a time. Insertion is the late
rising-edge arrival of pclk from CLKOUT at a clock pin. Skew is taken over every pair of register and SRAM clock pins
in the slices and the spine: the later pin's late arrival less the other's early arrival, less the pessimism of the
clock path that the two share (its late less its early arrival at the pin where their paths part). The judged skew
is the largest such figure at that corner. For example, at SS the latest late arrival (483 ps, a register in slice
7) less the earliest early one (378 ps, a fail link output register) less the 12 ps of their shared path up to the
trunk's root buffer gives 94 ps (``make clock-flat-eco``, commit d29a4d7). The nominal skew, latest less earliest arrival without derate, is reported beside
it.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each slice forwards its own clock to its PHY row on ``phy_clk``, a pin at the middle of its outer edge. One kit clock
buffer in a wrapper of its own (``apg_clkbuf``) drives the pin. The layout hangs it on the slice's clock root, the net
of the slice's pclk pin ahead of the slice's tree, beside that pin, and it drives the wire across the slice to
``phy_clk``; so the clock leaves the slice well ahead of the mean arrival at the slice's registers, and the PHY row
has that room, less the top's offsets, for a clock network of its own. It is never gated: it runs whenever pclk runs,
and carries ``tclk`` in test mode. At the top each copy's clock passes its port buffer to ``phy_<n|s><p>_clk`` on the
die edge, right in front of the slice's pin (sign-off's electrical check asks a buffer at every switching port:
without it, 8 ports failed in ``signoff run signoff/evora_apg.toml --only electrical``); it reaches the port about 65
ps (SS) and 44 ps (FF) before its slice's mean. ``pclk_out`` still forwards the pclk root at the west end, for the
fail-memory block. The constraints of every mode put a generated clock on each of these nine ports.

The PHY and fail-link budgets stay as the requirements give them, counted from the top's mean pclk arrival as the
top's constraints read it. That mean is the one reference for every receiver: sign-off at the top counts from it, and
the integration notes give each PHY row the insertion it must add behind its port so that its registers clock at that
mean, with its window (the range of insertion over which every PHY port of its copy still meets setup and hold in the
top's timing), at SS and at FF. The flat clock check measures, at the slow and at the fast corner, each slice copy's
mean arrival against the top's mean, each forwarded clock's arrival at its port against the top's mean and against its
own slice's mean, and each PHY row's insertion and window; it fails when a PHY row's insertion is negative or its
window does not hold it, and judges the fail-memory block's insertion behind ``pclk_out`` and its window the same
way from the fail link's ports. On the layouts of metal revision 1 that ``make signoff`` builds from commit d29a4d7
(``make clock-flat-eco``) the PHY rows add 43.1 to 47.3 ps at SS and 31.6 to 36.0 ps at FF, and the fail-memory
block 113.7 ps at SS and 57.9 ps at FF (the integration notes give the windows). One netlist serves all eight copies, so the slice's own PHY input budgets keep a hold margin
against the top's mean: 40 ps, the alignment term of the partition budgets below. The flat check holds every copy's
mean within 40 ps of the top's mean.

Partition budgets
-----------------

The slice's port budgets come from the top's and hold in both orientations, because mirroring changes no distance
from a slice pin to its port or to its spine register. Where the top's path is what it must be, the slice's budget
is the top's path as measured flat over all eight copies (four north R0, four south MX) at SS and FF by ``make
budgets``, plus a stated margin. ``constraints/apg_slice.budgets.csv`` holds every figure with its derivation, the
slice's SDC of every mode follow it (``make budgets-sdc``), and ``doc/budgets.rst`` lists it with the last margins;
``runs/budgets.rst`` records the layouts that the figures were measured on.

The top stands a buffer of its own beside every slice pin that switches: a BUFx12f drives each input, and each
output drives a BUFx6f that drives the top's wire. So the slice sees the drive and the load of its budgets however
long the top's wire is, and each side of the boundary pays about 20 ps for it. The buffers are placed before the
spine's cells, at sites fixed by rule: the slices are taken in order of index and each slice's pins in order of name,
and each buffer takes the free site nearest its pin that no fixed cell, blockage or earlier buffer covers. A change
to the spine's logic or placement therefore moves no pin buffer. They are wired to their pins after the top's
electrical repair, so that the repair still buffers the long wires to the slice pins' own slew limits.

- Alignment. The slice's mean clock arrival may lie up to 40 ps (C) either side of the top's mean; the copies were
  measured at -6.8 to +19.0 ps.
- PHY ports. Only the top's port buffer, its wire and hold padding and the pin buffer lie between a slice pin and
  its port. With the copy's offset they take up to 159.3 ps over the top's 290 at SS (449.3 ps outside), so a PHY
  input has 480 ps outside it; the slice keeps 328 ps for its input registers. The minimum is 0 + 15 - C = -25 ps
  (the buffer's fast delay less the alignment; -6.9 ps measured at FF). PHY outputs keep 290 + 50 + C = 380 ps and
  -25 ps.
- Spine edge. ``ctl_phy_idle``, ``ctl_slice_id`` and the ``cfg_*`` and ``ctl_*`` outputs face spine registers in the
  same column, so the period is split: 333 ps (40%) outside the slice, of which the top's wire and buffers take at
  most 293, and 475 ps inside it after the 25 ps uncertainty. The groups that take more at the top get more, each
  the worst measured over the layouts with the pin buffers plus about 25 ps: ``rst_n`` 400 ps (the column's reset
  register reaches the slices through its column's buffer tree; 377.7 measured), ``cfg_*`` inputs 525 (the column
  register through the repair's buffers and hold padding; 502.5), ``ctl_start`` and ``ctl_stop`` 380 (336.2), and
  the ``fail_data`` outputs 370 (the merge's data mux and, for column 0, the wire to the gap register; 343.9).
- Fail handshake. The fail merge grants ``fail_ready`` from the slices' ``fail_valid`` and the column's register
  slice in the same cycle. The two budgets are set together: ``fail_valid`` leaves the slice at most 833.3 - 25 - 450
  = 358 ps after its mean, and ``fail_ready`` may arrive 540 ps after it, the slice keeping 268 ps for the ready's
  fanout to its 128 fail-data enables. The top's single-cycle paths deliver it by 472.1 ps at most. The paths from a
  column's idle synchronizer through ``ctl_phy_idle`` and the other copy's ``fail_valid`` reach ``fail_ready`` later,
  but the slice's constraints give them two cycles (the idle release changes no output), so they are no part of
  this budget. Column 0's register slice is the gap register, whose skid flag stands in column 0 for this path.
- Drive and load. Every input is driven by the specification's BUFx4, which sign-off requires of every input. The
  top's BUFx12f beside the pin is held to it from the same input edge: its slew at the slice's first cells must not
  exceed the BUFx4's fed by the edge that the top's long wire gives the BUFx12f (90 to 106 ps at SS). Every output
  load is 10 fF (7.0 fF measured on ``fail_data``), and 4 fF on the PHY row as at the top.
- Shift mode. The tester drives and samples the top's ports at 40% of tclk (4,000 ps). A slice port sees that plus
  the top's path to the pin: ``scan_in`` up to 5088.6 ps and ``scan_out`` up to 6532.6 ps over the layouts measured
  (4956.4 and 5029.1 ps on the last; the far copies lie about 750 um from the west edge, and the inputs carry the
  top's hold padding), PHY inputs up to 4185.8 ps; they get 5,500, 7,000 and 4,500 ps, and the PHY inputs' minimum
  is -25 ps as in functional mode. The spine drives the other ports from tclk registers (at most 489.1 ps measured),
  which keep 4,000 ps. In test mode the
  PHY outputs are clamped and ``ctl_phy_idle`` and ``fail_ready`` are held, so flat they are constant and not timed;
  the clamp also holds every ``fail_valid`` low, which cuts the merge's south arms, and ``scan_en`` holds the merge
  registers' scan enables, so no register samples ``fail_data`` in shift mode. The slice alone times all of these
  against their budgets. Every output load is as in functional mode, with 10 fF at least.
- Capture mode. The same figures as shift mode: the tester's timing and the top's paths to the pins are the same,
  and the table records each mode's constants on ``test_mode`` and ``scan_en``. With ``scan_en`` at 0 the scan ports
  feed only the scan flops' SI pins, which the cells' views still check; ``test_mode`` still holds every
  ``fail_valid`` low, so the south copies' ``fail_data`` stay cut flat.

Power
-----

VDD and VSS come from a bump array on M9 at a 40 um pitch per rail with 16 um pads, in rows 10 um + n x 20 um (VDD
nearest the south edge, VSS nearest the north), through an M9/M8 mesh and M7 straps to each slice's M6 pins and to
the spine's M2 rails. The PLL has two bumps of its own over it, 20 um apart on its middle row: VDDPLL, with M9 straps
down to its M8 pins and no other connection, and VSS, whose straps continue a core VSS column across it. The core
grid stops at the PLL on every layer, so VDDPLL is never joined to VDD. The static IR limit of 2% is a sum over the
levels, locked as 0.6% inside the slice (from its M6 pins to its cells) and 1.4% at the top (from the bumps to the
slices' pins); the flat analysis with the slices' own cells (``make ir-flat``) is what the cells see and is held to
2% as well. SRAM power for the analysis is 5 mW for each 256x128, 3 mW for the 256x64 and 1.5 mW for each 32x46;
the PLL takes 6 mW on VDDPLL.

Memory and PLL loads
~~~~~~~~~~~~~~~~~~~~

The kit's memory views carry one placeholder internal energy on every clock pin edge, whatever the memory's size, so
their own power says little about the memory. At 1.2 GHz a 32x46 register file, which has two clock pins, draws about
6.6 mW from its view, more than a 256x128. Sign-off adds the specification's estimate (the limits'
``power.macro_mw``, the figures above) to each view's own figure, and its IR analysis loads every memory and the PLL
with the sum. The table gives the three figures at the typical corner for the sign-off runs of the layouts of commit
c3cf3c2 (build/signoff/apg_slice, build/signoff/evora_apg). The script that writes it checks that every instance's
load in sign-off's IR is its view's figure plus the estimate, and fails by name on a memory without an estimate.

.. macro-load-table

This table is written by ``scripts/macro_load_table.py`` (``make load-table``) from the sign-off runs
build/signoff/apg_slice and build/signoff/evora_apg and both levels' limits.

.. list-table::
   :header-rows: 1

   * - type
     - a slice
     - in all
     - supply
     - view's own figure
     - estimate sign-off adds
     - sum in sign-off's IR
     - specification's load for IR analysis
   * - ``fakeram_256x128``
     - 3
     - 24
     - VDD
     - 3.354 to 3.359 mW
     - 5 mW
     - 8.354 to 8.359 mW
     - 5 mW
   * - ``fakeram_256x64``
     - 1
     - 8
     - VDD
     - 3.357 mW
     - 3 mW
     - 6.357 mW
     - 3 mW
   * - ``fakeregfile_32x46``
     - 2
     - 16
     - VDD
     - 6.580 to 6.584 mW
     - 1.5 mW
     - 8.080 to 8.084 mW
     - 1.5 mW
   * - ``apg_pll``
     - 0
     - 1
     - VDDPLL
     - 0.00072 mW
     - 6 mW
     - 6.001 mW
     - 6 mW

.. macro-load-table-end

Sign-off's own ``ir`` item solves at 0.7 V at both levels with the typical power (the standard cells with the
workload's activity) and each memory at its view's figure plus the estimate, which is above the specification's load
at every memory; it stays as configured. ``make ir-flat`` (0.7 V, standard cells at sign-off's typical
figures) and ``make ir-flat-ss`` (0.63 V, standard cells from the slow Liberty with the workload's activity) put
exactly the specification's estimate on each memory (5, 3 and 1.5 mW) and 6 mW on the PLL's VDDPLL, each current
taken at the voltage solved. Beside that figure they report the drop with sign-off's load (view plus estimate) as a
bound, which is not judged.

Grid sizing
~~~~~~~~~~~

The currents come from sign-off's power reports (``signoff run signoff/apg_slice.toml`` and
``signoff/evora_apg.toml``, build/signoff/apg_slice and build/signoff/evora_apg): 424.3 mW at the top, of which
51.44 mW is each slice (its own run), 6.0 mW the PLL on VDDPLL and 6.8 mW the spine's cells. At 0.63 V that is
0.66 A on VDD: 81.7 mA a slice, 10.8 mA for the spine and 9.5 mA for the PLL (on VDDPLL, returning on VSS).
Sign-off's IR check solves at 0.7 V, which gives 10% less current and a 10% larger budget in millivolts; the
calculation below uses 0.63 V.

A slice covers 130.0 x 90.7 um, so its load is J = 81.7 mA / 11,800 um2 = 6.9 uA/um2, and with one bump of each
rail per 40 x 40 um a bump over the slices carries about 11 mA. The top's share is 1.4% of 0.63 V = 8.8 mV. M7, M8
and M9 are 0.401 ohm a square in sign-off. Drop from a bump to a slice pin, VDD (VSS is the same grid shifted by half a
pitch):

.. list-table::
   :header-rows: 1

   * - step
     - grid
     - drop
   * - M9, along a bump column
     - three 1.6 um strips a rail, 40 um apart, fed at the bump (points at +-6 um); a strip carries a 40 um band's
       current (277 uA/um) over 14 um: 0.0835 ohm/um x 277 uA/um x 14\ :sup:`2`/2
     - 2.3 mV
   * - M8, across from the columns
     - 1.6 um every 5.4 um a net (1.35 ohm a square over the area), from a column to the middle between two, 20 um:
       1.35 x J x 20\ :sup:`2`/2
     - 1.9 mV
   * - M7, down to the pins
     - 0.544 um every 5.4 um a net, between M8 straps 5.4 um apart: 0.737 ohm/um x 37 uA/um x 2.7\ :sup:`2`/2
     - 0.1 mV
   * - vias V8, V7, V6
     - an array at every crossing; a V6 array (about 0.5 ohm) carries one pin segment's 0.2 mA
     - 0.2 mV
   * - sign-off's lumped slice load
     - put in at the middle of each M6 pin segment; a strap of the net crosses each segment, at most 2.7 um from its
       middle (segments left whole over an SRAM): 0.2 mA x 1.8 ohm
     - 0.4 mV
   * - total
     -
     - 4.9 mV, 0.78%

The M9 and M8 terms are two directions of one spreading, so their sum is an upper bound. Sign-off on this grid
(``signoff run signoff/evora_apg.toml --only ir``, build/signoff/ir_top_2, at 0.7 V) reads 0.39% on VDD, 0.46% on
VSS and 0.52% on VDDPLL; the slice's own run (build/signoff/ir_slice_2) 0.57% and 0.56%; the flat analysis
(``make ir-flat IR_FLAT_TOP_IR=build/signoff/ir_top_2/ir IR_FLAT_SLICE_IR=build/signoff/ir_slice_2/ir``) 1.74% on
VDD and 1.63% on VSS, both at a delay-line register file, whose concentrated load the lumped sign-off model does not
show (runs/top-ir.rst). The grid before this sizing had M8 every 20 um a net
(5.0 ohm a square: 6.9 mV), M7 every 10.8 um a net between M8 straps 20 um apart (2.8 mV), and whole-width M6 pins,
so that sign-off put each pin's 4.8 mA in at its middle, up to 5.4 um of thin M6 from the nearest strap (about
16 mV): about 28 mV, as sign-off's 31.3 mV at 0.7 V showed.

The slice's pins are therefore cut into segments (``flow/slice/pdn.tcl``): each M6 supply pin is cut about every
5.4 um at the other net's strap positions, so that each segment is centred on a top M7 strap of its own net (VDD at
3.9 um + n x 5.4 um from the slice's west edge, VSS at 1.2 um + n x 5.4 um; the slices stand 26 pitches apart, so one
phase serves all). A cut is made only where both sides keep a via to a core M5 strap, so over an SRAM a pin stays
whole; that gives 450 segments a slice. The same phase puts a strap of each net across each delay-line register
file (6.1 um wide), the densest load in the slice. Sign-off's load on each is 8.1 mW (12.9 mA), its view's 6.6 mW
plus the 1.5 mW estimate. The slice's own drop is unchanged by the cuts (0.57% VDD, 0.56% VSS).
``flow/top/pdn.tcl`` checks that every segment is crossed by an M7 strap of its net.

The PLL's three VDDPLL and three VSS pins are M8 stripes 39 um long with its load at their middles. Its VDDPLL bump's
nearest strip is 3.3 um from there, its VSS bump's 3.9 um (M8 1.6 um wide: 0.25 ohm/um), so each of the three
stripes drops about 3.2 mA x 0.9 ohm, 2.9 mV (0.46%) on VDDPLL and 3.1 mV on VSS before the shares of the far strips.

Test
----

Every register is a scan flop except the reset synchronizers and the refclk registers of ``apg_pllif`` (the CFG
capture, the EN synchronizer and the refclk reset synchronizer, about 20 flops). The tester holds ``refclk`` low in
test mode, so the CFG capture and the EN synchronizer keep whatever they held when ``refclk`` stopped; their reset is
synchronous and acts again only once ``refclk`` runs. Nothing in test mode reads them: the PLL's enable is forced to
0 after the EN synchronizer, and the enable's aclk synchronizer takes that forced enable, so ``PLL_STATUS`` reads 4
(LOCK and ``en`` 0, pclk ready 1), ``PLL_CTL`` and ``PLL_CFG`` writes are taken, and a capture pulse loads 0 into
that synchronizer's first stage, whatever ``refclk`` did before the reset. The PLL is tested in its own test mode.
Shift and capture timing are judged with ``refclk`` held low. To leave test mode, the tester gives ``refclk`` one
edge while ``rst_n`` is low and ``test_mode`` still 1, which takes the EN synchronizer's reset; otherwise the PLL sees
the enable that it had before test mode from the fall of ``test_mode`` to the first ``refclk`` edge.
In test mode the PHY pins are clamped to the idle vector (see Reset), so shift data never reaches a NAND package,
while the PHY clocks carry ``tclk``.
Synthesis infers clock gates (ASAP7 ICG cells) whose test enable comes from ``scan_en``. Plain flops are swapped for
SDFH scan flops after the floorplan, and the chains are stitched by location after global placement: four in each
slice and four in the spine (three pclk, one aclk). No chain crosses a clock domain or a partition edge, and none
ends on a synchronizer's first stage. SDFH has only an inverting output, so a chain inverts at every stage.
The spare registers (see Spare cells) are scan flops too, but they stay off the chains.

A stuck-at pattern loads every chain in shift mode, gives one capture pulse on ``tclk`` with ``scan_en`` low, and
unloads. The capture pulse clocks the aclk registers through the mux at the west end and the pclk registers through
the mux at the PLL; the top's tree stage balances ``tclk`` between the two (see Clocking), so the paths
between the two domains, which the functional mode bounds as crossings, are timed in capture mode as ordinary
single-cycle ``tclk`` paths with setup and hold. The capture mode's constraints are
``constraints/evora_apg.capture.sdc`` and ``constraints/apg_slice.capture.sdc``: the ports as in shift mode, at 40%
of ``tclk``.

Spare cells
-----------

Each level carries spare cells in its base layers, so that a change found late is made on metal alone. Spares stand
in groups beside the logic that a change would most likely touch. A group's site is the centroid of its logic's
instances after global placement, moved to the nearest free sites outside the SRAMs' halos, the placement blockages
and the top's regions. A stage of each level's flow (``flow/slice/spares.tcl``, ``flow/top/spares.tcl``) makes them
after the scan stitch, before detailed placement and the clock trees. The plan is in
``flow/slice/spares_plan.txt`` and ``flow/top/spares_plan.txt``. Cells are named
``spare_<group>_<kind>_<n>``, so an ECO finds them by name.

.. list-table:: Mix of a group
   :header-rows: 1

   * - kind
     - cell
     - inputs tied
     - small group
     - large group
   * - ``inv``
     - INVx1 (LVT)
     - high
     - 2
     - 4
   * - ``buf2``, ``buf4``
     - BUFx2, BUFx4 (LVT)
     - low
     - 1 + 1
     - 2 + 2
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1 (LVT)
     - high
     - 2 + 2
     - 4 + 4
   * - ``and2``, ``or2``
     - AND2x2, OR2x2 (LVT)
     - low
     - 1 + 1
     - 2 + 2
   * - ``xor2``
     - XOR2xp5 (LVT)
     - low
     - 1
     - 2
   * - ``aoi22``, ``oai22``
     - AOI22xp5, OAI22xp5 (LVT)
     - high
     - 1 + 1
     - 2 + 2
   * - ``dff``
     - SDFHx1 (RVT), the design's scan flop
     - D, SE, SI low
     - 2
     - 3
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1 (LVT)
     - none
     - 2 + 2
     - 2 + 2
   * - all
     -
     -
     - 19 cells, 2.00 um2
     - 33 cells, 3.46 um2

ASAP7 has no multiplexer cell. The AOI22 and OAI22 take that role: with an inverter or one of the NAND2s, either
makes a 2:1 mux. The combinational spares use the first Vt, as the clock tree's buffers do, because an ECO gate
also pays for a detour in wire. Every input is tied so that every output rests low. A large group holds counters,
arithmetic, control or a bus interface, which is what a late change most often touches. A small group holds mostly
data paths, storage or a few synchronizers.

.. list-table:: Groups of ``apg_slice`` (sites as routed, um)
   :header-rows: 1

   * - group
     - logic (instance names)
     - site
     - mix
   * - ``cmp``
     - the compare's read-data capture and fail records (``u_cmp.read_q``, ``rec_*``, pointers), beside the delay
       lines under the PHY read-data pins
     - 26.0, 53.7
     - small
   * - ``fcnt``
     - the compare's counters and enables (``u_cmp.fail_count``, ``cmp_cycles``, ``dut_*``), which placement puts
       east of bank 1, under the vector memory
     - 93.6, 55.1
     - large
   * - ``seq``
     - the sequencer (``u_seq``), in its channel between the banks
     - 65.6, 64.5
     - large
   * - ``agen``
     - the address generator (``u_agen``)
     - 106.6, 20.5
     - large
   * - ``dgen``
     - the data generator (``u_dgen``)
     - 63.5, 29.5
     - small
   * - ``sreg``
     - the register block (``u_sreg``), east of bank 1
     - 93.2, 30.3
     - large
   * - ``flog``
     - the fail logger (``u_flog``), beside the fail buffer
     - 32.1, 23.9
     - small

The slice holds 189 spares (18 registers) in 19.8 um2. That is 0.95% of its 2,085.3 um2 of routed standard cells,
and the spares count in its utilization (62.7%).

.. list-table:: Groups of ``evora_apg`` (sites as routed, um)
   :header-rows: 1

   * - group
     - logic (instance names)
     - site
     - mix
     - clock
   * - ``axil``
     - the AXI4-Lite slave and its crossings' FIFOs (``u_axil``), at the west end above its region
     - 12.8, 152.3
     - large
     - aclk
   * - ``west``
     - the rest of the west end: the fail-link output stage, the reset synchronizers, the head of the download
       bus and the start (``u_fmerge.u_out``, ``u_rst``, ``u_dist``, ``u_start`` outside the columns)
     - 42.7, 121.4
     - large
     - pclk
   * - ``gap``
     - the fail link's gap register slice (``u_fmerge.u_gap``)
     - 154.7, 114.9
     - small
     - pclk
   * - ``col0`` to ``col3``
     - along the merge path, under each slice column: its merge node, download node, start and reset
       (``gen_col[c]`` of ``u_fmerge``, ``u_dist``, ``u_start``, ``u_rst``)
     - 343.1, 134.0; 455.8, 106.1; 597.8, 105.7; 720.5, 105.8
     - large
     - pclk
   * - ``pll``
     - the PLL interface (``u_pllif``)
     - 492.3, 130.2
     - small
     - refclk

The top holds 236 spares (22 registers) in 24.7 um2, 0.88% of its 2,812.6 um2 of standard cells (taps apart).

Each group has its own tie cells. ``tielo_0`` and ``tiehi_0`` drive the tied inputs on the nets
``spare_<group>_lo`` and ``spare_<group>_hi``. The other two ties stand free as constants for an ECO. Inputs are
tied and outputs left open. The combinational spares, the ties and the tie nets are ``dont_touch``, so no repair
sizes, buffers or removes them. The spare registers are not ``dont_touch``, since a ``dont_touch`` register stops the
tree builder (ODB-0370). Nothing else can touch them, as their data input is a constant and their output
is open.

Spare registers are clocked from before the clock trees are built. Each register's clock pin is put on the
functional clock net, ungated: in the slice the ``pclk`` port's net, and at the top the root of the clock that most
registers of the group's logic take. That root is aclk's mux at the AXI4-Lite slave, pclk's mux (the spine's pclk)
along the west end and the merge path, and refclk at the PLL interface. The tree stage takes them as sinks. At the
top, a spare register joins the leaf of the region nearest it. An ECO that uses a spare register therefore finds it
balanced already and leaves the tree alone.

A used spare register stays out of the scan chains. Its SE and SI stay on the group's tie-low, so it captures its
functional D in shift mode, and those few registers go untested by scan. The scan chain check takes the plan and the
ECO's list of the spares it used (``SPARES_USED``). It fails if a spare register is on a chain, if its SE or SI is
off the tie-low, or if it drives logic without being on that list.

The design's resets are synchronous, a gate before D that takes the reset tree's net. A used spare register takes
its reset the same way. Either a spare AND2 takes the next state and the nearest net of the group's reset tree, or,
where a spare gate already makes the next state, that gate takes the reset as one of its inputs.

Every spare must survive the later stages. ``make spares-check-slice`` (part of ``make checks-slice``) and
``make spares-check-top`` (scripts/spares_check.py) check every planned spare in the final DEF: planned master,
each input on its group's tie net, output open, and a register's clock traced to its intended root through no
clock gate. The final stage writes the spares' table ``build/<level>/spares.tsv``, with the columns ``group
instance kind master x_um y_um inputs output`` (cell centre; ``inputs`` as ``PIN=net`` pairs; ``output`` as
``PIN=net``, ``-`` for none, ``open`` when unconnected). It also writes the groups' table
``build/<level>/spare_groups.tsv``, with the columns ``group x_um y_um cells area_um2 clock kinds``. The layout
pictures outline each group in white.

Equivalence needs no change to its jobs. eqcheck's replace mode with free registers takes the spare registers as
registers of the netlist that reach no compared output, and the open combinational spares reach none either.

Verification
------------

The reference model (``model/apg_model.py``) runs a slice from the edge that samples ``ctl_start`` and gives the PHY
stream, the compare results, the counters and the fail records. Its generator writes each test case as a folder of
hex files, which both benches read:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``mc.hex``, ``vm.hex``
     - microcode (512 x 128 bits) and stored vectors (256 x 64 bits)
   * - ``cfg.hex``
     - register writes before the start, ``{valid, 15'b0, address[15:0], data[31:0]}``
   * - ``err.hex``
     - read-data error injections ``{repeat[15:0], k[15:0], mask[63:0]}``: the mask is applied at the edges
       *S* + *k* to *S* + *k* + repeat
   * - ``phy.hex``
     - expected PHY outputs after each edge from *S* + 1, packed ``{strobe, dq_oe, dq_out, wp_n, re_n, we_n, ale,
       cle, ce_n}`` with ``ce_n`` in bits 1:0
   * - ``exp.hex``
     - delay *D*, stream length, record count, ``fail_ready`` pattern, final register values, the cycle by which busy
       ends, and for ``fail_branch`` the injected edge and the stream line of the branch target
   * - ``rec.hex``
     - expected fail records as a set, line *s* holding the record of sequence number *s*

The bench's PHY model returns, at each edge *u*, the DQ word that left the slice at edge *u* - *D* on all four DUTs,
XOR the injected mask. The slice bench compares the PHY outputs cycle by cycle, the registers and the records. The
top bench runs all eight slices from one broadcast download and one start, drains the records through the merge
under back-pressure, and adds the bus, PLL, lock-loss, reset and test-mode runs. The three figures come from the
design's own counters read over the register bus: ``checked_bits_per_cycle`` = 64 x ``CMP_CYCLES`` /
``RUN_CYCLES`` in the workload case (summed over the slices at the top), ``seq_bubbles`` = ``RUN_CYCLES`` -
``ISSUE_COUNT``, and ``fail_to_branch_cycles`` from the edge of the injected error to the edge at which the branch
target's vector, five stages earlier, entered the microcode memories.

Metal revision 1
----------------

Metal revision 1 is a change of function made after the base was signed off, on the base's spare cells by a
metal-only ECO (see Spare cells). The base, revision 0, is the RTL under ``rtl/``, which stays as released so that
``make`` still rebuilds it. Revision 1 is that RTL with ``eco/rtl.patch`` applied; ``make eco-src`` writes the
patched copy of the RTL, the benches and the model to ``build/eco/src``, and the sign-off configurations
``apg_slice_eco`` and ``evora_apg_eco`` read it from there. The revision changes two things.

Fail counts of enabled DUTs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DUT's ``FAIL_COUNT`` counts only the compares in which it failed while its ``DUT_EN`` bit was set. A DUT taken
out by ``dut_drop`` or by a host write therefore keeps the count that it had when it was taken out, and counts on
from where it stood once the host enables it again. ``DUT_FAILED``, ``CMP_CYCLES``, the fail records and
``DROP_COUNT`` are unchanged.

The enable that decides is the one that gates the FAIL condition and the record of the same compare. Since its
last clear, a DUT's count is therefore the number of records made whose fail map holds a bit of that DUT, dropped
records included, until it saturates. The cycle rules, with compare cycle *c* the cycle in which a vector's read data
meets its expected data (*t* + 6 + *D*):

- A fail in compare cycle *c* counts when ``DUT_EN`` was set in cycle *c*, that is the register's value in that
  cycle, before any update at its end.
- An instruction with ``dut_drop`` issued in cycle *t* + 1 clears the enables at edge *t* + 2. A fail in the compare
  of cycle *t* + 2 still counts, and one in cycle *t* + 3 does not.
- A host write to ``DUT_EN`` that takes effect at edge *w* (its request valid in cycle *w* - 2): the compare of
  cycle *w* counts by the old value and that of cycle *w* + 1 by the new one. A write and a ``dut_drop`` at one edge
  act as before: the write is applied and the drop clears the failed DUTs on top of it.
- The count of a fail in cycle *c* is added at edge *c* + 1, as in the base. A write to ``FAIL_COUNT``\ *n* that
  takes effect at edge *e* clears the count and wins over the step of the compare of cycle *e* - 1, so the count
  after the clear starts with the compare of cycle *e*.
- A count at 2\ :sup:`32` - 1 stays there, whatever the enable does.
- A DUT enabled again counts from the compare of the cycle after the write's edge. Its ``DUT_FAILED`` bit stays set,
  so a later ``dut_drop`` takes it out again.

In the RTL each DUT gets one register beside the reduce register, ``dut_count_q`` = ``dut_fail`` AND ``dut_en`` with
the synchronous reset, and the counters step on it in place of ``dut_fail_q``. The counters keep their timing,
one edge after the reduce register, and ``dut_fail_q`` still feeds ``DUT_FAILED``. In metal that is one spare
register a DUT, with the AND gates of its input, beside the compare and fail counters.

Spine ID
~~~~~~~~

The spine's ``ID`` reads 0xA9C51100 + ``N_SLICES``: bits 11:8 hold the metal revision, 1 in this revision and 0 in
the base (0xA9C51000 + ``N_SLICES``). In the RTL that is the constant ``SPINE_ID_CODE``; only the read data of
``ID`` changes. The slices' ``ID`` is unchanged. Host software that checks the spine's ``ID`` should compare bits
31:12 and 7:0 and read the revision from bits 11:8.

Verification of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/model.patch`` changes the reference model to count a fail one edge after its compare, only for a DUT enabled in
the compare cycle, and lets a case write ``DUT_EN`` or clear a ``FAIL_COUNT`` register at a given edge during the
run. Its generator adds the case ``dut_count`` and a case file ``hw.hex``, the writes during the run as
``{k[15:0], address[15:0], data[31:0]}``, each taking effect at edge *S* + *k*; the slice bench puts each on the
bus in cycle *S* + *k* - 2 and checks that it was taken. In ``dut_count`` reads are compared in every cycle, DUT 2
is dropped while it fails, DUT 1 is disabled by the host between two of its failing compares, DUT 0 starts disabled
and is enabled between two of them, and DUT 3's count is cleared between two. Each DUT meets one such edge, so
a count whose edge moves by one cycle shows in its final value. ``eco/tb.patch`` adds that run to the slice bench,
checks ``FAIL_COUNT2`` after the ``regs`` run's write of ``DUT_EN`` against ``dut_drop`` (3: the compares of
cycles *S* + 10 to *S* + 12, the last at the clearing edge), takes the regenerated ``dut_disable`` case (DUT 2 keeps
24, its count at the drop, while DUT 0's later fail still counts), and has the top bench check the spine's
``ID`` against 0xA9C51100 + 8 written out, not the design's constant. The top run ``test_entry`` enters test mode
with ``refclk`` stopped before ``rst_n`` falls and checks ``PLL_STATUS`` = 4, ``PLL_CTL`` and ``PLL_CFG`` writes
answered OKAY, and ``PLL_STATUS`` still 4 after a capture pulse (see Test). The model's own tests cover the rules above
one by one, saturation included. No bench run reaches 2\ :sup:`32` compares, so a small bench of the patched
comparator, ``tests/eco_cmp_count_tb.sv``, presets counts next to saturation. The design review record lists the
cases.

Design review
-------------

The answers to both design reviews are kept in the design review record.
