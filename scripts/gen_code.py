#!/usr/bin/env python3
# Lastovo-LDPC base matrix generator

import argparse
import pathlib
import sys
import time

REPO = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO / "model"))

import lastovo_model as model  # noqa: E402

SEED = 1879
SUBSEEDS = 64
SHIFT_DRAWS = 1000
MASK = (1 << 64) - 1

PAYLOAD = list(range(model.PAYLOAD_COLUMNS))
PARITY = list(range(model.PAYLOAD_COLUMNS, model.BLOCK_COLUMNS))


class SplitMix64:
    # A self-contained generator keeps the base matrix fixed across Python and NumPy releases.
    def __init__(self, seed):
        self.state = seed & MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK
        return z ^ (z >> 31)

    def below(self, bound):
        return self.next() % bound

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            k = self.below(i + 1)
            items[i], items[k] = items[k], items[i]


def draw_rows(rng):
    rows = [[0] * model.GROUPS for _ in range(model.BLOCK_COLUMNS)]
    for g in range(model.GROUPS):
        for members in (list(PAYLOAD), list(PARITY)):
            rng.shuffle(members)
            per_row = len(members) // model.ROWS_PER_GROUP
            for position, b in enumerate(members):
                rows[b][g] = position // per_row
    return rows


def closes_four_cycle(rows, shifts, b, candidate):
    for other in range(b):
        shared = [g for g in range(model.GROUPS) if rows[other][g] == rows[b][g]]
        differences = {(candidate[g] - shifts[other][g]) % model.CIRCULANT for g in shared}
        if len(differences) < len(shared):
            return True
    return False


def draw_shifts(rng, rows):
    shifts = []
    for b in range(model.BLOCK_COLUMNS):
        for _ in range(SHIFT_DRAWS):
            candidate = [rng.below(model.CIRCULANT) for _ in range(model.GROUPS)]
            if not closes_four_cycle(rows, shifts, b, candidate):
                break
        else:
            return None
        shifts.append(candidate)
    return shifts


def parity_vector(shift):
    return sum((s % 2) << g for g, s in enumerate(shift))


def relabel(rows, shifts):
    # Renumber payload and parity columns among themselves so that the load,
    # which runs in natural order from residue 0, meets few gaps. Columns are
    # grouped by shift parities and chained by the smallest load gap in a group.
    def load_gap(a, b):
        shared = [rows[a][g] == rows[b][g] for g in range(model.GROUPS)]
        return model.gap_cycles(shifts[a], 0, shifts[b], 0, shared, 16)

    def key(b):
        vector = parity_vector(shifts[b])
        return (min(vector, vector ^ 0xF), vector)

    order = []
    for members in (PAYLOAD, PARITY):
        for group in sorted({key(b) for b in members}):
            left = [b for b in members if key(b) == group]
            while left:
                if order:
                    following = min(left, key=lambda b: (load_gap(order[-1], b), b))
                else:
                    following = left[0]
                left.remove(following)
                order.append(following)
    return [rows[b] for b in order], [shifts[b] for b in order]


def ordinals(rows):
    ordinal = [[0] * model.GROUPS for _ in range(model.BLOCK_COLUMNS)]
    for g in range(model.GROUPS):
        for r in range(model.ROWS_PER_GROUP):
            members = [b for b in range(model.BLOCK_COLUMNS) if rows[b][g] == r]
            for position, b in enumerate(members):
                ordinal[b][g] = position
    return ordinal


def four_cycles(rows, shifts):
    count = 0
    for a in range(model.BLOCK_COLUMNS):
        for b in range(a + 1, model.BLOCK_COLUMNS):
            shared = [g for g in range(model.GROUPS) if rows[a][g] == rows[b][g]]
            differences = {(shifts[a][g] - shifts[b][g]) % model.CIRCULANT for g in shared}
            count += len(shared) - len(differences)
    return count


def build(subseed):
    rng = SplitMix64((SEED << 16) | subseed)
    rows = draw_rows(rng)
    shifts = draw_shifts(rng, rows)
    if shifts is None:
        return None, "no shift set without a 4-cycle"
    rows, shifts = relabel(rows, shifts)
    code = model.Code(rows, shifts, ordinals(rows))

    # Check the construction rules
    for g in range(model.GROUPS):
        for r in range(model.ROWS_PER_GROUP):
            weight = sum(1 for b in range(model.BLOCK_COLUMNS) if rows[b][g] == r)
            if weight != model.ROW_WEIGHT:
                return None, f"block row {4 * g + r} has weight {weight}"
    if four_cycles(rows, shifts):
        return None, "4-cycle left"
    if all(parity_vector(s) in (0, 0xF) for s in shifts):
        return None, "every column has equal shift parities"
    parity_rank = model.gf2_rank(code.parity_check(PARITY))
    if parity_rank != model.MAX_RANK:
        return None, f"parity columns have rank {parity_rank}"
    return code, f"parity columns have rank {parity_rank}"


def packed_localparam(name, values, width):
    lines = [f"  localparam logic [{model.BLOCK_COLUMNS - 1}:0][{model.GROUPS - 1}:0][{width - 1}:0] {name} = {{"]
    for b in reversed(range(model.BLOCK_COLUMNS)):
        fields = ", ".join(f"{width}'d{values[b][g]}" for g in reversed(range(model.GROUPS)))
        separator = "," if b > 0 else " "
        lines.append(f"    {fields}{separator}  // {b}")
    lines.append("  };")
    return "\n".join(lines)


def python_table(name, values):
    lines = [f"{name} = ("]
    for b in range(model.BLOCK_COLUMNS):
        lines.append("    (" + ", ".join(str(v) for v in values[b]) + "),")
    lines.append(")")
    return "\n".join(lines)


def write_outputs(out, code, subseed, rank):
    rows = code.row.tolist()
    shifts = code.shift.tolist()
    ordinal = code.ordinal.tolist()
    origin = (f"Generated by scripts/gen_code.py (seed {SEED}, sub-seed {subseed});"
              " rerun python3 scripts/gen_code.py to rebuild it.")

    package = "\n".join([
        "// Lastovo-LDPC base matrix",
        f"// {origin}",
        "",
        "package lastovo_code_pkg;",
        "",
        "  // Block row within the group, [b][g]",
        packed_localparam("CODE_ROW", rows, 2),
        "",
        "  // Circulant shift, [b][g]",
        packed_localparam("CODE_SHIFT", shifts, 7),
        "",
        "  // Ordinal of the block column in its block row, [b][g]",
        packed_localparam("CODE_ORD", ordinal, 5),
        "",
        "endpackage",
        "",
    ])

    tables = "\n".join([
        "# Lastovo-LDPC base matrix",
        f"# {origin}",
        "",
        f"SEED = {SEED}",
        f"SUBSEED = {subseed}",
        f"RANK = {rank}",
        "",
        "# Block row within the group, [b][g]",
        python_table("ROW", rows),
        "",
        "# Circulant shift, [b][g]",
        python_table("SHIFT", shifts),
        "",
        "# Ordinal of the block column in its block row, [b][g]",
        python_table("ORDINAL", ordinal),
        "",
    ])

    (out / "rtl").mkdir(parents=True, exist_ok=True)
    (out / "model").mkdir(parents=True, exist_ok=True)
    (out / "rtl" / "lastovo_code_pkg.sv").write_text(package)
    (out / "model" / "lastovo_code.py").write_text(tables)


def main():
    parser = argparse.ArgumentParser(description="Generate the Lastovo-LDPC base matrix.")
    parser.add_argument("--out", type=pathlib.Path, default=REPO,
                        help="root under which rtl/ and model/ are written")
    args = parser.parse_args()
    started = time.monotonic()

    # Try sub-seeds until the rules hold
    for subseed in range(SUBSEEDS):
        code, reason = build(subseed)
        print(f"sub-seed {subseed}: {reason}", flush=True)
        if code is not None:
            break
    else:
        sys.exit(f"no base matrix met the rules within {SUBSEEDS} sub-seeds")

    # Confirm the rank of the whole matrix
    rank = model.gf2_rank(code.parity_check())
    print(f"rank of H: {rank}", flush=True)
    if rank != model.MAX_RANK:
        sys.exit(f"rank of H is {rank}, expected {model.MAX_RANK}")

    classes = {}
    for shift in code.shift.tolist():
        vector = parity_vector(shift)
        classes.setdefault(min(vector, vector ^ 0xF), 0)
        classes[min(vector, vector ^ 0xF)] += 1
    print("relative shift-parity classes: "
          + ", ".join(f"{key:04b}: {classes[key]}" for key in sorted(classes)), flush=True)

    write_outputs(args.out, code, subseed, rank)
    print(f"wrote {args.out / 'rtl' / 'lastovo_code_pkg.sv'} and {args.out / 'model' / 'lastovo_code.py'}"
          f" in {time.monotonic() - started:.1f} s", flush=True)


if __name__ == "__main__":
    main()
