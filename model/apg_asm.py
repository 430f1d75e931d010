"""Assembler for Evora-APG microinstructions (128 bits) and stored vectors (64 bits)."""

# field name: (lowest bit, width), as in apg_pkg
INSTR_FIELDS = {
    "flow": (0, 4),
    "cond": (4, 3),
    "cond_inv": (7, 1),
    "target": (8, 9),
    "loop_idx": (17, 2),
    "loop_load": (19, 1),
    "count": (20, 24),
    "row_op": (44, 3),
    "col_op": (47, 3),
    "blk_op": (50, 3),
    "imm": (53, 16),
    "dg_mode": (69, 3),
    "dg_inv": (72, 1),
    "dg_ainv": (73, 1),
    "lfsr_op": (74, 2),
    "vsel": (76, 1),
    "vaddr": (77, 8),
    "avec": (85, 21),
    "flag_set": (106, 4),
    "flag_clr": (110, 4),
    "clr_sticky": (114, 1),
    "dut_drop": (115, 1),
}

VECTOR_FIELDS = {
    "ce_n": (0, 2),
    "cle": (2, 2),
    "ale": (4, 2),
    "we_n": (6, 2),
    "re_n": (8, 2),
    "wp_n": (10, 2),
    "dqsrc0": (12, 3),
    "dqsrc1": (15, 3),
    "dq_oe": (18, 1),
    "cmp": (19, 1),
    "mask_en": (20, 1),
    "byte0": (21, 8),
    "byte1": (29, 8),
}

AVEC_W = 21
INSTR_W = 128
VECTOR_W = 64
MICROCODE_WORDS = 512
VECTOR_WORDS = 256

FLOW = {"NEXT": 0, "JUMP": 1, "CALL": 2, "RETURN": 3, "LOOP": 4, "WAIT": 5, "HALT": 6}
COND = {"ALWAYS": 0, "FLAG0": 1, "FLAG1": 2, "FLAG2": 3, "FLAG3": 4, "STICKY": 5, "FAIL": 6, "ZERO": 7}
ALU = {"HOLD": 0, "LOADI": 1, "BASE": 2, "ADD": 3, "SUB": 4, "INC": 5, "INV": 6, "XOR": 7}
DG = {"SOLID": 0, "CHECKER": 1, "ROW_STRIPE": 2, "COL_STRIPE": 3, "LFSR": 4}
LFSR = {"HOLD": 0, "STEP": 1, "SEED": 2}
DQ = {"OWN": 0, "COL0": 1, "COL1": 2, "ROW0": 3, "ROW1": 4, "BLK0": 5, "BLK1": 6, "DATA": 7}

# symbolic values accepted per field
SYMBOLS = {
    "flow": FLOW,
    "cond": COND,
    "row_op": ALU,
    "col_op": ALU,
    "blk_op": ALU,
    "dg_mode": DG,
    "lfsr_op": LFSR,
    "dqsrc0": DQ,
    "dqsrc1": DQ,
}

PER_BEAT = ("ce_n", "cle", "ale", "we_n", "re_n", "wp_n")

# control levels of the idle vector, also the defaults of vector()
IDLE_CONTROL = {"ce_n": 3, "cle": 0, "ale": 0, "we_n": 3, "re_n": 3, "wp_n": 0}


def _value(name, value):
    if isinstance(value, str):
        table = SYMBOLS.get(name)
        if table is None or value not in table:
            raise ValueError(f"{name}: unknown symbol {value!r}")
        return table[value]
    if name in PER_BEAT and isinstance(value, (tuple, list)):
        beat0, beat1 = value
        return (beat0 & 1) | ((beat1 & 1) << 1)
    if isinstance(value, bool):
        return int(value)
    return value


def pack(fields, **values):
    """Pack named values into a word by the given field table."""
    word = 0
    for name, value in values.items():
        if name not in fields:
            raise ValueError(f"unknown field {name!r}")
        lsb, width = fields[name]
        value = _value(name, value)
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << lsb
    return word


def unpack(fields, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, (lsb, width) in fields.items()}


def vector(**values):
    """A 64-bit stored vector; control pins not named take their idle levels.

    Per-beat control fields take a 2-bit value (bit b = beat b) or a (beat0, beat1) pair.
    """
    merged = dict(IDLE_CONTROL)
    merged.update(values)
    return pack(VECTOR_FIELDS, **merged)


def instruction(vec=None, **values):
    """A 128-bit microinstruction.

    vec: an algorithmic vector built with vector(); its bits 20:0 go to avec and its own bytes to imm.
    """
    if vec is not None:
        if "avec" in values:
            raise ValueError("give either vec or avec")
        values["avec"] = vec & ((1 << AVEC_W) - 1)
        own = (vec >> VECTOR_FIELDS["byte0"][0]) & 0xFFFF
        if "imm" in values and values["imm"] != own and own != 0:
            raise ValueError("the vector's own bytes and imm differ")
        values.setdefault("imm", own)
        if vec >> 37:
            raise ValueError("reserved vector bits set")
    return pack(INSTR_FIELDS, **values)


class VectorTable:
    """Stored vector memory image with named entries."""

    def __init__(self):
        self.words = [0] * VECTOR_WORDS
        self.names = {}
        self.next_free = 0

    def add(self, name, vec, addr=None):
        if addr is None:
            addr = self.next_free
        if name in self.names:
            raise ValueError(f"vector {name!r} defined twice")
        if not 0 <= addr < VECTOR_WORDS:
            raise ValueError(f"vector address {addr} out of range")
        self.words[addr] = vec
        self.names[name] = addr
        self.next_free = max(self.next_free, addr + 1)
        return addr

    def addr(self, name):
        return self.names[name]


class Program:
    """Microcode image with labels; targets and vector addresses may be names."""

    def __init__(self, vectors=None):
        self.vectors = vectors
        self.slots = {}
        self.labels = {}
        self.pc = 0

    def org(self, pc):
        self.pc = pc % MICROCODE_WORDS
        return self

    def label(self, name):
        if name in self.labels:
            raise ValueError(f"label {name!r} defined twice")
        self.labels[name] = self.pc
        return self.pc

    def add(self, label=None, **values):
        """Place one instruction at the current PC and advance; returns its PC."""
        if label is not None:
            self.label(label)
        if self.pc in self.slots:
            raise ValueError(f"microcode word {self.pc} written twice")
        self.slots[self.pc] = values
        pc = self.pc
        self.pc = (self.pc + 1) % MICROCODE_WORDS
        return pc

    def _resolve(self, values):
        values = dict(values)
        target = values.get("target")
        if isinstance(target, str):
            values["target"] = self.labels[target]
        vaddr = values.get("vaddr")
        if isinstance(vaddr, str):
            values["vaddr"] = self.vectors.addr(vaddr)
        return values

    def words(self):
        image = [0] * MICROCODE_WORDS
        for pc, values in self.slots.items():
            image[pc] = instruction(**self._resolve(values))
        return image
