#!/usr/bin/env python3
import argparse
import sys
from itertools import combinations
from pathlib import Path

import numpy as np

BLOCK_ROWS = 16
POSITIONS = 32
BLOCK_COLUMNS = 128
INFO_COLUMNS = 112
CIRCULANT = 256
SEED = 20240611

ROOT = Path(__file__).resolve().parent.parent
TABLE_PATH = ROOT / "model" / "code_table.txt"
RTL_PATH = ROOT / "rtl" / "sre_dec_code.sv"


def bank_parity(position):
    return (position >> 1) & 1


def parity_column(row):
    return INFO_COLUMNS + row


def rows_of_parity_column(row):
    return [row, row + 1] if row + 1 < BLOCK_ROWS else [row]


def info_counts(row):
    # parity columns of the row are taken out of its 16 even and 16 odd positions
    even = 16
    odd = 16
    for column in [parity_column(row)] + ([parity_column(row - 1)] if row > 0 else []):
        if column % 2 == 0:
            even -= 1
        else:
            odd -= 1
    return even, odd


def assign_rows(rng):
    # column to block row incidence, separately for the even and the odd columns
    rows_of = {}
    for parity in (0, 1):
        capacity = np.array([info_counts(r)[parity] for r in range(BLOCK_ROWS)])
        columns = [b for b in range(INFO_COLUMNS) if b % 2 == parity]
        edges = int(capacity.sum())
        heavy = edges - 4 * len(columns)
        degree = {b: 4 for b in columns}
        for b in rng.choice(columns, size=heavy, replace=False):
            degree[int(b)] = 5
        order = sorted(columns, key=lambda b: (-degree[b], rng.random()))
        for b in order:
            noise = rng.random(BLOCK_ROWS)
            ranked = sorted(range(BLOCK_ROWS), key=lambda r: (-capacity[r], noise[r]))
            chosen = ranked[: degree[b]]
            if any(capacity[r] <= 0 for r in chosen):
                return None
            for r in chosen:
                capacity[r] -= 1
            rows_of[b] = sorted(chosen)
    return rows_of


def next_row(row):
    return (row + 1) % BLOCK_ROWS


def previous_row(row):
    return (row - 1) % BLOCK_ROWS


# shift residues of a column, stepping by 0 or 1 from each row to the next row that also uses the column
def chain_residues(rng, rows):
    residue = {}
    for first in rows:
        if previous_row(first) in rows:
            continue
        row = first
        residue[row] = int(rng.integers(4))
        while next_row(row) in rows:
            residue[next_row(row)] = (residue[row] + int(rng.integers(2))) % 4
            row = next_row(row)
    return residue


def shift_difference(r, u, s, v):
    return (u - v) % CIRCULANT if r < s else (v - u) % CIRCULANT


# shift = residue + 4 * step, steps chosen so that no two rows share two columns with equal shift differences
def assign_shifts(rng, rows_of):
    used = {pair: set() for pair in combinations(range(BLOCK_ROWS), 2)}
    shift = {}
    for r in range(BLOCK_ROWS - 1):
        used[(r, r + 1)].add(0)
    for r in range(BLOCK_ROWS):
        for rr in rows_of_parity_column(r):
            shift[(rr, parity_column(r))] = 0

    for b in sorted(rows_of, key=lambda b: rng.random()):
        for attempt in range(200):
            residue = chain_residues(rng, rows_of[b])
            chosen = {}
            for r in rows_of[b]:
                candidates = [residue[r] + 4 * int(u) for u in rng.permutation(CIRCULANT // 4)]
                candidates = [u for u in candidates
                              if all(shift_difference(r, u, s, chosen[s]) not in used[(min(r, s), max(r, s))]
                                     for s in chosen)]
                if not candidates:
                    break
                chosen[r] = candidates[0]
            else:
                break
        else:
            return None
        for r, s in combinations(sorted(chosen), 2):
            used[(r, s)].add(shift_difference(r, chosen[r], s, chosen[s]))
        for r in chosen:
            shift[(r, b)] = chosen[r]
    return shift


def build_table(seed=SEED):
    for trial in range(100):
        rng = np.random.default_rng(seed + trial)
        rows_of = assign_rows(rng)
        if rows_of is None:
            continue
        shift = assign_shifts(rng, rows_of)
        if shift is None:
            continue
        table = np.zeros((BLOCK_ROWS, POSITIONS, 2), dtype=int)
        for r in range(BLOCK_ROWS):
            columns = sorted(b for (rr, b) in shift if rr == r)
            even = [b for b in columns if b % 2 == 0]
            odd = [b for b in columns if b % 2 == 1]
            for j in range(POSITIONS):
                b = (odd if bank_parity(j) else even).pop(0)
                table[r, j] = (b, shift[(r, b)])
        return table
    raise RuntimeError("no code table found")


def check_table(table):
    failures = []
    table = np.asarray(table)
    if table.shape != (BLOCK_ROWS, POSITIONS, 2):
        return [f"table shape {table.shape}"]
    columns = table[:, :, 0]
    shifts = table[:, :, 1]
    if columns.min() < 0 or columns.max() >= BLOCK_COLUMNS or shifts.min() < 0 or shifts.max() >= CIRCULANT:
        failures.append("column or shift out of range")
        return failures

    # bank rule
    for r in range(BLOCK_ROWS):
        if len(set(columns[r])) != POSITIONS:
            failures.append(f"row {r} uses a block column twice")
        for j in range(POSITIONS):
            if columns[r, j] % 2 != bank_parity(j):
                failures.append(f"row {r} position {j}: column {columns[r, j]} breaks the bank rule")

    # dual-diagonal parity part
    for row in range(BLOCK_ROWS):
        column = parity_column(row)
        users = sorted(int(r) for r in np.nonzero((columns == column).any(axis=1))[0])
        if users != rows_of_parity_column(row):
            failures.append(f"parity column {column} is in rows {users}")
        if np.any(shifts[columns == column] != 0):
            failures.append(f"parity column {column} has a nonzero shift")

    # shift steps between consecutive rows, row 15 to row 0 included
    for r in range(BLOCK_ROWS):
        for b, step in shift_steps(table, r):
            if step not in (0, 1):
                failures.append(f"column {b} steps its shift residue by {step} from row {r} to row {next_row(r)}")

    # weight of the information columns
    for b in range(INFO_COLUMNS):
        weight = int((columns == b).sum())
        if weight < 3:
            failures.append(f"information column {b} has weight {weight}")

    # four-cycles
    for r, s in combinations(range(BLOCK_ROWS), 2):
        shift_r = dict(zip(columns[r].tolist(), shifts[r].tolist()))
        shift_s = dict(zip(columns[s].tolist(), shifts[s].tolist()))
        seen = {}
        for b in sorted(set(shift_r) & set(shift_s)):
            difference = (shift_r[b] - shift_s[b]) % CIRCULANT
            if difference in seen:
                failures.append(f"rows {r} and {s} close a 4-cycle through columns {seen[difference]} and {b}")
            seen[difference] = b

    # one code, not independent codes on residue classes
    count = components(table)
    if count != 1:
        failures.append(f"the Tanner graph has {count} connected components")
    return failures


def shift_steps(table, row=None):
    if row is None:
        return [step for r in range(BLOCK_ROWS) for _, step in shift_steps(table, r)]
    later = next_row(row)
    shift_row = dict(zip(table[row, :, 0].tolist(), table[row, :, 1].tolist()))
    shift_later = dict(zip(table[later, :, 0].tolist(), table[later, :, 1].tolist()))
    return [(b, (shift_later[b] - shift_row[b]) % 4) for b in sorted(set(shift_row) & set(shift_later))]


def six_cycles(table):
    columns = table[:, :, 0]
    shifts = table[:, :, 1]
    shift = [dict(zip(columns[r].tolist(), shifts[r].tolist())) for r in range(BLOCK_ROWS)]
    count = 0
    for r1, r2, r3 in combinations(range(BLOCK_ROWS), 3):
        for b1 in set(shift[r1]) & set(shift[r2]):
            for b2 in set(shift[r2]) & set(shift[r3]):
                if b2 == b1:
                    continue
                for b3 in set(shift[r3]) & set(shift[r1]):
                    if b3 in (b1, b2):
                        continue
                    total = (shift[r1][b1] - shift[r2][b1] + shift[r2][b2] - shift[r3][b2]
                             + shift[r3][b3] - shift[r1][b3])
                    if total % CIRCULANT == 0:
                        count += 1
    return count


# connected components of the Tanner graph, checks and bits
def components(table):
    table = np.asarray(table)
    checks = BLOCK_ROWS * CIRCULANT
    parent = list(range(checks + BLOCK_COLUMNS * CIRCULANT))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for r in range(BLOCK_ROWS):
        for b, s in table[r].tolist():
            for i in range(CIRCULANT):
                check = root(r * CIRCULANT + i)
                bit = root(checks + b * CIRCULANT + (i + s) % CIRCULANT)
                if check != bit:
                    parent[check] = bit
    return len({root(node) for node in range(len(parent))})


def load_table(path=TABLE_PATH):
    table = np.zeros((BLOCK_ROWS, POSITIONS, 2), dtype=int)
    rows = [line.split() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    for r, fields in enumerate(rows):
        for j, field in enumerate(fields[1:]):
            column, shift = field.split(":")
            table[r, j] = (int(column), int(shift))
    return table


def write_table(table, path=TABLE_PATH):
    lines = ["# generated by model/gen_code.py",
             "# one line a block row, circulants in decoding order as column:shift"]
    for r in range(BLOCK_ROWS):
        entries = " ".join(f"{b:3d}:{s:<3d}" for b, s in table[r])
        lines.append(f"{r:2d}  {entries}".rstrip())
    Path(path).write_text("\n".join(lines) + "\n")


def write_rtl(table, path=RTL_PATH):
    lines = ["// generated by model/gen_code.py from its fixed seed, do not edit",
             "module sre_dec_code (",
             "  input  logic [8:0] entry,",
             "  output logic [6:0] column,",
             "  output logic [7:0] shift",
             ");",
             "",
             "  logic [14:0] code;",
             "",
             "  // block row * 32 + position",
             "  always_comb begin",
             "    case (entry)"]
    for r in range(BLOCK_ROWS):
        for j in range(POSITIONS):
            b, s = table[r, j]
            lines.append(f"      9'd{r * POSITIONS + j}: code = {{7'd{b}, 8'd{s}}};")
    lines += ["    endcase",
              "  end",
              "",
              "  assign column = code[14:8];",
              "  assign shift = code[7:0];",
              "",
              "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="generate and check the code table")
    parser.add_argument("--check", metavar="TABLE", help="only check a table file")
    args = parser.parse_args()

    if args.check:
        table = load_table(args.check)
    else:
        table = build_table()
    failures = check_table(table)
    for failure in failures:
        print("rule failed:", failure)
    if failures:
        return 1

    if not args.check:
        write_table(table)
        write_rtl(table)
    weights = np.bincount(table[:, :, 0].ravel(), minlength=BLOCK_COLUMNS)
    info = np.bincount(weights[:INFO_COLUMNS])
    print("information column weights:", {w: int(n) for w, n in enumerate(info) if n})
    print("no 4-cycles, 6-cycles:", six_cycles(table))
    steps = shift_steps(table)
    print(f"columns shared by consecutive rows: {len(steps)}, shift step 0: {steps.count(0)}, "
          f"step 1: {steps.count(1)}")
    print("connected components of the Tanner graph: 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
