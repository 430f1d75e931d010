"""Cycle-accurate reference model of one Evora-APG slice, written from the specification.

Time is counted in pclk edges from the edge S that samples ctl_start (S = 0 here). Edge n ends cycle n. An
instruction whose PC enters the microcode memories at edge t is issued in cycle t + 1, its vector is at the PHY
outputs after edge t + 5, its read data is sampled at edge u = t + 5 + D and a branch on its compare loads the
target PC at edge u + 3.
"""

from collections import deque
from dataclasses import dataclass, field

from apg_asm import INSTR_FIELDS, VECTOR_FIELDS, unpack

MASK32 = 0xFFFFFFFF
ROW_W, COL_W, BLK_W = 16, 16, 12
ADDR_W = 44
STACK_DEPTH = 8
FAIL_BUFFER_DEPTH = 256
OUTPUT_BUFFER_DEPTH = 2
BUSY_TAIL = 40

IDLE_PHY = 0x3C3  # CE#, WE#, RE# high; everything else 0

REG = {
    "ID": 0x00,
    "STATUS": 0x01,
    "STATUS_CLR": 0x02,
    "START_PC": 0x03,
    "FLAGS": 0x04,
    "DUT_EN": 0x05,
    "DUT_FAILED": 0x06,
    "CMP_DELAY": 0x07,
    "CMP_MASK": 0x08,
    "LFSR_TAPS": 0x09,
    "LFSR_SEED": 0x0A,
    "DG_BACKGROUND": 0x0B,
    "INV_MASK_COL": 0x0C,
    "INV_MASK_ROW": 0x0D,
    "INV_MASK_BLK": 0x0E,
    "ROW_BASE": 0x10,
    "ROW_STEP": 0x11,
    "COL_BASE": 0x12,
    "COL_STEP": 0x13,
    "BLK_BASE": 0x14,
    "BLK_STEP": 0x15,
    "FAIL_COUNT0": 0x18,
    "FAIL_COUNT1": 0x19,
    "FAIL_COUNT2": 0x1A,
    "FAIL_COUNT3": 0x1B,
    "CMP_CYCLES": 0x1C,
    "ISSUE_COUNT": 0x1D,
    "RUN_CYCLES": 0x1E,
    "DROP_COUNT": 0x1F,
    "SCRAMBLE0": 0x40,
}

# read-write registers: reset value, width mask
RW_REGS = {
    "START_PC": (0, 0x1FF),
    "FLAGS": (0, 0xF),
    "DUT_EN": (0xF, 0xF),
    "CMP_DELAY": (2, 0x1F),
    "CMP_MASK": (0, 0xFFFF),
    "LFSR_TAPS": (0x80200003, MASK32),
    "LFSR_SEED": (1, MASK32),
    "DG_BACKGROUND": (0, 0xFF),
    "INV_MASK_COL": (0, 0xFFFF),
    "INV_MASK_ROW": (0, 0xFFFF),
    "INV_MASK_BLK": (0, 0xFFF),
    "ROW_BASE": (0, 0xFFFF),
    "ROW_STEP": (0, 0xFFFF),
    "COL_BASE": (0, 0xFFFF),
    "COL_STEP": (0, 0xFFFF),
    "BLK_BASE": (0, 0xFFF),
    "BLK_STEP": (0, 0xFFF),
}

ST_BUSY, ST_DONE, ST_STOPPED, ST_OVERFLOW, ST_UNDERFLOW, ST_STICKY, ST_LOG_OVERFLOW = range(7)

FLOW_NEXT, FLOW_JUMP, FLOW_CALL, FLOW_RETURN, FLOW_LOOP, FLOW_WAIT, FLOW_HALT = range(7)
COND_ALWAYS, COND_STICKY, COND_FAIL, COND_ZERO = 0, 5, 6, 7


def parity(value):
    return bin(value).count("1") & 1


def lfsr_step(value, taps):
    """Galois form: shift right, XOR the taps when the bit shifted out is 1."""
    out = value & 1
    value >>= 1
    if out:
        value ^= taps
    return value & MASK32


def alu(op, value, imm, base, step, width):
    mask = (1 << width) - 1
    if op == 1:
        return imm & mask
    if op == 2:
        return base & mask
    if op == 3:
        return (value + step) & mask
    if op == 4:
        return (value - step) & mask
    if op == 5:
        return (value + 1) & mask
    if op == 6:
        return ~value & mask
    if op == 7:
        return (value ^ step) & mask
    return value


def scramble(laddr, table):
    """P[p] = L[sel_a(p)] XOR (xor_en(p) AND L[sel_b(p)])."""
    paddr = 0
    for p, (sel_a, sel_b, xor_en) in enumerate(table):
        bit = (laddr >> sel_a) & 1
        if xor_en:
            bit ^= (laddr >> sel_b) & 1
        paddr |= bit << p
    return paddr


def data_word(mode, inv, ainv, background, laddr, lfsr, inv_mask):
    """Two-beat data word {beat 1, beat 0} of the data generator."""
    row = (laddr >> 16) & 0xFFFF
    col = laddr & 0xFFFF
    beats = []
    for beat in (0, 1):
        if mode == 1:
            flip = (row ^ col ^ beat) & 1
        elif mode == 2:
            flip = row & 1
        elif mode == 3:
            flip = (col ^ beat) & 1
        else:
            flip = 0
        if mode == 4:
            byte = (lfsr >> (8 * beat)) & 0xFF
        else:
            byte = background ^ (0xFF if flip else 0)
        beats.append(byte)
    word = beats[0] | (beats[1] << 8)
    if inv:
        word ^= 0xFFFF
    if ainv and parity(laddr & inv_mask):
        word ^= 0xFFFF
    return word


def dq_byte(source, own, paddr, data, beat):
    if source == 0:
        return own
    if source == 1:
        return paddr & 0xFF
    if source == 2:
        return (paddr >> 8) & 0xFF
    if source == 3:
        return (paddr >> 16) & 0xFF
    if source == 4:
        return (paddr >> 24) & 0xFF
    if source == 5:
        return (paddr >> 32) & 0xFF
    if source == 6:
        return (paddr >> 40) & 0x0F
    return (data >> (8 * beat)) & 0xFF


def pack_phy(vec, dq):
    """phy.hex packing: {strobe, dq_oe, dq_out[15:0], wp_n, re_n, we_n, ale, cle, ce_n}."""
    strobe = (vec >> VECTOR_FIELDS["cmp"][0]) & 1
    dq_oe = (vec >> VECTOR_FIELDS["dq_oe"][0]) & 1
    return (vec & 0xFFF) | (dq << 12) | (dq_oe << 28) | (strobe << 29)


def make_record(fail_map, paddr, pc, slice_id, seq):
    return fail_map | (paddr << 64) | (pc << 108) | (slice_id << 117) | (seq << 120)


def ready_pattern(mode):
    """fail_ready in cycle n (the cycle ending at edge S + n) for the case modes 0 to 2; mode 3 is 'not busy'."""
    if mode == 0:
        return lambda n, busy: True
    if mode == 1:
        return lambda n, busy: n % 2 == 0
    if mode == 2:
        return lambda n, busy: n % 4 == 0
    if mode == 3:
        return lambda n, busy: not busy
    raise ValueError(f"unknown fail_ready mode {mode}")


class FailLogger:
    """Output buffer at the pins, 256-entry fail buffer, drop when both are full.

    A new record goes to the output buffer when its occupancy (reads in flight included) leaves room, else to
    the fail buffer, else it is dropped. The fail buffer is read only in a cycle without a new record, and only
    when the output buffer will have room as the read data arrives. The defaults are the reference choice: two
    output entries, room judged on the registered occupancy, read data one cycle after the read. The options
    give the other implementations that the specification allows, to bound the figures that depend on them.
    """

    def __init__(self, output_depth=OUTPUT_BUFFER_DEPTH, count_taken=False, read_latency=1):
        self.output_depth = output_depth
        self.count_taken = count_taken
        self.read_latency = read_latency
        self.output = deque()
        self.buffer = deque()
        self.in_flight = deque([None] * read_latency)
        self.drops = 0
        self.dropped = []
        self.sent = []

    def idle(self):
        return not self.output and not self.buffer and not any(r is not None for r in self.in_flight)

    def cycle(self, n, record, ready):
        taken = bool(self.output) and ready
        arriving = self.in_flight.popleft()
        pending = sum(r is not None for r in self.in_flight)
        occupancy = len(self.output) + (arriving is not None) + pending
        if self.count_taken:
            occupancy -= taken
        direct = None
        if record is not None:
            if occupancy < self.output_depth:
                direct = record
            elif len(self.buffer) < FAIL_BUFFER_DEPTH:
                self.buffer.append(record)
            else:
                self.drops += 1
                self.dropped.append(record)
        read = None
        if record is None and self.buffer:
            after = len(self.output) - taken + (arriving is not None) + pending
            if after < self.output_depth:
                read = self.buffer.popleft()

        # edge n
        if taken:
            self.sent.append((n, self.output.popleft()))
        if arriving is not None:
            self.output.append(arriving)
        if direct is not None:
            self.output.append(direct)
        self.in_flight.append(read)


@dataclass
class Issue:
    cycle: int
    pc: int
    laddr: int
    paddr: int
    lfsr: int
    data: int
    vector: int
    phy: int


@dataclass
class Compare:
    sample_edge: int
    pc: int
    paddr: int
    expected: int
    mask: int
    read: int
    dut_fail: int
    enabled: int


@dataclass
class Result:
    phy: list = field(default_factory=list)
    issues: list = field(default_factory=list)
    compares: list = field(default_factory=list)
    records: list = field(default_factory=list)
    records_out: list = field(default_factory=list)
    records_dropped: list = field(default_factory=list)
    fail_count: list = field(default_factory=lambda: [0, 0, 0, 0])
    cmp_cycles: int = 0
    issue_count: int = 0
    run_cycles: int = 0
    drop_count: int = 0
    dut_failed: int = 0
    dut_en: int = 0xF
    flags: int = 0
    status: int = 0
    first_issue: int = 0
    last_issue: int = 0
    busy_end: int = 0
    drain_end: int = 0
    branch_edges: list = field(default_factory=list)
    truncated: bool = False


class Slice:
    """One slice: registers written before the start, then run() from the edge S that samples ctl_start."""

    def __init__(self, microcode, vectors, slice_id=0):
        self.microcode = list(microcode) + [0] * (512 - len(microcode))
        self.vectors = list(vectors) + [0] * (256 - len(vectors))
        self.slice_id = slice_id
        self.regs = {name: reset for name, (reset, _) in RW_REGS.items()}
        self.scramble = [(p, 0, 0) for p in range(ADDR_W)]
        self.fail_count = [0, 0, 0, 0]
        self.cmp_cycles = 0
        self.drop_count = 0
        self.status = 0
        self.dut_failed = 0

    def write(self, addr, data):
        """A configuration write; returns False where the slice refuses it."""
        data &= MASK32
        for name, (_, mask) in RW_REGS.items():
            if REG[name] == addr:
                if name == "CMP_DELAY" and (data & mask) < 2:
                    return False
                self.regs[name] = data & mask
                return True
        if REG["SCRAMBLE0"] <= addr < REG["SCRAMBLE0"] + ADDR_W:
            sel_a = data & 0x3F
            sel_b = (data >> 8) & 0x3F
            if sel_a >= ADDR_W or sel_b >= ADDR_W:
                return False
            self.scramble[addr - REG["SCRAMBLE0"]] = (sel_a, sel_b, (data >> 16) & 1)
            return True
        if REG["FAIL_COUNT0"] <= addr <= REG["FAIL_COUNT3"]:
            self.fail_count[addr - REG["FAIL_COUNT0"]] = 0
            return True
        if addr == REG["CMP_CYCLES"]:
            self.cmp_cycles = 0
            return True
        if addr == REG["DROP_COUNT"]:
            self.drop_count = 0
            return True
        if addr == REG["STATUS_CLR"]:
            self.status &= ~(data & 0x7E)
            return True
        return False

    def run(self, injections=None, fail_ready=0, loopback=None, stop_edge=None, limit=200000, truncate=False,
            logger=None):
        """Run one program.

        injections: {k: mask} or [(k, mask, repeat)]; mask XORs phy_dq_in sampled at edge S + k (and the
        repeat following edges). fail_ready: case mode 0 to 3 or a function (n, busy) -> bool. loopback: PHY
        round trip in edges, CMP_DELAY when None. stop_edge: P, the edge that samples ctl_stop. truncate: stop
        quietly at the limit (for searches over programs that wait for fails). logger: FailLogger options.
        """
        regs = self.regs
        delay = regs["CMP_DELAY"]
        loopback = delay if loopback is None else loopback
        inject = {}
        if injections:
            items = injections.items() if isinstance(injections, dict) else injections
            for item in items:
                k, mask = item[0], item[1]
                repeat = item[2] if len(item) > 2 else 0
                for offset in range(repeat + 1):
                    inject[k + offset] = inject.get(k + offset, 0) ^ mask
        ready = ready_pattern(fail_ready) if isinstance(fail_ready, int) else fail_ready
        inv_mask = regs["INV_MASK_COL"] | (regs["INV_MASK_ROW"] << 16) | (regs["INV_MASK_BLK"] << 32)

        res = Result()
        phy_after = {}
        delay_line = {}
        samples = {}

        # start: edge 1 captures START_PC and clears the run state
        running = True
        pc = regs["START_PC"]
        stack = []
        counters = [0, 0, 0, 0]
        loop_start = [0, 0, 0, 0]
        row = col = blk = 0
        lfsr = regs["LFSR_SEED"]
        flags = regs["FLAGS"]
        dut_en = regs["DUT_EN"]
        sticky = 0
        transport = 0
        reduce_fail = 0
        record_in = None
        seq = 0
        self.dut_failed = 0
        self.status &= ~((1 << ST_DONE) | (1 << ST_STOPPED))
        issue_count = 0
        first_issue = last_issue = None
        drop_pending = None
        log = FailLogger(**(logger or {}))
        busy_end = None

        n = 1
        while True:
            n += 1
            if n > limit:
                if truncate:
                    res.truncated = True
                    return res
                raise RuntimeError("run did not end")
            busy = busy_end is None or n <= busy_end

            # sequencer: issue in cycle n
            new_flags = flags
            clear_sticky = False
            if running:
                inst = self.microcode[pc]
                fields = unpack(INSTR_FIELDS, inst)
                if first_issue is None:
                    first_issue = n
                last_issue = n
                issue_count += 1

                cond = fields["cond"]
                if cond == COND_ALWAYS:
                    value = 1
                elif cond <= 4:
                    value = (flags >> (cond - 1)) & 1
                elif cond == COND_STICKY:
                    value = sticky
                elif cond == COND_FAIL:
                    value = transport
                else:
                    value = int(counters[fields["loop_idx"]] == 0)
                value ^= fields["cond_inv"]

                flow = fields["flow"]
                next_pc = (pc + 1) % 512
                end = False
                idx = fields["loop_idx"]
                new_counter = counters[idx]
                if flow == FLOW_JUMP and value:
                    next_pc = fields["target"]
                elif flow == FLOW_CALL and value:
                    if len(stack) == STACK_DEPTH:
                        self.status |= 1 << ST_OVERFLOW
                        end = True
                    else:
                        stack.append((pc + 1) % 512)
                        next_pc = fields["target"]
                elif flow == FLOW_RETURN and value:
                    if not stack:
                        self.status |= 1 << ST_UNDERFLOW
                        end = True
                    else:
                        next_pc = stack.pop()
                elif flow == FLOW_LOOP:
                    if counters[idx] != 0:
                        next_pc = loop_start[idx]
                        new_counter = counters[idx] - 1
                elif flow == FLOW_WAIT and not value:
                    next_pc = pc
                elif flow == FLOW_HALT:
                    self.status |= 1 << ST_DONE
                    end = True
                counters[idx] = new_counter
                if fields["loop_load"]:
                    counters[idx] = fields["count"]
                    loop_start[idx] = (pc + 1) % 512
                if next_pc != (pc + 1) % 512:
                    res.branch_edges.append((n, pc, next_pc))

                new_flags = (flags & ~fields["flag_clr"] | fields["flag_set"]) & 0xF
                clear_sticky = bool(fields["clr_sticky"])
                if fields["dut_drop"]:
                    drop_pending = n + 1

                # address, LFSR, data, vector of this instruction
                row = alu(fields["row_op"], row, fields["imm"], regs["ROW_BASE"], regs["ROW_STEP"], ROW_W)
                col = alu(fields["col_op"], col, fields["imm"], regs["COL_BASE"], regs["COL_STEP"], COL_W)
                blk = alu(fields["blk_op"], blk, fields["imm"], regs["BLK_BASE"], regs["BLK_STEP"], BLK_W)
                laddr = col | (row << 16) | (blk << 32)
                paddr = scramble(laddr, self.scramble)
                if fields["lfsr_op"] == 1:
                    lfsr = lfsr_step(lfsr, regs["LFSR_TAPS"])
                elif fields["lfsr_op"] == 2:
                    lfsr = regs["LFSR_SEED"]
                data = data_word(fields["dg_mode"], fields["dg_inv"], fields["dg_ainv"], regs["DG_BACKGROUND"], laddr, lfsr,
                                 inv_mask)
                if fields["vsel"]:
                    vec = self.vectors[fields["vaddr"]] & ((1 << 37) - 1)
                else:
                    vec = fields["avec"] | (fields["imm"] << 21)
                vec_fields = unpack(VECTOR_FIELDS, vec)
                dq0 = dq_byte(vec_fields["dqsrc0"], vec_fields["byte0"], paddr, data, 0)
                dq1 = dq_byte(vec_fields["dqsrc1"], vec_fields["byte1"], paddr, data, 1)
                dq = dq0 | (dq1 << 8)
                phy = pack_phy(vec, dq)
                phy_after[n + 4] = phy
                mask = regs["CMP_MASK"] if vec_fields["mask_en"] else 0
                delay_line[n + 4 + delay] = (vec_fields["cmp"], dq, mask, pc, paddr)
                res.issues.append(Issue(n, pc, laddr, paddr, lfsr, data, vec, phy))

                if end or (stop_edge is not None and n == stop_edge + 1):
                    if not end:
                        self.status |= 1 << ST_STOPPED
                    running = False
                    busy_end = n + BUSY_TAIL
                pc = next_pc

            # compare path at edge n
            dq_then = (phy_after.get(n - loopback, IDLE_PHY) >> 12) & 0xFFFF
            samples[n] = (dq_then * 0x0001000100010001) ^ inject.get(n, 0)
            new_transport = reduce_fail
            new_reduce_fail = 0
            new_record = None
            entry = delay_line.pop(n - 1, None)
            if entry is not None and entry[0]:
                _, expected, mask, inst_pc, paddr = entry
                read = samples[n - 1]
                dut_fail = 0
                fail_map = 0
                for d in range(4):
                    bits = ((read >> (16 * d)) ^ expected) & ~mask & 0xFFFF
                    if bits:
                        dut_fail |= 1 << d
                        self.fail_count[d] = min(self.fail_count[d] + 1, MASK32)
                        if (dut_en >> d) & 1:
                            fail_map |= bits << (16 * d)
                self.cmp_cycles = min(self.cmp_cycles + 1, MASK32)
                res.compares.append(Compare(n - 1, inst_pc, paddr, expected, mask, read, dut_fail, dut_en))
                if dut_fail & dut_en:
                    new_reduce_fail = 1
                    new_record = make_record(fail_map, paddr, inst_pc, self.slice_id, seq)
                    res.records.append(new_record)
                    seq = (seq + 1) & 0xFF
                new_dut_failed = self.dut_failed | dut_fail
            else:
                new_dut_failed = self.dut_failed

            if transport:
                new_sticky = 1
            elif clear_sticky:
                new_sticky = 0
            else:
                new_sticky = sticky

            new_dut_en = dut_en
            if drop_pending == n:
                new_dut_en = dut_en & ~self.dut_failed
                drop_pending = None

            # fail logger: the record registered at edge n - 1 enters in cycle n
            dropped_before = log.drops
            log.cycle(n, record_in, ready(n, busy))
            if log.drops != dropped_before:
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
                self.status |= 1 << ST_LOG_OVERFLOW

            # commit edge n
            flags = new_flags
            sticky = new_sticky
            transport = new_transport
            reduce_fail = new_reduce_fail
            record_in = new_record
            self.dut_failed = new_dut_failed
            dut_en = new_dut_en
            samples.pop(n - 2, None)

            if busy_end is not None and n >= busy_end and record_in is None and log.idle():
                break

        res.phy = [phy_after.get(k + 1, IDLE_PHY) for k in range(busy_end + 1)]
        res.records_out = [rec for _, rec in log.sent]
        res.records_dropped = list(log.dropped)
        res.fail_count = list(self.fail_count)
        res.cmp_cycles = self.cmp_cycles
        res.issue_count = issue_count
        res.run_cycles = last_issue - first_issue + 1
        res.drop_count = self.drop_count
        res.dut_failed = self.dut_failed
        res.dut_en = dut_en
        res.flags = flags
        if sticky:
            self.status |= 1 << ST_STICKY
        else:
            self.status &= ~(1 << ST_STICKY)
        res.status = self.status & ~(1 << ST_BUSY)
        res.first_issue = first_issue
        res.last_issue = last_issue
        res.busy_end = busy_end + 1
        res.drain_end = n
        self.regs["FLAGS"] = flags
        self.regs["DUT_EN"] = dut_en
        return res
