# Register, ingest and output model, and the test-case files

import os
from dataclasses import dataclass, field

from bodkin_model import SITES, decode, grow_cap, pacing_interval

ID_VALUE = 0xB0DC0A01
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

BEAT, WRITE, READ, DRAIN, IDLE = range(5)
STIM_DIGITS = 36
EXPECT_DIGITS = 66

FRAME_ERR = 1 << 0
REFUSED = 1 << 1
BUSY = 1 << 8


class TimingDependent(Exception):
    """The outcome of this entry depends on timing that the model does not know."""


class StreamError(Exception):
    """The bench cannot run this stream: it would hang or see undefined data."""


@dataclass
class Frame:
    patch: int
    cfg: int
    table: int
    beats: list = field(default_factory=list)
    state: str = "open"


@dataclass
class Accepted:
    frame: Frame
    slot: int
    syndromes: tuple
    erasure: int
    result: object


class LaneView:
    """The matrix and weight words of one basis that a decode may read."""

    def __init__(self, block, cfg, basis, table):
        self.block, self.cfg, self.basis, self.table = block, cfg, basis, table

    def row(self, check):
        return self.block.known(self.block.rows[self.cfg][self.basis][check],
                                f"row {check} of configuration {self.cfg} basis {self.basis}")

    def col(self, qubit):
        return self.block.known(self.block.cols[self.cfg][self.basis][qubit],
                                f"column {qubit} of configuration {self.cfg} basis {self.basis}")

    def weight(self, qubit):
        word = self.block.known(self.block.weights[self.basis][self.table][qubit // 8],
                                f"weight word {qubit // 8} of table {self.table} basis {self.basis}")
        return word >> (4 * (qubit % 8)) & 0xF


class Block:
    """Everything of bodkin_dec that the ports and registers show, without timing."""

    def __init__(self, elim_rows):
        self.elim_rows = elim_rows
        cap, pacing = grow_cap(elim_rows), pacing_interval(elim_rows)
        if elim_rows > 0xFF or cap > 0xFF or pacing > 0xFFFF:
            raise ValueError(f"PARAM fields out of range: ELIM_ROWS {elim_rows}, GROW_CAP {cap}, "
                             f"pacing {pacing}")
        self.param = elim_rows | cap << 8 | pacing << 16

        # Macro contents are unknown at power-up
        self.rows = [[[None] * 64 for _ in (0, 1)] for _ in (0, 1)]
        self.cols = [[[None] * SITES for _ in (0, 1)] for _ in (0, 1)]
        self.weights = [[[None] * 32 for _ in range(8)] for _ in (0, 1)]
        self.corrections = [[None] * 64 for _ in (0, 1)]
        self.staging = {"row": None, "col": None}

        # Core registers after a core reset
        self.ctrl = 0
        self.status = 0
        self.patch_cfg = [0] * 16
        self.decodes = self.fallbacks = self.flagged = 0
        self.round_counter = [0] * 16

        self.frame = None
        self.discarding = False
        self.since_drain = []
        self.pending = []
        self.outputs = []
        self.refusals = 0
        self.dropped = 0

    @staticmethod
    def known(value, what):
        if value is None:
            raise StreamError(f"{what} is read but was never written")
        return value

    @property
    def cheap_weight(self):
        return self.ctrl >> 4 & 0xF

    # Readout input

    def beat(self, payload, patch=0, last=False):
        if not self.ctrl & 1:
            raise StreamError("a readout beat is sent while CTRL.ENABLE is 0, so it is never accepted")
        if self.discarding:
            self.discarding = not last
            return
        if self.frame is None:
            config = self.patch_cfg[patch]
            self.frame = Frame(patch, config & 1, config >> 4 & 7)
            self.since_drain.append(self.frame)
        frame = self.frame
        frame.beats.append(payload)
        index = len(frame.beats) - 1
        if index < 4 and last or index == 4 and not last:
            self.drop(frame, discard=not last)
        elif index == 4:
            frame.state = "accepted"
            self.frame = None
            self.accept(frame)

    def drop(self, frame, discard):
        frame.state = "dropped"
        self.frame = None
        self.discarding = discard
        self.status |= FRAME_ERR
        self.dropped += 1

    def accept(self, frame):
        beats = frame.beats
        syndromes = (beats[0] & MASK64, beats[0] >> 64 & MASK64)
        loss = beats[1] | beats[2] << 128
        leakage = beats[3] | beats[4] << 128
        slot = self.round_counter[frame.patch]
        self.round_counter[frame.patch] = (slot + 1) % 4
        entry = Accepted(frame, slot, syndromes, loss | leakage, None)
        entry.result = self.run_decode(entry, self.cheap_weight)
        self.pending.append(entry)

        # Deliver both bases in order, then count
        result = entry.result
        for basis in (0, 1):
            self.outputs.append((result.flag, basis, frame.patch, result.corrections[basis]))
            self.corrections[basis][slot * 16 + frame.patch] = result.corrections[basis]
        self.decodes = (self.decodes + 1) & MASK32
        self.fallbacks = (self.fallbacks + result.fallback_used) & MASK32
        self.flagged = (self.flagged + result.flag) & MASK32

    def run_decode(self, entry, cheap_weight):
        frame = entry.frame
        views = tuple(LaneView(self, frame.cfg, basis, frame.table) for basis in (0, 1))
        return decode(entry.syndromes, entry.erasure, views, cheap_weight, self.elim_rows)

    def drain(self):
        if self.frame is not None:
            raise StreamError("drain with a frame open: STATUS.BUSY never falls")
        self.since_drain = []
        self.pending = []

    # Register port

    def cheap_weight_changes_outcome(self, value):
        """True when a pending decode would differ with CHEAP_WEIGHT = value."""
        for entry in self.pending:
            other = self.run_decode(entry, value)
            if (other.corrections, other.flag, other.fallback_used) != \
                    (entry.result.corrections, entry.result.flag, entry.result.fallback_used):
                return True
        return False

    def guard(self, uses, what):
        """Deterministic-write rule for a matrix or weight write; True when refused."""
        if self.frame is not None and uses(self.frame):
            self.status |= REFUSED
            self.refusals += 1
            return True
        if any(uses(frame) for frame in self.since_drain):
            raise TimingDependent(f"{what} targets a configuration or table that a frame since "
                                  "the last drain uses, and that frame may still be in flight")
        return False

    def stage(self, form, target, piece, last_piece, data, store):
        staged = self.staging[form]
        if staged is not None and staged[0] != target:
            raise StreamError(f"{form}-form pieces of two words are interleaved")
        value = staged[1] if staged else 0
        value = value & ~(MASK32 << 32 * piece) | data << 32 * piece
        if piece == last_piece:
            store(value)
            self.staging[form] = None
        else:
            self.staging[form] = (target, value)

    def write(self, address, data):
        data &= MASK32
        if address == 0x0002:
            value = data & 0xF1
            if value >> 4 != self.cheap_weight and self.cheap_weight_changes_outcome(value >> 4):
                raise TimingDependent("CTRL.CHEAP_WEIGHT changes while a decode that it affects "
                                      "may not have started")
            self.ctrl = value
        elif address == 0x0003:
            self.status &= ~(data & (FRAME_ERR | REFUSED))
        elif 0x0010 <= address <= 0x001F:
            self.patch_cfg[address - 0x10] = data & 0x71
        elif 0x1000 <= address <= 0x17FF or 0x2000 <= address <= 0x27FF:
            row_form = address < 0x2000
            offset = address & 0x7FF
            cfg, basis = offset >> 10, offset >> 9 & 1
            form = "row" if row_form else "col"
            if self.guard(lambda f: f.cfg == cfg, f"matrix write to {address:#06x}"):
                if self.staging[form] is not None:
                    raise StreamError("a refused matrix write meets a partly staged word")
                return
            if row_form:
                check, piece = offset >> 3 & 0x3F, offset & 7
                store = lambda value: self.rows[cfg][basis].__setitem__(check, value)
                self.stage(form, (cfg, basis, check), piece, 7, data, store)
            else:
                qubit, piece = offset >> 1 & 0xFF, offset & 1
                store = lambda value: self.cols[cfg][basis].__setitem__(qubit, value)
                self.stage(form, (cfg, basis, qubit), piece, 1, data, store)
        elif 0x3000 <= address <= 0x31FF:
            basis, table, word = address >> 8 & 1, address >> 5 & 7, address & 0x1F
            if self.guard(lambda f: f.table == table, f"weight write to {address:#06x}"):
                return
            self.weights[basis][table][word] = data
        # Read-only and unmapped addresses ignore writes

    def read(self, address):
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0001:
            return self.param
        if address == 0x0002:
            return self.ctrl
        if address == 0x0003:
            if self.frame is not None:
                busy = BUSY
            elif not self.since_drain:
                busy = 0
            else:
                raise TimingDependent("STATUS.BUSY is read while a decode may be in flight")
            return self.status | busy
        if 0x0004 <= address <= 0x0006:
            if self.pending:
                raise TimingDependent("a decode counter is read before the drain")
            return (self.decodes, self.fallbacks, self.flagged)[address - 4]
        if 0x0010 <= address <= 0x001F:
            return self.patch_cfg[address - 0x10]
        if 0x1000 <= address <= 0x17FF:
            offset = address & 0x7FF
            word = self.rows[offset >> 10][offset >> 9 & 1][offset >> 3 & 0x3F]
            return self.known(word, f"row-form word at {address:#06x}") >> 32 * (offset & 7) & MASK32
        if 0x2000 <= address <= 0x27FF:
            offset = address & 0x7FF
            word = self.cols[offset >> 10][offset >> 9 & 1][offset >> 1 & 0xFF]
            return self.known(word, f"column-form word at {address:#06x}") >> 32 * (offset & 1) & MASK32
        if 0x3000 <= address <= 0x31FF:
            word = self.weights[address >> 8 & 1][address >> 5 & 7][address & 0x1F]
            return self.known(word, f"weight word at {address:#06x}")
        if 0x4000 <= address <= 0x43FF:
            basis, slot, patch, piece = address >> 9 & 1, address >> 7 & 3, address >> 3 & 0xF, address & 7
            if any(entry.slot == slot and entry.frame.patch == patch for entry in self.pending):
                raise TimingDependent("a correction is read before the drain of the decode that writes it")
            word = self.corrections[basis][slot * 16 + patch]
            return self.known(word, f"correction at {address:#06x}") >> 32 * piece & MASK32
        return 0


def frame_beats(syndromes, loss, leakage):
    return [syndromes[0] | syndromes[1] << 64,
            loss & MASK128, loss >> 128 & MASK128,
            leakage & MASK128, leakage >> 128 & MASK128]


class Stream:
    """Builds a case entry by entry, with the block model alongside."""

    def __init__(self, elim_rows):
        self.block = Block(elim_rows)
        self.entries = []
        self.decodes = []

    def beat(self, payload, patch=0, last=False):
        before = len(self.block.outputs)
        self.block.beat(payload, patch, last)
        self.entries.append((BEAT, int(last), patch, payload))
        if len(self.block.outputs) > before:
            self.decodes.append(self.block.pending[-1])

    def frame(self, patch, syndromes, loss=0, leakage=0):
        before = len(self.decodes)
        for index, payload in enumerate(frame_beats(syndromes, loss, leakage)):
            self.beat(payload, patch, index == 4)
        return self.decodes[-1].result if len(self.decodes) > before else None

    def write(self, address, data):
        self.block.write(address, data)
        self.entries.append((WRITE, 0, 0, (address & 0xFFFF) << 32 | data & MASK32))

    def writes(self, pairs):
        for address, data in pairs:
            self.write(address, data)

    def read(self, address):
        value = self.block.read(address)
        self.entries.append((READ, 0, 0, (address & 0xFFFF) << 32 | value))
        return value

    def drain(self):
        self.block.drain()
        self.entries.append((DRAIN, 0, 0, 0))

    def idle(self, cycles):
        self.entries.append((IDLE, 0, 0, cycles & MASK32))


# Case files

def stim_word(kind, last, patch, payload):
    return kind << 136 | last << 135 | patch << 128 | payload


def expect_word(flag, basis, patch, correction):
    return int(flag) << 261 | basis << 260 | patch << 256 | correction


def hex_lines(words, digits):
    return [f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]


def write_case(folder, stream, notes):
    os.makedirs(folder, exist_ok=True)
    stim = hex_lines([stim_word(*entry) for entry in stream.entries], STIM_DIGITS)
    expect = hex_lines([expect_word(*output) for output in stream.block.outputs], EXPECT_DIGITS)
    for name, lines in (("stim.hex", stim), ("expect.hex", expect)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "notes.txt"), "w") as handle:
        handle.write(notes.rstrip() + "\n")


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    if count != len(words):
        raise ValueError(f"{path}: header says {count} entries, file holds {len(words)}")
    return words


def replay(stim_words, elim_rows):
    """Run a stim.hex through the model; return the outputs and any read mismatches."""
    block = Block(elim_rows)
    mismatches = []
    for number, word in enumerate(stim_words):
        kind, last, patch = word >> 136 & 0xFF, word >> 135 & 1, word >> 128 & 0xF
        payload = word & MASK128
        if kind == BEAT:
            block.beat(payload, patch, bool(last))
        elif kind == WRITE:
            block.write(payload >> 32 & 0xFFFF, payload & MASK32)
        elif kind == READ:
            address, expected = payload >> 32 & 0xFFFF, payload & MASK32
            actual = block.read(address)
            if actual != expected:
                mismatches.append((number, address, expected, actual))
        elif kind == DRAIN:
            block.drain()
        elif kind != IDLE:
            raise ValueError(f"entry {number}: unknown kind {kind}")
    words = [expect_word(*output) for output in block.outputs]
    return words, mismatches
