#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_code import (BLOCK_COLUMNS, BLOCK_ROWS, CIRCULANT, INFO_COLUMNS, POSITIONS,  # noqa: E402
                      load_table)
from gen_tables import MAGNITUDES, probability, threshold  # noqa: E402

CELLS = BLOCK_COLUMNS * CIRCULANT
BEATS = 256
BEAT_BITS = 128
LANES = 64
ROW_GROUPS = 4 * BLOCK_ROWS
READ_TO_WRITE = 42
ITERATION_GAP = 2
ITERATION_CYCLES = ROW_GROUPS * POSITIONS + READ_TO_WRITE + ITERATION_GAP
SWEEP_CYCLES = 512
CHECK_INPUT_LIMIT = 12
EXTRINSIC_LIMIT = 15
LIMITED_EXTRINSIC = 4
RECORD_START = 15

KIND_A = 0
KIND_B = 1
KIND_GOOD = 2

ERROR_NONE = 0
ERROR_FRAME = 1
ERROR_KIND = 2
ERROR_CONFIG = 3

# register offsets
ID = 0x000
CTRL = 0x004
STATUS = 0x008
JOB_CFG = 0x00C
DEC_CFG = 0x010
JOB_TAG = 0x014
RESULT = 0x018
ITERATIONS = 0x01C
DECODE_CYCLES = 0x020
IRQ_STATUS = 0x024
IRQ_ENABLE = 0x028
DROPPED = 0x02C
LANE_COUNT = 0x030
TABLE_A = 0x040
TABLE_B = 0x060

PROBABILITY = np.array([probability(p) for p in range(-32, 32)], dtype=np.int64)
THRESHOLDS = [threshold(magnitude) for magnitude in MAGNITUDES]


def saturate(value, limit):
    return np.clip(value, -limit, limit)


def flip(stripe, value):
    return np.where(stripe == 1, -value, value)


def hard_decision(posterior):
    return (posterior < 0).astype(np.uint8)


def to_words(natural):
    # word (column, residue), lane m holds bit 4m + residue of the column
    return natural.reshape(BLOCK_COLUMNS, LANES, 4).transpose(0, 2, 1).copy()


def to_natural(words):
    return words.transpose(0, 2, 1).reshape(-1).copy()


def beats_to_bits(beats):
    raw = b"".join(int(data).to_bytes(BEAT_BITS // 8, "little") for data in beats)
    return np.unpackbits(np.frombuffer(raw, dtype=np.uint8), bitorder="little")


def bits_to_beats(bits):
    raw = np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little").tobytes()
    size = BEAT_BITS // 8
    return [int.from_bytes(raw[n * size:(n + 1) * size], "little") for n in range(len(raw) // size)]


class Code:
    def __init__(self, table=None):
        self.table = load_table() if table is None else np.asarray(table)
        group = np.arange(ROW_GROUPS)
        row = group >> 2
        offset = (group & 3)[:, None] + self.table[row, :, 1]
        self.column = self.table[row, :, 0]
        self.residue = offset & 3
        self.rotation = (offset >> 2) % LANES
        self.element = (np.arange(LANES)[None, None, :] + self.rotation[:, :, None]) % LANES

    def syndrome(self, bits):
        blocks = np.asarray(bits, dtype=np.uint8).reshape(BLOCK_COLUMNS, CIRCULANT)
        checks = np.zeros((BLOCK_ROWS, CIRCULANT), dtype=np.uint8)
        for r in range(BLOCK_ROWS):
            for column, shift in self.table[r]:
                checks[r] ^= np.roll(blocks[column], -shift)
        return checks

    def encode(self, information):
        # the dual-diagonal parity part accumulates the block-row syndromes of the information
        blocks = np.zeros((BLOCK_COLUMNS, CIRCULANT), dtype=np.uint8)
        blocks[:INFO_COLUMNS] = np.asarray(information, dtype=np.uint8).reshape(INFO_COLUMNS, CIRCULANT)
        partial = self.syndrome(blocks.reshape(-1))
        parity = np.zeros(CIRCULANT, dtype=np.uint8)
        for r in range(BLOCK_ROWS):
            parity = parity ^ partial[r]
            blocks[INFO_COLUMNS + r] = parity
        return blocks.reshape(-1)


# pending-word stalls and bank conflicts of one iteration
def check_schedule(code):
    reads = ROW_GROUPS * POSITIONS
    pending = {}
    stalls = []
    conflicts = []
    for cycle in range(reads + READ_TO_WRITE):
        read = divmod(cycle, POSITIONS) if cycle < reads else None
        write = divmod(cycle - READ_TO_WRITE, POSITIONS) if cycle >= READ_TO_WRITE else None
        if read:
            word = (int(code.column[read]), int(code.residue[read]))
            if pending.get(word, -1) >= cycle:
                stalls.append((read, word))
            pending[word] = cycle + READ_TO_WRITE
        if read and write and code.column[read] % 2 == code.column[write] % 2:
            conflicts.append((cycle, read, write))
    return stalls, conflicts


# check-node update of one lane in column order
def check_node_sequential(magnitudes, signs):
    min1, min2, index, product = RECORD_START, RECORD_START, 0, 0
    for j, (magnitude, sign) in enumerate(zip(magnitudes, signs)):
        if magnitude < min1:
            min2, min1, index = min1, magnitude, j
        elif magnitude < min2:
            min2 = magnitude
        product ^= sign
    return min1, min2, index, product


@dataclass
class IterationStats:
    unsatisfied: int
    changed: int

    @property
    def converged(self):
        return self.unsatisfied == 0 and self.changed == 0


class Decoder:
    def __init__(self, code, offset, limit=CHECK_INPUT_LIMIT):
        self.code = code
        self.offset = offset
        self.limit = limit
        self.posterior = np.zeros((BLOCK_COLUMNS, 4, LANES), dtype=np.int64)
        self.min1 = np.zeros((ROW_GROUPS, LANES), dtype=np.int64)
        self.min2 = np.zeros((ROW_GROUPS, LANES), dtype=np.int64)
        self.index = np.zeros((ROW_GROUPS, LANES), dtype=np.int64)
        self.product = np.zeros((ROW_GROUPS, LANES), dtype=bool)
        self.edge_sign = np.zeros((ROW_GROUPS, POSITIONS, LANES), dtype=bool)
        self.fresh = True

    def load(self, natural):
        self.posterior = to_words(np.asarray(natural, dtype=np.int64))
        self.fresh = True

    def posterior_natural(self):
        return to_natural(self.posterior)

    def message(self, g, signs):
        positions = np.arange(POSITIONS)[:, None]
        chosen = np.where(positions == self.index[g], self.min2[g], self.min1[g])
        magnitude = np.maximum(chosen - self.offset, 0)
        return np.where(self.product[g] ^ signs, -magnitude, magnitude)

    def row_group(self, g):
        code = self.code
        columns = code.column[g][:, None]
        residues = code.residue[g][:, None]
        elements = code.element[g]
        lanes = np.arange(LANES)

        # phase 1
        posterior = self.posterior[columns, residues, elements]
        if self.fresh:
            old = np.zeros_like(posterior)
        else:
            old = self.message(g, self.edge_sign[g])
        q = posterior - old
        sign = q < 0
        clipped = np.minimum(np.abs(q), self.limit)
        index = np.argmin(clipped, axis=0)
        min1 = clipped[index, lanes]
        others = clipped.copy()
        others[index, lanes] = RECORD_START
        min2 = others.min(axis=0)
        self.min1[g] = min1
        self.min2[g] = min2
        self.index[g] = index
        self.product[g] = np.logical_xor.reduce(sign, axis=0)
        self.edge_sign[g] = sign
        parity = np.logical_xor.reduce(posterior < 0, axis=0)

        # phase 2
        new = saturate(q + self.message(g, sign), 31)
        self.posterior[columns, residues, elements] = new
        changed = np.count_nonzero((new < 0) != (posterior < 0))
        return int(np.count_nonzero(parity)), changed

    def iterate(self):
        unsatisfied = 0
        changed = 0
        for g in range(ROW_GROUPS):
            group_unsatisfied, group_changed = self.row_group(g)
            unsatisfied += group_unsatisfied
            changed += group_changed
        self.fresh = False
        return IterationStats(unsatisfied, changed)


def estimate(bins, posterior, old_table):
    weights = PROBABILITY[np.asarray(posterior) + 32]
    counts = np.bincount(bins, minlength=8)
    sums = np.bincount(bins, weights=weights, minlength=8).astype(np.int64)
    table = []
    for b in range(8):
        count = int(counts[b])
        y = int(sums[b])
        x = 16 * count - y
        if count == 0:
            table.append(old_table[b])
            continue
        big, small = max(x, y), min(x, y)
        magnitude = 0
        for m, limit in zip(MAGNITUDES, THRESHOLDS):
            if 4096 * big >= small * limit:
                magnitude = m
        table.append(magnitude if x >= y else -magnitude)
    return table, counts.tolist(), sums.tolist()


def table_entry(data):
    value = data & 0x1F
    value = value - 32 if value & 0x10 else value
    return max(value, -15)


@dataclass
class Config:
    two_members: bool = False
    reads_a: int = 1
    reads_b: int = 0
    good: int = 0
    max_iter: int = 20
    em_after: int = 0
    em_rounds: int = 0
    offset: int = 1
    tag: int = 0
    table_a: list = field(default_factory=lambda: [0] * 8)
    table_b: list = field(default_factory=lambda: [0] * 8)
    ext_limit: bool = True

    @classmethod
    def from_writes(cls, writes):
        registers = {JOB_CFG: 0x0000_0002, DEC_CFG: 0x0110_0014, JOB_TAG: 0}
        config = cls()
        for address, data in writes:
            if TABLE_A <= address < TABLE_A + 32:
                config.table_a[(address - TABLE_A) // 4] = table_entry(data)
            elif TABLE_B <= address < TABLE_B + 32:
                config.table_b[(address - TABLE_B) // 4] = table_entry(data)
            else:
                registers[address] = data
        job = registers[JOB_CFG]
        decode = registers[DEC_CFG]
        config.two_members = bool(job & 1)
        config.reads_a = (job >> 1) & 7
        config.reads_b = (job >> 4) & 7
        config.good = (job >> 8) & 15
        config.max_iter = max(decode & 0xFF, 1)
        config.em_after = (decode >> 8) & 0xFF
        config.em_rounds = (decode >> 16) & 15
        config.ext_limit = bool(decode >> 20 & 1)
        config.offset = (decode >> 24) & 3
        config.tag = registers[JOB_TAG] & 31
        return config

    def writes(self):
        job = int(self.two_members) | self.reads_a << 1 | self.reads_b << 4 | self.good << 8
        decode = (self.max_iter | self.em_after << 8 | self.em_rounds << 16 | int(self.ext_limit) << 20
                  | self.offset << 24)
        result = [(JOB_CFG, job), (DEC_CFG, decode), (JOB_TAG, self.tag)]
        for b in range(8):
            result.append((TABLE_A + 4 * b, self.table_a[b] & 0xFFFF_FFFF))
        for b in range(8):
            result.append((TABLE_B + 4 * b, self.table_b[b] & 0xFFFF_FFFF))
        return result


@dataclass
class Beat:
    data: int
    user: int
    last: int


@dataclass
class Ingest:
    bins_a: np.ndarray
    bins_b: np.ndarray
    stripe: np.ndarray
    error: int = ERROR_NONE
    dropped: int = 0
    taken: int = 0


def ingest(config, beats):
    expected = {KIND_A: config.reads_a, KIND_B: config.reads_b if config.two_members else 0,
                KIND_GOOD: config.good}
    complete = {KIND_A: 0, KIND_B: 0, KIND_GOOD: 0}
    result = Ingest(np.zeros(CELLS, dtype=np.int64), np.zeros(CELLS, dtype=np.int64),
                    np.zeros(CELLS, dtype=np.uint8))
    kind = None
    frame = []
    for beat in beats:
        if complete == expected:
            break
        result.taken += 1
        first = beat.user & 1
        beat_kind = (beat.user >> 1) & 3

        # frame boundary
        if kind is None:
            if not first:
                result.dropped = min(result.dropped + 1, 0xFFFF)
                continue
            if beat_kind == 3 or beat_kind not in expected or complete[beat_kind] >= expected[beat_kind]:
                result.error = ERROR_KIND
                return result
            kind = beat_kind
            frame = []
        elif first or beat_kind != kind:
            result.error = ERROR_KIND
            return result
        if beat.last != (len(frame) == BEATS - 1):
            result.error = ERROR_FRAME
            return result
        frame.append(beat.data)
        if len(frame) < BEATS:
            continue

        # fold the frame in
        bits = beats_to_bits(frame)
        if kind == KIND_GOOD:
            result.stripe = bits.copy() if complete[kind] == 0 else result.stripe ^ bits
        else:
            bins = result.bins_a if kind == KIND_A else result.bins_b
            if complete[kind] == 0:
                bins[:] = bits
            else:
                bins += bits
        complete[kind] += 1
        kind = None
    return result


@dataclass
class MemberTrace:
    member: int
    iterations: int = 0
    converged: bool = False
    rounds: int = 0
    stats: list = field(default_factory=list)
    estimates: list = field(default_factory=list)


@dataclass
class Outcome:
    config: Config
    error: int = ERROR_NONE
    dropped: int = 0
    result: int = 0
    iterations: int = 0
    decode_cycles: int = 0
    table_a: list = field(default_factory=list)
    table_b: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    members: list = field(default_factory=list)
    input_beats: int = 0
    estimated_cycles: int = 0
    extrinsic: np.ndarray = None

    def output_beats(self):
        beats = []
        for member, converged, bits in self.frames:
            user = 1 | member << 1 | int(converged) << 2 | self.config.tag << 3
            for n, data in enumerate(bits_to_beats(bits)):
                beats.append(Beat(data, user if n == 0 else user & ~1, int(n == BEATS - 1)))
        return beats


def decode_member(config, code, member, tables, bins, initial, trace):
    decoder = Decoder(code, config.offset)
    decoder.load(initial())
    while True:
        stats = decoder.iterate()
        trace.iterations += 1
        trace.stats.append(stats)
        if stats.converged:
            trace.converged = True
            break
        if trace.iterations >= config.max_iter:
            break
        if config.em_after and trace.iterations % config.em_after == 0 and trace.rounds < config.em_rounds:
            table, counts, sums = estimate(bins, decoder.posterior_natural(), tables[member])
            trace.estimates.append((list(tables[member]), table, counts, sums))
            tables[member] = table
            trace.rounds += 1
            decoder.load(initial())
    return decoder


def run_job(config, beats, code=None, limited_extrinsic=LIMITED_EXTRINSIC):
    code = Code() if code is None else code
    outcome = Outcome(config, input_beats=len(beats))
    tables = {KIND_A: list(config.table_a), KIND_B: list(config.table_b)}

    # configuration check
    error = ERROR_NONE
    if config.reads_a == 0 or (config.two_members and (config.reads_b == 0 or config.good == 0)):
        error = ERROR_CONFIG
    else:
        received = ingest(config, beats)
        outcome.dropped = received.dropped
        error = received.error
    if error:
        outcome.error = error
        outcome.result = 1 | error << 4
        outcome.table_a, outcome.table_b = tables[KIND_A], tables[KIND_B]
        return outcome

    bins_a, bins_b, stripe = received.bins_a, received.bins_b, received.stripe
    cycles = 2 * received.taken

    def llr(member, bins):
        return np.asarray(tables[member], dtype=np.int64)[bins]

    # member A
    if config.two_members:
        def initial_a():
            return llr(KIND_A, bins_a) + flip(stripe, llr(KIND_B, bins_b))
    else:
        def initial_a():
            return llr(KIND_A, bins_a)
    trace_a = MemberTrace(KIND_A)
    decoder = decode_member(config, code, KIND_A, tables, bins_a, initial_a, trace_a)
    outcome.members.append(trace_a)
    posterior_a = decoder.posterior_natural()
    last = trace_a

    # member B with A's extrinsic, limited as it is written
    if config.two_members and not trace_a.converged:
        extrinsic = saturate(posterior_a - flip(stripe, llr(KIND_B, bins_b)), EXTRINSIC_LIMIT)
        if config.ext_limit:
            extrinsic = saturate(extrinsic, limited_extrinsic)
        outcome.extrinsic = extrinsic

        def initial_b():
            return llr(KIND_B, bins_b) + flip(stripe, extrinsic)
        trace_b = MemberTrace(KIND_B)
        decoder = decode_member(config, code, KIND_B, tables, bins_b, initial_b, trace_b)
        outcome.members.append(trace_b)
        last = trace_b
        cycles += SWEEP_CYCLES

    # output frames
    decided = hard_decision(decoder.posterior_natural())
    converged = last.converged
    if not config.two_members:
        outcome.frames = [(KIND_A, converged, decided)]
    elif last.member == KIND_A:
        outcome.frames = [(KIND_A, converged, decided), (KIND_B, converged, decided ^ stripe)]
    else:
        outcome.frames = [(KIND_A, converged, decided ^ stripe), (KIND_B, converged, decided)]

    rounds = sum(trace.rounds for trace in outcome.members)
    outcome.iterations = sum(trace.iterations for trace in outcome.members)
    outcome.decode_cycles = ITERATION_CYCLES * outcome.iterations
    outcome.result = (1 | int(converged) << 1 | int(trace_a.converged) << 2 | rounds << 8
                      | last.iterations << 16)
    outcome.table_a, outcome.table_b = tables[KIND_A], tables[KIND_B]

    # rough job length: ingest, load sweeps, estimation sweeps, output sweeps
    loads = len(outcome.members) + rounds
    cycles += outcome.decode_cycles + SWEEP_CYCLES * (loads + rounds + len(outcome.frames))
    outcome.estimated_cycles = cycles
    return outcome


def read_hex_lines(path):
    return [int(line.split()[0], 16) for line in Path(path).read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("//")]


def read_case(prefix):
    writes = [(word >> 32, word & 0xFFFF_FFFF) for word in read_hex_lines(f"{prefix}.cfg")]
    beats = [Beat(word & ((1 << 128) - 1), (word >> 128) & 0xFF, (word >> 136) & 1)
             for word in read_hex_lines(f"{prefix}.in")]
    return Config.from_writes(writes), beats


def info_words(outcome):
    words = [outcome.input_beats, len(outcome.output_beats()), outcome.result, outcome.iterations,
             outcome.decode_cycles]
    words += [entry & 0xFFFF_FFFF for entry in outcome.table_a]
    words += [entry & 0xFFFF_FFFF for entry in outcome.table_b]
    return words


def beat_word(beat):
    return beat.last << 136 | beat.user << 128 | beat.data


def describe(outcome):
    lines = []
    if outcome.error:
        lines.append(f"error code {outcome.error}, dropped {outcome.dropped}")
        return lines
    for trace in outcome.members:
        name = "AB"[trace.member]
        state = "converged" if trace.converged else "not converged"
        lines.append(f"member {name}: {trace.iterations} iterations, {trace.rounds} estimation rounds, {state}")
        lines.append("  unsatisfied checks and changed decisions: "
                     + " ".join(f"{s.unsatisfied}/{s.changed}" for s in trace.stats))
        for old, new, counts, sums in trace.estimates:
            lines.append(f"  estimate: table {old} -> {new}, counts {counts}, sums {sums}")
    lines.append(f"RESULT 0x{outcome.result:08x} ITERATIONS {outcome.iterations} "
                 f"DECODE_CYCLES {outcome.decode_cycles} dropped {outcome.dropped}")
    if outcome.iterations:
        lines.append(f"cycles per iteration mean {outcome.decode_cycles / outcome.iterations:.0f} "
                     f"largest {ITERATION_CYCLES}")
    lines.append(f"TABLE_A {outcome.table_a} TABLE_B {outcome.table_b}")
    lines.append(f"frames {[(member, int(converged)) for member, converged, _ in outcome.frames]}, "
                 f"job about {outcome.estimated_cycles} cycles")
    return lines


def main():
    parser = argparse.ArgumentParser(description="run a job through the reference model")
    parser.add_argument("case", nargs="?", help="case path without suffix, e.g. tests/cases/workload")
    parser.add_argument("--schedule", action="store_true", help="check the decoder schedule of the code table")
    args = parser.parse_args()

    code = Code()
    stalls, conflicts = check_schedule(code)
    if args.schedule or not args.case:
        cycles = ITERATION_CYCLES + len(stalls)
        print(f"pending-word stalls {len(stalls)}, bank conflicts {len(conflicts)}, "
              f"cycles per iteration mean {cycles} largest {cycles}")
    if stalls or conflicts:
        print("the code table breaks the decoder schedule")
        return 1
    if not args.case:
        return 0

    config, beats = read_case(args.case)
    outcome = run_job(config, beats, code)
    for line in describe(outcome):
        print(line)

    # compare with the expected files when present
    failures = 0
    expected_out = Path(f"{args.case}.out")
    if expected_out.exists():
        produced = [beat_word(beat) for beat in outcome.output_beats()]
        if produced != read_hex_lines(expected_out):
            print("output beats differ from", expected_out)
            failures += 1
    expected_info = Path(f"{args.case}.info")
    if expected_info.exists():
        if info_words(outcome) != read_hex_lines(expected_info):
            print("info words differ from", expected_info)
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
